#!/usr/bin/env python3
# ==========================================================================
# check_gray.py -- Gray pointer buses and the buffer head path
# ==========================================================================
"""Report and judge the elastic buffer crossings of the flat die."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_reports import ReportError, fields, number, read_rows  # noqa: E402

DELAY_LIMIT = 600.0
SPREAD_LIMIT = 200.0
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
BUSES = {"wr_gray": 5, "head": 34}
TITLES = {
    "wr_gray": "write pointer wr_gray into core_clk through u_wr_gray_sync",
    "head": "storage slots (lane_clk) into the head register eb_data (core_clk)",
}
COLUMNS = ["kind", "part", "bus", "bit", "late_ps", "early_ps"]


def read_corner(path):
    rows = read_rows(path, COLUMNS)
    clocks = [row[1] for row in rows if row[0] == "clocks"]
    if len(clocks) != 1:
        raise ReportError(f"{path}: clocks not stated")
    buses = {}
    for row in rows:
        if row[0] != "bit":
            continue
        if len(row) < 9 or row[7] != "->":
            raise ReportError(f"{path}: cannot read '{' '.join(row)}'")
        part, bus, bit = row[1], row[2], int(number(row[3], path))
        late, early = number(row[4], path), number(row[5], path)
        buses.setdefault((part, bus), []).append((bit, late, early, row[6], row[8]))
    return clocks[0], buses


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", default="build/checks/flat", help="folder of the session reports")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--report", default="build/checks/gray_bus.rpt")
    args = parser.parse_args()

    failures = []
    out = []
    summary = [f"{'corner':<6} {'part':<8} {'bus':<8} {'bits':>4} {'late_max':>8} "
               f"{'early_min':>9} {'spread':>7}  result"]
    try:
        for corner in args.corners:
            clocks, buses = read_corner(Path(args.dir) / f"gray_{corner}.rpt")
            session = fields(Path(args.dir) / f"session_func_{corner}.rpt")
            parasitics = " ".join(session.get("parasitics", ["unknown"]))
            out.append(f"Corner {corner}, {clocks} clocks, {parasitics} parasitics")
            out.append("")
            for part in PARTITIONS:
                for bus, width in BUSES.items():
                    bits = sorted(buses.get((part, bus), []))
                    if [bit for bit, *_ in bits] != list(range(width)):
                        raise ReportError(f"{corner} {part} {bus}: expected bits 0 to {width - 1}, "
                                          f"found {len(bits)}")
                    late_max = max(late for _, late, _, _, _ in bits)
                    early_min = min(early for _, _, early, _, _ in bits)
                    spread = late_max - early_min
                    faults = []
                    if late_max > DELAY_LIMIT:
                        faults.append(f"delay {late_max:.1f} ps over {DELAY_LIMIT:.0f} ps")
                    if spread > SPREAD_LIMIT:
                        faults.append(f"spread {spread:.1f} ps over {SPREAD_LIMIT:.0f} ps")
                    failures.extend(f"{corner} {part} {bus}: {fault}" for fault in faults)
                    result = "FAIL" if faults else "pass"
                    summary.append(f"{corner:<6} {part:<8} {bus:<8} {width:4d} {late_max:8.1f} "
                                   f"{early_min:9.1f} {spread:7.1f}  {result}")

                    out.append(f"{part} {TITLES[bus]}")
                    out.append(f"  {'bit':>3} {'late_ps':>8} {'early_ps':>8}  launch")
                    for bit, late, early, launch, _ in bits:
                        out.append(f"  {bit:3d} {late:8.1f} {early:8.1f}  {launch}")
                    late_spread = late_max - min(late for _, late, _, _, _ in bits)
                    early_spread = max(early for _, _, early, _, _ in bits) - early_min
                    out.append(f"  delay {late_max:.1f} ps (limit {DELAY_LIMIT:.0f}), spread {spread:.1f} ps "
                               f"(limit {SPREAD_LIMIT:.0f}), {result}")
                    out.append(f"  spread of the late delays alone {late_spread:.1f} ps, "
                               f"of the early delays alone {early_spread:.1f} ps")
                    out.append("")
    except (ReportError, OSError, ValueError) as error:
        print(f"check_gray: cannot check: {error}", file=sys.stderr)
        return 1

    header = [
        "Elastic buffer crossings of the flat die",
        "",
        "Each delay runs from the launch flop's clock pin to the capture flop's D pin,",
        "without clock latency, as the constraints' set_max_delay counts it. The spread",
        "of a bus is its latest late delay less its earliest early delay.",
        "The buffer has no read pointer crossing back into lane_clk, because the",
        "writer never stalls and so never reads the read pointer.",
        "",
    ]
    Path(args.report).write_text("\n".join(header + summary + [""] + out))

    for line in summary:
        print(line)
    for failure in failures:
        print(f"check_gray: FAIL {failure}")
    print(f"check_gray: report in {args.report}")
    print(f"check_gray: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
