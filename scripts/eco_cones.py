#!/usr/bin/env python3
# ==========================================================================
# eco_cones.py -- changed register cones as layout edits
# ==========================================================================
"""Compare a routed level's netlist with a new synthesized netlist end by
end, and write the edits that copy the new netlist's changed cones into
the layout."""

import argparse
import gzip
import hashlib
import itertools
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict
from pathlib import Path

import numpy

BOUNDARY = re.compile(r"^(DFF|SDF|ICG|DLL|DHL|fakeram|bseq_part)")
BUFFER = re.compile(r"^BUF")
SCAN_PINS = {"SE", "SI"}
CLOCK_PINS = {"CLK", "clk"}

# Each signal is simulated on 64 * WORDS random patterns of the register
# outputs, ports and block outputs, which are drawn from their names, so
# that both netlists see the same patterns.
WORDS = 512
ONES = numpy.full(WORDS, numpy.iinfo(numpy.uint64).max, dtype=numpy.uint64)
ZEROS = numpy.zeros(WORDS, dtype=numpy.uint64)


# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

def read_directions(paths):
    directions = {}
    for path in paths:
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif len(words) >= 2 and words[0] == "PIN" and macro:
                    pin = words[1]
                elif len(words) >= 2 and words[0] == "DIRECTION" and macro and pin:
                    directions[(macro, pin)] = words[1]
                elif len(words) >= 2 and words[0] == "END" and words[1] == macro:
                    macro = pin = None
    return directions


def read_functions(paths):
    """Output functions of the combinational cells, as Python expressions."""
    functions = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
                if found:
                    cell, pin = found.group(1), None
                    continue
                found = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if found and cell and pin:
                    text = found.group(1)
                    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
                    text = re.sub(r"\b1\b", "ONES", re.sub(r"\b0\b", "ZEROS", text))
                    functions[(cell, pin)] = text
    return functions


# --------------------------------------------------------------------------
# Netlists
# --------------------------------------------------------------------------

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\.|\(|\)|\{|\}|,|;|\[|\]|:|\d+")


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    """One flat module: cells with their pin nets, and the port bits."""

    def __init__(self, path, directions):
        self.path = path
        self.cells = {}
        self.ports = {}
        self.read(path)
        self.drivers = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            if direction == "input":
                self.drivers[port] = ("port", port)
            else:
                self.loads[port].append(("port", port))
        for name, (master, pins) in self.cells.items():
            for pin, net in pins.items():
                direction = directions.get((master, pin))
                if direction is None:
                    raise ValueError(f"{path}: {master} has no pin {pin} in the LEF files")
                if direction == "OUTPUT":
                    self.drivers[net] = ("cell", name, pin)
                else:
                    self.loads[net].append(("cell", name, pin))

    def read(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        words = TOKEN.findall(re.sub(r"//[^\n]*", " ", text))
        position = 0
        while position < len(words):
            word = words[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                low = high = None
                if words[position] == "[":
                    high, low = int(words[position + 1]), int(words[position + 3])
                    position += 5
                while words[position] != ";":
                    if words[position] != "," and word != "wire":
                        name = plain(words[position])
                        bits = [name] if high is None else \
                            [f"{name}[{bit}]" for bit in range(min(low, high), max(low, high) + 1)]
                        for bit in bits:
                            self.ports[bit] = word
                    position += 1
                position += 1
            elif word == "assign":
                raise ValueError(f"{path}: assign statements are not read")
            elif word in ("module", "endmodule"):
                while word == "module" and words[position] != ";":
                    position += 1
                position += 1
            elif position + 2 < len(words) and words[position + 2] == "(":
                master, name = word, plain(words[position + 1])
                position += 3
                pins = {}
                while words[position] != ")":
                    if words[position] != ".":
                        position += 1
                        continue
                    pin = words[position + 1]
                    position += 3
                    braced = words[position] == "{"
                    nets = []
                    while words[position] != ")":
                        if words[position] not in ("{", "}", ","):
                            nets.append(plain(words[position]))
                        position += 1
                    position += 1
                    if not braced:
                        if nets:
                            pins[pin] = nets[0]
                    else:
                        for index, net in enumerate(nets):
                            pins[f"{pin}[{len(nets) - 1 - index}]"] = net
                position += 2
                self.cells[name] = (master, pins)
            else:
                position += 1


# --------------------------------------------------------------------------
# Simulation
# --------------------------------------------------------------------------

# Half the patterns are even draws. In the rest all signals lean the same
# way, mostly 0 or mostly 1, so that conditions such as a counter at zero
# or all requests low, which even draws almost never meet, are met often.
# The first two patterns are all 0 and all 1.
DENSITIES = [1 / 8, 7 / 8, 1 / 32, 31 / 32, 1 / 128, 127 / 128, 1 / 512, 511 / 512]


def pattern(key):
    seed = int.from_bytes(hashlib.sha256(key.encode()).digest()[:8], "little")
    draw = numpy.random.default_rng(seed)
    even = WORDS // 2
    group = (WORDS - even) // len(DENSITIES)
    words = [draw.integers(0, 2**64, even, dtype=numpy.uint64, endpoint=False)]
    for density in DENSITIES:
        bits = draw.random(64 * group) < density
        words.append(numpy.packbits(bits, bitorder="little").view(numpy.uint64))
    value = numpy.concatenate(words)
    value[0] = (int(value[0]) & ~3) | 2
    return value


class Simulation:
    """Signature of every net: a hash of its values on the shared patterns."""

    def __init__(self, netlist, functions, directions):
        self.netlist = netlist
        self.signature = {}
        self.inverse = {}
        self.functions = functions
        self.directions = directions
        self.compiled = {}
        self.supports = {}
        values = {}
        order = self.order(directions)
        for net in order:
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
                    value = self.gate(master, pin, pins, values, ONES, ZEROS)
            values[net] = value
            self.signature[net] = hashlib.sha1(value.tobytes()).hexdigest()
            self.inverse[net] = hashlib.sha1((~value).tobytes()).hexdigest()

    def gate(self, master, pin, pins, values, ones, zeros):
        key = (master, pin)
        if key not in self.compiled:
            if key not in self.functions:
                raise ValueError(f"no function for {master} pin {pin}")
            self.compiled[key] = compile(self.functions[key], master, "eval")
        scope = {name: values[net_in] for name, net_in in pins.items() if net_in in values}
        scope.update(ONES=ones, ZEROS=zeros)
        return eval(self.compiled[key], {}, scope)

    def leaf(self, net):
        """Name of the register, block or port output that drives a net, or
        None for a gate's output."""
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return "undriven"
        if driver[0] == "port":
            return f"port {driver[1]}"
        _, cell, pin = driver
        if BOUNDARY.match(self.netlist.cells[cell][0]):
            return f"end {cell} {pin}"
        return None

    def support(self, net, limit):
        """Leaves that a net depends on, or None where there are more than
        the limit."""
        if net in self.supports:
            return self.supports[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.supports[current] = frozenset([leaf]) if leaf != "undriven" else frozenset()
                stack.pop()
                continue
            inputs = self.inputs(current, self.directions)
            missing = [net_in for net_in in inputs if net_in not in self.supports]
            if missing:
                stack.extend(missing)
                continue
            result = frozenset()
            for net_in in inputs:
                if self.supports[net_in] is None:
                    result = None
                    break
                result |= self.supports[net_in]
                if len(result) > limit:
                    result = None
                    break
            self.supports[current] = result
            stack.pop()
        return self.supports[net]

    def evaluate(self, net, leaves, words):
        """Values of a net for the given leaf values."""
        ones = numpy.full(words, numpy.iinfo(numpy.uint64).max, dtype=numpy.uint64)
        zeros = numpy.zeros(words, dtype=numpy.uint64)
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                values[current] = zeros if leaf == "undriven" else leaves[leaf]
                stack.pop()
                continue
            missing = [net_in for net_in in self.inputs(current, self.directions) if net_in not in values]
            if missing:
                stack.extend(missing)
                continue
            _, cell, pin = self.netlist.drivers[current]
            master, pins = self.netlist.cells[cell]
            values[current] = self.gate(master, pin, pins, values, ones, zeros)
            stack.pop()
        return values[net]

    def order(self, directions):
        """Nets in an order where every gate's inputs come before its output."""
        netlist = self.netlist
        nets = set(netlist.drivers) | set(netlist.loads)
        pending = {}
        ready = []
        for net in nets:
            inputs = self.inputs(net, directions)
            pending[net] = len(inputs)
            if not inputs:
                ready.append(net)
        fanout = defaultdict(list)
        for net in nets:
            for net_in in self.inputs(net, directions):
                fanout[net_in].append(net)
        order = []
        while ready:
            net = ready.pop()
            order.append(net)
            for after in fanout[net]:
                pending[after] -= 1
                if pending[after] == 0:
                    ready.append(after)
        if len(order) != len(nets):
            raise ValueError(f"{netlist.path}: {len(nets) - len(order)} nets lie on combinational loops")
        return order

    def inputs(self, net, directions):
        driver = self.netlist.drivers.get(net)
        if driver is None or driver[0] == "port":
            return []
        master, pins = self.netlist.cells[driver[1]]
        if BOUNDARY.match(master):
            return []
        return [net_in for pin, net_in in pins.items() if directions.get((master, pin)) != "OUTPUT"]


def all_patterns(leaves):
    """Every assignment of the leaves, one pattern a bit."""
    count = len(leaves)
    words = max(1, (1 << count) // 64)
    index = numpy.arange(64 * words, dtype=numpy.uint64)
    patterns = {}
    for position, leaf in enumerate(sorted(leaves)):
        bits = ((index >> numpy.uint64(position)) & numpy.uint64(1)).astype(bool)
        patterns[leaf] = numpy.packbits(bits, bitorder="little").view(numpy.uint64)
    return patterns, words


def proved_equal(first, first_net, second, second_net, limit, inverted=False):
    """Exhaustive proof that two nets, each in its own netlist, carry the
    same function of their leaves, or its inverse."""
    first_support = first.support(first_net, limit)
    second_support = second.support(second_net, limit)
    if first_support is None or second_support is None:
        return False
    leaves = first_support | second_support
    if len(leaves) > limit:
        return False
    patterns, words = all_patterns(leaves)
    first_value = first.evaluate(first_net, patterns, words)
    second_value = second.evaluate(second_net, patterns, words)
    if inverted:
        second_value = ~second_value
    return bool(numpy.array_equal(first_value, second_value))


def endpoints(netlist, directions, inserted):
    ends = {}
    for name, (master, pins) in netlist.cells.items():
        if not BOUNDARY.match(master):
            continue
        for pin, net in pins.items():
            if directions.get((master, pin)) == "INPUT" and pin not in CLOCK_PINS | SCAN_PINS:
                ends[(name, pin)] = net
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(re.fullmatch(pattern_text, port) for pattern_text in inserted):
            ends[("", port)] = port
    return ends


# --------------------------------------------------------------------------
# Edits
# --------------------------------------------------------------------------

def db_name(name):
    """Database form of a name: brackets inside a name carry a backslash."""
    if re.fullmatch(r"[A-Za-z_][\w$]*(\[\d+\])?", name):
        return name
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl(word):
    return "{" + word + "}"


def flat(name):
    return re.sub(r"\W+", "_", name).strip("_")


class Patch:
    inverter = "INVx1_ASAP7_75t_L"
    candidates = 4
    prefix = "eco"

    def __init__(self, layout, new, layout_simulation, new_simulation, limit):
        self.layout, self.new = layout, new
        self.layout_simulation, self.new_simulation = layout_simulation, new_simulation
        self.limit = limit
        self.lines = []
        self.realized = {}
        self.copied = Counter()
        self.reused = 0
        self.inverted = 0

        # A layout net may stand for a new net, or its inverse, once their
        # values agree on every pattern and an exhaustive run over their
        # leaves proves them equal. Buffer outputs, which could be hold
        # buffers, are left out.
        self.reuse = defaultdict(list)
        self.reuse_inverse = defaultdict(list)
        for net, driver in layout.drivers.items():
            if driver[0] != "cell" or BUFFER.match(layout.cells[driver[1]][0]):
                continue
            if layout_simulation.leaf(net) is not None:
                continue
            matches = self.reuse[layout_simulation.signature[net]]
            if len(matches) < self.candidates:
                matches.append(net)
            matches = self.reuse_inverse[layout_simulation.inverse[net]]
            if len(matches) < self.candidates:
                matches.append(net)

    def proved(self, net, candidates, inverted):
        for candidate in candidates:
            if proved_equal(self.new_simulation, net, self.layout_simulation, candidate, self.limit, inverted):
                return candidate
        return None

    def layout_net(self, cell, pin):
        """Net of a register or block pin in the layout, joined anew if open."""
        if cell not in self.layout.cells:
            net = f"{self.prefix}_net_{flat(cell)}_{flat(pin)}"
            self.lines.append(f"eco_net {tcl(net)}")
            self.lines.append(f"eco_connect {tcl(db_name(cell))} {tcl(pin)} {tcl(net)}")
            return net
        net = self.layout.cells[cell][1].get(pin)
        if net is None:
            net = f"{self.prefix}_net_{flat(cell)}_{flat(pin)}"
            self.lines.append(f"eco_net {tcl(net)}")
            self.lines.append(f"eco_connect {tcl(db_name(cell))} {tcl(pin)} {tcl(net)}")
            self.layout.cells[cell][1][pin] = net
        return db_name(net)

    def realize(self, net):
        """Layout net that carries the new netlist's net, copying gates as needed."""
        if net in self.realized:
            return self.realized[net]
        driver = self.new.drivers.get(net)
        if driver is None:
            raise ValueError(f"net {net} of the new netlist has no driver")
        signature = self.new_simulation.signature[net]
        same = self.proved(net, self.reuse.get(signature, []), False) \
            if self.new_simulation.leaf(net) is None else None
        inverse = None
        if same is None and self.new_simulation.leaf(net) is None:
            inverse = self.proved(net, self.reuse_inverse.get(signature, []), True)
        if same is not None:
            self.reused += 1
            result = db_name(same)
        elif inverse is not None:
            self.inverted += 1
            result = self.copy_gate(f"inverse_{flat(net)}", self.inverter, "Y", {"A": db_name(inverse)})
        elif driver[0] == "port":
            result = db_name(driver[1])
        else:
            _, cell, pin = driver
            master, pins = self.new.cells[cell]
            if BOUNDARY.match(master):
                result = self.layout_net(cell, pin)
            elif BUFFER.match(master):
                result = self.realize(pins["A"])
            else:
                inputs = {pin_in: self.realize(net_in) for pin_in, net_in in sorted(pins.items())
                          if DIRECTIONS.get((master, pin_in)) != "OUTPUT"}
                result = self.copy_gate(flat(cell), master, pin, inputs)
        self.realized[net] = result
        return result

    def copy_gate(self, name, master, output, inputs):
        cell = f"{self.prefix}_{name}"
        net = f"{self.prefix}_net_{name}_{output}"
        self.lines.append(f"eco_cell {tcl(cell)} {master}")
        self.lines.append(f"eco_net {tcl(net)}")
        self.lines.append(f"eco_connect {tcl(cell)} {output} {tcl(net)}")
        for pin, net_in in inputs.items():
            self.lines.append(f"eco_connect {tcl(cell)} {pin} {tcl(net_in)}")
        self.copied[master] += 1
        return net


class WidePatch(Patch):
    """Patch that also reuses a layout net whose cone is too wide for the
    exhaustive compare, once the two cones are proved equal by ABC's
    combinational equivalence check."""

    gate_budget = 20000

    def __init__(self, *args, functions, directions, folder):
        super().__init__(*args)
        self.functions = functions
        self.directions = directions
        self.folder = Path(folder)
        self.inputs = {}
        self.wide = Counter()

    def proved(self, net, candidates, inverted):
        found = super().proved(net, candidates, inverted)
        if found is not None:
            return found
        first = self.new_simulation.support(net, self.limit)
        for candidate in candidates:
            second = self.layout_simulation.support(candidate, self.limit)
            if first is not None and second is not None and len(first | second) <= self.limit:
                continue
            if self.equivalent(net, candidate, inverted):
                self.wide["proved"] += 1
                return candidate
        return None

    def blif(self, simulation, net, inverted, path):
        """Write a net's cone as BLIF, or return None past the gate budget."""
        lines = []
        leaves = set()
        names = {}
        stack = [net]
        while stack:
            current = stack.pop()
            if current in names:
                continue
            leaf = simulation.leaf(current)
            if leaf is not None:
                if leaf == "undriven":
                    names[current] = f"g{len(names)}"
                    lines.append(f".names {names[current]}")
                    continue
                names[current] = self.inputs.setdefault(leaf, f"i{len(self.inputs)}")
                leaves.add(leaf)
                continue
            if len(names) > self.gate_budget:
                return None
            _, cell, pin = simulation.netlist.drivers[current]
            master, pins = simulation.netlist.cells[cell]
            inputs = sorted(pin_in for pin_in, net_in in pins.items()
                            if self.directions.get((master, pin_in)) != "OUTPUT")
            missing = [pins[pin_in] for pin_in in inputs if pins[pin_in] not in names]
            if missing:
                stack.append(current)
                stack.extend(missing)
                continue
            names[current] = f"g{len(names)}"
            code = compile(self.functions[(master, pin)], master, "eval")
            rows = []
            for bits in itertools.product((0, 1), repeat=len(inputs)):
                scope = {pin_in: -bit for pin_in, bit in zip(inputs, bits)}
                scope.update(ONES=-1, ZEROS=0)
                if eval(code, {}, scope) & 1:
                    rows.append("".join(map(str, bits)) + " 1")
            lines.append(".names " + " ".join([names[pins[pin_in]] for pin_in in inputs] + [names[current]]))
            lines.extend(rows)
        output = names[net]
        if inverted:
            lines.append(f".names {output} out\n0 1")
        else:
            lines.append(f".names {output} out\n1 1")
        return lines, leaves

    def equivalent(self, net, candidate, inverted):
        first = self.blif(self.new_simulation, net, False, None)
        second = self.blif(self.layout_simulation, candidate, inverted, None)
        if first is None or second is None:
            self.wide["over budget"] += 1
            return False
        inputs = sorted({self.inputs[leaf] for leaf in first[1] | second[1]})
        paths = []
        for index, (lines, _) in enumerate((first, second)):
            path = self.folder / f"cone{index}.blif"
            path.write_text("\n".join([".model cone", ".inputs " + " ".join(inputs), ".outputs out"]
                                      + lines + [".end", ""]))
            paths.append(str(path))
        result = subprocess.run(["yosys-abc", "-q", f"cec {paths[0]} {paths[1]}"],
                                capture_output=True, text=True, timeout=300, check=False)
        if "Networks are equivalent" in result.stdout:
            return True
        if "NOT EQUIVALENT" in result.stdout:
            self.wide["refuted"] += 1
            return False
        raise RuntimeError(f"metal_cones: no verdict from the equivalence check of {net}: "
                           f"{result.stdout.strip()} {result.stderr.strip()}")


class EndProof:
    """Proof by ABC's combinational equivalence check that ends whose
    values agree on every pattern, but whose cones are too wide for the
    exhaustive compare, carry the same function in both netlists. Ends are
    checked in groups; a group that is not proved equivalent is split, down
    to single ends, and an end that is refuted, or on which the check gives
    no verdict, counts as changed."""

    group_size = 64
    seconds = 300

    def __init__(self, layout_simulation, new_simulation, functions, directions, folder):
        self.layout_simulation = layout_simulation
        self.new_simulation = new_simulation
        self.functions = functions
        self.directions = directions
        self.folder = Path(folder)
        self.inputs = {}
        self.counts = Counter()

    def blif(self, simulation, nets):
        """Cones of the nets as one BLIF body with outputs o0, o1, ..."""
        lines = []
        leaves = set()
        names = {}
        for root in nets:
            stack = [root]
            while stack:
                current = stack.pop()
                if current in names:
                    continue
                leaf = simulation.leaf(current)
                if leaf is not None:
                    if leaf == "undriven":
                        names[current] = f"g{len(names)}"
                        lines.append(f".names {names[current]}")
                        continue
                    names[current] = self.inputs.setdefault(leaf, f"i{len(self.inputs)}")
                    leaves.add(leaf)
                    continue
                _, cell, pin = simulation.netlist.drivers[current]
                master, pins = simulation.netlist.cells[cell]
                inputs = sorted(pin_in for pin_in in pins
                                if self.directions.get((master, pin_in)) != "OUTPUT")
                missing = [pins[pin_in] for pin_in in inputs if pins[pin_in] not in names]
                if missing:
                    stack.append(current)
                    stack.extend(missing)
                    continue
                names[current] = f"g{len(names)}"
                code = compile(self.functions[(master, pin)], master, "eval")
                rows = []
                for bits in itertools.product((0, 1), repeat=len(inputs)):
                    scope = {pin_in: -bit for pin_in, bit in zip(inputs, bits)}
                    scope.update(ONES=-1, ZEROS=0)
                    if eval(code, {}, scope) & 1:
                        rows.append("".join(map(str, bits)) + " 1")
                lines.append(".names " + " ".join([names[pins[pin_in]] for pin_in in inputs] + [names[current]]))
                lines.extend(rows)
        for index, root in enumerate(nets):
            lines.append(f".names {names[root]} o{index}\n1 1")
        return lines, leaves

    def check(self, pairs):
        """'equal', 'differ' or 'open' for a group of (new net, layout net)."""
        first = self.blif(self.new_simulation, [new for new, _ in pairs])
        second = self.blif(self.layout_simulation, [old for _, old in pairs])
        inputs = sorted({self.inputs[leaf] for leaf in first[1] | second[1]})
        outputs = [f"o{index}" for index in range(len(pairs))]
        paths = []
        for index, (lines, _) in enumerate((first, second)):
            path = self.folder / f"ends{index}.blif"
            path.write_text("\n".join([".model ends", ".inputs " + " ".join(inputs),
                                       ".outputs " + " ".join(outputs)] + lines + [".end", ""]))
            paths.append(str(path))
        command = f"cec -T {self.seconds} -C 100000 {paths[0]} {paths[1]}"
        try:
            result = subprocess.run(["yosys-abc", "-q", command], capture_output=True, text=True,
                                    timeout=2 * self.seconds, check=False)
        except subprocess.TimeoutExpired:
            return "open"
        if "Networks are equivalent" in result.stdout:
            return "equal"
        if "NOT EQUIVALENT" in result.stdout:
            return "differ"
        return "open"

    def changed(self, ends):
        """Ends, as (end, new net, layout net), that are not proved equal."""
        groups = defaultdict(list)
        for end in ends:
            cell, pin = end[0]
            groups[re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*", "", cell or pin))].append(end)
        pending = []
        for _, members in sorted(groups.items()):
            for start in range(0, len(members), self.group_size):
                pending.append(members[start:start + self.group_size])
        found = []
        while pending:
            group = pending.pop()
            self.counts["checks"] += 1
            verdict = self.check([(new, old) for _, new, old in group])
            if verdict == "equal":
                self.counts["proved"] += len(group)
            elif len(group) > 1:
                middle = len(group) // 2
                pending.extend([group[:middle], group[middle:]])
            else:
                self.counts["refuted" if verdict == "differ" else "undecided"] += 1
                found.append(group[0][0])
        return sorted(found)


DIRECTIONS = {}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--layout", required=True, help="netlist written from the routed level")
    parser.add_argument("--new", required=True, help="synthesized netlist of the change")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--inserted", nargs="*", default=[r"scan_out\[\d+\]"],
                        help="output ports that the layout rewired, left out of the comparison")
    parser.add_argument("--limit", type=int, default=16,
                        help="most leaves over which two nets are proved equal by trying every value")
    parser.add_argument("--prefix", default="eco", help="start of the names of copied gates and new nets")
    parser.add_argument("--prove-wide", action="store_true",
                        help="reuse layout nets past the limit once ABC proves them equal")
    parser.add_argument("--prove-ends", action="store_true",
                        help="prove by ABC the unchanged ends that the exhaustive compare can't, "
                             "and take those not proved as changed")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    DIRECTIONS.update(read_directions(args.lef))
    functions = read_functions(args.liberty)
    layout = Netlist(args.layout, DIRECTIONS)
    new = Netlist(args.new, DIRECTIONS)
    layout_simulation = Simulation(layout, functions, DIRECTIONS)
    new_simulation = Simulation(new, functions, DIRECTIONS)

    layout_ends = endpoints(layout, DIRECTIONS, args.inserted)
    new_ends = endpoints(new, DIRECTIONS, args.inserted)
    gone = sorted(set(layout_ends) - set(new_ends))
    if gone:
        print(f"eco_cones: {len(gone)} ends of the layout are not in the new netlist, first {gone[0]}",
              file=sys.stderr)
        return 1

    Patch.prefix = args.prefix
    if args.prove_wide:
        scratch = tempfile.TemporaryDirectory()
        patch = WidePatch(layout, new, layout_simulation, new_simulation, args.limit,
                          functions=functions, directions=DIRECTIONS, folder=scratch.name)
    else:
        patch = Patch(layout, new, layout_simulation, new_simulation, args.limit)
    added = sorted({cell for cell, _ in set(new_ends) - set(layout_ends)})
    for cell in added:
        master = new.cells[cell][0]
        if not master.startswith("DFF"):
            print(f"eco_cones: new cell {cell} ({master}) is no flop", file=sys.stderr)
            return 1
        patch.lines.append(f"eco_flop {tcl(db_name(cell))} {master}")

    # An end whose values differ on some pattern has changed. One that
    # agrees on all of them is proved unchanged where its cone has few
    # leaves, and is otherwise taken as unchanged on the patterns alone,
    # which the equivalence proof of sign-off settles.
    # With --prove-ends, ABC settles those ends as well, and every end that
    # it does not prove equal is taken as changed.
    changed = []
    unproved = []
    for end, net in sorted(new_ends.items()):
        if end not in layout_ends \
                or layout_simulation.signature[layout_ends[end]] != new_simulation.signature[net]:
            changed.append(end)
        elif not proved_equal(new_simulation, net, layout_simulation, layout_ends[end], args.limit):
            unproved.append((end, net, layout_ends[end]))
    proof = None
    if args.prove_ends and unproved:
        proof_folder = tempfile.TemporaryDirectory()
        proof = EndProof(layout_simulation, new_simulation, functions, DIRECTIONS, proof_folder.name)
        changed = sorted(changed + proof.changed(unproved))
        unproved = []

    # Cones first, then the ends move onto them, so that the sweep of the
    # old cones sees every new load in place.
    targets = [(end, patch.realize(new_ends[end])) for end in changed]
    for (cell, pin), net in targets:
        if cell == "":
            patch.lines.append(f"eco_drive_port {tcl(db_name(pin))} {tcl(net)}")
        else:
            patch.lines.append(f"eco_drive {tcl(db_name(cell))} {tcl(pin)} {tcl(net)}")

    # A layout that went through an earlier ECO already holds that ECO's
    # copies, so a name made here must be new to it.
    taken = set(layout.cells) | set(layout.drivers) | set(layout.loads)
    made = [line.split()[1].strip("{}").replace("\\", "") for line in patch.lines
            if line.startswith(("eco_cell ", "eco_net ", "eco_flop "))]
    clashes = sorted(name for name in made if name in taken)
    if clashes:
        print(f"eco_cones: {len(clashes)} names of the edits exist in {args.layout}, first {clashes[0]}; "
              f"give another --prefix", file=sys.stderr)
        return 1

    with open(args.tcl, "w") as out:
        out.write(f"# Written by scripts/eco_cones.py from {args.new} and {args.layout}\n")
        out.write("\n".join(patch.lines) + "\n")

    groups = Counter(re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*", "", cell or pin)) for cell, pin in changed)
    copied = sum(patch.copied.values())
    with open(args.report, "w") as out:
        out.write(f"Ends compared   {len(new_ends)}\n")
        out.write(f"Ends changed    {len(changed)}\n")
        out.write(f"Flops added     {len(added)}\n")
        out.write(f"Gates copied    {copied}\n")
        out.write(f"Nets reused     {patch.reused}\n")
        out.write(f"Nets inverted   {patch.inverted}\n")
        out.write(f"Ends unproved   {len(unproved)}\n")
        if proof is not None:
            out.write(f"Ends proved by ABC      {proof.counts['proved']}\n")
            out.write(f"Ends refuted by ABC     {proof.counts['refuted']}\n")
            out.write(f"Ends left undecided     {proof.counts['undecided']}\n")
            out.write(f"Group checks            {proof.counts['checks']}\n")
        out.write(f"Patterns        {64 * WORDS}\n")
        if args.prove_wide:
            out.write(f"Wide nets proved equal  {patch.wide['proved']}\n")
            out.write(f"Wide nets refuted       {patch.wide['refuted']}\n")
            out.write(f"Wide cones over budget  {patch.wide['over budget']}\n")
        out.write("\n")
        out.write("Changed ends by register or pin\n")
        for group, count in sorted(groups.items()):
            out.write(f"  {count:5d}  {group}\n")
        out.write("\nCopied gates by cell\n")
        for master, count in sorted(patch.copied.items()):
            out.write(f"  {count:5d}  {master}\n")
    print(f"eco_cones: {len(changed)} of {len(new_ends)} ends changed, {len(added)} flops added, "
          f"{copied} gates copied, {patch.reused} layout nets reused and {patch.inverted} inverted, "
          f"{len(unproved)} unchanged ends rest on simulation"
          + (f", {proof.counts['refuted']} refuted and {proof.counts['undecided']} undecided by ABC"
             if proof is not None else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
