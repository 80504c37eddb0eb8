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

# Bits and words of each crossing. A word is what one launch edge sends.
BUSES = {"wr_gray": (5, 1), "head": (34, 16)}
TITLES = {
    "wr_gray": "write pointer wr_gray into core_clk through u_wr_gray_sync",
    "head": "storage slots (lane_clk) into the head register eb_data (core_clk), one word a slot",
}
COLUMNS = ["kind", "part", "bus", "word", "bit", "late_ps", "early_ps"]


def read_corner(path):
    rows = read_rows(path, COLUMNS)
    clocks = [row[1] for row in rows if row[0] == "clocks"]
    if len(clocks) != 1:
        raise ReportError(f"{path}: clocks not stated")
    delays = {}
    for row in rows:
        if row[0] != "bit":
            continue
        if len(row) < 10 or row[8] != "->":
            raise ReportError(f"{path}: cannot read '{' '.join(row)}'")
        part, bus = row[1], row[2]
        word, bit = int(number(row[3], path)), int(number(row[4], path))
        late, early = number(row[5], path), number(row[6], path)
        delays.setdefault((part, bus), {}).setdefault(word, {})[bit] = (late, early, row[7])
    return clocks[0], delays


def judge_bus(words, width, count, name):
    if sorted(words) != list(range(count)):
        raise ReportError(f"{name}: expected words 0 to {count - 1}, found {len(words)}")
    spreads = {}
    for word, bits in words.items():
        if sorted(bits) != list(range(width)):
            raise ReportError(f"{name} word {word}: expected bits 0 to {width - 1}, found {len(bits)}")
        late_max = max(late for late, _, _ in bits.values())
        early_min = min(early for _, early, _ in bits.values())
        spreads[word] = late_max - early_min
    delay = max(late for bits in words.values() for late, _, _ in bits.values())
    early = min(early for bits in words.values() for _, early, _ in bits.values())
    worst_word = max(spreads, key=spreads.get)
    return delay, early, spreads, worst_word


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", default="build/checks/flat", help="folder of the session reports")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--report", default="build/checks/gray_bus.rpt")
    args = parser.parse_args()

    failures = []
    out = []
    summary = [f"{'corner':<6} {'part':<8} {'bus':<8} {'bits':>4} {'words':>5} {'delay':>7} "
               f"{'spread':>7} {'word':>5}  result"]
    try:
        for corner in args.corners:
            clocks, delays = read_corner(Path(args.dir) / f"gray_{corner}.rpt")
            session = fields(Path(args.dir) / f"session_func_{corner}.rpt")
            parasitics = " ".join(session.get("parasitics", ["unknown"]))
            out.append(f"Corner {corner}, {clocks} clocks, {parasitics} parasitics")
            out.append("")
            for part in PARTITIONS:
                for bus, (width, count) in BUSES.items():
                    name = f"{corner} {part} {bus}"
                    words = delays.get((part, bus), {})
                    delay, _, spreads, worst = judge_bus(words, width, count, name)
                    faults = []
                    if delay > DELAY_LIMIT:
                        faults.append(f"delay {delay:.1f} ps over {DELAY_LIMIT:.0f} ps")
                    if spreads[worst] > SPREAD_LIMIT:
                        faults.append(f"spread {spreads[worst]:.1f} ps in word {worst} over {SPREAD_LIMIT:.0f} ps")
                    failures.extend(f"{name}: {fault}" for fault in faults)
                    result = "FAIL" if faults else "pass"
                    summary.append(f"{corner:<6} {part:<8} {bus:<8} {width:4d} {count:5d} {delay:7.1f} "
                                   f"{spreads[worst]:7.1f} {worst:5d}  {result}")

                    out.append(f"{part} {TITLES[bus]}")
                    out.append(f"  {'bit':>4} {'late_ps':>8} {'early_ps':>8}  (worst over the words)")
                    for bit in range(width):
                        late = max(words[word][bit][0] for word in words)
                        early = min(words[word][bit][1] for word in words)
                        out.append(f"  {bit:4d} {late:8.1f} {early:8.1f}")
                    if count > 1:
                        out.append(f"  {'word':>4} {'spread':>8}")
                        for word in sorted(spreads):
                            out.append(f"  {word:4d} {spreads[word]:8.1f}")
                    out.append(f"  delay {delay:.1f} ps (limit {DELAY_LIMIT:.0f}), spread {spreads[worst]:.1f} ps "
                               f"(limit {SPREAD_LIMIT:.0f}), {result}")
                    out.append("")
    except (ReportError, OSError, ValueError) as error:
        print(f"check_gray: cannot check: {error}", file=sys.stderr)
        return 1

    header = [
        "Elastic buffer crossings of the flat die",
        "",
        "Each delay runs from the launch flop's clock pin to the capture flop's D pin,",
        "without clock latency, as the constraints' set_max_delay counts it. The",
        "spread of a word is its latest late delay less its earliest early delay.",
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
