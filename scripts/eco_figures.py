#!/usr/bin/env python3
# ==========================================================================
# eco_figures.py -- cells and nets an ECO changed, by DEF
# ==========================================================================
"""Count the cells added, removed, resized and moved and the nets rerouted
between a start DEF and an ECO's DEF. Fill is laid anew by every layout
and is left out."""

import argparse
import hashlib
import re
import sys

FILL = re.compile(r"^FILLER")
ROUTING = re.compile(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b")


def statements(path, section):
    """Statements of one DEF section, each from its '-' to its ';'."""
    inside = False
    current = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not inside:
                if words[:1] == [section]:
                    inside = True
                continue
            if words[:2] == ["END", section]:
                return
            current.append(line)
            if line.rstrip().endswith(";"):
                yield " ".join(current)
                current = []
    raise ValueError(f"{path}: no section {section}")


def components(path):
    cells = {}
    for text in statements(path, "COMPONENTS"):
        words = text.split()
        name, master = words[1], words[2]
        if FILL.match(master):
            continue
        found = re.search(r"\+\s+(PLACED|FIXED|FIRM|COVER|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", text)
        place = found.groups()[1:] if found else None
        cells[name] = (master, place)
    return cells


def wiring(path):
    nets = {}
    for text in statements(path, "NETS"):
        name = text.split()[1]
        found = ROUTING.search(text)
        routes = text[found.start():] if found else ""
        nets[name] = hashlib.sha1(" ".join(routes.split()).encode()).hexdigest() if routes else None
    return nets


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("start")
    parser.add_argument("eco")
    parser.add_argument("--list", help="file that gets every changed cell and net")
    args = parser.parse_args()

    before, after = components(args.start), components(args.eco)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    common = set(before) & set(after)
    resized = sorted(name for name in common if before[name][0] != after[name][0])
    moved = sorted(name for name in common if before[name][1] != after[name][1])

    old_nets, new_nets = wiring(args.start), wiring(args.eco)
    # A net counts when its wires changed, when it is new, or when it is
    # gone with the cells that drove it.
    rerouted = sorted(name for name, routes in new_nets.items()
                      if routes is not None and old_nets.get(name) != routes)
    new_routed = [name for name in rerouted if name not in old_nets]
    gone = sorted(name for name in old_nets if name not in new_nets)
    rerouted = sorted(rerouted + gone)
    unrouted = sorted(name for name, routes in new_nets.items() if routes is None
                      and old_nets.get(name) is not None)

    figures = [
        ("cells_added", len(added)),
        ("cells_removed", len(removed)),
        ("cells_resized", len(resized)),
        ("cells_moved", len(moved)),
        ("nets_rerouted", len(rerouted)),
        ("of which new nets", len(new_routed)),
        ("of which gone", len(gone)),
        ("nets left unrouted", len(unrouted)),
    ]
    print(f"Against {args.start}, fill left out")
    for name, value in figures:
        print(f"{name:20s} {value:8d}")

    if args.list:
        with open(args.list, "w") as out:
            for kind, names in (("added", added), ("removed", removed), ("resized", resized),
                                ("moved", moved), ("rerouted", rerouted), ("unrouted", unrouted)):
                for name in names:
                    out.write(f"{kind} {name}\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
