# ============================================================================
# summary.py -- checks and prints a sweep's summary
# ============================================================================
"""Read the summary that sweep.py wrote and fail on a crash, a missing or
repeated result line, a wrong run count or a line of no known form. With
--expect, the integrity errors (lost and misplaced words, failed checks) must
be absent (clean) or present (caught). Underruns decide only with
--underruns-count, which suits a form that has none within the rule. With
--over, the line of the runs over the rule must be there, and with
--over-rule-counts each such run in which another gate than the youngest
ended early, or the youngest did not, counts as an error."""

import argparse
import re
import sys

RESULT = re.compile(r"^result  target (\d+\.\d+)  kind (\w+) +runs (\d+)  underrun_runs (\d+)  underruns (\d+)  "
                    r"late_first (\d+)  lost (\d+)  misplaced (\d+)  faults (\d+)  "
                    r"least_margin (-|\d+)  pressed_reads (-|\d+)  least_slack (-|\d+)  "
                    r"late_marks (-|\d+)  overloaded_cycles (-|\d+)$")
OVER    = re.compile(r"^over  runs (\d+)  youngest_only (\d+)  youngest_kept (\d+)  others_lost (\d+)  "
                     r"other_gates (\d+)  late_first (\d+)  lost (\d+)  misplaced (\d+)  faults (\d+)  "
                     r"late_marks (-|\d+)  overloaded_cycles (-|\d+)$")
ERROR   = r"ERROR @\d+ (UNDERRUN|LATE_FIRST|LOST|MISPLACED|FAULT) .+"
FAILING = re.compile(rf"^failing  (target \d+\.\d+  kind \w+  seed \d+  load [\d.]+  {ERROR}"
                     rf"|over  seed \d+  youngest \d+  ended (none|\d+(,\d+)*)  ({ERROR}|the youngest gate kept its words))$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("summary")
    parser.add_argument("--runs", type=int, required=True)
    parser.add_argument("--targets", required=True)
    parser.add_argument("--kinds", required=True)
    parser.add_argument("--expect", choices=("clean", "caught"))
    parser.add_argument("--underruns-count", action="store_true", help="an underrun counts as an error")
    parser.add_argument("--over", type=int, default=0, help="runs over the rule")
    parser.add_argument("--over-rule-counts", action="store_true",
                        help="a run over the rule that lost another gate's words counts as an error")
    args = parser.parse_args()

    wanted = [(float(target), kind) for target in args.targets.split(",") for kind in args.kinds.split(",")]
    seen = {}
    over = []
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
        elif OVER.match(line):
            if over:
                problems.append(f"line {number}: second result over the rule")
            over = [int(value) for value in OVER.match(line).groups()[:9]]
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

    if args.over and not over:
        problems.append("no result over the rule")
    elif args.over and over[0] != args.over:
        problems.append(f"{over[0]} runs over the rule of {args.over}")
    elif over and not args.over:
        problems.append("result over the rule, which was not asked for")

    integrity = sum(sum(figures[4:7]) for figures in seen.values()) + (sum(over[6:9]) if over else 0)
    underruns = sum(figures[2] for figures in seen.values())
    misses = over[0] - over[1] if over else 0
    counted = integrity + (underruns if args.underruns_count else 0) + (misses if args.over_rule_counts else 0)
    errors = ["lost or misplaced words", "failed checks"]
    if args.underruns_count:
        errors.insert(1, "underruns")
    if args.over_rule_counts:
        errors.insert(-1, "over-rule misses")
    errors = ", ".join(errors[:-1]) + " or " + errors[-1]
    if args.expect == "clean" and counted:
        problems.append(f"{counted} {errors}")
    if args.expect == "caught" and not counted:
        problems.append(f"none of the {errors}")

    for problem in problems:
        print(f"summary: {problem}")
    print(f"summary: {len(lines)} lines, {len(seen) + bool(over)} results, {underruns} underruns, "
          f"{integrity} integrity errors, {misses} over-rule misses, {'FAIL' if problems else 'PASS'}")
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
