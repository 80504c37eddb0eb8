#!/usr/bin/env python3
# ==========================================================================
# check_clocks.py -- clock insertion, skew and slew of the flat die
# ==========================================================================
"""Judge clock insertion, skew and slew of the flat die."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_reports import ReportError, number, read_rows  # noqa: E402

# Insertion and skew limits in ps, from the specification
LIMITS = {
    "core_clk":  (650.0, 120.0),
    "lane_clk0": (380.0, 60.0),
    "lane_clk1": (380.0, 60.0),
    "lane_clk2": (380.0, 60.0),
    "lane_clk3": (380.0, 60.0),
}
SRAMS = 14

COLUMNS = ["kind", "clock", "sinks", "srams", "early_min", "late_min", "late_max", "skew"]


def clock_slew_limit(sdc_files):
    """Smallest clock-path max transition of the constraints, or None."""
    limits = []
    for path in sdc_files:
        text = Path(path).read_text().replace("\\\n", " ")
        for line in text.splitlines():
            words = line.split("#")[0].split()
            if words[:1] == ["set_max_transition"] and "-clock_path" in words:
                values = [word for word in words[1:] if re.fullmatch(r"[\d.]+", word)]
                if len(values) != 1:
                    raise ReportError(f"{path}: cannot read '{line.strip()}'")
                limits.append(float(values[0]))
    return min(limits) if limits else None


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", default="build/checks/flat", help="folder of the session reports")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--sdc", nargs="+", required=True, help="constraints searched for a clock slew limit")
    args = parser.parse_args()

    failures = []
    notes = []
    lines = [f"{'cor':<3} {'clock':<10} {'sinks':>6} {'srams':>6} {'early_min':>9} "
             f"{'late_max':>9} {'skew':>7}  latest pin"]
    try:
        slew_limit = clock_slew_limit(args.sdc)
        for corner in args.corners:
            path = Path(args.dir) / f"clocks_{corner}.rpt"
            rows = read_rows(path, COLUMNS)
            clocks = [row[1] for row in rows if row[0] == "clocks"]
            if clocks != ["propagated"]:
                raise ReportError(f"{path}: clocks are {' '.join(clocks) or 'not stated'}, "
                                  "so there is no tree to measure")
            seen = set()
            for row in rows:
                if row[0] == "insertion":
                    if len(row) < 8:
                        raise ReportError(f"{path}: cannot read '{' '.join(row)}'")
                    clock = row[1]
                    sinks, srams = int(number(row[2], path)), int(number(row[3], path))
                    early_min, late_max, skew = (number(row[index], path) for index in (4, 6, 7))
                    latest = row[8] if len(row) > 8 else "-"
                    lines.append(f"{corner:<3} {clock:<10} {sinks:6d} {srams:6d} {early_min:9.1f} "
                                 f"{late_max:9.1f} {skew:7.1f}  {latest}")
                    if clock not in LIMITS:
                        continue
                    seen.add(clock)
                    insertion_limit, skew_limit = LIMITS[clock]
                    if sinks == 0:
                        failures.append(f"{corner} {clock}: no register clock pin found")
                    if clock == "core_clk" and srams != SRAMS:
                        failures.append(f"{corner} core_clk reaches {srams} SRAM clock pins, not {SRAMS}")
                    if late_max > insertion_limit:
                        failures.append(f"{corner} {clock}: insertion {late_max:.1f} ps over {insertion_limit:.0f} ps")
                    if skew > skew_limit:
                        failures.append(f"{corner} {clock}: skew {skew:.1f} ps over {skew_limit:.0f} ps")
                elif row[0] == "slew":
                    if len(row) < 4:
                        raise ReportError(f"{path}: cannot read '{' '.join(row)}'")
                    slew = number(row[3], path)
                    pin = row[4] if len(row) > 4 else "-"
                    if slew_limit is None:
                        notes.append(f"{corner}: worst clock slew {slew:.1f} ps at {pin}; "
                                     "the constraints set no clock-path max transition")
                    else:
                        notes.append(f"{corner}: worst clock slew {slew:.1f} ps at {pin}, "
                                     f"limit {slew_limit:.1f} ps")
                        if slew > slew_limit:
                            failures.append(f"{corner}: clock slew {slew:.1f} ps over {slew_limit:.1f} ps")
            for clock in sorted(set(LIMITS) - seen):
                failures.append(f"{corner}: clock {clock} not reported")
    except (ReportError, OSError, ValueError) as error:
        print(f"check_clocks: cannot check: {error}", file=sys.stderr)
        return 1

    for line in lines:
        print(line)
    for note in notes:
        print(f"check_clocks: {note}")
    for failure in failures:
        print(f"check_clocks: FAIL {failure}")
    print(f"check_clocks: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
