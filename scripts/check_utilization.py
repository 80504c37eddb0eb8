#!/usr/bin/env python3
# ==========================================================================
# check_utilization.py -- partition and band utilization of a layout
# ==========================================================================
"""Judge partition and band utilization on the DEFs of one stage."""

import argparse
import os
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import check_floorplan as floorplan  # noqa: E402


def check_sizes(design, sizes, def_file):
    missing = sorted({c["master"] for c in design["components"]} - set(sizes))
    if missing:
        raise floorplan.CheckError(f"{def_file}: no LEF size for {', '.join(missing[:5])}")


# The band is taken from the judged DEF, so that the change is counted
# over the same rows.
def change_area(paths, design, sizes, notes):
    region, _, name = floorplan.utilization_region(design, sizes, "bseq_top")
    areas = []
    for path in paths:
        changed = floorplan.read_def(path)
        check_sizes(changed, sizes, path)
        areas.append(floorplan.cell_area(changed, sizes, region))
    added = areas[1] - areas[0]
    notes.append(f"change from {paths[0]} to {paths[1]}: {added:+.1f} um2 of cells in the {name}")
    return added


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--part-def", default="build/bseq_part/final/bseq_part.def")
    parser.add_argument("--top-def", default="build/bseq_top/final/bseq_top.def")
    parser.add_argument("--block-lef", default="build/bseq_part/views/bseq_part.lef")
    parser.add_argument("--plan", default="flow/lib/die_plan.tcl", help="die plan with the targets")
    parser.add_argument("--levels", nargs="+", choices=("bseq_part", "bseq_top"), default=["bseq_part", "bseq_top"])
    parser.add_argument("--report-only", action="store_true",
                        help="print the figures without judging them against the targets")
    parser.add_argument("--change", nargs=2, metavar=("BEFORE_DEF", "AFTER_DEF"), action="append",
                        help="top DEFs before and after a change, whose cell area in the band is "
                             "added to that of --top-def; given again for each later change")
    args = parser.parse_args()
    if args.change and "bseq_top" not in args.levels:
        parser.error("--change needs the level bseq_top")

    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/asap7"))
    lefs = [f"{platform}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "SL", "R")]
    lefs += [f"{platform}/lef/{master}.lef" for master in floorplan.SRAM_MASTERS]

    failures = []
    notes = []
    try:
        inputs = {"bseq_part": (args.part_def, []), "bseq_top": (args.top_def, [args.block_lef])}
        for level in args.levels:
            def_file, extra = inputs[level]
            settings = floorplan.read_settings(f"flow/{level}/setup.tcl")
            settings.update(floorplan.read_settings(args.plan))
            sizes = floorplan.read_lef_sizes(lefs + extra)
            design = floorplan.read_def(def_file)
            check_sizes(design, sizes, def_file)
            added = 0.0
            if level == "bseq_top" and args.change:
                added = sum(change_area(pair, design, sizes, notes) for pair in args.change)
            floorplan.check_utilization(design, sizes, settings, level, failures, notes, added)
    except (floorplan.CheckError, OSError, ValueError, KeyError, IndexError) as error:
        print(f"check_utilization: cannot check: {error}", file=sys.stderr)
        return 1

    for note in notes:
        print(f"check_utilization: {note}")
    if args.report_only:
        for failure in failures:
            print(f"check_utilization: not judged: {failure}")
        print("check_utilization: REPORTED")
        return 0
    for failure in failures:
        print(f"check_utilization: FAIL {failure}")
    print(f"check_utilization: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
