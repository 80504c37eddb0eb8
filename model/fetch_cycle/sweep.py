# ============================================================================
# sweep.py -- random schedules at the bandwidth rule's edge
# ============================================================================
"""Run random schedules of each kind at each rule target on the testbench,
and print one result line a target and kind with the first failing runs.

Every schedule keeps the rules of the Interface Specification: a command is
dispatched 40 cycles before its start, one a cycle, starts on one channel are
at least 20 cycles apart, and a gate is only added while the rule's load stays
at or below the target. Kinds:

    edge    a later start cuts the playing gate in half of the cases
    burst   as edge, with starts packed closer together
    allcut  every start that can cut the playing gate does
    nocut   no start cuts, so every start is fetched ahead
"""

import argparse
import random
import sys
from collections import defaultdict
from multiprocessing import Pool
from pathlib import Path

from model.constants import LOOKAHEAD, MIN_SPACING
from model.fetch_cycle.scenario import Gate, Scenario, add_need_figures, need_figures, rule_load

KINDS     = ("edge", "burst", "allcut", "nocut")
CUT_SHARE = {"edge": 0.5, "burst": 0.5, "allcut": 1.0, "nocut": 0.0}
STEPS     = (0, 0, 0, 0, 1, 2)
LENGTHS   = (2, 3, 5, 8, 12, 20)
COLUMNS   = ("underrun_runs", "underruns", "late_first", "lost", "misplaced", "faults")


def schedule(seed, kind, target):
    rnd = random.Random(seed)
    burst = kind == "burst"
    scenario = Scenario(cycles=1000, part=rnd.randrange(4), write_percent=rnd.choice([0, 30]), seed=seed)
    channels = rnd.choice([6, 7])
    last = {channel: None for channel in range(channels)}
    starts = set()
    cycle = 50
    tries = 0
    while cycle < 800 and tries < 3000:
        tries += 1
        channel = rnd.randrange(channels)
        start = cycle + rnd.randrange(0, 6 if burst else 12)
        if start in starts:
            continue
        before = last[channel]
        if before is not None and start - before.start < MIN_SPACING:
            continue
        if before is not None and start < before.end and rnd.random() > CUT_SHARE[kind]:
            continue
        step = rnd.choice(STEPS)
        length = rnd.choice(LENGTHS)
        candidate = Gate(start - LOOKAHEAD, channel, 0, 0, length, step, start)
        if rule_load(scenario.gates + [candidate]) > target:
            cycle += 1
            continue
        last[channel] = scenario.gate(channel, start, length, step)
        starts.add(start)
        cycle = start + (0 if burst else rnd.randrange(0, 3))
    return scenario


def one_run(job):
    testbench, work, kind, target, seed = job
    path = Path(work) / f"{kind}_{target}_{seed}.scn"
    scenario = schedule(seed, kind, target)
    try:
        result = scenario.run(testbench, path)
    except (RuntimeError, OSError) as failure:
        return kind, target, seed, None, str(failure)
    if result["errors"] == 0:
        path.unlink()
    return kind, target, seed, result, rule_load(scenario.gates)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("testbench")
    parser.add_argument("--work", required=True, help="folder for the scenario files of failing runs")
    parser.add_argument("--runs", type=int, default=200)
    parser.add_argument("--targets", default="6.0,5.0")
    parser.add_argument("--kinds", default=",".join(KINDS))
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--show", type=int, default=3, help="failing runs shown a target and kind")
    args = parser.parse_args()

    targets = [float(text) for text in args.targets.split(",")]
    kinds = args.kinds.split(",")
    Path(args.work).mkdir(parents=True, exist_ok=True)
    jobs = [(args.testbench, args.work, kind, target, seed)
            for target in targets for kind in kinds for seed in range(args.runs)]
    with Pool(args.jobs) as pool:
        outcomes = pool.map(one_run, jobs, chunksize=4)

    totals = defaultdict(lambda: defaultdict(int))
    failing = defaultdict(list)
    crashes = []
    for kind, target, seed, result, detail in outcomes:
        if result is None:
            crashes.append(f"crash {kind} {target} seed {seed}: {detail}")
            continue
        total = totals[(target, kind)]
        total["runs"] += 1
        total["underrun_runs"] += result["underruns"] > 0
        for column in COLUMNS[1:]:
            total[column] += result[column]
        add_need_figures(total, result)
        if result["errors"]:
            integrity = [line for line in result["log"] if line.split()[2] not in ("UNDERRUN", "LATE_FIRST")]
            failing[(target, kind)].append((not integrity, seed, detail, (integrity or result["log"])[0]))

    for target in targets:
        for kind in kinds:
            total = totals[(target, kind)]
            figures = "  ".join(f"{column} {total[column]}" for column in COLUMNS)
            print(f"result  target {target}  kind {kind:<6}  runs {total['runs']}  {figures}  {need_figures(total)}")
    for target in targets:
        for kind in kinds:
            # runs with an integrity error first
            for _, seed, load, first in sorted(failing[(target, kind)])[:args.show]:
                print(f"failing  target {target}  kind {kind}  seed {seed}  load {load}  {first}")
    for line in crashes:
        print(line)
    return 1 if crashes else 0


if __name__ == "__main__":
    sys.exit(main())
