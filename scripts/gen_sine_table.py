#!/usr/bin/env python3
# ============================================================================
# gen_sine_table.py -- writes the quarter-wave sine table into channel.sv
# ============================================================================
"""Write the table between its marker lines in rtl/channel.sv, or with
--check exit 1 when the table there differs."""

import math
import sys
from pathlib import Path

BEGIN = "// sine table begin"
END = "// sine table end"
ENTRIES = 256
PER_LINE = 8


def sine_points():
    # Round half up as the specification does. Python's round() rounds half to even.
    return [math.floor(32767 * math.sin(math.pi * k / 512) + 0.5) for k in range(ENTRIES + 1)]


def table_lines(indent):
    points = sine_points()
    words = []
    for k in range(ENTRIES):
        base = points[k]
        delta = points[k + 1] - points[k]
        if not 0 <= base < 2**15 or not 0 <= delta < 2**8:
            raise ValueError(f"entry {k} out of range: S={base} D={delta}")
        words.append(f"23'h{(base << 8) | delta:06x}")
    lines = [f"{indent}localparam logic [22:0] SINE_TABLE [{ENTRIES}] = '{{"]
    for first in range(0, ENTRIES, PER_LINE):
        chunk = ", ".join(words[first:first + PER_LINE])
        tail = "," if first + PER_LINE < ENTRIES else ""
        lines.append(f"{indent}  {chunk}{tail}")
    lines.append(f"{indent}}};")
    return lines


def main(argv):
    check = "--check" in argv
    names = [arg for arg in argv if arg != "--check"]
    path = Path(names[0]) if names else Path(__file__).resolve().parent.parent / "rtl" / "channel.sv"

    text = path.read_text().splitlines()
    starts = [n for n, line in enumerate(text) if line.strip().startswith(BEGIN)]
    ends = [n for n, line in enumerate(text) if line.strip().startswith(END)]
    if len(starts) != 1 or len(ends) != 1 or ends[0] < starts[0]:
        print(f"{path}: table markers missing or repeated", file=sys.stderr)
        return 1

    indent = text[starts[0]][:len(text[starts[0]]) - len(text[starts[0]].lstrip())]
    wanted = table_lines(indent)
    present = text[starts[0] + 1:ends[0]]

    if check:
        if present != wanted:
            print(f"{path}: sine table differs from the computed one", file=sys.stderr)
            return 1
        print(f"{path}: sine table matches")
        return 0

    text[starts[0] + 1:ends[0]] = wanted
    path.write_text("\n".join(text) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
