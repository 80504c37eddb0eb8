#!/usr/bin/env python3
# ==========================================================================
# check_view_corners.py -- block models read by a views run
# ==========================================================================
"""Judge the block models that a views run read against the run's corner.

read_views in flow/lib/common.tcl prints one line for each block model it
reads:

    read_views: block model <file> at <corner>

A views run writes the timing model of one corner, so every block model it
reads must be that corner's (<name>_<corner>.lib) and be printed with that
corner. The run must also read the number of block models the level holds,
so a log without the lines fails instead of passing empty.
"""

import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r"^read_views: block model (\S+) at (\S+)\s*$")
CORNERS = ("SS", "TT", "FF")


def check(log, corner, blocks):
    """Return the list of faults of one views log."""
    path = Path(log)
    if not path.is_file():
        return [f"{log} is missing"]
    faults = []
    models = []
    for number, line in enumerate(path.read_text(errors="replace").splitlines(), 1):
        if not line.startswith("read_views:"):
            continue
        match = LINE.match(line)
        if not match:
            faults.append(f"line {number}: cannot parse '{line.strip()}'")
            continue
        file, read_corner = match.groups()
        models.append(file)
        if read_corner != corner:
            faults.append(f"line {number}: {Path(file).name} read at {read_corner}, "
                          f"the run is at {corner}")
        if not Path(file).name.endswith(f"_{corner.lower()}.lib"):
            faults.append(f"line {number}: {Path(file).name} is not a model at {corner}")
    if len(models) != blocks:
        faults.append(f"{len(models)} block models read, the level holds {blocks}")
    return faults


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--corner", required=True, choices=CORNERS,
                        help="corner of the views run")
    parser.add_argument("--blocks", required=True, type=int,
                        help="block models that the level reads")
    parser.add_argument("log", help="log of the views run")
    args = parser.parse_args()
    faults = check(args.log, args.corner, args.blocks)
    if faults:
        for fault in faults:
            print(f"FAIL view corners {args.log}: {fault}")
        return 1
    print(f"PASS view corners {args.log}: {args.blocks} block models at {args.corner}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
