# ============================================================================
# summary.py -- checks and prints a sweep's summary
# ============================================================================
"""Read the summary that sweep.py wrote and fail on a crash, a missing or
repeated result line, a wrong run count or a line of no known form. With
--expect, the integrity errors (lost and misplaced words, failed checks) must
be absent (clean) or present (caught). Underruns decide only with
--underruns-count, which suits a form that has none within the rule."""

import argparse
import re
import sys

RESULT = re.compile(r"^result  target (\d+\.\d+)  kind (\w+) +runs (\d+)  underrun_runs (\d+)  underruns (\d+)  "
                    r"late_first (\d+)  lost (\d+)  misplaced (\d+)  faults (\d+)  "
                    r"least_margin (-|\d+)  pressed_reads (-|\d+)  least_slack (-|\d+)  "
                    r"late_marks (-|\d+)  overloaded_cycles (-|\d+)$")
FAILING = re.compile(r"^failing  target \d+\.\d+  kind \w+  seed \d+  load [\d.]+  "
                     r"ERROR @\d+ (UNDERRUN|LATE_FIRST|LOST|MISPLACED|FAULT) .+$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary")
    parser.add_argument("--runs", type=int, required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--expect", choices=("clean", "caught"))
    parser.add_argument("--underruns-count", action="store_true", help="an underrun counts as an error")
    args = parser.parse_args()

    wanted = [(float(target), kind) for target in args.targets.split(",") for kind in args.kinds.split(",")]
    seen = {}
    problems = []
    try:
        lines = open(args.summary).read().splitlines()
    except OSError as failure:
        print(f"summary: {failure}")
        return 1
    for number, line in enumerate(lines, 1):
        match = RESULT.match(line)
        if match:
            key = (float(match.group(1)), match.group(2))
            if key in seen:
                problems.append(f"line {number}: second result for target {key[0]} kind {key[1]}")
            seen[key] = [int(value) for value in match.groups()[2:9]]
        elif not FAILING.match(line):
            problems.append(f"line {number} not parsed: {line[:120]}")
    for key in wanted:
        if key not in seen:
            problems.append(f"no result for target {key[0]} kind {key[1]}")
        elif seen[key][0] != args.runs:
            problems.append(f"target {key[0]} kind {key[1]}: {seen[key][0]} runs of {args.runs}")
    for key in seen:
        if key not in wanted:
            problems.append(f"result for target {key[0]} kind {key[1]}, which was not asked for")

    integrity = sum(sum(figures[4:7]) for figures in seen.values())
    underruns = sum(figures[2] for figures in seen.values())
    counted = integrity + (underruns if args.underruns_count else 0)
    errors = "lost or misplaced words, underruns or failed checks" if args.underruns_count \
        else "lost or misplaced words or failed checks"
    if args.expect == "clean" and counted:
        problems.append(f"{counted} {errors}")
    if args.expect == "caught" and not counted:
        problems.append(f"none of the {errors}")

    for problem in problems:
        print(f"summary: {problem}")
    print(f"summary: {len(lines)} lines, {len(seen)} results, {underruns} underruns, {integrity} integrity errors, "
          f"{'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
