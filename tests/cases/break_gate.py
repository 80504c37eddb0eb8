#!/usr/bin/env python3
# ==========================================================================
# break_gate.py -- turn one AND into an OR in a netlist
# ==========================================================================

import argparse
import re
import sys

INSTANCE = re.compile(r"^ (\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(([^()]*)\)")


def main():
    parser = argparse.ArgumentParser(description="Turn the AND gate before a register into an OR.")
    parser.add_argument("netlist")
    parser.add_argument("--scope", default="g_channel[0].u_channel.")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    with open(args.netlist) as source:
        text = source.read()

    # data inputs of the scope's registers
    instances = list(INSTANCE.finditer(text))
    data_nets = {}
    for match in instances:
        name = match.group(2).lstrip("\\")
        pins = dict(PIN.findall(match.group(3)))
        if name.startswith(args.scope) and "D" in pins:
            data_nets[pins["D"].strip()] = name

    # first AND2 that drives one of them
    for match in instances:
        master = match.group(1)
        pins = dict(PIN.findall(match.group(3)))
        target = data_nets.get(pins.get("Y", "").strip())
        if master.startswith("AND2") and target:
            broken = master.replace("AND2", "OR2", 1)
            text = text[:match.start(1)] + broken + text[match.end(1):]
            print(f"break_gate: {match.group(2)} {master} -> {broken}, drives {target}/D")
            break
    else:
        sys.exit(f"break_gate: no AND2 drives a register under {args.scope}")

    with open(args.output, "w") as target_file:
        target_file.write(text)


if __name__ == "__main__":
    main()
