#!/usr/bin/env python3
# ==========================================================================
# check_flat_timing.py -- setup and hold of the flat die
# ==========================================================================
"""Judge setup and hold of the flat timing sessions."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_reports import ReportError, fields, number, read_rows  # noqa: E402

CLOCK_GROUPS = ("core_clk", "lane_clk0", "lane_clk1", "lane_clk2", "lane_clk3")
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")

# A SPEF that did not attach to one partition copy leaves a fifth of the
# drivers bare. A few bare drivers are ties and nets of a single pin.
UNANNOTATED_SHARE = 0.02


def judge_session(directory, mode, corner, failures, lines):
    session = directory / f"session_{mode}_{corner}.rpt"
    info = fields(session)
    for key in ("clocks", "parasitics", "nets", "unannotated"):
        if key not in info:
            raise ReportError(f"{session} lacks '{key}'")
    scopes = [row for row in read_rows(session) if row[0] == "scope"]
    scoped = sorted(row[1] for row in scopes if len(row) == 7 and int(row[4]) > 0)
    if scoped != sorted(PARTITIONS):
        failures.append(f"{mode} {corner}: partition constraints applied to {', '.join(scoped) or 'no copy'}")
    nets = number(info["nets"][0], session)
    bare = number(info["unannotated"][0], session)
    if nets <= 0 or bare / nets > UNANNOTATED_SHARE:
        failures.append(f"{mode} {corner}: {bare:.0f} of {nets:.0f} nets have no parasitics")

    slack = directory / f"slack_{mode}_{corner}.rpt"
    rows = read_rows(slack, ["check", "group", "wns_ps", "tns_ps", "ends", "failing"])
    found = {}
    for row in rows:
        if len(row) < 6 or row[0] not in ("setup", "hold"):
            raise ReportError(f"{slack}: cannot read '{' '.join(row)}'")
        check, group = row[0], row[1]
        wns, tns = number(row[2], slack), number(row[3], slack)
        failing = int(number(row[5], slack))
        found[(check, group)] = (wns, tns, failing)
        endpoint = row[6] if len(row) > 6 else "-"
        lines.append(f"{mode:<6} {corner:<3} {check:<6} {group:<10} {wns:9.1f} {tns:11.1f} {failing:7d}  {endpoint}")
        if wns < 0:
            failures.append(f"{mode} {corner} {check} {group}: WNS {wns:.1f} ps, TNS {tns:.1f} ps, "
                            f"{failing} endpoints")
    for check in ("setup", "hold"):
        for group in CLOCK_GROUPS:
            if (check, group) not in found:
                failures.append(f"{mode} {corner} {check}: no endpoint of {group} was timed")
    return info["clocks"][0], info["parasitics"][0]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", default="build/checks/flat", help="folder of the session reports")
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    args = parser.parse_args()

    directory = Path(args.dir)
    failures = []
    lines = [f"{'mode':<6} {'cor':<3} {'check':<6} {'group':<10} {'wns_ps':>9} {'tns_ps':>11} "
             f"{'failing':>7}  worst endpoint"]
    kinds = set()
    try:
        for mode in args.modes:
            for corner in args.corners:
                kinds.add(judge_session(directory, mode, corner, failures, lines))
    except (ReportError, ValueError) as error:
        print(f"check_flat_timing: cannot check: {error}", file=sys.stderr)
        return 1

    for line in lines:
        print(line)
    for clocks, parasitics in sorted(kinds):
        print(f"check_flat_timing: clocks {clocks}, parasitics {parasitics}")
    for failure in failures:
        print(f"check_flat_timing: FAIL {failure}")
    print(f"check_flat_timing: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
