# ============================================================================
# cuts.py -- a cut in every cycle of a word's fetch
# ============================================================================
"""Cut a gate on channel 0 in every cycle of two of its word periods and
print one line for each step of the cut gate, step of the cutting gate and
background, with the first failing runs.

The background is none or four long step-0 gates on channels 2 to 5, so the
partition counts six gates at most and meets the rule of the Interface
Specification, section 6.4. Every partition, with and without host writes,
and a host read in every host slot."""

import argparse
import itertools
import sys
from collections import defaultdict
from multiprocessing import Pool
from pathlib import Path

from model.fetch_cycle.scenario import Scenario, add_need_figures, need_figures

STEPS       = (0, 1, 2, 3)
BACKGROUNDS = (0, 4)
COLUMNS     = ("failing_runs", "underruns", "late_first", "lost", "misplaced", "faults")


def scenario(cut_step, step, background, part, write_percent, offset):
    period = 8 << cut_step
    run = Scenario(cycles=520, part=part, write_percent=write_percent, seed=offset + 1)
    for index in range(background):
        run.gate(2 + index, 50 + 3 * index, length=50, step=0)
    run.gate(0, 60, length=40, step=cut_step)
    run.gate(0, 60 + 3 * period + offset, length=12, step=step)
    return run


def one_run(job):
    testbench, work, case = job
    path = Path(work) / ("cut_" + "_".join(str(value) for value in case) + ".scn")
    try:
        result = scenario(*case).run(testbench, path)
    except (RuntimeError, OSError) as failure:
        return case, None, str(failure)
    if result["errors"] == 0:
        path.unlink()
    return case, result, path.name


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("testbench")
    parser.add_argument("--work", required=True, help="folder for the scenario files of failing runs")
    parser.add_argument("--jobs", type=int, default=8)
    parser.add_argument("--show", type=int, default=10, help="failing runs shown in all")
    args = parser.parse_args()

    Path(args.work).mkdir(parents=True, exist_ok=True)
    cases = [(cut_step, step, background, part, write_percent, offset)
             for cut_step, step, background, part, write_percent
             in itertools.product(STEPS, STEPS, BACKGROUNDS, range(4), (0, 30))
             for offset in range(2 * (8 << cut_step) + 3)]
    with Pool(args.jobs) as pool:
        outcomes = pool.map(one_run, [(args.testbench, args.work, case) for case in cases], chunksize=16)

    totals = defaultdict(lambda: defaultdict(int))
    failing = []
    crashes = []
    for case, result, detail in outcomes:
        if result is None:
            crashes.append(f"crash {detail}")
            continue
        total = totals[case[:3]]
        total["runs"] += 1
        total["failing_runs"] += result["errors"] > 0
        for column in COLUMNS[1:]:
            total[column] += result[column]
        total["largest_due"] = max(total["largest_due"], result["largest_due"])
        total["largest_stale"] = max(total["largest_stale"], result["largest_stale"])
        add_need_figures(total, result)
        if result["errors"]:
            failing.append((detail, result["log"][0]))

    for key in sorted(totals):
        total = totals[key]
        figures = "  ".join(f"{column} {total[column]}" for column in COLUMNS + ("largest_due", "largest_stale"))
        print(f"result  cut_step {key[0]}  step {key[1]}  background {key[2]}  runs {total['runs']}  {figures}  "
              f"{need_figures(total)}")
    for name, first in failing[:args.show]:
        print(f"failing  {name}  {first}")
    for line in crashes:
        print(line)
    return 1 if crashes else 0


if __name__ == "__main__":
    sys.exit(main())
