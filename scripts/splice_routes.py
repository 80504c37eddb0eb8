#!/usr/bin/env python3
# ==========================================================================
# splice_routes.py -- routed nets into a stage DEF
# ==========================================================================
"""Replace the listed nets of a DEF with their entries from a DEF in which
only they were routed, and check that every other net kept its wiring."""

import argparse
import sys


def read_nets(path):
    """Lines before NETS, the NETS entries by name in order, lines after."""
    head, entries, tail = [], {}, []
    order = []
    section = "head"
    current = None
    with open(path) as handle:
        for line in handle:
            if section == "head":
                head.append(line)
                if line.startswith("NETS "):
                    section = "nets"
                continue
            if section == "nets":
                if line.startswith("END NETS"):
                    if current is not None:
                        raise ValueError(f"{path}: net {current} is not closed")
                    section = "tail"
                    tail.append(line)
                    continue
                stripped = line.strip()
                if current is None:
                    if not stripped.startswith("- "):
                        raise ValueError(f"{path}: unexpected line in NETS: {stripped[:60]}")
                    current = stripped.split()[1]
                    order.append(current)
                    entries[current] = []
                entries[current].append(line)
                if stripped.endswith(";"):
                    current = None
                continue
            tail.append(line)
    if section != "tail":
        raise ValueError(f"{path}: no complete NETS section")
    return head, order, entries, tail


def routed(entry):
    return any("+ ROUTED" in line or "+ FIXED" in line for line in entry)


def pins(entry):
    return "".join(entry).split("+")[0].split(";")[0].count("(")


def supply(entry):
    text = "".join(entry)
    return "USE POWER" in text or "USE GROUND" in text


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--base", required=True, help="stage DEF, listed nets without wires")
    parser.add_argument("--routed", required=True, help="DEF of the scratch session that routed them")
    parser.add_argument("--nets", required=True, help="names of the routed nets, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.nets) as handle:
        listed = [line.strip() for line in handle if line.strip()]
    head, order, base, tail = read_nets(args.base)
    _, _, scratch, _ = read_nets(args.routed)

    faults = []
    for name in listed:
        if name not in base:
            faults.append(f"net {name} is not in {args.base}")
        elif name not in scratch:
            faults.append(f"net {name} is not in the NETS of {args.routed}")
        elif not routed(scratch[name]) and pins(scratch[name]) > 1:
            faults.append(f"net {name} has no wiring in {args.routed}")
        elif "".join(scratch[name]).split("+")[0].split() != "".join(base[name]).split("+")[0].split():
            faults.append(f"net {name} has other pins in {args.routed}")

    # A held net is special in the scratch session, so it must be routed
    # in the base already.
    chosen = set(listed)
    unrouted = [name for name in order if name not in chosen
                and not routed(base[name]) and pins(base[name]) > 1 and not supply(base[name])]
    for name in unrouted[:10]:
        faults.append(f"net {name} is neither listed nor routed in {args.base}")
    if faults:
        for fault in faults[:20]:
            print(f"splice_routes: {fault}", file=sys.stderr)
        print(f"splice_routes: {len(faults)} faults", file=sys.stderr)
        return 1

    with open(args.out, "w") as out:
        out.writelines(head)
        for name in order:
            out.writelines(scratch[name] if name in chosen else base[name])
        out.writelines(tail)
    print(f"splice_routes: {len(listed)} nets spliced, {len(order) - len(listed)} kept as in {args.base}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
