#!/usr/bin/env python3
# ==========================================================================
# check_handoff.py -- judge one session on the hand-off views
# ==========================================================================
"""Judge the log of a timing, layout or constraints session."""

import argparse
import re
import sys
from pathlib import Path

MESSAGE = re.compile(r"^(Warning|Error)\b|\[(WARNING|ERROR)\b")
SLACK = re.compile(r"^worst slack (max|min) (\S+)")
PATHS = re.compile(r"^handoff: paths (max|min) (into|out of) the blocks")


def judge(lines, kit, slack):
    problems = []
    kit_warnings = 0
    for line in lines:
        if MESSAGE.search(line):
            if kit and kit in line and not line.startswith("Error"):
                kit_warnings += 1
            else:
                problems.append(line.strip())
    if "handoff: end" not in lines:
        problems.append("the session did not reach its end")

    figures = []
    if slack:
        for number, line in enumerate(lines):
            match = PATHS.match(line)
            if not match:
                continue
            following = [text for text in lines[number + 1:number + 4] if text.strip()]
            if not following or following[0].startswith("No paths"):
                problems.append(f"no {match.group(1)} path {match.group(2)} the blocks")
        worst = {}
        for line in lines:
            match = SLACK.match(line)
            if match:
                try:
                    worst[match.group(1)] = float(match.group(2))
                except ValueError:
                    problems.append(f"cannot read '{line.strip()}'")
        for check, delay in (("setup", "max"), ("hold", "min")):
            if delay not in worst:
                problems.append(f"no worst {check} slack")
            elif worst[delay] < 0:
                problems.append(f"{check} slack {worst[delay]:+.1f} ps")
            else:
                figures.append(f"{check} {worst[delay]:+.1f} ps")
    figures += [line.split("handoff: ", 1)[1] for line in lines if line.startswith("handoff: block ")]
    return problems, figures, kit_warnings


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("log", type=Path)
    parser.add_argument("--name", required=True)
    parser.add_argument("--status", type=int, required=True, help="exit status of the session")
    parser.add_argument("--kit", default="", help="folder of the kit, whose own warnings are only counted")
    parser.add_argument("--slack", action="store_true", help="judge paths through the blocks and slack")
    args = parser.parse_args()

    if not args.log.is_file():
        print(f"{args.name}: FAIL, no log {args.log}")
        return 1
    lines = args.log.read_text(errors="replace").splitlines()
    problems, figures, kit_warnings = judge(lines, args.kit, args.slack)
    if args.status != 0:
        problems.insert(0, f"the session ended with status {args.status}")

    notes = figures + ([f"{kit_warnings} warnings on kit files"] if kit_warnings else [])
    if problems:
        print(f"{args.name}: FAIL, {len(problems)} problems, see {args.log}")
        for problem in problems[:8]:
            print(f"  {problem}")
        return 1
    print(f"{args.name}: pass{', ' if notes else ''}{', '.join(notes)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
