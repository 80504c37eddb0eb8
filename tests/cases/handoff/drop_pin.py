#!/usr/bin/env python3
# ==========================================================================
# drop_pin.py -- copy of a LEF or Liberty view without one pin
# ==========================================================================
"""Write a copy of a block's LEF or Liberty view that lacks one pin."""

import argparse
import re
import sys
from pathlib import Path


def drop_lef_pin(text, pin):
    match = re.search(rf"^\s*PIN {re.escape(pin)}\n.*?^\s*END {re.escape(pin)}\n", text, re.M | re.S)
    return None if not match else text[:match.start()] + text[match.end():]


def drop_liberty_pin(text, pin):
    start = text.find(f'pin("{pin}")')
    if start < 0:
        return None
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[:start] + text[position + 1:]
    return None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("view", type=Path)
    parser.add_argument("--pin", required=True)
    parser.add_argument("-o", "--output", type=Path, required=True)
    args = parser.parse_args()

    text = args.view.read_text()
    drop = drop_lef_pin if args.view.suffix == ".lef" else drop_liberty_pin
    changed = drop(text, args.pin)
    if changed is None:
        print(f"drop_pin: no pin {args.pin} in {args.view}", file=sys.stderr)
        return 1
    args.output.parent.mkdir(parents=True, exist_ok=True)
    args.output.write_text(changed)
    return 0


if __name__ == "__main__":
    sys.exit(main())
