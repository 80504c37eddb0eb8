#!/usr/bin/env python3
# ==========================================================================
# scan_chains.py -- scan chains traced through the gate netlists
# ==========================================================================
"""Trace every scan chain of the die through both netlists."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_cell_aliases import AliasError, read_kit  # noqa: E402

CHAINS = 36
PART_CHAINS = 8
PARTITION = "bseq_part"
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
MASTER = re.compile(r"^(\w+?)_ASAP7_75t_(L|SL|R)$")


class NetlistError(Exception):
    pass


# --------------------------------------------------------------------------
# Netlist reading
# --------------------------------------------------------------------------

def name_of(token):
    return token[1:] if token.startswith("\\") else token


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.instances = []
        self.assigns = []

    def bits(self, name):
        msb, lsb = self.widths.get(name, (None, None))
        if msb is None:
            return [(name, None)]
        step = -1 if msb >= lsb else 1
        return [(name, index) for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", " ", text, flags=re.S)
        self.tokens = TOKEN.findall(text)
        self.position = 0

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def take(self, expected=None):
        token = self.peek()
        if token is None:
            raise NetlistError("netlist ends early")
        if expected is not None and token != expected:
            raise NetlistError(f"expected '{expected}', found '{token}'")
        self.position += 1
        return token

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        token = self.peek()
        if token == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.take() == "}":
                    return bits
        if "'" in token:
            self.take()
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "h": 16, "o": 8, "d": 10}[value[0].lower()]
            number = int(digits, base) if not re.search(r"[xXzZ]", digits) else 0
            return [("const", (number >> index) & 1) for index in reversed(range(int(width)))]
        name = name_of(self.take())
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [(name, index) for index in range(high, low + step, step)]
            self.take("]")
            return [(name, high)]
        return module.bits(name)

    def modules(self):
        found = {}
        while self.peek() is not None:
            if self.take() != "module":
                continue
            module = Module(name_of(self.take()))
            while self.take() != ";":
                pass
            self.items(module)
            found[module.name] = module
        return found

    def items(self, module):
        while True:
            token = self.take()
            if token == "endmodule":
                return
            if token in ("input", "output", "inout", "wire"):
                width = self.range() if self.peek() == "[" else (None, None)
                while True:
                    name = name_of(self.take())
                    module.widths[name] = width
                    if token != "wire":
                        module.directions[name] = token
                    if self.take() == ";":
                        break
            elif token == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{module.name}: assign of unequal widths")
                module.assigns.extend(zip(left, right))
            else:
                master = name_of(token)
                if self.peek() == "#":
                    raise NetlistError(f"{module.name}: parameters on {master} are not read")
                instance = name_of(self.take())
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    self.take(".")
                    pin = name_of(self.take())
                    self.take("(")
                    pins[pin] = self.expression(module) if self.peek() != ")" else []
                    self.take(")")
                    if self.peek() == ",":
                        self.take(",")
                self.take(")")
                self.take(";")
                module.instances.append((master, instance, pins))


# --------------------------------------------------------------------------
# Chain tracing
# --------------------------------------------------------------------------

class Graph:
    """Loads of every net bit of one module, with cell pin directions."""

    def __init__(self, module, kit, partition, macros):
        self.module = module
        self.loads = {}
        self.outputs = {}
        self.drivers = {}
        self.pins = {}
        self.flops = {}
        for master, instance, pins in module.instances:
            if master in macros:
                continue
            self.pins[instance] = pins
            if master == PARTITION:
                if partition is None:
                    raise NetlistError(f"{module.name}: {instance} needs the partition netlist")
                directions = partition.directions
                widths = partition.widths
            else:
                directions = self.cell_directions(master, kit)
                widths = {}
            for pin, bits in pins.items():
                if pin not in directions:
                    raise NetlistError(f"{module.name}: {master} has no pin {pin}")
                msb, lsb = widths.get(pin, (None, None))
                for offset, bit in enumerate(bits):
                    pin_bit = None if msb is None else (max(msb, lsb) - offset if msb >= lsb else msb + offset)
                    if directions[pin] == "input":
                        self.loads.setdefault(bit, []).append((master, instance, pin, pin_bit))
                    else:
                        self.outputs[(instance, pin, pin_bit)] = bit
                        self.drivers[bit] = (master, instance)
            if master.startswith("SDF"):
                self.flops[instance] = master
        for left, right in module.assigns:
            self.loads.setdefault(right, []).append(("assign", None, None, left))
            self.drivers[left] = ("assign", right)

    @staticmethod
    def cell_directions(master, kit):
        match = MASTER.match(master)
        model = f"{match.group(1)}_ASAP7_75t_R" if match else master
        if model not in kit:
            raise NetlistError(f"no kit model for {master}")
        return dict(kit[model])

    def follow(self, start):
        """Scan loads reached from a net bit through buffers, inverters and
        assigns, each with the inversion on the way."""
        found = []
        stack = [(start, 0, 0)]
        seen = set()
        while stack:
            bit, parity, depth = stack.pop()
            if bit in seen or depth > 64:
                continue
            seen.add(bit)
            if bit[0] == "scan_out" and self.module.directions.get("scan_out") == "output":
                found.append(("port", bit[1], parity))
            for master, instance, pin, pin_bit in self.loads.get(bit, []):
                if master == "assign":
                    stack.append((pin_bit, parity, depth + 1))
                elif master == PARTITION:
                    if pin == "scan_in":
                        found.append(("part", (instance, pin_bit), parity))
                elif pin == "SI" and master.startswith("SDF"):
                    found.append(("flop", instance, parity))
                elif master.startswith(("BUF", "HB", "INV", "CKINV")) and pin == "A":
                    output = self.outputs.get((instance, "Y", None))
                    if output is not None:
                        invert = 1 if master.startswith(("INV", "CKINV")) else 0
                        stack.append((output, parity ^ invert, depth + 1))
        return found


    def clock_root(self, bit):
        """Input port at the root of a clock net, through the tree's buffers,
        inverters and clock gates."""
        for _ in range(256):
            if self.module.directions.get(bit[0]) == "input":
                return bit[0]
            driver = self.drivers.get(bit)
            if driver is None:
                return "undriven"
            if driver[0] == "assign":
                bit = driver[1]
                continue
            master, instance = driver
            if master.startswith(("BUF", "HB", "INV", "CKINV")):
                bit = self.pins[instance]["A"][0]
            elif master.startswith("ICG"):
                bit = self.pins[instance]["CLK"][0]
            else:
                return f"{instance} ({master})"
        return "too deep"


def trace(graph, start, part_graph, part_cache):
    """Walk one chain from a net bit to a scan_out port bit, with the
    clock roots of its flops."""
    length = 0
    parity = 0
    bit = start
    visited = set()
    clocks = set()
    while True:
        reached = graph.follow(bit)
        if not reached:
            return None, f"ends after {length} flops at net {bit[0]}" + (f"[{bit[1]}]" if bit[1] is not None else "")
        if len(reached) > 1:
            return None, f"branches after {length} flops at net {bit[0]}"
        kind, where, inversion = reached[0]
        parity ^= inversion
        if kind == "port":
            return (length, parity, where, clocks), None
        if kind == "flop":
            if where in visited:
                return None, f"loops at {where}"
            visited.add(where)
            length += 1
            parity ^= 1
            clocks.add(graph.clock_root(graph.pins[where]["CLK"][0]))
            bit = graph.outputs.get((where, "QN", None))
            if bit is None:
                return None, f"{where} has no QN net"
            continue
        instance, pin_bit = where
        if pin_bit not in part_cache:
            part_cache[pin_bit] = trace(part_graph, ("scan_in", pin_bit), None, None)
        result, reason = part_cache[pin_bit]
        if result is None:
            return None, f"{instance} scan_in[{pin_bit}] {reason}"
        part_length, part_parity, part_out, part_clocks = result
        length += part_length
        parity ^= part_parity
        for port in part_clocks:
            if port not in graph.pins[instance]:
                clocks.add(f"{instance}/{port}")
            else:
                clocks.add(graph.clock_root(graph.pins[instance][port][0]))
        bit = graph.outputs.get((instance, "scan_out", part_out))
        if bit is None:
            return None, f"{instance} scan_out[{part_out}] is not connected"


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

# Chain 8N runs on lane_clkN, every other chain on core_clk.
def chain_clock(chain):
    if chain < 4 * PART_CHAINS and chain % PART_CHAINS == 0:
        return f"lane_clk{chain // PART_CHAINS}"
    return "core_clk"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="gate netlist of bseq_top")
    parser.add_argument("--part", required=True, help="gate netlist of bseq_part")
    parser.add_argument("--kit", nargs="+", required=True, help="the kit's cell model files")
    parser.add_argument("--macros", nargs="*", default=[], help="masters that hold no scan path")
    parser.add_argument("--report", required=True, help="chain table")
    parser.add_argument("--plusargs", required=True, help="lengths and polarities for the testbench")
    args = parser.parse_args()

    try:
        kit = read_kit(args.kit)
        modules = {}
        for path in (args.part, args.top):
            modules.update(Parser(Path(path).read_text()).modules())
        for name in (PARTITION, "bseq_top"):
            if name not in modules:
                raise NetlistError(f"module {name} not found")
        part = modules[PARTITION]
        part_graph = Graph(part, kit, None, args.macros)
        top_graph = Graph(modules["bseq_top"], kit, part, args.macros)
    except (NetlistError, AliasError, OSError, ValueError, KeyError) as error:
        print(f"scan_chains: cannot read the netlists: {error}", file=sys.stderr)
        return 1

    part_cache = {}
    rows = []
    plusargs = []
    broken = 0
    for chain in range(CHAINS):
        result, reason = trace(top_graph, ("scan_in", chain), part_graph, part_cache)
        if result is not None and result[2] != chain:
            result, reason = None, f"arrives at scan_out[{result[2]}]"
        if result is not None and result[3] != {chain_clock(chain)}:
            result, reason = None, f"runs on {', '.join(sorted(result[3]))}, not {chain_clock(chain)} alone"
        if result is None:
            broken += 1
            rows.append(f"{chain:5d} {'-':>7} {'-':>8} {'-':>10}  broken: {reason}")
            plusargs.append(f"+chain_length{chain}=0")
            plusargs.append(f"+chain_invert{chain}=0")
            continue
        length, parity, _, _ = result
        rows.append(f"{chain:5d} {length:7d} {parity:8d} {chain_clock(chain):>10}")
        plusargs.append(f"+chain_length{chain}={length}")
        plusargs.append(f"+chain_invert{chain}={parity}")

    flops = 4 * len(part_graph.flops) + len(top_graph.flops)
    lengths = sum(int(row.split()[1]) for row in rows if row.split()[1] != "-")
    with open(args.report, "w") as report:
        report.write(f"{'chain':>5} {'length':>7} {'inverts':>8} {'clock':>10}\n")
        report.write("\n".join(rows) + "\n")
        report.write(f"scan flops {flops}, on traced chains {lengths}, broken chains {broken}\n")
    Path(args.plusargs).write_text("\n".join(plusargs) + "\n")

    print(f"scan_chains: {CHAINS - broken} of {CHAINS} chains traced, {lengths} of {flops} scan flops on them")
    for row in rows:
        if "broken" in row:
            print(f"scan_chains: chain {row.split()[0]} {row.split('broken: ')[1]}")
    if broken or lengths != flops:
        print("scan_chains: FAIL")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
