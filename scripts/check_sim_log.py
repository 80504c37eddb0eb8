#!/usr/bin/env python3
# ==========================================================================
# check_sim_log.py -- verdict of a check simulation's log
# ==========================================================================
"""Judge the log of a check simulation."""

import argparse
import re
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log")
    parser.add_argument("--name", required=True, help="prefix of the bench's lines")
    parser.add_argument("--results", type=int, default=0, help="result lines the bench must print")
    args = parser.parse_args()

    path = Path(args.log)
    if not path.is_file():
        print(f"check_sim_log: {args.name}: {path} is missing", file=sys.stderr)
        return 1
    lines = path.read_text(errors="replace").splitlines()
    own = [line for line in lines if line.startswith(f"{args.name}: ")]
    errors = [line for line in lines if re.search(r"\berror\b", line, re.I) and not line.startswith(f"{args.name}: ")]
    results = [line for line in own if re.search(r" (pass|FAIL)$", line)]
    for line in own:
        print(line)

    faults = []
    if errors:
        faults.append(f"the simulator reported: {errors[0]}")
    if not own or not own[-1].startswith(f"{args.name}: PASS"):
        faults.append("the log does not end with a PASS line")
    if any("FAIL" in line for line in own):
        faults.append("the bench reported a failure")
    if args.results and len(results) != args.results:
        faults.append(f"{len(results)} result lines, expected {args.results}")
    for fault in faults:
        print(f"check_sim_log: {args.name}: FAIL {fault}")
    print(f"check_sim_log: {args.name}: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
