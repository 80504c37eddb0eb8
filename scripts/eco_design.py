#!/usr/bin/env python3
# ============================================================================
# eco_design.py -- design file of a level's patched sources
# ============================================================================
"""Write designs/NAME_eco.json from designs/NAME.json with every RTL, bench
and model path moved under the patched copy, or with --check exit 1 when the
committed file differs. Bench files that only the patches add are named
with --bench and compiled ahead of the bench's top file."""

import argparse
import json
import sys
from pathlib import Path

PATCHED = ("rtl/", "tb/", "sim/")


def moved(path, root):
    if path.startswith(PATCHED) or path in ("rtl", "tb", "sim"):
        return f"{root}/{path}"
    return path


def eco_design(design, root, data=(), added=()):
    eco = dict(design)
    eco["files"] = [moved(name, root) for name in design["files"]]
    eco["inc"] = [moved(name, root) for name in design["inc"]]
    bench = dict(design["bench"])
    for key in ("files", "inc", "data"):
        bench[key] = [moved(name, root) for name in bench.get(key) or []]
    bench["data"] += [name for name in data if name not in bench["data"]]
    extra = [moved(name, root) for name in added]
    bench["files"] = bench["files"][:-1] + [name for name in extra if name not in bench["files"]] + bench["files"][-1:]
    eco["bench"] = bench
    return eco


def text_of(design):
    # One file a line in the lists, as the hand-written design files have them
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("source", type=Path)
    parser.add_argument("target", type=Path)
    parser.add_argument("--root", default="build/eco/src")
    parser.add_argument("--data", nargs="*", default=[], help="folders the patched bench reads")
    parser.add_argument("--bench", nargs="*", default=[], help="bench files that the patches add")
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()

    design = json.loads(args.source.read_text())
    wanted = text_of(eco_design(design, args.root, args.data, args.bench))
    if args.check:
        present = args.target.read_text() if args.target.is_file() else None
        if present != wanted:
            print(f"{args.target}: differs from the file written from {args.source}", file=sys.stderr)
            return 1
        print(f"{args.target}: matches {args.source}")
        return 0
    if not args.target.is_file() or args.target.read_text() != wanted:
        args.target.write_text(wanted)
        print(f"eco_design: {args.target} written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
