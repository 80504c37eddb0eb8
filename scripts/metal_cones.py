#!/usr/bin/env python3
# ==========================================================================
# metal_cones.py -- changed cones of a metal-only change
# ==========================================================================
"""Run the cone comparison of scripts/eco_cones.py, and count every end
that a new flop reaches through gates as changed as well.

Random patterns rarely meet a wide compare, such as a read address equal
to one register's, so an end whose new function differs only there looks
unchanged to the simulation. A new flop cannot be read by the released
logic, so each end that the new netlist lets it reach must change."""

import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_cones  # noqa: E402
from eco_cones import BOUNDARY, Netlist, Patch, Simulation, db_name, endpoints, tcl  # noqa: E402


def reached_by(netlist, flops, directions):
    """Nets that the outputs of the given flops reach through gates."""
    reached = set()
    stack = [net for name in flops for pin, net in netlist.cells[name][1].items()
             if directions.get((netlist.cells[name][0], pin)) == "OUTPUT"]
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for kind, *load in netlist.loads.get(net, []):
            if kind != "cell":
                continue
            cell, _ = load
            master, pins = netlist.cells[cell]
            if BOUNDARY.match(master):
                continue
            for pin, out in pins.items():
                if directions.get((master, pin)) == "OUTPUT":
                    stack.append(out)
    return reached


def main():
    parser = eco_cones.argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="netlist of the routed level, spares left out")
    parser.add_argument("--new", required=True, help="synthesized netlist of the change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=[r"scan_out\[\d+\]"])
    parser.add_argument("--limit", type=int, default=16)
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = eco_cones.DIRECTIONS
    directions.update(eco_cones.read_directions(args.lef))
    functions = eco_cones.read_functions(args.liberty)
    layout = Netlist(args.layout, directions)
    new = Netlist(args.new, directions)
    layout_simulation = Simulation(layout, functions, directions)
    new_simulation = Simulation(new, functions, directions)

    layout_ends = endpoints(layout, directions, args.inserted)
    new_ends = endpoints(new, directions, args.inserted)
    gone = sorted(set(layout_ends) - set(new_ends))
    if gone:
        print(f"metal_cones: {len(gone)} ends of the layout are not in the new netlist, first {gone[0]}",
              file=sys.stderr)
        return 1

    patch = Patch(layout, new, layout_simulation, new_simulation, args.limit)
    added = sorted({cell for cell, _ in set(new_ends) - set(layout_ends)})
    for cell in added:
        master = new.cells[cell][0]
        if not master.startswith("DFF"):
            print(f"metal_cones: new cell {cell} ({master}) is no flop", file=sys.stderr)
            return 1
        patch.lines.append(f"eco_flop {tcl(db_name(cell))} {master}")

    reached = reached_by(new, added, directions)
    changed = []
    forced = 0
    unproved = 0
    for end, net in sorted(new_ends.items()):
        differs = end not in layout_ends \
            or layout_simulation.signature[layout_ends[end]] != new_simulation.signature[net]
        if differs:
            changed.append(end)
        elif net in reached:
            changed.append(end)
            forced += 1
        elif not eco_cones.proved_equal(new_simulation, net, layout_simulation, layout_ends[end], args.limit):
            unproved += 1

    targets = [(end, patch.realize(new_ends[end])) for end in changed]
    for (cell, pin), net in targets:
        if cell == "":
            patch.lines.append(f"eco_drive_port {tcl(db_name(pin))} {tcl(net)}")
        else:
            patch.lines.append(f"eco_drive {tcl(db_name(cell))} {tcl(pin)} {tcl(net)}")

    with open(args.tcl, "w") as out:
        out.write(f"# Written by scripts/metal_cones.py from {args.new} and {args.layout}\n")
        out.write("\n".join(patch.lines) + "\n")

    copied = sum(patch.copied.values())
    with open(args.report, "w") as out:
        out.write(f"Ends compared   {len(new_ends)}\n")
        out.write(f"Ends changed    {len(changed)}\n")
        out.write(f"  of them reached by a new flop alone  {forced}\n")
        out.write(f"Flops added     {len(added)}\n")
        out.write(f"Gates copied    {copied}\n")
        out.write(f"Nets reused     {patch.reused}\n")
        out.write(f"Nets inverted   {patch.inverted}\n")
        out.write(f"Ends unproved   {unproved}\n\n")
        out.write("Copied gates by cell\n")
        for master, count in sorted(Counter(patch.copied).items()):
            out.write(f"  {count:5d}  {master}\n")
    print(f"metal_cones: {len(changed)} of {len(new_ends)} ends changed ({forced} reached by a new flop alone), "
          f"{len(added)} flops added, {copied} gates copied, {patch.reused} layout nets reused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
