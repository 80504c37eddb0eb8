#!/usr/bin/env python3
# ==========================================================================
# check_gray.py -- Gray pointer buses and the buffer head path
# ==========================================================================
"""Report and judge the elastic buffer crossings of the flat die or of one partition."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from check_reports import ReportError, fields, number, read_rows  # noqa: E402

DELAY_LIMIT = 600.0
SPREAD_LIMIT = 200.0
PARTITIONS = ["u_part0", "u_part1", "u_part2", "u_part3"]

# Bits and words of each crossing. A word is what one launch edge sends.
BUSES = {"wr_gray": (5, 1), "rd_gray": (5, 1), "head": (34, 16)}
TITLES = {
    "wr_gray": "write pointer wr_gray (lane_clk) into core_clk through u_wr_gray_sync",
    "rd_gray": "read pointer rd_gray (core_clk) into lane_clk through u_rd_gray_sync",
    "head": "storage slots (lane_clk) into the head register eb_data (core_clk), one word a slot",
}
COLUMNS = ["kind", "part", "bus", "word", "bit", "late_ps", "early_ps"]


def read_corner(path):
    rows = read_rows(path, COLUMNS)
    clocks = [row[1] for row in rows if row[0] == "clocks"]
    if len(clocks) != 1:
        raise ReportError(f"{path}: clocks not stated")
    delays = {}
    missing = {}
    for row in rows:
        if row[0] == "missing":
            if len(row) != 5:
                raise ReportError(f"{path}: cannot read '{' '.join(row)}'")
            missing[(row[1], row[2])] = f"no {row[3]} flop matches {row[4]}"
            continue
        if row[0] != "bit":
            continue
        if len(row) < 10 or row[8] != "->":
            raise ReportError(f"{path}: cannot read '{' '.join(row)}'")
        part, bus = row[1], row[2]
        word, bit = int(number(row[3], path)), int(number(row[4], path))
        late, early = number(row[5], path), number(row[6], path)
        delays.setdefault((part, bus), {}).setdefault(word, {})[bit] = (late, early, row[7])
    return clocks[0], delays, missing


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


def bus_section(part, bus, words, width, count, delay, spreads, worst, result):
    lines = [f"{part} {TITLES[bus]}",
             f"  {'bit':>4} {'late_ps':>8} {'early_ps':>8}  (worst over the words)"]
    for bit in range(width):
        late = max(words[word][bit][0] for word in words)
        early = min(words[word][bit][1] for word in words)
        lines.append(f"  {bit:4d} {late:8.1f} {early:8.1f}")
    if count > 1:
        lines.append(f"  {'word':>4} {'spread':>8}")
        for word in sorted(spreads):
            lines.append(f"  {word:4d} {spreads[word]:8.1f}")
    lines.append(f"  delay {delay:.1f} ps (limit {DELAY_LIMIT:.0f}), spread {spreads[worst]:.1f} ps "
                 f"(limit {SPREAD_LIMIT:.0f}), {result}")
    return lines + [""]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--dir", default="build/checks/flat", help="folder of the session reports")
    parser.add_argument("--corners", nargs="+", default=["SS", "FF"])
    parser.add_argument("--parts", nargs="+", default=PARTITIONS, help="partition instances to report")
    parser.add_argument("--title", default="Elastic buffer crossings of the flat die")
    parser.add_argument("--report", default="build/checks/gray_bus.rpt")
    args = parser.parse_args()

    failures = []
    out = []
    summary = [f"{'corner':<6} {'part':<9} {'bus':<8} {'bits':>4} {'words':>5} {'delay':>7} "
               f"{'spread':>7} {'word':>5}  result"]
    try:
        for corner in args.corners:
            clocks, delays, missing = read_corner(Path(args.dir) / f"gray_{corner}.rpt")
            session = fields(Path(args.dir) / f"session_func_{corner}.rpt")
            parasitics = " ".join(session.get("parasitics", ["unknown"]))
            out.append(f"Corner {corner}, {clocks} clocks, {parasitics} parasitics")
            out.append("")
            for part in args.parts:
                for bus, (width, count) in BUSES.items():
                    name = f"{corner} {part} {bus}"
                    words = delays.get((part, bus), {})
                    if (part, bus) in missing or not words:
                        cause = missing.get((part, bus), "not in the session report")
                        failures.append(f"{name}: missing, {cause}")
                        summary.append(f"{corner:<6} {part:<9} {bus:<8} {width:4d} {count:5d} {'--':>7} "
                                       f"{'--':>7} {'--':>5}  FAIL")
                        out += [f"{part} {TITLES[bus]}", f"  missing, {cause}, FAIL", ""]
                        continue

                    delay, _, spreads, worst = judge_bus(words, width, count, name)
                    faults = []
                    if delay > DELAY_LIMIT:
                        faults.append(f"delay {delay:.1f} ps over {DELAY_LIMIT:.0f} ps")
                    if spreads[worst] > SPREAD_LIMIT:
                        faults.append(f"spread {spreads[worst]:.1f} ps in word {worst} over {SPREAD_LIMIT:.0f} ps")
                    failures.extend(f"{name}: {fault}" for fault in faults)
                    result = "FAIL" if faults else "pass"
                    summary.append(f"{corner:<6} {part:<9} {bus:<8} {width:4d} {count:5d} {delay:7.1f} "
                                   f"{spreads[worst]:7.1f} {worst:5d}  {result}")
                    out += bus_section(part, bus, words, width, count, delay, spreads, worst, result)
    except (ReportError, OSError, ValueError) as error:
        print(f"check_gray: cannot check: {error}", file=sys.stderr)
        return 1

    header = [
        args.title,
        "",
        "Each delay runs from the launch flop's clock pin to the capture flop's D pin,",
        "without clock latency, as the constraints' set_max_delay counts it. The",
        "spread of a word is its latest late delay less its earliest early delay.",
        "A bus that the session could not find is listed as missing and fails.",
        "",
    ]
    Path(args.report).parent.mkdir(parents=True, exist_ok=True)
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
