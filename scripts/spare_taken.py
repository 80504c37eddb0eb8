#!/usr/bin/env python3
# ==========================================================================
# spare_taken.py -- spare list of a changed level, taken spares marked
# ==========================================================================
"""Mark the spares of an earlier list that a changed level no longer holds,
and check the spares that it still holds."""

import argparse
import csv
import sys
from pathlib import Path

from spare_report import SPARE, Level, ReadError, check_spares, read_def, read_lef

HEADER = ["name", "cell", "x_um", "y_um", "orient", "cluster", "clock", "clock_leaf", "scan_in", "position"]


def read_list(path):
    try:
        with open(path, newline="") as handle:
            reader = csv.DictReader(handle)
            if reader.fieldnames != HEADER:
                raise ReadError(f"{path}: header is not that of a spare list")
            rows = {row["name"]: row for row in reader}
    except OSError as error:
        raise ReadError(f"cannot read spare list {path}: {error.strerror}")
    if not rows:
        raise ReadError(f"{path}: no spares listed")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--list", required=True, help="spare list of the earlier release")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the changed level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEFs")
    parser.add_argument("--block-def", nargs="*", default=[], help="final DEF of each block, for its chains")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        earlier = read_list(args.list)
        macros = read_lef(args.lef)
        block_chains = {}
        for path in args.block_def:
            block = Level(read_def(path), macros)
            _, ends, faults = block.chains({})
            if faults:
                raise ReadError(f"{path}: {faults[0]}")
            block_chains[block.design.name] = ends
        level = Level(read_def(args.def_file), macros)
    except ReadError as error:
        print(f"spare_taken: {error}")
        print("spare_taken: FAIL, inputs not read")
        return 1

    design = level.design
    faults = []

    # Spares of the changed level against the list
    spares = {}
    moved = []
    for name, component in design.components.items():
        if not name.startswith("spare_"):
            continue
        found = SPARE.match(name)
        if not found or level.kind(name) != found.group(2):
            faults.append(f"{name} ({component.master}) does not follow the spare naming")
            continue
        row = earlier.get(name)
        if row is None:
            faults.append(f"{name} is a spare of the DEF but not of the list")
            continue
        if component.master != row["cell"]:
            faults.append(f"{name} is {component.master} in the DEF and {row['cell']} in the list")
            continue
        if not component.placed:
            faults.append(f"{name} is not placed")
            continue
        place = (f"{component.x / design.units:.3f}", f"{component.y / design.units:.3f}", component.orient)
        if place != (row["x_um"], row["y_um"], row["orient"]):
            moved.append(name)
        spares[name] = (found.group(1), found.group(2), component)
    if not spares:
        faults.append("no spare of the list is left in the DEF")

    # Ties, open outputs, clocks and chains of the spares left
    places, _, chain_faults = level.chains(block_chains)
    faults += chain_faults
    spare_faults, flops, _ = check_spares(level, spares, places, args.scan_enable)
    faults += spare_faults

    # Marked list
    rows = []
    for name in sorted(earlier):
        if name in spares:
            cluster, _, component = spares[name]
            clock, leaf, chain, position = flops.get(name, ("", "", "", ""))
            rows.append([name, component.master, f"{component.x / design.units:.3f}",
                         f"{component.y / design.units:.3f}", component.orient, cluster,
                         clock, leaf, str(chain), str(position), "free"])
        else:
            rows.append([earlier[name][field] for field in HEADER] + ["taken"])
    Path(args.csv).write_text("\n".join(",".join(row) for row in [HEADER + ["state"]] + rows) + "\n")

    # Report
    counts = {}
    for name, row in earlier.items():
        entry = counts.setdefault(row["cell"], [0, 0, 0, 0])
        entry[0] += 1
        if name not in spares:
            entry[1] += 1
        elif row["cluster"].startswith("c"):
            entry[2] += 1
        else:
            entry[3] += 1
    taken = len(earlier) - len(spares)
    general = sum(entry[2] for entry in counts.values())
    lines = [f"Spares of {design.name} in {args.def_file}", f"against the list {args.list}", ""]
    lines.append(f"{'Cell':<24} {'Listed':>7} {'Taken':>7} {'Free':>7} {'General':>8} {'Fetch':>7}")
    for master in sorted(counts):
        listed, gone, free_general, free_fetch = counts[master]
        lines.append(f"{master:<24} {listed:>7} {gone:>7} {free_general + free_fetch:>7} "
                     f"{free_general:>8} {free_fetch:>7}")
    lines.append(f"{'Total':<24} {len(earlier):>7} {taken:>7} {len(spares):>7} {general:>8} "
                 f"{len(spares) - general:>7}")
    lines.append("")
    lines.append(f"{'Spares moved':<40} {len(moved):>10}")
    lines.append(f"{'Spare flops free':<40} {len(flops):>10}")
    lines.append(f"{'Spare flops on a chain':<40} {sum(1 for name in flops if name in places):>10}")
    lines += [f"  moved: {name}" for name in sorted(moved)]
    lines.append("")
    if faults:
        lines.append(f"Faults: {len(faults)}")
        lines += [f"  {fault}" for fault in faults]
    else:
        lines.append("Faults: none")
    Path(args.report).write_text("\n".join(lines) + "\n")

    print(f"spare_taken: {design.name}: {len(earlier)} listed, {taken} taken, {len(spares)} free, "
          f"{len(moved)} moved")
    for fault in faults:
        print(f"spare_taken: {fault}")
    if faults:
        print(f"spare_taken: FAIL, {len(faults)} faults")
        return 1
    print("spare_taken: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
