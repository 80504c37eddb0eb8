# ============================================================================
# sweep.py -- random schedules at the bandwidth rule's edge
# ============================================================================
"""Run random schedules of each kind at each rule target on the testbench,
and print one result line a target and kind with the first failing runs.

Every schedule keeps the rules of the Interface Specification: a command is
dispatched at most 40 cycles before its start, one a cycle, starts on one
channel are at least 20 cycles apart, and a gate is only added while the
rule's load stays at or below the target. Kinds:

    edge      a later start cuts the playing gate in half of the cases
    burst     as edge, with starts packed closer together
    allcut    every start that can cut the playing gate does
    nocut     no start cuts, so every start is fetched ahead
    short     groups of starts in consecutive cycles every 20 to 30 cycles,
              each command dispatched 11 to 30 cycles ahead
    newburst  bursts of new gates of steps 0 to 5 beside long step-0 gates
    steps     as edge, with steps 0 to 7
    full      five step-0 gates beside two of steps 1 to 4, at the rule

With --over, runs are added on schedules over the rule, in which the
youngest gate must be the only one to end early.
"""

import argparse
import random
import re
import sys
from collections import defaultdict
from multiprocessing import Pool
from pathlib import Path

from model.constants import CHANNELS_PER_PART, LOOKAHEAD, MIN_SPACING
from model.fetch_cycle.scenario import Gate, Scenario, add_need_figures, need_figures, rule_load

KINDS     = ("edge", "burst", "allcut", "nocut", "short", "newburst", "steps", "full")
CUT_SHARE = {"edge": 0.5, "burst": 0.5, "allcut": 1.0, "nocut": 0.0, "short": 1.0, "steps": 0.5}
STEPS     = (0, 0, 0, 0, 1, 2)
ALL_STEPS = tuple(range(8))
SHORT_LEAD = (11, 30)
LENGTHS   = (2, 3, 5, 8, 12, 20)
COLUMNS   = ("underrun_runs", "underruns", "late_first", "lost", "misplaced", "faults")

OVER_COLUMNS  = ("youngest_only", "youngest_kept", "others_lost", "other_gates", "late_first", "lost",
                 "misplaced", "faults")
OVER_FIGURES  = ("late_marks", "overloaded_cycles")
UNDERRUN_GATE = re.compile(r"ERROR @\d+ UNDERRUN ch\d+ gate (\d+) ")


def schedule(seed, kind, target, steps=STEPS):
    if kind == "newburst":
        return new_gates(seed, target)
    if kind == "short":
        return short_leads(seed, target)
    if kind == "full":
        return full_groups(seed, target)
    if kind == "steps":
        steps = ALL_STEPS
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
        lead = LOOKAHEAD
        step = rnd.choice(steps)
        length = rnd.choice(LENGTHS)
        candidate = Gate(start - lead, channel, 0, 0, length, step, start)
        if rule_load(scenario.gates + [candidate]) > target:
            cycle += 1
            continue
        last[channel] = scenario.gate(channel, start, length, step, lead=lead)
        starts.add(start)
        cycle = start + (0 if burst else rnd.randrange(0, 3))
    return scenario


def short_leads(seed, target):
    """Every 20 to 30 cycles a group of starts in consecutive cycles on most
    channels, all dispatched 11 to 30 cycles ahead, so that the first words
    of one group queue up behind the cuts of the group before."""
    rnd = random.Random(seed)
    scenario = Scenario(cycles=1000, part=rnd.randrange(4), write_percent=rnd.choice([0, 30]), seed=seed)
    channels = rnd.choice([6, 7])
    last = {channel: None for channel in range(channels)}
    dispatches = set()
    cycle = 50
    while cycle < 800:
        start = cycle
        lead = rnd.randint(*SHORT_LEAD)
        for channel in rnd.sample(range(channels), rnd.randint(4, channels)):
            start += 1 + (rnd.random() < 0.2)
            before = last[channel]
            if start - lead in dispatches or (before is not None and start - before.start < MIN_SPACING):
                continue
            step = rnd.choice(STEPS)
            length = rnd.choice(LENGTHS)
            if rule_load(scenario.gates + [Gate(start - lead, channel, 0, 0, length, step, start)]) > target:
                continue
            last[channel] = scenario.gate(channel, start, length, step, lead=lead)
            dispatches.add(start - lead)
        cycle += rnd.randint(20, 30)
    return scenario


def new_gates(seed, target):
    """Two to four long step-0 gates, each followed by the next on its
    channel, and every 20 to 60 cycles a burst of new gates of steps 0 to 5
    on the idle channels, their starts within six cycles. Half the new gates
    are dispatched 11 to 30 cycles ahead, so they start with no word read."""
    rnd = random.Random(seed)
    scenario = Scenario(cycles=1000, part=rnd.randrange(4), write_percent=rnd.choice([0, 30]), seed=seed)
    channels = list(range(CHANNELS_PER_PART))
    rnd.shuffle(channels)
    count = rnd.randint(2, 4)
    long_channels, burst_channels = channels[:count], channels[count:]
    last = {channel: None for channel in channels}
    starts = set()
    dispatches = set()

    def add(channel, start, length, step, lead=LOOKAHEAD):
        before = last[channel]
        if start in starts or start - lead in dispatches:
            return False
        if before is not None and start < max(before.end, before.start + MIN_SPACING):
            return False
        if rule_load(scenario.gates + [Gate(start - lead, channel, 0, 0, length, step, start)]) > target:
            return False
        last[channel] = scenario.gate(channel, start, length, step, lead=lead)
        starts.add(start)
        dispatches.add(start - lead)
        return True

    for channel in long_channels:
        add(channel, 50 + rnd.randrange(30), rnd.randint(40, 63), 0)
    cycle = 80
    while cycle < 800:
        for channel in long_channels:
            before = last[channel]
            if before is not None and before.end < cycle + 60:
                add(channel, before.end + rnd.randrange(6), rnd.randint(40, 63), 0)
        for channel in rnd.sample(burst_channels, rnd.randint(2, len(burst_channels))):
            lead = rnd.choice((LOOKAHEAD, rnd.randint(*SHORT_LEAD)))
            add(channel, cycle + rnd.randrange(6), rnd.choice(LENGTHS), rnd.randint(0, 5), lead)
        cycle += rnd.randint(20, 60)
    return scenario


def full_groups(seed, target):
    """Groups of seven gates that start within twelve cycles, five of step 0
    and two of steps 1 to 4, so that the need stands at the rule's 6 words
    in 8 cycles or just below it. No start cuts a gate, and a channel whose
    gate of the group before still plays sits the group out."""
    rnd = random.Random(seed)
    scenario = Scenario(cycles=1000, part=rnd.randrange(4), write_percent=rnd.choice([0, 30]), seed=seed)
    channels = list(range(CHANNELS_PER_PART))
    last = {channel: None for channel in channels}
    cycle = 50
    while cycle < 700:
        rnd.shuffle(channels)
        steps = [0] * 5 + [rnd.randint(1, 4), rnd.randint(1, 4)]
        offsets = rnd.sample(range(12), len(channels))
        for channel, step, offset in zip(channels, steps, offsets):
            start = cycle + offset
            before = last[channel]
            if before is not None and start < max(before.end, before.start + MIN_SPACING):
                continue
            length = rnd.randint(12, 20) if step == 0 else rnd.randint(2, 5)
            if rule_load(scenario.gates + [Gate(start - LOOKAHEAD, channel, 0, 0, length, step, start)]) > target:
                continue
            last[channel] = scenario.gate(channel, start, length, step)
        ends = [gate.end for gate in last.values() if gate and gate.step == 0]
        cycle = max(ends + [cycle + 20]) + rnd.randrange(10)
    return scenario


def over_schedule(seed):
    """Seven step-0 gates, one on each channel, start in one cycle, or six
    do and the seventh follows 3 to 31 cycles later, at step 0 or 1.
    Their commands are dispatched one a cycle in a random order. A last gate
    starts on the youngest gate's channel after the six others have ended.
    Returns the scenario and the number of the youngest gate."""
    rnd = random.Random(seed)
    scenario = Scenario(cycles=0, part=rnd.randrange(4))
    start = 60 + rnd.randrange(20)
    later = rnd.choice((0, rnd.randint(3, 31)))
    channels = list(range(CHANNELS_PER_PART))
    rnd.shuffle(channels)
    together = channels if later == 0 else channels[:-1]
    leads = [LOOKAHEAD + rank for rank in range(len(together))]
    rnd.shuffle(leads)
    older = [scenario.gate(channel, start, rnd.randint(12, 30), 0, lead=lead)
             for channel, lead in zip(together, leads)]
    youngest = max(older, key=lambda gate: gate.channel)
    if later:
        # The step has a generator of its own, so the other draws of a seed
        # stay those of the step-0 schedules.
        step = random.Random(f"over step {seed}").choice((0, 1))
        youngest = scenario.gate(channels[-1], start + later, rnd.randint(12, 30), step)
        older.append(youngest)
    older.remove(youngest)
    after = max(gate.end for gate in older) + rnd.randint(0, 40)
    last = scenario.gate(youngest.channel, after, rnd.randint(4, 20), rnd.choice((0, 1, 2)))
    scenario.cycles = last.end + 40
    return scenario, scenario.number(youngest)


def over_verdict(result, youngest):
    """Gates that ended early, and the line that shows the first fault of
    the run: an integrity error, another gate's underrun or the youngest
    gate keeping its words."""
    ended = []
    for line in result["log"]:
        match = UNDERRUN_GATE.match(line)
        if match and int(match.group(1)) not in ended:
            ended.append(int(match.group(1)))
    integrity = [line for line in result["log"] if line.split()[2] not in ("UNDERRUN", "LATE_FIRST")]
    others = [line for line in result["log"]
              if UNDERRUN_GATE.match(line) and int(UNDERRUN_GATE.match(line).group(1)) != youngest]
    if integrity:
        first = integrity[0]
    elif others:
        first = others[0]
    elif youngest not in ended:
        first = "the youngest gate kept its words"
    else:
        first = None
    return sorted(ended), first


def one_run(job):
    testbench, work, kind, target, seed, steps = job
    if kind == "over":
        path = Path(work) / f"over_{seed}.scn"
        scenario, youngest = over_schedule(seed)
    else:
        path = Path(work) / f"{kind}_{target}_{seed}.scn"
        scenario = schedule(seed, kind, target, steps)
    try:
        result = scenario.run(testbench, path)
    except (RuntimeError, OSError) as failure:
        return kind, target, seed, None, str(failure)
    if kind == "over":
        verdict = over_verdict(result, youngest)
        if verdict[1] is None:
            path.unlink()
        return kind, target, seed, result, (youngest,) + verdict
    if result["errors"] == 0:
        path.unlink()
    return kind, target, seed, result, rule_load(scenario.gates)


def add_over(total, failing, seed, result, detail):
    youngest, ended, first = detail
    total["runs"] += 1
    total["youngest_only"] += ended == [youngest]
    total["youngest_kept"] += youngest not in ended
    total["others_lost"] += any(gate != youngest for gate in ended)
    total["other_gates"] += sum(gate != youngest for gate in ended)
    for column in OVER_COLUMNS[4:]:
        total[column] += result[column]
    for column in OVER_FIGURES:
        if result[column] >= 0:
            total[column] = total.get(column, 0) + result[column]
    if first is not None:
        integrity = first.startswith("ERROR") and first.split()[2] not in ("UNDERRUN", "LATE_FIRST")
        listed = ",".join(str(gate) for gate in ended) or "none"
        failing.append((not integrity, seed, f"youngest {youngest}  ended {listed}", first))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("testbench")
    parser.add_argument("--work", required=True, help="folder for the scenario files of failing runs")
    parser.add_argument("--runs", type=int, default=200)
    parser.add_argument("--targets", default="6.0,5.0")
    parser.add_argument("--kinds", default=",".join(KINDS))
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--over", type=int, default=0, help="runs over the rule")
    parser.add_argument("--steps", default=",".join(str(step) for step in STEPS),
                        help="steps a gate draws from, with repeats for weight")
    parser.add_argument("--show", type=int, default=3, help="failing runs shown a target and kind")
    args = parser.parse_args()

    targets = [float(text) for text in args.targets.split(",")]
    kinds = args.kinds.split(",")
    steps = tuple(int(text) for text in args.steps.split(","))
    Path(args.work).mkdir(parents=True, exist_ok=True)
    jobs = [(args.testbench, args.work, kind, target, seed, steps)
            for target in targets for kind in kinds for seed in range(args.runs)]
    jobs += [(args.testbench, args.work, "over", None, seed, steps) for seed in range(args.over)]
    with Pool(args.jobs) as pool:
        outcomes = pool.map(one_run, jobs, chunksize=4)

    totals = defaultdict(lambda: defaultdict(int))
    failing = defaultdict(list)
    crashes = []
    over = defaultdict(int)
    over_failing = []
    for kind, target, seed, result, detail in outcomes:
        if result is None:
            crashes.append(f"crash {kind} {target} seed {seed}: {detail}")
            continue
        if kind == "over":
            add_over(over, over_failing, seed, result, detail)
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
    if args.over:
        figures = "  ".join(f"{column} {over[column]}" for column in OVER_COLUMNS)
        extra = "  ".join(f"{column} {over.get(column, '-')}" for column in OVER_FIGURES)
        print(f"over  runs {over['runs']}  {figures}  {extra}")
    for target in targets:
        for kind in kinds:
            # runs with an integrity error first
            for _, seed, load, first in sorted(failing[(target, kind)])[:args.show]:
                print(f"failing  target {target}  kind {kind}  seed {seed}  load {load}  {first}")
    for _, seed, gates, first in sorted(over_failing)[:args.show]:
        print(f"failing  over  seed {seed}  {gates}  {first}")
    for line in crashes:
        print(line)
    return 1 if crashes else 0


if __name__ == "__main__":
    sys.exit(main())
