#!/usr/bin/env python3
# ==========================================================================
# bump_sources.py -- IR source points under the supply bumps
# ==========================================================================
"""Print the [power] sources of the top's sign-off configuration."""

import argparse
import re
import sys

SEGMENT = re.compile(r"(?:\+ ROUTED|NEW) (\S+) (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)")


def read_straps(def_file, layer):
    """Vertical or horizontal straps of each supply net on one layer."""
    straps = {}
    scale = None
    net = None
    with open(def_file) as handle:
        inside = False
        for line in handle:
            if line.startswith("UNITS DISTANCE MICRONS"):
                scale = float(line.split()[3])
            elif line.startswith("SPECIALNETS"):
                inside = True
            elif line.startswith("END SPECIALNETS"):
                break
            elif inside:
                words = line.split()
                if words[:1] == ["-"]:
                    net = words[1]
                match = SEGMENT.search(line)
                if match and match.group(1) == layer and net:
                    x1, y1 = int(match.group(3)), int(match.group(4))
                    x2 = x1 if match.group(5) == "*" else int(match.group(5))
                    y2 = y1 if match.group(6) == "*" else int(match.group(6))
                    straps.setdefault(net, []).append((x1, y1, x2, y2))
    if scale is None:
        raise ValueError(f"{def_file} has no UNITS line")
    return scale, straps


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--layer", default="M9")
    parser.add_argument("--pitch", type=float, default=40.0, help="bump pitch of one rail, um")
    parser.add_argument("--pad", type=float, default=16.0, help="bump pad side, um")
    parser.add_argument("--points", type=int, default=3, help="source points along each strap under a pad")
    args = parser.parse_args()

    scale, straps = read_straps(args.def_file, args.layer)
    if set(straps) != {"VDD", "VSS"}:
        print(f"bump_sources: expected VDD and VSS straps on {args.layer}, found {sorted(straps)}", file=sys.stderr)
        return 1
    edge = max(max(x2, y2) for segments in straps.values() for _, _, x2, y2 in segments) / scale

    # VSS bumps sit half a pitch off the VDD bumps in both directions.
    half = args.pitch / 2.0
    lines = ["[power]"]
    for net, start in (("VDD", half), ("VSS", args.pitch)):
        points = []
        centre_y = start
        while centre_y < edge - half / 2:
            centre_x = start
            while centre_x < edge - half / 2:
                for x1, y1, x2, y2 in straps[net]:
                    x1, y1, x2, y2 = (value / scale for value in (x1, y1, x2, y2))
                    if x1 == x2 and abs(x1 - centre_x) <= args.pad / 2:
                        for step in range(args.points):
                            y = centre_y - args.pad / 2 + args.pad * (step + 0.5) / args.points
                            if min(y1, y2) <= y <= max(y1, y2):
                                points.append((x1, y))
                    elif y1 == y2 and abs(y1 - centre_y) <= args.pad / 2:
                        for step in range(args.points):
                            x = centre_x - args.pad / 2 + args.pad * (step + 0.5) / args.points
                            if min(x1, x2) <= x <= max(x1, x2):
                                points.append((x, y1))
                centre_x += args.pitch
            centre_y += args.pitch
        if not points:
            print(f"bump_sources: no {net} strap under any bump", file=sys.stderr)
            return 1
        entries = ", ".join(f'["{args.layer}", {x:.3f}, {y:.3f}]' for x, y in points)
        lines.append(f"sources.{net} = [{entries}]")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
