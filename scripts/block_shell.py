#!/usr/bin/env python3
# ==========================================================================
# block_shell.py -- stand-in chip around one hard block
# ==========================================================================
"""Write a chip netlist that holds one block, and constraints for it."""

import argparse
import re
import sys
from pathlib import Path

PORT = re.compile(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^\s;]+)\s*;")
CLOCK = re.compile(r"create_clock\s+-name\s+(\S+)\s.*\[get_ports \{?([^\s}\]]+)\}?\]")
REFERENCE = re.compile(r"\s-reference_pin\s+\[get_pins\s+\{[^}]*\}\]")
BUDGET = re.compile(r"^(set_input_delay|set_output_delay) ([-\d.]+) (.*-clock \[get_clocks \{?([^\s}\]]+)\}?\].*)$")
INSIDE = ("get_pins", "get_cells", "get_nets", "get_lib_cells")


class ShellError(Exception):
    pass


def block_ports(netlist, module):
    ports = []
    inside = False
    for line in Path(netlist).read_text().splitlines():
        if line.startswith(f"module {module} ") or line.startswith(f"module {module}("):
            inside = True
            continue
        if not inside:
            continue
        match = PORT.match(line)
        if match:
            ports.append((match.group(1), match.group(2) or "", match.group(3)))
        elif ports:
            break
    if not ports:
        raise ShellError(f"{netlist}: no ports of module {module}")
    return ports


def sdc_commands(path):
    commands = []
    command = ""
    for line in Path(path).read_text().splitlines():
        if line.lstrip().startswith("#") and not command:
            continue
        command += line.rstrip("\\") + " "
        if line.endswith("\\"):
            continue
        if command.strip():
            commands.append(" ".join(command.split()))
        command = ""
    return commands


def insertion(liberty, pin):
    """Mean of the model's early and late tree delay to the pin's
    registers, rising, at the smallest input slew."""
    text = Path(liberty).read_text()
    start = text.find(f'pin("{pin}")')
    if start < 0:
        raise ShellError(f"{liberty}: no pin {pin}")
    end = text.find("pin(", start + 1)
    body = text[start:end if end > 0 else len(text)]
    delays = []
    for kind in ("min_clock_tree_path", "max_clock_tree_path"):
        match = re.search(kind + r";\s*cell_rise\([^)]*\)\s*\{\s*values\(\"([-\d.]+)", body)
        if not match:
            raise ShellError(f"{liberty}: pin {pin} has no {kind}")
        delays.append(float(match.group(1)))
    return sum(delays) / 2


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--netlist", required=True, help="netlist that defines the block")
    parser.add_argument("--module", required=True)
    parser.add_argument("--sdc", required=True, help="the block's own constraints")
    parser.add_argument("--liberty", required=True, help="the block's timing model")
    parser.add_argument("--verilog-out", help="chip netlist, when wanted")
    parser.add_argument("--sdc-out", required=True)
    args = parser.parse_args()

    try:
        ports = block_ports(args.netlist, args.module)
        commands = sdc_commands(args.sdc)
        clocks = dict(match.groups() for match in map(CLOCK.search, commands) if match)
        if not clocks:
            raise ShellError(f"{args.sdc}: no clock on a port")
        latencies = {clock: insertion(args.liberty, pin) for clock, pin in clocks.items()}
    except (ShellError, OSError) as error:
        print(f"block_shell: {error}", file=sys.stderr)
        return 1

    chip = f"{args.module}_chip"
    lines = [f"module {chip} ({', '.join(name for _, _, name in ports)});"]
    for direction, width, name in ports:
        lines.append(f"  {direction} {width + ' ' if width else ''}{name};")
    connections = ",\n    ".join(f".{name}({name})" for _, _, name in ports)
    lines += [f"  {args.module} u_block (\n    {connections});", "endmodule", ""]
    if args.verilog_out:
        Path(args.verilog_out).write_text("\n".join(lines))

    # The block's port budgets hold at the chip pins, which are the block
    # pins here. Commands on objects inside the block do not apply. The
    # clocks stay propagated, so that the model's arcs count from the clock
    # at the block pin. A budget that counts from the mean clock arrival at
    # the block's registers is therefore moved by the model's insertion,
    # later for an input and earlier for an output.
    kept = []
    dropped = 0
    moved = 0
    for command in commands:
        counted = REFERENCE.search(command) is not None
        command = REFERENCE.sub("", command)
        if command.split()[0] == "current_design" or any(name in command for name in INSIDE):
            dropped += 1
            continue
        budget = BUDGET.match(command)
        if counted:
            if not budget or budget.group(4) not in latencies:
                print(f"block_shell: cannot move '{command}'", file=sys.stderr)
                return 1
            kind, value, rest, clock = budget.groups()
            shift = latencies[clock] if kind == "set_input_delay" else -latencies[clock]
            command = f"{kind} {float(value) + shift:.2f} {rest}"
            moved += 1
        kept.append(command)
    Path(args.sdc_out).write_text("\n".join(kept) + "\n")

    print(f"block_shell: {chip} with {len(ports)} ports, {len(kept)} commands kept, {moved} of them moved, "
          f"{dropped} dropped, insertion "
          + ", ".join(f"{clock} {latency:.1f} ps" for clock, latency in latencies.items()))
    return 0


if __name__ == "__main__":
    sys.exit(main())
