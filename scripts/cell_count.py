#!/usr/bin/env python3
# ==========================================================================
# cell_count.py -- cell counts and area of a netlist or DEF
# ==========================================================================

import argparse
import json
import re
import sys
from collections import Counter

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg"}
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def masters_of_netlist(path):
    masters = Counter()
    with open(path) as handle:
        for line in handle:
            match = INSTANCE.match(line)
            if match and match.group(1) not in KEYWORDS:
                masters[match.group(1)] += 1
    return masters


def masters_of_def(path):
    masters = Counter()
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    masters[match.group(2)] += 1
    return masters


def kind(master, macros):
    if master in macros:
        return "macro"
    if master.startswith(("TAPCELL", "FILLER", "DECAP")):
        return "physical"
    if master.startswith(("BUF", "HB")):
        return "buffer"
    if master.startswith("TIE"):
        return "tie"
    return "logic"


def scan_twin(master):
    match = re.fullmatch(r"DFFHQNx(\d)_ASAP7_75t_(\w+)", master)
    return f"SDFHx{match.group(1)}_ASAP7_75t_{match.group(2)}" if match else None


def summarize(masters, sizes, macros):
    unknown = sorted(m for m in masters if m not in sizes and m not in macros)
    if unknown:
        raise SystemExit(f"cell_count: no LEF size for {', '.join(unknown[:5])}")
    counts = Counter()
    areas = Counter()
    scan_growth = 0.0
    for master, count in masters.items():
        group = kind(master, macros)
        counts[group] += count
        areas[group] += count * sizes.get(master, 0.0)
        twin = scan_twin(master)
        if twin:
            scan_growth += count * (sizes[twin] - sizes[master])
        if group in ("macro", "physical"):
            continue
        if master.startswith(("DFF", "SDF")):
            counts["flops"] += count
        if master.startswith("SDF"):
            counts["scan_flops"] += count
        if master.startswith("DFFASR"):
            counts["reset_sync_flops"] += count
        if master.startswith("ICG"):
            counts["clock_gates"] += count
        if master.endswith("_SL"):
            counts["slvt"] += count
    std = ("logic", "buffer", "tie")
    total = sum(counts[g] for g in std)
    return {
        "cells": total,
        "logic_cells": counts["logic"],
        "buffers": counts["buffer"],
        "ties": counts["tie"],
        "cell_area_um2": round(sum(areas[g] for g in std), 1),
        "logic_area_um2": round(areas["logic"], 1),
        "scan_cell_area_um2": round(sum(areas[g] for g in std) + scan_growth, 1),
        "flops": counts["flops"],
        "scan_flops": counts["scan_flops"],
        "reset_sync_flops": counts["reset_sync_flops"],
        "clock_gates": counts["clock_gates"],
        "slvt_cells": counts["slvt"],
        "slvt_share_pct": round(100.0 * counts["slvt"] / total, 1) if total else 0.0,
        "macros": counts["macro"],
        "macro_area_um2": round(areas["macro"], 1),
        "physical_cells": counts["physical"],
    }


def main():
    parser = argparse.ArgumentParser(description="Cell counts and area of a netlist or DEF.")
    parser.add_argument("design", help="gate netlist (.v) or placed DEF (.def)")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--macros", nargs="*", default=[])
    parser.add_argument("--json")
    args = parser.parse_args()

    sizes = read_lef_sizes(args.lef)
    if args.design.endswith(".def"):
        masters = masters_of_def(args.design)
    else:
        masters = masters_of_netlist(args.design)
    if not masters:
        print(f"cell_count: no cells found in {args.design}", file=sys.stderr)
        return 1
    summary = summarize(masters, sizes, set(args.macros))
    for name, value in summary.items():
        print(f"{name:<18} {value}")
    if args.json:
        with open(args.json, "w") as handle:
            json.dump(summary, handle, indent=2)
            handle.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
