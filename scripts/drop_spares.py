#!/usr/bin/env python3
# ==========================================================================
# drop_spares.py -- netlist copy without its spare cells
# ==========================================================================
"""Write a copy of a gate netlist without the instances whose names start
with the spare prefix. Spares take no part in the function, and their tied
flop inputs would otherwise count as ends of the cone comparison."""

import argparse
import re
import sys

START = re.compile(r"^\s*\w+\s+spare_\w+\s*\(")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("netlist")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    dropped = 0
    skipping = False
    with open(args.netlist) as source, open(args.output, "w") as out:
        for line in source:
            if not skipping and START.match(line):
                skipping = True
                dropped += 1
            if skipping:
                if ");" in line:
                    skipping = False
                continue
            out.write(line)
    if skipping:
        print(f"drop_spares: {args.netlist} ends inside a spare instance", file=sys.stderr)
        return 1
    if dropped == 0:
        print(f"drop_spares: {args.netlist} holds no spare instance", file=sys.stderr)
        return 1
    print(f"drop_spares: {dropped} spare instances left out of {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
