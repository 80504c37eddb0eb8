#!/usr/bin/env python3
# ==========================================================================
# check_slvt.py -- SLVT share of each level and of the die
# ==========================================================================
"""Judge the SLVT share of both levels and of the die."""

import argparse
import sys
from collections import Counter
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from cell_count import kind, masters_of_def  # noqa: E402

SLVT_LIMIT = 0.35
COPIES = 4
MACROS = {"bseq_part", "fakeram_256x64", "fakeram_256x128", "fakeram7_64x28"}


def count(def_file):
    if not Path(def_file).is_file():
        raise OSError(f"{def_file} is missing")
    masters = masters_of_def(def_file)
    if not masters:
        raise ValueError(f"{def_file} has no components")
    cells = Counter()
    for master, number in masters.items():
        if kind(master, MACROS) in ("macro", "physical"):
            continue
        if "_ASAP7_75t_" not in master:
            raise ValueError(f"{def_file}: {master} is neither a kit cell nor a known macro")
        cells["all"] += number
        if master.endswith("_SL"):
            cells["slvt"] += number
    if cells["all"] == 0:
        raise ValueError(f"{def_file} has no standard cells")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--part-def", default="build/bseq_part/final/bseq_part.def")
    parser.add_argument("--top-def", default="build/bseq_top/final/bseq_top.def")
    args = parser.parse_args()

    try:
        part = count(args.part_def)
        top = count(args.top_def)
    except (OSError, ValueError) as error:
        print(f"check_slvt: cannot check: {error}", file=sys.stderr)
        return 1

    die = Counter({key: COPIES * part[key] + top[key] for key in ("all", "slvt")})
    failures = []
    print(f"{'level':<16} {'cells':>8} {'slvt':>7} {'share':>7}")
    for name, cells in (("bseq_part", part), ("bseq_top", top), (f"die ({COPIES} copies)", die)):
        share = cells["slvt"] / cells["all"]
        print(f"{name:<16} {cells['all']:8d} {cells['slvt']:7d} {100 * share:6.1f}%")
        if share > SLVT_LIMIT:
            failures.append(f"{name} SLVT share {100 * share:.1f}% over {100 * SLVT_LIMIT:.0f}%")
    for failure in failures:
        print(f"check_slvt: FAIL {failure}")
    print(f"check_slvt: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
