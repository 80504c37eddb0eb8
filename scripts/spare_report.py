#!/usr/bin/env python3
# ==========================================================================
# spare_report.py -- spare-cell list and checks of a level
# ==========================================================================
"""List the spare cells of a level's final DEF and check their ties,
open outputs, clocks, scan chains, reach and fetch budget."""

import argparse
import re
import sys
from pathlib import Path

import numpy

SPARE = re.compile(r"^spare_((?:c|f)\d+)_(\w+?)_(\d+)$")
MASTER = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")
SKIP = re.compile(r"^(FILLER|TAPCELL|DECAP)")
SCAN_IN = re.compile(r"^scan_in\[(\d+)\]$")
SCAN_OUT = re.compile(r"^scan_out\[(\d+)\]$")
PLACEMENT = re.compile(r"^\( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)$")
STRAIGHT = ("BUF", "HB")
INVERTING = ("INV", "CKINV")
ROUTE_KEYS = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
ROUTE_TERMS = {"SHAPE", "MASK", "STYLE"}
NET_KEYS = {"USE", "SOURCE", "WEIGHT", "NONDEFAULTRULE", "ORIGINAL", "PATTERN", "ESTCAP",
            "SHIELDNET", "FIXEDBUMP", "FREQUENCY", "VOLTAGE", "PROPERTY", "SHIELD", "SUBNET"}
COMPONENT_KEYS = {"PLACED", "FIXED", "COVER", "UNPLACED", "SOURCE", "WEIGHT", "HALO",
                  "ROUTEHALO", "PROPERTY", "REGION", "EEQMASTER", "MASKSHIFT"}
TIE_LOADS = 16
DEPTH = 256


class ReadError(Exception):
    pass


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

class Macro:
    def __init__(self, name):
        self.name = name
        self.width = None
        self.height = None
        self.directions = {}
        self.supplies = set()

    def inputs(self):
        return [pin for pin, way in self.directions.items() if way == "INPUT" and pin not in self.supplies]

    def outputs(self):
        return [pin for pin, way in self.directions.items() if way == "OUTPUT" and pin not in self.supplies]


def read_lef(paths):
    macros = {}
    for path in paths:
        try:
            handle = open(path)
        except OSError as error:
            raise ReadError(f"cannot read LEF {path}: {error.strerror}")
        macro = None
        pin = None
        definitions = False
        with handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "PROPERTYDEFINITIONS":
                    definitions = True
                elif definitions:
                    definitions = words != ["END", "PROPERTYDEFINITIONS"]
                elif words[0] == "MACRO" and len(words) == 2:
                    macro = Macro(words[1])
                    macros[macro.name] = macro
                    pin = None
                elif macro is None:
                    continue
                elif words[0] == "SIZE" and len(words) >= 4 and pin is None:
                    macro.width = float(words[1])
                    macro.height = float(words[3])
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    macro.directions[pin] = words[1]
                elif words[0] == "USE" and pin is not None and words[1] in ("POWER", "GROUND"):
                    macro.supplies.add(pin)
                elif words[0] == "END" and len(words) >= 2:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro.name:
                        macro = None
    for macro in macros.values():
        if macro.width is None:
            raise ReadError(f"LEF macro {macro.name} has no SIZE")
    return macros


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "placed")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.x = self.y = 0
        self.orient = "N"
        self.placed = False


class Net:
    __slots__ = ("name", "use", "pins", "special")

    def __init__(self, name, special):
        self.name = name
        self.use = "SIGNAL"
        self.pins = []
        self.special = special


class Design:
    def __init__(self, path):
        self.path = path
        self.name = None
        self.units = None
        self.components = {}
        self.ports = {}
        self.nets = {}
        self.pin_nets = {}

    def fail(self, number, message):
        raise ReadError(f"{self.path}:{number}: {message}" if number else f"{self.path}: {message}")

    def net_of(self, component, pin):
        names = self.pin_nets.get((component, pin), [])
        return self.nets[names[0]] if len(names) == 1 else None


def statements(design, lines, section):
    """Whole statements of a section, each joined to one line."""
    parts = []
    start = None
    for number, line in lines:
        text = line.strip()
        if not text:
            continue
        if not parts:
            if text == f"END {section}":
                return
            if not text.startswith("- "):
                design.fail(number, f"cannot parse line in {section}: {text[:60]}")
            start = number
        parts.append(text)
        if text.endswith(";"):
            yield start, " ".join(parts)
            parts = []
    design.fail(None, f"{section} ends before its END")


def read_components(design, lines, declared):
    count = 0
    for number, text in statements(design, lines, "COMPONENTS"):
        count += 1
        words = text[:-1].split()
        if len(words) < 3 or words[0] != "-":
            design.fail(number, f"cannot parse component: {text[:60]}")
        name, master = words[1], words[2]
        options = " ".join(words[3:])
        component = Component(name, master)
        if options and not options.startswith("+"):
            design.fail(number, f"cannot parse component {name}: {options[:60]}")
        for option in re.split(r"\s*\+\s*", options)[1:]:
            key, _, value = option.partition(" ")
            if key not in COMPONENT_KEYS:
                design.fail(number, f"cannot parse component option '+ {key}' of {name}")
            if key in ("PLACED", "FIXED", "COVER"):
                found = PLACEMENT.match(value.strip())
                if not found:
                    design.fail(number, f"cannot parse placement of {name}: {value}")
                component.x, component.y = int(found.group(1)), int(found.group(2))
                component.orient = found.group(3)
                component.placed = True
        if SKIP.match(master):
            continue
        if name in design.components:
            design.fail(number, f"component {name} given twice")
        design.components[name] = component
    if count != declared:
        design.fail(None, f"COMPONENTS declares {declared} and holds {count}")


def read_pins(design, lines, declared):
    count = 0
    for number, text in statements(design, lines, "PINS"):
        count += 1
        words = text[:-1].split()
        if len(words) < 2:
            design.fail(number, f"cannot parse pin: {text[:60]}")
        fields = {}
        for key in ("NET", "DIRECTION", "USE"):
            if f"+ {key}" in text:
                index = words.index(key)
                fields[key] = words[index + 1]
        if "NET" not in fields:
            design.fail(number, f"pin {words[1]} names no net")
        design.ports[words[1]] = (fields.get("DIRECTION", "INPUT"), fields["NET"])
    if count != declared:
        design.fail(None, f"PINS declares {declared} and holds {count}")


def read_nets(design, lines, declared, special):
    section = "SPECIALNETS" if special else "NETS"
    count = 0
    net = None
    state = None
    for number, line in lines:
        text = line.strip()

        # Routing lines hold nothing the report reads
        if state == "route" and text.startswith("NEW ") and "+" not in text:
            if text.endswith(";"):
                net = state = None
            continue
        if not text:
            continue
        tokens = text.split()
        if net is None:
            if text == f"END {section}":
                if count != declared:
                    design.fail(number, f"{section} declares {declared} and holds {count}")
                return
            if tokens[0] != "-" or len(tokens) < 2:
                design.fail(number, f"cannot parse line in {section}: {text[:60]}")
            net = Net(tokens[1], special)
            if net.name in design.nets:
                design.fail(number, f"net {net.name} given twice")
            design.nets[net.name] = net
            count += 1
            state = "pins"
            tokens = tokens[2:]
        elif state == "route" and tokens[0] not in ("NEW", "+", ";"):
            design.fail(number, f"cannot parse routing of {net.name}: {text[:60]}")

        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == ";":
                net = state = None
                if index != len(tokens) - 1:
                    design.fail(number, f"cannot parse line in {section}: {text[:60]}")
                break
            if token == "+":
                if index + 1 >= len(tokens):
                    design.fail(number, f"cannot parse option of {net.name}")
                key = tokens[index + 1]
                if state == "route" and key in ROUTE_TERMS:
                    index += 2
                    continue
                if key in ROUTE_KEYS:
                    state = "route"
                    index += 2
                    continue
                if key not in NET_KEYS:
                    design.fail(number, f"cannot parse option '+ {key}' of {net.name}")
                state = "options"
                if key == "USE":
                    net.use = tokens[index + 2]
                index += 2
                continue
            if state == "pins":
                if token != "(" or index + 3 >= len(tokens) or tokens[index + 3] != ")":
                    design.fail(number, f"cannot parse pins of {net.name}: {text[:60]}")
                net.pins.append((tokens[index + 1], tokens[index + 2]))
                index += 4
                continue
            index += 1
    design.fail(None, f"{section} ends before its END")


def read_def(path):
    design = Design(path)
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"cannot read DEF {path}: {error.strerror}")
    complete = False
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "DESIGN" and len(words) >= 2:
                design.name = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                design.units = float(words[3])
            elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                if len(words) != 3 or not words[1].isdigit():
                    design.fail(number, f"cannot parse {words[0]} header")
                declared = int(words[1])
                if words[0] == "COMPONENTS":
                    read_components(design, lines, declared)
                elif words[0] == "PINS":
                    read_pins(design, lines, declared)
                else:
                    read_nets(design, lines, declared, words[0] == "SPECIALNETS")
            elif words[:2] == ["END", "DESIGN"]:
                complete = True
    if not complete:
        raise ReadError(f"{path}: ends before END DESIGN")
    if design.units is None or not design.components:
        raise ReadError(f"{path}: no units or no components")
    for net in design.nets.values():
        for pin in net.pins:
            design.pin_nets.setdefault(pin, []).append(net.name)
    return design


# --------------------------------------------------------------------------
# Nets, trees and chains
# --------------------------------------------------------------------------

class Level:
    def __init__(self, design, macros):
        self.design = design
        self.macros = macros
        missing = sorted({component.master for component in design.components.values()
                          if component.master not in macros})
        if missing:
            raise ReadError(f"{design.path}: no LEF macro for {', '.join(missing[:8])}")

    def master(self, name):
        return self.macros[self.design.components[name].master]

    def kind(self, name):
        found = MASTER.match(self.design.components[name].master)
        return found.group(1) if found else self.design.components[name].master

    def direction(self, component, pin):
        if component == "PIN":
            return "OUTPUT" if self.design.ports.get(pin, ("INPUT",))[0] == "INPUT" else "INPUT"
        if component == "*" or component not in self.design.components:
            return None
        return self.master(component).directions.get(pin)

    def driver(self, net):
        drivers = [pin for pin in net.pins if self.direction(*pin) == "OUTPUT"]
        return drivers[0] if len(drivers) == 1 else None

    def loads(self, net):
        return [pin for pin in net.pins if self.direction(*pin) == "INPUT"]

    def root(self, net):
        """Input port at the root of a net through buffers, inverters and
        clock gates, with the inversions and gates on the way."""
        inversions = 0
        gates = []
        for _ in range(DEPTH):
            if net is None:
                return None, "unconnected", inversions, gates
            driver = self.driver(net)
            if driver is None:
                return None, f"net {net.name} has no single driver", inversions, gates
            component, pin = driver
            if component == "PIN":
                return pin, None, inversions, gates
            kind = self.kind(component)
            if kind.startswith(STRAIGHT + INVERTING):
                inversions += kind.startswith(INVERTING)
                net = self.design.net_of(component, "A")
            elif kind.startswith("ICG"):
                gates.append(component)
                net = self.design.net_of(component, "CLK")
            else:
                return None, f"net {net.name} is driven by {component} ({kind})", inversions, gates
        return None, f"net {net.name} is over {DEPTH} cells from a port", inversions, gates

    def scan_loads(self, net):
        """Scan inputs reached from a net through buffers and inverters."""
        found = []
        stack = [net]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net.name in seen:
                continue
            seen.add(net.name)
            for component, pin in self.loads(net):
                if component == "PIN":
                    continue
                kind = self.kind(component)
                if pin == "SI":
                    found.append(("flop", component, None))
                elif SCAN_IN.match(pin):
                    found.append(("block", component, int(SCAN_IN.match(pin).group(1))))
                elif pin == "A" and kind.startswith(STRAIGHT + INVERTING):
                    stack.append(self.design.net_of(component, "Y"))
            for component, pin in net.pins:
                if component == "PIN" and SCAN_OUT.match(pin) and self.direction(component, pin) == "INPUT":
                    found.append(("port", pin, int(SCAN_OUT.match(pin).group(1))))
        return found

    def chains(self, block_chains):
        """Every chain from its scan_in port: the position of each flop
        (1 next to scan_in), the chain's length and exit, and faults."""
        places = {}
        ends = {}
        faults = []
        starts = sorted((int(found.group(1)), port) for port in self.design.ports
                        for found in [SCAN_IN.match(port)] if found)
        for chain, port in starts:
            net = self.design.nets.get(self.design.ports[port][1])
            position = 0
            for _ in range(200000):
                reached = self.scan_loads(net)
                if len(reached) != 1:
                    where = net.name if net else "no net"
                    faults.append(f"chain {chain} {'ends' if not reached else 'branches'} "
                                  f"after {position} flops at net {where}")
                    break
                kind, name, index = reached[0]
                if kind == "port":
                    ends[chain] = (index, position)
                    break
                if kind == "flop":
                    if name in places:
                        faults.append(f"chain {chain} loops at {name}")
                        break
                    position += 1
                    places[name] = (chain, position)
                    output = "QN" if "QN" in self.master(name).directions else "Q"
                    net = self.design.net_of(name, output)
                    continue
                block = block_chains.get(self.design.components[name].master)
                if block is None or index not in block:
                    faults.append(f"chain {chain} enters {name} scan_in[{index}], whose chains were not given")
                    break
                exit_index, length = block[index]
                position += length
                net = self.design.net_of(name, f"scan_out[{exit_index}]")
        return places, ends, faults


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def centre(level, component):
    macro = level.master(component.name)
    units = level.design.units
    width, height = macro.width, macro.height
    if component.orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return component.x / units + width / 2, component.y / units + height / 2


def supply(net):
    return net.use in ("POWER", "GROUND") or net.name in ("VDD", "VSS")


def check_spares(level, spares, places, scan_enable):
    """Faults of ties, open outputs, clocks and chains, and the flop rows."""
    design = level.design
    faults = []
    flops = {}
    ties = {}

    # Spare inputs
    for name, (cluster, cell, _) in spares.items():
        macro = level.master(name)
        flop = "SI" in macro.directions
        for pin in macro.inputs():
            nets = [design.nets[net] for net in design.pin_nets.get((name, pin), [])]
            if any(supply(net) for net in nets):
                faults.append(f"{name} {pin} is on supply net {next(n.name for n in nets if supply(n))}")
                continue
            if flop and pin in ("CLK", "SE", "SI"):
                continue
            driver = level.driver(nets[0]) if len(nets) == 1 else None
            tie = driver and driver[0] in spares and spares[driver[0]][1] == "TIELOx1"
            if not tie:
                where = nets[0].name if len(nets) == 1 else "no net" if not nets else "several nets"
                faults.append(f"{name} {pin} is not on a spare tie net ({where})")
            elif spares[driver[0]][0] != cluster:
                faults.append(f"{name} {pin} is tied by {driver[0]} of another cluster")

        # Spare outputs
        for pin in macro.outputs():
            net = design.net_of(name, pin)
            if net is None:
                if (name, pin) in design.pin_nets:
                    faults.append(f"{name} {pin} is on several nets")
                continue
            loads = level.loads(net)
            if cell == "TIELOx1":
                ties[net.name] = len(loads)
                if len(loads) > TIE_LOADS:
                    faults.append(f"tie net {net.name} has {len(loads)} loads, over {TIE_LOADS}")
                strangers = [f"{component} {load}" for component, load in loads if component not in spares]
                if strangers:
                    faults.append(f"tie net {net.name} drives {strangers[0]}, not a spare")
            elif flop and pin in ("QN", "Q"):
                others = [f"{component} {load}" for component, load in loads
                          if not (load == "SI" or SCAN_IN.match(load) or SCAN_OUT.match(load)
                                  or component != "PIN" and load == "A"
                                  and level.kind(component).startswith(STRAIGHT + INVERTING))]
                if others:
                    faults.append(f"{name} {pin} drives {others[0]} besides the chain")
            elif loads:
                component, load = loads[0]
                faults.append(f"{name} {pin} drives {len(loads)} loads ({component} {load}), not open")

        if not flop:
            continue

        # Spare flops
        leaf = design.net_of(name, "CLK")
        port, reason, inversions, gates = level.root(leaf)
        if port is None or gates or leaf.name == design.ports.get(port, (None, None))[1]:
            why = reason or (f"gated by {gates[0]}" if gates else f"on port net {port}, not a tree leaf")
            faults.append(f"spare flop {name} has no clock leaf: {why}")
            port = None
        enable = design.net_of(name, "SE")
        root, reason, inversions, gates = level.root(enable)
        if root != scan_enable or inversions % 2 or gates:
            why = reason or f"SE comes from {root}" + (", inverted" if inversions % 2 else "")
            faults.append(f"spare flop {name} has no scan enable: {why}")
        if name not in places:
            faults.append(f"spare flop {name} is on no scan chain")
        flops[name] = (port or "-", leaf.name if leaf else "-", *places.get(name, ("-", "-")))
    return faults, flops, ties


def read_plan(path):
    planned = {}
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise ReadError(f"cannot read plan {path}: {error.strerror}")
    for number, line in enumerate(text.splitlines(), 1):
        words = line.strip().split()
        if not words or words[0].startswith("#") or words[0] in ("set", "}"):
            continue
        found = re.match(r"^\{(\w+) (-?[\d.]+) (-?[\d.]+) (general|fetch) \{([\w ]+)\}\}$", line.strip())
        if not found:
            raise ReadError(f"{path}:{number}: cannot parse cluster line")
        cells = found.group(5).split()
        for master, count in zip(cells[::2], cells[1::2]):
            kind = MASTER.match(master).group(1) if MASTER.match(master) else master
            for index in range(int(count)):
                planned[f"spare_{found.group(1)}_{kind}_{index}"] = found.group(4)
    return planned


def parse_counts(words, what):
    counts = {}
    for word in words:
        kind, _, count = word.rpartition(":")
        if not kind or not count.isdigit():
            raise ReadError(f"cannot parse {what} entry '{word}', MASTER:COUNT expected")
        counts[MASTER.match(kind).group(1) if MASTER.match(kind) else kind] = int(count)
    return counts


def share_out(distance, count, reach):
    """Spares of one type dealt to the instances (rows), each spare to at
    most one instance within reach, for the largest number of budgeted
    cells in all. Returns the cells held and the cells in reach of each."""
    instances = len(distance)
    within = [[int(k) for k in numpy.argsort(row) if row[k] <= reach] for row in distance]
    owner = {}
    cursor = [0] * instances
    held = [0] * instances

    def free_spare(instance):
        while cursor[instance] < len(within[instance]) and within[instance][cursor[instance]] in owner:
            cursor[instance] += 1
        return within[instance][cursor[instance]] if cursor[instance] < len(within[instance]) else None

    # Each step takes one more cell for the instance, handing spares on
    # along a path of instances when its own reach has none left.
    def augment(start):
        parent = {start: None}
        queue = [start]
        while queue:
            instance = queue.pop(0)
            spare = free_spare(instance)
            if spare is not None:
                owner[spare] = instance
                while parent[instance] is not None:
                    previous, passed = parent[instance]
                    owner[passed] = previous
                    instance = previous
                return True
            for spare in within[instance]:
                other = owner[spare]
                if other not in parent:
                    parent[other] = (instance, spare)
                    queue.append(other)
        return False

    for _ in range(count):
        for instance in range(instances):
            if held[instance] < count and augment(instance):
                held[instance] += 1
    return held, [len(row) for row in within]


def nearest(points, centres):
    best = numpy.full(len(points), numpy.inf)
    for start in range(0, len(centres), 256):
        chunk = centres[start:start + 256]
        distance = numpy.abs(points[:, None, :] - chunk[None, :, :]).sum(axis=2)
        best = numpy.minimum(best, distance.min(axis=1))
    return best


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="cell, macro and block LEFs")
    parser.add_argument("--reach", type=float, required=True, help="stated reach, um")
    parser.add_argument("--block-def", nargs="*", default=[], help="final DEF of each block, for its chains")
    parser.add_argument("--plan", help="cluster plan, to list the spares left out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--fetch-budget", nargs="*", default=[], help="CELL:COUNT per u_fetch instance")
    parser.add_argument("--fetch-registers", default="credits|words_left|word_address|word_tag|ahead")
    parser.add_argument("--csv", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        macros = read_lef(args.lef)
        block_chains = {}
        for path in args.block_def:
            block = Level(read_def(path), macros)
            _, ends, faults = block.chains({})
            if faults:
                raise ReadError(f"{path}: {faults[0]}")
            block_chains[block.design.name] = ends
        level = Level(read_def(args.def_file), macros)
        planned = read_plan(args.plan) if args.plan else {}
        budget = parse_counts(args.fetch_budget, "budget")
    except ReadError as error:
        print(f"spare_report: {error}")
        print("spare_report: FAIL, inputs not read")
        return 1

    design = level.design
    faults = []

    # Spares and logic
    spares = {}
    logic = []
    for name, component in design.components.items():
        if name.startswith("spare_"):
            found = SPARE.match(name)
            if not found or level.kind(name) != found.group(2):
                faults.append(f"{name} ({component.master}) does not follow the spare naming")
                continue
            if not component.placed:
                faults.append(f"{name} is not placed")
                continue
            spares[name] = (found.group(1), found.group(2), component)
        elif MASTER.match(component.master):
            logic.append(component)
    if not spares:
        faults.append("no spare cells in the DEF")

    places, ends, chain_faults = level.chains(block_chains)
    faults += chain_faults
    spare_faults, flops, ties = check_spares(level, spares, places, args.scan_enable)
    faults += spare_faults

    # Reach after placement
    area = {name: macros[component.master].width * macros[component.master].height
            for name, (_, _, component) in spares.items()}
    logic_area = sum(macros[c.master].width * macros[c.master].height for c in logic)
    clusters = {}
    for name, (cluster, _, component) in spares.items():
        clusters.setdefault(cluster, []).append((name, centre(level, component)))
    names = sorted(clusters)
    centres = numpy.array([numpy.mean([point for _, point in clusters[cluster]], axis=0) for cluster in names])
    offsets = sorted(((abs(point[0] - middle[0]) + abs(point[1] - middle[1]), name)
                      for cluster, middle in zip(names, centres) for name, point in clusters[cluster]),
                     reverse=True)
    spread, spread_spare = offsets[0] if offsets else (0.0, "-")
    strays = sum(1 for offset, _ in offsets if offset > args.reach)
    logic_points = numpy.array([centre(level, component) for component in logic])
    worst, worst_cell, general_worst = float("inf"), "-", float("inf")
    if len(centres) and len(logic_points):
        distance = nearest(logic_points, centres)
        worst = float(distance.max())
        worst_cell = logic[int(distance.argmax())].name
        general = [k for k, cluster in enumerate(names) if cluster.startswith("c")]
        if general:
            general_worst = float(nearest(logic_points, centres[general]).max())
    if worst > args.reach:
        faults.append(f"reach after placement {worst:.1f} um at {worst_cell}, over {args.reach:g} um")

    # Fetch budget
    fetch_rows = []
    if budget:
        pattern = re.compile(r"^u_fetch\\?\[(\d+)\\?\]\.(" + args.fetch_registers + r")\b")
        registers = {}
        for component in logic:
            found = pattern.match(component.name)
            if found:
                registers.setdefault(int(found.group(1)), []).append(centre(level, component))
        if not registers:
            faults.append("no u_fetch channel-state registers in the DEF, so the budget cannot be checked")
        kinds = [(name, cell) for name, (_, cell, _) in spares.items() if not cell.startswith("TIE")]
        points = numpy.array([centre(level, spares[name][2]) for name, _ in kinds]).reshape(-1, 2)
        instances = sorted(registers)
        if instances and len(points):
            distance = numpy.array([nearest(points, numpy.array(registers[index])) for index in instances])
            for cell, count in budget.items():
                members = [k for k, (_, kind) in enumerate(kinds) if kind == cell]
                held, shared = share_out(distance[:, members], count, args.reach)
                for slot, index in enumerate(instances):
                    fetch_rows.append((f"u_fetch[{index}]", cell, count, held[slot], shared[slot]))
                    if held[slot] < count:
                        faults.append(f"u_fetch[{index}] has {held[slot]} {cell} of its own in reach, budget {count}")

    # Spare list
    rows = []
    for name in sorted(spares):
        cluster, cell, component = spares[name]
        clock, leaf, chain, position = flops.get(name, ("", "", "", ""))
        rows.append([name, component.master, f"{component.x / design.units:.3f}",
                     f"{component.y / design.units:.3f}", component.orient, cluster,
                     clock, leaf, str(chain), str(position)])
    header = ["name", "cell", "x_um", "y_um", "orient", "cluster", "clock", "clock_leaf", "scan_in", "position"]
    Path(args.csv).write_text("\n".join(",".join(row) for row in [header] + rows) + "\n")

    # Report
    types = {}
    for name, (cluster, cell, component) in spares.items():
        entry = types.setdefault(component.master, [0, 0.0, 0, 0])
        entry[0] += 1
        entry[1] += area[name]
        entry[2 if cluster.startswith("c") else 3] += 1
    total = sum(area.values())
    lines = [f"Spare cells of {design.name} from {args.def_file}", ""]
    lines.append(f"{'Cell':<24} {'Count':>7} {'General':>8} {'Fetch':>7} {'Area, um2':>10}")
    for master in sorted(types):
        count, cell_area, general_count, fetch_count = types[master]
        lines.append(f"{master:<24} {count:>7} {general_count:>8} {fetch_count:>7} {cell_area:>10.2f}")
    general_total = sum(entry[2] for entry in types.values())
    lines.append(f"{'Total':<24} {len(spares):>7} {general_total:>8} {len(spares) - general_total:>7} {total:>10.2f}")
    lines.append("")
    lines.append(f"{'Logic cells':<40} {len(logic):>10}")
    lines.append(f"{'Standard-cell area, um2':<40} {logic_area:>10.1f}")
    lines.append(f"{'Spare cells':<40} {len(spares):>10}")
    lines.append(f"{'Spare area, um2':<40} {total:>10.1f}")
    lines.append(f"{'Spare share':<40} {100 * total / logic_area if logic_area else 0:>9.2f}%")
    general_area = sum(area[name] for name, (cluster, _, _) in spares.items() if cluster.startswith("c"))
    lines.append(f"{'  of it in general clusters':<40} {100 * general_area / logic_area if logic_area else 0:>9.2f}%")
    lines.append(f"{'General clusters':<40} {sum(1 for cluster in names if cluster.startswith('c')):>10}")
    lines.append(f"{'Fetch clusters':<40} {sum(1 for cluster in names if cluster.startswith('f')):>10}")
    lines.append(f"{'Spare flops':<40} {len(flops):>10}")
    lines.append(f"{'Spare flops on a chain':<40} {sum(1 for name in flops if name in places):>10}")
    lines.append(f"{'Scan chains traced':<40} {len(ends):>10}")
    lines.append(f"{'Scan flops on them':<40} {sum(length for _, length in ends.values()):>10}")
    lines.append(f"{'Tie cells':<40} {types.get(next((m for m in types if m.startswith('TIELOx1_')), ''), [0])[0]:>10}")
    lines.append(f"{'Tie nets':<40} {len(ties):>10}")
    lines.append(f"{'Most loads on a tie net':<40} {max(ties.values(), default=0):>10}")
    lines.append(f"{'Reach stated, um':<40} {args.reach:>10.1f}")
    lines.append(f"{'Reach after placement, um':<40} {worst:>10.1f}")
    lines.append(f"{'  farthest logic cell':<40} {worst_cell}")
    lines.append(f"{'Reach to general clusters alone, um':<40} {general_worst:>10.1f}")
    lines.append(f"{'Farthest spare from its cluster centre, um':<40} {spread:>10.1f}")
    lines.append(f"{'  that spare':<40} {spread_spare}")
    lines.append(f"{'Spares over the reach from their centre':<40} {strays:>10}")
    if planned:
        left = sorted(name for name in planned if name not in spares)
        extra = sorted(name for name, (_, cell, _) in spares.items()
                       if not cell.startswith("TIE") and name not in planned)
        lines.append(f"{'Planned spares left out':<40} {len(left):>10}")
        lines.append(f"{'Spares not in the plan':<40} {len(extra):>10}")
        lines += [f"  left out: {name}" for name in left]
        lines += [f"  not planned: {name}" for name in extra]
    if fetch_rows:
        lines.append("")
        lines.append(f"Fetch budget within {args.reach:g} um of each instance's channel-state registers.")
        lines.append("Held counts each spare for one instance alone, as one change to every instance needs.")
        lines.append("")
        lines.append(f"{'Instance':<12} {'Cell':<10} {'Budget':>7} {'Held':>6} {'In reach':>9} {'Short':>6}")
        for instance, cell, count, held, shared in sorted(fetch_rows, key=lambda row: row[0]):
            lines.append(f"{instance:<12} {cell:<10} {count:>7} {held:>6} {shared:>9} {max(0, count - held):>6}")
    lines.append("")
    if faults:
        lines.append(f"Faults: {len(faults)}")
        lines += [f"  {fault}" for fault in faults]
    else:
        lines.append("Faults: none")
    Path(args.report).write_text("\n".join(lines) + "\n")

    print(f"spare_report: {design.name}: {len(spares)} spares, {total:.1f} um2, "
          f"{100 * total / logic_area if logic_area else 0:.2f}% of {logic_area:.1f} um2, "
          f"reach {worst:.1f} um of {args.reach:g}")
    for fault in faults:
        print(f"spare_report: {fault}")
    if faults:
        print(f"spare_report: FAIL, {len(faults)} faults")
        return 1
    print("spare_report: pass")
    return 0


if __name__ == "__main__":
    sys.exit(main())
