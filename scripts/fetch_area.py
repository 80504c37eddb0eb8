#!/usr/bin/env python3
# ==========================================================================
# fetch_area.py -- envelope fetch area of each form against release 1.1
# ==========================================================================

import argparse
import json
import sys

FIELDS = ("cells", "flops", "cell_area_um2", "scan_cell_area_um2")


def read(path):
    with open(path) as handle:
        figures = json.load(handle)
    missing = [field for field in FIELDS if field not in figures]
    if missing:
        raise ValueError(f"{path}: no {', '.join(missing)}")
    return figures


def main():
    parser = argparse.ArgumentParser(description="Area of the envelope fetch of each form.")
    parser.add_argument("--base", required=True, help="cells.json of release 1.1")
    parser.add_argument("forms", nargs="+", metavar="NAME=CELLS_JSON")
    args = parser.parse_args()

    try:
        base = read(args.base)
        forms = []
        for item in args.forms:
            name, _, path = item.partition("=")
            if not path:
                raise ValueError(f"form {item} has no cells.json")
            forms.append((name, read(path)))
    except (OSError, ValueError) as error:
        print(f"fetch_area: cannot report: {error}", file=sys.stderr)
        return 1

    print(f"{'form':10s} {'cells':>7s} {'flops':>6s} {'area_um2':>9s} {'scan_um2':>9s} {'added_um2':>10s}")
    for name, figures in [("base", base)] + forms:
        added = figures["scan_cell_area_um2"] - base["scan_cell_area_um2"]
        print(f"{name:10s} {figures['cells']:7d} {figures['flops']:6d} {figures['cell_area_um2']:9.1f} "
              f"{figures['scan_cell_area_um2']:9.1f} {added:+10.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
