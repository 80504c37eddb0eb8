#!/usr/bin/env python3
# ==========================================================================
# spare_edits.py -- changed cones mapped onto placed spare cells
# ==========================================================================
"""Map the copied gates and added flops of a cone edit file onto the
spare cells of a routed level, and write the metal-only edit list."""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict, deque

from eco_cones import Netlist, flat, read_directions

SPARE = re.compile(r"^spare_([a-z]\d+)_(\w+?)_(\d+)$")
TIE_NET = re.compile(r"^spare_[a-z]\d+_low\d+$")
WORD = re.compile(r"\{([^}]*)\}|(\S+)")
COMPONENT = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|COVER)\s+"
                       r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
FLOP_MASTER = re.compile(r"^DFFHQNx1_")
SPARE_FLOP = "SDFHx1_ASAP7_75t_L"
TIE_LOW = re.compile(r"^TIELO")
SPARE_FLAVOUR = "_ASAP7_75t_L"
GROUP = re.compile(r"^([^.\\\[]+(?:\\?\[\d+\\?\])?)")

# The target search follows the placement of new cells in the ECO stage:
# eight rounds, with nets of more than 24 pins ignored in the first five.
ROUNDS = 8
JOINING = 12

# Spares that can stand in for a cell when none of its own kind is in
# reach, with the pins each of its pins joins: an input joined to both
# inputs of a pair gives the smaller function.
SUBSTITUTES = {
    "AO21x1_ASAP7_75t_L": [("AO22x1_ASAP7_75t_L", {"A1": ["A1"], "A2": ["A2"], "B": ["B1", "B2"], "Y": ["Y"]})],
    "OA21x2_ASAP7_75t_L": [("OA22x2_ASAP7_75t_L", {"A1": ["A1"], "A2": ["A2"], "B": ["B1", "B2"], "Y": ["Y"]})],
    "INVx1_ASAP7_75t_L": [("INVx4_ASAP7_75t_L", {"A": ["A"], "Y": ["Y"]}),
                          ("NAND2x1_ASAP7_75t_L", {"A": ["A", "B"], "Y": ["Y"]}),
                          ("NOR2x1_ASAP7_75t_L", {"A": ["A", "B"], "Y": ["Y"]})],
}
WIDE_ROUNDS = 5
WIDEST = 24


class EditError(Exception):
    pass


def words(line):
    return [braced or bare for braced, bare in WORD.findall(line)]


def plain(name):
    return name.replace("\\[", "[").replace("\\]", "]")


def tcl(word):
    return "{" + word + "}"


# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

def read_macros(paths):
    """Size, class and pin directions of every macro."""
    macros = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                fields = line.split()
                if not fields:
                    continue
                if fields[0] == "MACRO" and len(fields) >= 2:
                    macro, pin = fields[1], None
                    macros[macro] = {"size": (0.0, 0.0), "class": "", "pins": {}}
                elif macro is None:
                    continue
                elif fields[0] == "CLASS" and pin is None:
                    macros[macro]["class"] = fields[1]
                elif fields[0] == "SIZE" and len(fields) >= 4:
                    macros[macro]["size"] = (float(fields[1]), float(fields[3]))
                elif fields[0] == "PIN" and len(fields) >= 2:
                    pin = fields[1]
                elif fields[0] == "DIRECTION" and pin:
                    macros[macro]["pins"][pin] = fields[1]
                elif fields[0] == "END" and len(fields) >= 2:
                    if fields[1] == pin:
                        pin = None
                    elif fields[1] == macro:
                        macro = pin = None
    return macros


# --------------------------------------------------------------------------
# Layout
# --------------------------------------------------------------------------

class Layout:
    """Placed components and the pins of every net of a DEF."""

    def __init__(self, path, macros):
        self.path = path
        self.macros = macros
        self.units = 1000.0
        self.cells = {}
        self.nets = {}
        self.uses = {}
        self.pin_net = {}
        self.header_done = False
        self.read(path)

    def read(self, path):
        section = None
        statement = ""
        net = None
        in_header = False
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if text.startswith("UNITS DISTANCE MICRONS"):
                    self.units = float(text.split()[3])
                elif text.startswith("COMPONENTS "):
                    section = "components"
                elif text.startswith("NETS "):
                    section = "nets"
                elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                    section = None
                elif section == "components":
                    statement = f"{statement} {text}" if statement else text
                    if statement.endswith(";"):
                        self.component(statement)
                        statement = ""
                elif section == "nets":
                    if text.startswith("- "):
                        fields = text.split()
                        net = fields[1]
                        self.nets[net] = []
                        self.uses[net] = "SIGNAL"
                        in_header = True
                        self.net_words(net, fields[2:])
                        in_header = not self.header_done
                    elif in_header:
                        self.net_words(net, text.split())
                        in_header = not self.header_done
        if not self.cells:
            raise EditError(f"{path}: no placed component read")

    def component(self, statement):
        found = COMPONENT.match(statement)
        if not found:
            return
        name, master, x, y, orient = found.groups()
        if master not in self.macros:
            raise EditError(f"{self.path}: master {master} of {name} is in no LEF given")
        width, height = self.macros[master]["size"]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        self.cells[name] = {
            "master": master,
            "centre": (int(x) / self.units + width / 2, int(y) / self.units + height / 2),
            "block": self.macros[master]["class"] == "BLOCK",
        }

    def net_words(self, net, fields):
        self.header_done = False
        position = 0
        while position < len(fields):
            word = fields[position]
            if word == "(" and position + 3 < len(fields) and fields[position + 3] == ")":
                inst, pin = fields[position + 1], fields[position + 2]
                self.nets[net].append((inst, pin))
                if inst != "PIN":
                    self.pin_net[(inst, pin)] = net
                position += 4
            elif word == "+" and position + 2 < len(fields) and fields[position + 1] == "USE":
                self.uses[net] = fields[position + 2]
                position += 3
            elif word == "+" or word == ";":
                self.header_done = True
                return
            else:
                position += 1

    def direction(self, inst, pin):
        master = self.cells[inst]["master"] if inst in self.cells else None
        return self.macros.get(master, {}).get("pins", {}).get(pin)

    def driver(self, net):
        for inst, pin in self.nets.get(net, []):
            if inst == "PIN":
                continue
            if self.direction(inst, pin) == "OUTPUT":
                return inst, pin
        return None

    def clock_source(self, net):
        """Port at the root of a clock net, traced back through buffers and
        clock gates, and whether a gate lies on the way."""
        gated = False
        for _ in range(64):
            members = self.nets.get(net, [])
            driver = self.driver(net)
            if driver is None:
                ports = [pin for inst, pin in members if inst == "PIN"]
                return (ports[0] if ports else None), gated
            master = self.cells[driver[0]]["master"]
            if master.startswith("ICG"):
                gated = True
            pins = self.macros[master]["pins"]
            source = "CLK" if "CLK" in pins else "A"
            net = self.pin_net.get((driver[0], source))
            if net is None:
                return None, gated
        return None, gated


def netlist_clock(netlist, cell):
    """Clock port of a flop of a synthesized netlist, and whether it is gated."""
    net = netlist.cells[cell][1].get("CLK")
    gated = False
    for _ in range(64):
        driver = netlist.drivers.get(net)
        if driver is None:
            return None, gated
        if driver[0] == "port":
            return driver[1], gated
        master, pins = netlist.cells[driver[1]]
        if master.startswith("ICG"):
            gated = True
        net = pins.get("CLK", pins.get("A"))
    return None, gated


def clock_label(port, gated):
    if port is None:
        return "unknown"
    return f"{port} gated" if gated else port


# --------------------------------------------------------------------------
# Cone edits
# --------------------------------------------------------------------------

class Cones:
    def __init__(self, path):
        self.order = []
        self.masters = {}
        self.flops = set()
        self.nets = []
        self.connects = []
        self.drives = []
        self.port_drives = []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                if not line.strip() or line.lstrip().startswith("#"):
                    continue
                fields = words(line)
                command, arguments = fields[0], fields[1:]
                if command in ("eco_cell", "eco_flop") and len(arguments) == 2:
                    self.order.append(arguments[0])
                    self.masters[arguments[0]] = arguments[1]
                    if command == "eco_flop":
                        self.flops.add(arguments[0])
                elif command == "eco_net" and len(arguments) == 1:
                    self.nets.append(arguments[0])
                elif command == "eco_connect" and len(arguments) == 3:
                    self.connects.append(tuple(arguments))
                elif command == "eco_drive" and len(arguments) == 3:
                    self.drives.append(tuple(arguments))
                elif command == "eco_drive_port" and len(arguments) == 2:
                    self.port_drives.append(tuple(arguments))
                else:
                    raise EditError(f"{path}:{number}: line not read: {line.strip()}")


# --------------------------------------------------------------------------
# Spares
# --------------------------------------------------------------------------

def free_spares(layout):
    """Spares still on their ties, by master, and the tie nets by cluster."""
    spares = defaultdict(list)
    ties = defaultdict(list)
    totals = Counter()
    outputs = defaultdict(dict)
    for net, members in layout.nets.items():
        for inst, pin in members:
            if inst != "PIN" and layout.direction(inst, pin) == "OUTPUT":
                outputs[inst][pin] = net
    for name, cell in layout.cells.items():
        found = SPARE.match(name)
        if not found:
            continue
        cluster = found.group(1)
        master = cell["master"]
        if TIE_LOW.match(master):
            net = outputs[name].get("L")
            if net:
                ties[cluster].append((name, net))
            continue
        totals[cluster] += 1
        pins = layout.macros[master]["pins"]
        inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
        tied = [pin for pin in inputs if TIE_NET.match(layout.pin_net.get((name, pin), ""))]
        if master == SPARE_FLOP:
            if "D" not in tied:
                continue
        elif len(tied) != len(inputs) or outputs[name]:
            continue
        spares[master].append(name)
    return spares, ties, totals


def distance(first, second):
    return abs(first[0] - second[0]) + abs(first[1] - second[1])


def nearest_copy(layout, net, place):
    """Net of the released buffer and inverter tree below a net, of the
    same polarity, whose driver lies nearest to a place. A reset or enable
    root drives such a tree across the level, and a spare joined to the root
    or to a weak inverter far away would hang a long wire on it."""
    best, best_distance = net, None
    driver = layout.driver(net)
    if driver is not None and driver[0] in layout.cells:
        best_distance = distance(layout.cells[driver[0]]["centre"], place)
    seen = set()
    stack = [(net, False)]
    while stack:
        current, inverted = stack.pop()
        if (current, inverted) in seen:
            continue
        seen.add((current, inverted))
        for inst, pin in layout.nets.get(current, []):
            cell = layout.cells.get(inst)
            if cell is None or layout.direction(inst, pin) != "INPUT":
                continue
            master = cell["master"]
            if not (master.startswith("BUF") or master.startswith("INV")):
                continue
            out = layout.pin_net.get((inst, "Y"))
            if out is None:
                continue
            flipped = inverted != master.startswith("INV")
            gap = distance(cell["centre"], place)
            if not flipped and (best_distance is None or gap < best_distance):
                best, best_distance = out, gap
            stack.append((out, flipped))
    return best


# --------------------------------------------------------------------------
# Mapping
# --------------------------------------------------------------------------

class Mapping:
    def __init__(self, layout, cones, new, reach, substitute=False, ends_first=False, compact=False):
        self.layout, self.cones, self.new, self.reach = layout, cones, new, reach
        self.substitute = substitute
        self.ends_first = ends_first
        self.compact = compact
        self.component = {}
        self.centre = {}
        self.substituted = 0
        self.spares, self.ties, self.totals = free_spares(layout)
        self.taken = set()
        self.spare_of = {}
        self.owner = {}
        self.target_of = {}
        self.tie_of = {}
        self.position = {}
        self.distance = {}
        self.missing = []
        self.moved_on = 0
        self.clock = {}
        self.spare_clock = {}

        # Pins of each net once the edits are in, for the targets
        self.members = defaultdict(list)
        moved = set()
        for inst, pin, net in cones.connects + cones.drives:
            self.members[net].append((inst, pin))
            moved.add((inst, pin))
        self.cell_nets = defaultdict(set)
        for inst, pin, net in cones.connects + cones.drives:
            if inst in cones.masters:
                self.cell_nets[inst].add(net)
        for net in list(self.members):
            for inst, pin in layout.nets.get(net, []):
                if (inst, pin) not in moved:
                    self.members[net].append((inst, pin))

        for flop in cones.flops:
            port, gated = netlist_clock(new, plain(flop)) if plain(flop) in new.cells else (None, False)
            self.clock[flop] = clock_label(port, gated)
        for name in self.spares.get(SPARE_FLOP, []):
            net = layout.pin_net.get((name, "CLK"))
            port, gated = layout.clock_source(net) if net else (None, False)
            self.spare_clock[name] = clock_label(port, gated)
        if compact:
            self.find_components()

    def find_components(self):
        """Cells joined through new nets form a component, whose cells all
        aim at the centre of the released pins that the component's nets
        reach, so that its spares come from the fewest clusters."""
        parent = {cell: cell for cell in self.cones.masters}

        def root(cell):
            while parent[cell] != cell:
                parent[cell] = parent[parent[cell]]
                cell = parent[cell]
            return cell

        # A net that many new cells share, such as an inverted enable, does
        # not join them.
        for net in sorted(self.members):
            cells = sorted(inst for inst, _ in self.members[net] if inst in self.cones.masters)
            if len(self.members[net]) > WIDEST or len(cells) > JOINING:
                continue
            for other in cells[1:]:
                parent[root(other)] = root(cells[0])
        sums = defaultdict(lambda: [0.0, 0.0, 0])
        for cell in sorted(self.cones.masters):
            self.component[cell] = root(cell)
            for net in sorted(self.cell_nets[cell]):
                members = self.members[net]
                if self.layout.uses.get(net) in ("POWER", "GROUND", "CLOCK") or len(members) > WIDEST:
                    continue
                for inst, _ in members:
                    if inst in self.cones.masters or inst == "PIN":
                        continue
                    if inst in self.layout.cells and not self.layout.cells[inst]["block"]:
                        x, y = self.layout.cells[inst]["centre"]
                        total = sums[self.component[cell]]
                        total[0] += x
                        total[1] += y
                        total[2] += 1
        for key, (sum_x, sum_y, count) in sums.items():
            if count:
                self.centre[key] = (sum_x / count, sum_y / count)

    def target(self, cell, wide):
        if self.compact and self.component.get(cell) in self.centre:
            return self.centre[self.component[cell]]
        sum_x = sum_y = count = 0
        # Sorted, so that the sums and the mapping repeat exactly
        for net in sorted(self.cell_nets[cell]):
            members = self.members[net]
            if self.layout.uses.get(net) in ("POWER", "GROUND", "CLOCK"):
                continue
            if not wide and len(members) > WIDEST:
                continue
            for inst, _ in members:
                if inst == cell or inst == "PIN":
                    continue
                if inst in self.cones.masters:
                    if inst not in self.position:
                        continue
                    x, y = self.position[inst]
                elif inst in self.layout.cells and not self.layout.cells[inst]["block"]:
                    x, y = self.layout.cells[inst]["centre"]
                else:
                    continue
                sum_x += x
                sum_y += y
                count += 1
        return (sum_x / count, sum_y / count) if count else None

    def candidates(self, cell):
        master = self.cones.masters[cell]
        if cell in self.cones.flops:
            if not FLOP_MASTER.match(master):
                return [], f"{master} (flop)"
            clock = self.clock[cell]
            names = [name for name in self.spares.get(SPARE_FLOP, []) if self.spare_clock[name] == clock]
            return names, f"{SPARE_FLOP} on {clock}"
        if not master.endswith(SPARE_FLAVOUR):
            return [], master
        return self.spares.get(master, []), master

    def run(self):
        # The cone edits list each gate after its inputs. Taken from the
        # ends back, the gates nearest the late ends get the nearest spares.
        order = list(reversed(self.cones.order)) if self.ends_first else self.cones.order
        for round_number in range(ROUNDS):
            wide = round_number >= WIDE_ROUNDS
            for cell in order:
                if cell in self.position:
                    continue
                target = self.target(cell, wide)
                if target is None:
                    if round_number < ROUNDS - 1:
                        continue
                    raise EditError(f"{cell} joins no placed cell")
                self.place(cell, target)

    def place(self, cell, target):
        master = self.cones.masters[cell]
        if TIE_LOW.match(master) and cell not in self.cones.flops:
            # A copied tie-low shares the nearest spare tie net, which
            # stays low whatever else it feeds, so no spare is taken.
            ties = [(distance(target, self.layout.cells[tie]["centre"]), tie, net)
                    for cluster in self.ties.values() for tie, net in cluster]
            if ties:
                gap, tie, net = min(ties)
                if gap <= self.reach:
                    self.tie_of[cell] = net
                    self.position[cell] = self.layout.cells[tie]["centre"]
                    self.distance[cell] = gap
                    return
            self.missing.append((cell, master, min(ties)[0] if ties else None))
            self.position[cell] = target
            return
        names, kind = self.candidates(cell)
        self.target_of[cell] = target
        free = [(distance(target, self.layout.cells[name]["centre"]), name)
                for name in names if name not in self.taken]
        best = min(free) if free else None
        if best is None or best[0] > self.reach:
            if self.augment(cell, names):
                return
            if self.substitute and cell not in self.cones.flops:
                stand_in = []
                for other, _ in SUBSTITUTES.get(master, []):
                    stand_in += [(distance(target, self.layout.cells[name]["centre"]), name)
                                 for name in self.spares.get(other, []) if name not in self.taken]
                if stand_in and min(stand_in)[0] <= self.reach:
                    self.take(cell, min(stand_in)[1])
                    self.substituted += 1
                    return
            self.missing.append((cell, kind, best[0] if best else None))
            self.position[cell] = target
            return
        self.take(cell, best[1])

    def take(self, cell, name):
        old = self.spare_of.get(cell)
        if old is not None:
            self.taken.discard(old)
            del self.owner[old]
        self.taken.add(name)
        self.owner[name] = cell
        self.spare_of[cell] = name
        self.position[cell] = self.layout.cells[name]["centre"]
        self.distance[cell] = distance(self.target_of[cell], self.position[cell])

    def within(self, cell, names, seen):
        """Spares within the reach of a cell's target, nearest first."""
        target = self.target_of[cell]
        near = [(distance(target, self.layout.cells[name]["centre"]), name)
                for name in names if name not in seen]
        return [name for gap, name in sorted(near) if gap <= self.reach]

    def augment(self, cell, names):
        """Give a cell whose free spares are all out of reach a taken spare
        within its reach, whose cell moves on to another spare within its
        own reach, and so on to a free one: an augmenting path of the
        matching between cells and the spares within reach of their targets,
        found breadth first, so that the fewest cells move. With the targets
        fixed, a cell stays without a spare only when no assignment within
        the reach serves it and every cell mapped before it."""
        parent = {}
        queue = deque()
        for name in self.within(cell, names, parent):
            parent[name] = None
            queue.append(name)
        while queue:
            name = queue.popleft()
            holder = self.owner.get(name)
            if holder is None:
                chain = [name]
                while parent[chain[-1]] is not None:
                    chain.append(parent[chain[-1]])
                # The chain runs from the free spare back to one in the
                # cell's reach; each holder moves one step towards the free
                # end, and the cell takes the spare left.
                for index in range(len(chain) - 1):
                    self.take(self.owner[chain[index + 1]], chain[index])
                self.take(cell, chain[-1])
                self.moved_on += len(chain) - 1
                return True
            for other in self.within(holder, self.candidates(holder)[0], parent):
                parent[other] = name
                queue.append(other)
        return False


# --------------------------------------------------------------------------
# Edit list
# --------------------------------------------------------------------------

def owners(cones, macros):
    """Groups of the ends that each new cell feeds, for the report."""
    loads = defaultdict(list)
    outputs = defaultdict(list)
    for inst, pin, net in cones.connects:
        master = cones.masters.get(inst)
        if master and macros.get(master, {}).get("pins", {}).get(pin) == "OUTPUT":
            outputs[inst].append(net)
        else:
            loads[net].append(inst)
    for inst, pin, net in cones.drives:
        loads[net].append(inst)
    # Flops end the walk, so the copied gates form no loop on the way
    reached = {}

    def visit(cell):
        if cell in reached:
            return reached[cell]
        groups = set()
        if cell in cones.flops:
            groups.add(group_of(cell))
        for net in outputs[cell]:
            for load in loads[net]:
                if load in cones.masters and load not in cones.flops:
                    groups |= visit(load)
                else:
                    groups.add(group_of(load))
        reached[cell] = groups
        return groups

    sys.setrecursionlimit(max(10000, 4 * len(cones.masters)))
    return {cell: visit(cell) for cell in cones.masters}


def group_of(inst):
    found = GROUP.match(inst)
    return plain(found.group(1)) if found else "top"


def function_names(cones, new):
    """Name in the new netlist of each copied gate or flop."""
    cells = {flat(name): name for name in new.cells}
    nets = {flat(net): net for net in list(new.drivers) + list(new.loads)}
    names = {}
    for cell in cones.masters:
        if cell in cones.flops:
            names[cell] = plain(cell)
            continue
        stem = cell[len("eco_"):] if cell.startswith("eco_") else cell
        if stem in cells:
            names[cell] = cells[stem]
        elif stem.startswith("inverse_") and stem[len("inverse_"):] in nets:
            names[cell] = "~" + nets[stem[len("inverse_"):]]
        else:
            names[cell] = stem
    return names


def build_edits(mapping, names):
    layout, cones = mapping.layout, mapping.cones
    lines = []
    problems = []
    counts = Counter()

    # Output nets of new flops become the chain nets their spares drive
    net_name = {}
    for inst, pin, net in cones.connects:
        if inst in cones.flops and pin == "QN":
            spare = mapping.spare_of[inst]
            chain = layout.pin_net.get((spare, "QN"))
            if chain:
                net_name[net] = chain
    for inst, pin, net in cones.connects:
        if inst in mapping.tie_of and pin == "L":
            net_name[net] = mapping.tie_of[inst]
    for net in cones.nets:
        if net in net_name:
            continue
        renamed = re.sub(r"^eco_net_", "metal_net_", net)
        if renamed in layout.nets:
            raise EditError(f"new net {renamed} is already a net of the layout")
        net_name[net] = renamed

    def inst_name(inst):
        return mapping.spare_of.get(inst, inst)

    def spare_pins(inst, pin):
        """Pins of the taken spare that a pin of the copied cell joins."""
        spare = mapping.spare_of.get(inst)
        if spare is None or inst in cones.flops:
            return [pin]
        master = layout.cells[spare]["master"]
        if master == cones.masters[inst]:
            return [pin]
        for other, pins in SUBSTITUTES.get(cones.masters[inst], []):
            if other == master:
                return pins[pin]
        raise EditError(f"{spare} ({master}) cannot stand in for {inst} ({cones.masters[inst]})")

    def target_net(net):
        return net_name.get(net, net)

    # Nets and spares taken
    for net in cones.nets:
        if net_name[net] not in layout.nets:
            lines.append(f"metal_net {tcl(net_name[net])}")
            counts["nets"] += 1
    for cell in cones.order:
        if cell in mapping.spare_of:
            lines.append(f"metal_take {tcl(mapping.spare_of[cell])} {tcl(names[cell])}")

    # Spare pins
    joined = defaultdict(set)
    left_low = []
    for inst, pin, net in cones.connects:
        if inst in mapping.tie_of:
            continue
        if inst in cones.flops and pin == "QN":
            chain = layout.pin_net.get((mapping.spare_of[inst], "QN"))
            if chain and net_name.get(net) == chain:
                continue
        spare = inst_name(inst)
        if spare not in layout.cells and inst not in mapping.spare_of:
            raise EditError(f"cone edit names {inst}, which is neither new nor in the layout")
        new_net = target_net(net)
        if inst in mapping.spare_of and new_net in layout.nets:
            new_net = nearest_copy(layout, new_net, layout.cells[spare]["centre"])
        for spare_pin in spare_pins(inst, pin):
            joined[spare].add(spare_pin)
            if inst in mapping.spare_of and TIE_NET.match(new_net):
                left_low.append((spare, spare_pin))
                if TIE_NET.match(layout.pin_net.get((spare, spare_pin), "")):
                    continue
            lines.append(f"metal_connect {tcl(spare)} {tcl(spare_pin)} {tcl(new_net)}")
            counts["pins"] += 1

    # New flop inputs and moved ends
    for inst, pin, net in cones.drives:
        spare = inst_name(inst)
        lines.append(f"metal_connect {tcl(spare)} {tcl(pin)} {tcl(target_net(net))}")
        joined[spare].add(pin)
        if inst in mapping.spare_of:
            counts["pins"] += 1
        else:
            counts["ends"] += 1
    for port, net in cones.port_drives:
        lines.append(f"metal_drive_port {tcl(port)} {tcl(target_net(net))}")
        counts["ends"] += 1

    # Every tied input of a taken spare must be joined
    for cell, spare in mapping.spare_of.items():
        pins = layout.macros[layout.cells[spare]["master"]]["pins"]
        for pin, direction in sorted(pins.items()):
            if direction != "INPUT" or pin in joined[spare]:
                continue
            if TIE_NET.match(layout.pin_net.get((spare, pin), "")):
                problems.append(f"{spare} pin {pin} ({names[cell]}) stays tied low")
    return lines, problems, counts, left_low


# --------------------------------------------------------------------------
# Report
# --------------------------------------------------------------------------

def report_lines(mapping, counts, left_low):
    taken = Counter(mapping.layout.cells[spare]["master"] for spare in mapping.spare_of.values())
    gaps = list(mapping.distance.values())
    lines = ["Spares taken by cell"]
    for master, count in sorted(taken.items()):
        free = len(mapping.spares.get(master, []))
        lines.append(f"  {master:28s} {count:6d} of {free:6d}")
    lines.append(f"  {'total':28s} {sum(taken.values()):6d}")
    if mapping.tie_of:
        lines.append(f"  {'tie-low copies on spare ties':28s} {len(mapping.tie_of):6d}")
    lines.append("")
    lines.append(f"Largest distance   {max(gaps) if gaps else 0.0:8.2f} um")
    lines.append(f"Mean distance      {sum(gaps) / len(gaps) if gaps else 0.0:8.2f} um")
    lines.append(f"Reach              {mapping.reach:8.2f} um")
    lines.append(f"Moved to free one  {mapping.moved_on:8d}")
    if mapping.substitute:
        lines.append(f"Stand-in spares    {mapping.substituted:8d}")
    lines.append(f"Nets created       {counts['nets']:8d}")
    lines.append(f"Pins joined        {counts['pins']:8d}")
    lines.append(f"Ends moved         {counts['ends']:8d}")
    lines.append(f"Pins left low      {len(left_low):8d}")
    lines.append("")
    lines.append("Clusters by spares taken")
    per_cluster = defaultdict(Counter)
    for spare in mapping.spare_of.values():
        cluster = SPARE.match(spare).group(1)
        per_cluster[cluster][mapping.layout.cells[spare]["master"].split("_")[0]] += 1
    for cluster in sorted(per_cluster, key=lambda name: (-sum(per_cluster[name].values()), name)):
        used = per_cluster[cluster]
        mix = " ".join(f"{cell}:{count}" for cell, count in sorted(used.items()))
        lines.append(f"  {cluster:6s} {sum(used.values()):4d} of {mapping.totals[cluster]:4d}  {mix}")
    return lines


def missing_lines(mapping, groups):
    lines = ["Cells without a spare within reach"]
    by_kind = defaultdict(list)
    for cell, kind, gap in mapping.missing:
        by_kind[kind].append(gap)
    for kind, gaps in sorted(by_kind.items()):
        known = [gap for gap in gaps if gap is not None]
        need = f"{max(known):.2f} um" if known else "none free"
        if len(known) < len(gaps) and known:
            need += f", {len(gaps) - len(known)} with none free"
        lines.append(f"  {kind:40s} {len(gaps):6d}  largest distance needed {need}")
    lines.append("")
    lines.append("Missing by group of the ends fed")
    table = defaultdict(Counter)
    for cell, kind, _ in mapping.missing:
        for group in sorted(groups.get(cell, set())) or ["none"]:
            table[kind][group] += 1
    for kind in sorted(table):
        spread = " ".join(f"{group}:{count}" for group, count in sorted(table[kind].items()))
        lines.append(f"  {kind:40s} {spread}")
    return lines


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("cones", help="cones.tcl written by scripts/eco_cones.py")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="LEF of every master in the DEF")
    parser.add_argument("--new", required=True, help="synthesized netlist the cones were taken from")
    parser.add_argument("--reach", type=float, required=True, help="largest distance from target to spare (um)")
    parser.add_argument("--tcl", required=True, help="edit list to write")
    parser.add_argument("--report", required=True)
    parser.add_argument("--substitute", action="store_true",
                        help="let a spare of a larger kind stand in where none of a cell's own is in reach")
    parser.add_argument("--ends-first", action="store_true",
                        help="map the gates nearest the ends first")
    parser.add_argument("--compact", action="store_true",
                        help="aim every cell of a connected group of new cells at the group's centre")
    args = parser.parse_args()

    # A stale list must not outlive a run that fails
    if os.path.exists(args.tcl):
        os.remove(args.tcl)

    try:
        macros = read_macros(args.lef)
        cones = Cones(args.cones)
        layout = Layout(args.def_file, macros)
        new = Netlist(args.new, read_directions(args.lef))
        mapping = Mapping(layout, cones, new, args.reach, args.substitute, args.ends_first, args.compact)
        mapping.run()
        names = function_names(cones, new)
    except (EditError, OSError, ValueError, KeyError) as error:
        print(f"spare_edits: {error}", file=sys.stderr)
        return 1

    if mapping.missing:
        lines = missing_lines(mapping, owners(cones, macros))
        with open(args.report, "w") as out:
            out.write("\n".join(lines) + "\n")
        print("\n".join(lines), file=sys.stderr)
        print(f"spare_edits: {len(mapping.missing)} of {len(cones.order)} cells have no spare within "
              f"{args.reach:g} um, no edit list written", file=sys.stderr)
        return 1

    try:
        lines, problems, counts, left_low = build_edits(mapping, names)
    except EditError as error:
        print(f"spare_edits: {error}", file=sys.stderr)
        return 1
    report = report_lines(mapping, counts, left_low)
    if problems:
        report += ["", "Inputs left on their tie net"] + [f"  {problem}" for problem in problems]
    with open(args.report, "w") as out:
        out.write("\n".join(report) + "\n")
    if problems:
        print("\n".join(problems), file=sys.stderr)
        print(f"spare_edits: {len(problems)} inputs of taken spares are joined to nothing", file=sys.stderr)
        return 1

    with open(args.tcl, "w") as out:
        out.write(f"# Written by scripts/spare_edits.py from {args.cones} and {args.def_file}\n")
        out.write("\n".join(lines) + "\n")
    print("\n".join(report))
    gaps = list(mapping.distance.values())
    print(f"spare_edits: {len(mapping.spare_of)} spares taken for {len(cones.order)} cells, "
          f"largest distance {max(gaps) if gaps else 0:.2f} um, {counts['nets']} nets, "
          f"{counts['pins']} pins joined, {counts['ends']} ends moved")
    return 0


if __name__ == "__main__":
    sys.exit(main())
