#!/usr/bin/env python3
# ==========================================================================
# cone_counts.py -- copied gates and added flops per fetch instance
# ==========================================================================
"""Count the gates and flops of a cone edit file by cell and by the
u_fetch instance whose ends they feed."""

import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "scripts"))
import eco_cones  # noqa: E402

WORD = r"\{([^}]*)\}|(\S+)"
INSTANCE = re.compile(r"^u_fetch\\?\[(\d)\\?\]")


def words(line):
    return [braced or bare for braced, bare in re.findall(WORD, line)]


def read_edits(path):
    masters, flops, ends = {}, {}, []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip() or line.startswith("#"):
                continue
            fields = words(line)
            command = fields[0]
            if command == "eco_cell" and len(fields) == 3:
                masters[fields[1]] = fields[2]
            elif command == "eco_flop" and len(fields) == 3:
                flops[fields[1]] = fields[2]
            elif command in ("eco_drive", "eco_drive_port") and len(fields) in (3, 4):
                ends.append(plain(fields[1]))
            elif command not in ("eco_net", "eco_connect"):
                raise ValueError(f"{path}:{number}: line not read: {line.strip()}")
    return masters, flops, ends


def plain(name):
    return name.replace("\\", "")


def owner(name):
    found = INSTANCE.match(name)
    return f"u_fetch[{found.group(1)}]" if found else "other"


def flat(name):
    return re.sub(r"\W+", "_", name).strip("_")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("edits", help="cones.tcl written by scripts/eco_cones.py")
    parser.add_argument("--new", required=True, help="synthesized netlist the cones were taken from")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--title", default="")
    args = parser.parse_args()

    try:
        masters, flops, ends = read_edits(args.edits)
    except ValueError as error:
        print(f"cone_counts: {error}", file=sys.stderr)
        return 1
    changed_ends = set(ends)
    directions = eco_cones.read_directions(args.lef)
    new = eco_cones.Netlist(args.new, directions)
    cell_names = {flat(name): name for name in new.cells}
    net_names = {flat(net): net for net in list(new.drivers) + list(new.loads)}

    # A copy is named after its cell in the new netlist, or after the net
    # that an inverter stands for. Copies of the release ECO can carry the
    # same names in the layout, so the new netlist is read for the owner.
    reached = {}
    for copy in masters:
        name = copy[len("eco_"):]
        if name.startswith("inverse_"):
            start = net_names.get(name[len("inverse_"):])
        else:
            cell = cell_names.get(name)
            start = None if cell is None else next(
                (net for pin, net in new.cells[cell][1].items()
                 if directions.get((new.cells[cell][0], pin)) == "OUTPUT"), None)
        if start is None:
            print(f"cone_counts: {copy} is not in {args.new}", file=sys.stderr)
            return 1
        owners, seen, stack = set(), set(), [start]
        while stack:
            for kind, *load in new.loads.get(stack.pop(), []):
                if kind == "port":
                    if load[0] in changed_ends:
                        owners.add(owner(load[0]))
                    continue
                cell, pin = load
                if eco_cones.BOUNDARY.match(new.cells[cell][0]):
                    if cell in changed_ends:
                        owners.add(owner(cell))
                elif cell not in seen:
                    seen.add(cell)
                    stack.extend(net for out_pin, net in new.cells[cell][1].items()
                                 if directions.get((new.cells[cell][0], out_pin)) == "OUTPUT")
        if not owners:
            print(f"cone_counts: {copy} reaches no changed end", file=sys.stderr)
            return 1
        reached[copy] = owners

    table = defaultdict(Counter)
    for cell, master in masters.items():
        group = next(iter(reached[cell])) if len(reached[cell]) == 1 else "shared"
        table[group][master] += 1
    for cell, master in flops.items():
        table[owner(cell)][master + " (flop)"] += 1
    changed = Counter(owner(end) for end in ends)

    columns = sorted(table)
    rows = sorted({master for counts in table.values() for master in counts},
                  key=lambda name: (name.endswith("(flop)"), name))
    lines = [[row] + [table[column][row] for column in columns] for row in rows]
    for label, select in (("Gates", lambda name: not name.endswith("(flop)")),
                          ("Flops", lambda name: name.endswith("(flop)"))):
        lines.append([label] + [sum(count for name, count in table[column].items() if select(name))
                                for column in columns])
    lines.append(["Changed ends"] + [changed[column] for column in columns])

    # reStructuredText simple table
    width = max(len(line[0]) for line in lines + [["Cell"]])
    number = max(len(column) for column in columns + ["Total"])
    rule = "=" * width + ("  " + "=" * number) * (len(columns) + 1)
    if args.title:
        print(args.title + "\n")
    print(rule)
    print(f"{'Cell':<{width}}" + "".join(f"  {column:>{number}}" for column in columns + ["Total"]))
    print(rule)
    for line in lines:
        print(f"{line[0]:<{width}}" + "".join(f"  {count:>{number}}" for count in line[1:] + [sum(line[1:])]))
    print(rule)
    return 0


if __name__ == "__main__":
    sys.exit(main())
