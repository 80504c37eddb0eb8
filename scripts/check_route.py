#!/usr/bin/env python3
# ==========================================================================
# check_route.py -- router markers, unrouted nets and final slack
# ==========================================================================
"""Fail a routed level on router markers, unrouted nets or negative slack
that signoff/pending does not list."""

import argparse
import re
import sys
from pathlib import Path


class CheckError(Exception):
    pass


def read_pending(path):
    keys = []
    for line in Path(path).read_text().splitlines():
        if line.strip() and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


def listed(keys, level, check):
    # A row names the level and the check, with or without an item.
    return any(re.fullmatch(rf"{re.escape(level)}:{check}(:.*)?", key) for key in keys)


def count_markers(path):
    text = Path(path).read_text()
    markers = len(re.findall(r"(?m)^\s*violation type", text))
    if text.strip() and markers == 0:
        raise CheckError(f"{path}: no marker could be read from a report that is not empty")
    return markers


def unrouted_nets(path):
    # Signal nets with two or more connections and no wiring
    text = Path(path).read_text()
    match = re.search(r"(?ms)^NETS \d+ ;(.*?)^END NETS", text)
    if not match:
        raise CheckError(f"{path}: no NETS section")
    names = []
    for body in match.group(1).split(";"):
        body = body.strip()
        if not body.startswith("-"):
            continue
        connections = len(re.findall(r"\(\s*\S+\s+\S+\s*\)", body.split("+")[0]))
        if connections >= 2 and "ROUTED" not in body:
            names.append(body.split()[1])
    return names


def read_slack(path):
    rows = []
    lines = Path(path).read_text().splitlines()
    if not lines or not lines[0].split()[:2] == ["clock", "wns_ps"]:
        raise CheckError(f"{path}: no slack table")
    for line in lines[1:]:
        words = line.split()
        if not words:
            continue
        if len(words) < 4:
            raise CheckError(f"{path}: cannot read '{line}'")
        kind = "hold" if words[4:5] == ["hold"] else "setup"
        rows.append((words[0], kind, float(words[1])))
    if not rows:
        raise CheckError(f"{path}: no clock")
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("level")
    parser.add_argument("--build", default="build")
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("--name", help="sign-off name of the layout in signoff/pending, the level by default")
    args = parser.parse_args()

    level = args.level
    name = args.name or level
    failures = []
    try:
        keys = read_pending(args.pending)
        markers = count_markers(f"{args.build}/{level}/route/drc.rpt")
        unrouted = unrouted_nets(f"{args.build}/{level}/final/{level}.def")
        slacks = read_slack(f"{args.build}/{level}/final/clock_slack.rpt")
    except (CheckError, OSError, ValueError) as error:
        print(f"check_route: {name}: cannot check: {error}")
        return 1

    print(f"check_route: {name}: {markers} router markers, {len(unrouted)} unrouted nets")
    if markers and not listed(keys, name, "routing"):
        failures.append(f"{markers} router markers")
    if unrouted and not listed(keys, name, "routing"):
        failures.append(f"{len(unrouted)} unrouted nets, such as {unrouted[0]}")
    for clock, kind, wns in slacks:
        print(f"check_route: {name}: {clock} {kind} {wns:+.1f} ps")
        if wns < 0 and not listed(keys, name, "slack"):
            failures.append(f"{clock} {kind} slack {wns:+.1f} ps")

    for failure in failures:
        print(f"check_route: {name}: FAIL {failure}")
    print(f"check_route: {name}: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
