#!/usr/bin/env python3
# ==========================================================================
# metal_cones.py -- changed cones of a metal-only change
# ==========================================================================
"""Run the cone comparison of scripts/eco_cones.py, count every end that a
new flop reaches through gates as changed as well, and patch an end whose
new function is its old one joined to a single new net by one gate.

Random patterns rarely meet a wide compare, such as a read address equal
to one register's, so an end whose new function differs only there looks
unchanged to the simulation. A new flop cannot be read by the released
logic, so each end that the new netlist lets it reach must change.

Copying a changed end's whole cone onto spares strings its gates through
clusters many microns apart. Where the new function is the old net OR, AND
or XOR one net of the new logic, or the old net OR a product (AND a sum) of
a new flop's output and a register or port of the end's new cone, on every
pattern, the old cone stays and one spare joins them. The patterns alone decide that, and the proof of
the final netlist against the new one settles it."""

import sys
import tempfile
from collections import Counter
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import eco_cones  # noqa: E402
from eco_cones import BOUNDARY, ONES, ZEROS, Netlist, Patch, Simulation, WidePatch, db_name, endpoints, pattern, tcl  # noqa: E402

# One spare joins the old net (A1 and A2, or A and B) to the new net g.
JOINS = [
    ("or", "AO21x1_ASAP7_75t_L", lambda old, g: old | g, ("A1", "A2"), "B"),
    ("and", "OA21x2_ASAP7_75t_L", lambda old, g: old & g, ("A1", "A2"), "B"),
    ("xor", "XOR2x1_ASAP7_75t_L", lambda old, g: old ^ g, ("A",), "B"),
]


class Values(Simulation):
    """Simulation that keeps every net's values on the shared patterns."""

    def __init__(self, netlist, functions, directions):
        self.values = {}
        super().__init__(netlist, functions, directions)
        for net in self.order(directions):
            driver = netlist.drivers.get(net)
            if driver is None:
                value = ZEROS
            elif driver[0] == "port":
                value = pattern(f"port {driver[1]}")
            else:
                _, cell, pin = driver
                master, pins = netlist.cells[cell]
                if BOUNDARY.match(master):
                    value = pattern(f"end {cell} {pin}")
                else:
                    value = self.gate(master, pin, pins, self.values, ONES, ZEROS)
            self.values[net] = value


def cone_nets(netlist, net, directions):
    """Nets of a net's fan-in cone up to registers, blocks and ports."""
    seen = []
    stack = [net]
    found = set()
    while stack:
        current = stack.pop()
        if current in found:
            continue
        found.add(current)
        seen.append(current)
        driver = netlist.drivers.get(current)
        if driver is None or driver[0] == "port":
            continue
        master, pins = netlist.cells[driver[1]]
        if BOUNDARY.match(master):
            continue
        stack.extend(net_in for pin, net_in in pins.items() if directions.get((master, pin)) != "OUTPUT")
    return seen


def gated(old_net, new_net, layout_values, new_values, flop_nets, cone):
    """Nets x and y, each maybe inverted, with the new end equal to the old
    net OR (x AND y), which one AO21 builds, or the old net AND (x OR y),
    which one OA21 builds."""
    old = layout_values.values[old_net]
    new = new_values.values[new_net]
    for x in flop_nets:
        for x_inverted in (False, True):
            x_value = ~new_values.values[x] if x_inverted else new_values.values[x]
            for y in cone:
                for y_inverted in (False, True):
                    y_value = ~new_values.values[y] if y_inverted else new_values.values[y]
                    if numpy.array_equal(old | (x_value & y_value), new):
                        return "or", "AO21x1_ASAP7_75t_L", ("A1", "A2"), "B", (x, x_inverted), (y, y_inverted)
                    if numpy.array_equal(old & (x_value | y_value), new):
                        return "and", "OA21x2_ASAP7_75t_L", ("A1", "A2"), "B", (x, x_inverted), (y, y_inverted)
    return None


def joined(old_net, new_net, layout_values, new_values, candidates):
    """Join and net g such that the new end is the old net joined to g on
    every pattern, with the nets of the new flops tried first."""
    old = layout_values.values[old_net]
    new = new_values.values[new_net]
    for g in candidates:
        value = new_values.values[g]
        if numpy.array_equal(value, new) or numpy.array_equal(~value, new):
            continue
        for join in JOINS:
            if numpy.array_equal(join[2](old, value), new):
                return join, g
            if numpy.array_equal(join[2](old, ~value), new):
                return join, ("not", g)
    return None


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
    parser.add_argument("--prove-wide", action="store_true",
                        help="reuse layout nets past the limit once ABC proves them equal")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    directions = eco_cones.DIRECTIONS
    directions.update(eco_cones.read_directions(args.lef))
    functions = eco_cones.read_functions(args.liberty)
    layout = Netlist(args.layout, directions)
    new = Netlist(args.new, directions)
    layout_simulation = Values(layout, functions, directions)
    new_simulation = Values(new, functions, directions)

    layout_ends = endpoints(layout, directions, args.inserted)
    new_ends = endpoints(new, directions, args.inserted)
    gone = sorted(set(layout_ends) - set(new_ends))
    if gone:
        print(f"metal_cones: {len(gone)} ends of the layout are not in the new netlist, first {gone[0]}",
              file=sys.stderr)
        return 1

    if args.prove_wide:
        scratch = tempfile.TemporaryDirectory()
        patch = WidePatch(layout, new, layout_simulation, new_simulation, args.limit,
                          functions=functions, directions=directions, folder=scratch.name)
    else:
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

    # Nets of the new flops first, then the rest of the logic they reach
    flop_nets = [net for cell in added for pin, net in new.cells[cell][1].items()
                 if directions.get((new.cells[cell][0], pin)) == "OUTPUT"]
    # and then the rest of the logic they reach, smallest cone first
    candidates = flop_nets + sorted(reached - set(flop_nets),
                                    key=lambda net: (len(cone_nets(new, net, directions)), net))
    targets = []
    joins = Counter()
    for end in changed:
        # A new flop's net alone, then a flop's net gated by a net of the
        # end's cone, then any net that the flops reach
        found = None
        if end in layout_ends and end[0] != "":
            found = joined(layout_ends[end], new_ends[end], layout_simulation, new_simulation, flop_nets)
        if found is None and end in layout_ends and end[0] != "":
            leaves = [net for net in cone_nets(new, new_ends[end], directions)
                      if new_simulation.leaf(net) not in (None, "undriven")]
            two = gated(layout_ends[end], new_ends[end], layout_simulation, new_simulation, flop_nets, leaves)
            if two is not None:
                kind, master, pair_pins, old_pin, x, y = two
                pair = []
                for net, inverted in (x, y):
                    if inverted:
                        pair.append(patch.copy_gate(f"not_{eco_cones.flat(net)}", patch.inverter, "Y",
                                                    {"A": patch.realize(net)}))
                    else:
                        pair.append(patch.realize(net))
                inputs = dict(zip(pair_pins, pair))
                inputs[old_pin] = db_name(layout_ends[end])
                net = patch.copy_gate(f"{kind}_{eco_cones.flat(end[0])}_{end[1]}", master, "Y", inputs)
                targets.append((end, net))
                joins[kind] += 1
                continue
        if found is None and end in layout_ends and end[0] != "":
            found = joined(layout_ends[end], new_ends[end], layout_simulation, new_simulation,
                           candidates[len(flop_nets):])
        if found is None:
            targets.append((end, patch.realize(new_ends[end])))
            continue
        (kind, master, _, old_pins, new_pin), g = found
        if isinstance(g, tuple):
            g_net = patch.copy_gate(f"not_{eco_cones.flat(g[1])}", patch.inverter, "Y", {"A": patch.realize(g[1])})
        else:
            g_net = patch.realize(g)
        old_net = db_name(layout_ends[end])
        inputs = {pin: old_net for pin in old_pins}
        inputs[new_pin] = g_net
        net = patch.copy_gate(f"{kind}_{eco_cones.flat(end[0])}_{end[1]}", master, "Y", inputs)
        targets.append((end, net))
        joins[kind] += 1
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
        out.write(f"  of them joined to their old net by one gate  {sum(joins.values())}\n")
        out.write(f"Flops added     {len(added)}\n")
        out.write(f"Gates copied    {copied}\n")
        out.write(f"Nets reused     {patch.reused}\n")
        out.write(f"Nets inverted   {patch.inverted}\n")
        out.write(f"Ends unproved   {unproved}\n")
        if args.prove_wide:
            out.write(f"Wide nets proved equal  {patch.wide['proved']}\n")
            out.write(f"Wide nets refuted       {patch.wide['refuted']}\n")
            out.write(f"Wide cones over budget  {patch.wide['over budget']}\n")
        out.write("\n")
        out.write("Copied gates by cell\n")
        for master, count in sorted(Counter(patch.copied).items()):
            out.write(f"  {count:5d}  {master}\n")
    print(f"metal_cones: {len(changed)} of {len(new_ends)} ends changed ({forced} reached by a new flop alone), "
          f"{len(added)} flops added, {copied} gates copied, {patch.reused} layout nets reused")
    return 0


if __name__ == "__main__":
    sys.exit(main())
