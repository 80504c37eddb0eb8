#!/usr/bin/env python3
# ==========================================================================
# design_files.py -- source list of a level
# ==========================================================================

import json
import sys


def main():
    if len(sys.argv) != 2:
        print("usage: design_files.py DESIGN.json", file=sys.stderr)
        return 1
    with open(sys.argv[1]) as handle:
        design = json.load(handle)
    print(" ".join(design["files"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
