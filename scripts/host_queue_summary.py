#!/usr/bin/env python3
# ============================================================================
# host_queue_summary.py -- verdict over the host queue model's searches
# ============================================================================
"""Reads the result lines of the host queue searches and gives a verdict.

Every search must have printed exactly one result line. With --expect none
no search may have lost a write; with --expect lost at least one must have.
"""

import argparse
import re
import sys

LINE = re.compile(r"^host_queue: (\S+): (\d+) lost, (\d+) waiting at most$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--searches", type=int, required=True)
    parser.add_argument("--expect", choices=["none", "lost"], required=True)
    args = parser.parse_args()
    results = []
    try:
        with open(args.log) as log:
            for number, line in enumerate(log, 1):
                match = LINE.match(line.strip())
                if not match:
                    print(f"host_queue_summary: {args.log}:{number}: cannot read '{line.strip()}'")
                    return 1
                results.append((match.group(1), int(match.group(2)), int(match.group(3))))
    except OSError as error:
        print(f"host_queue_summary: {error}")
        return 1
    if len(results) != args.searches:
        print(f"host_queue_summary: {len(results)} results, expected {args.searches}")
        return 1
    losing = [name for name, lost, _ in results if lost > 0]
    waiting = max(most for _, _, most in results)
    print(f"host_queue_summary: {len(results)} searches, {len(losing)} with lost writes, "
          f"at most {waiting} writes waiting")
    if args.expect == "none" and losing:
        print(f"host_queue_summary: FAIL, writes lost in {' '.join(losing)}")
        return 1
    if args.expect == "lost" and not losing:
        print("host_queue_summary: FAIL, no search lost a write")
        return 1
    print("host_queue_summary: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
