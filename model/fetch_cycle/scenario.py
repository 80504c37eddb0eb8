# ============================================================================
# scenario.py -- scenario files and bandwidth rule of the cycle model
# ============================================================================

import re
import subprocess
from collections import defaultdict
from dataclasses import dataclass
from pathlib import Path

from model.constants import LOOKAHEAD

RESULT_KEYS = ("errors", "underruns", "late_first", "lost", "misplaced", "faults", "queue_drops",
               "foreign_drops", "unfetched_starts", "ahead_starts", "largest_due", "largest_stale",
               "largest_backlog", "least_margin", "pressed_reads", "least_slack", "late_marks",
               "overloaded_cycles", "credit_waits")
RESULT_LINE = re.compile(r"^RESULT " + " ".join(rf"{key}=(-?\d+)" for key in RESULT_KEYS) + r"$")

# A figure the form does not have, or that no word of the run gave
NO_FIGURE = -1

# Shapes wrap below the host's test addresses (240 and up)
SHAPE_SPACE = 232
SHAPE_ROOM  = 64


@dataclass
class Gate:
    dispatch: int
    channel: int
    tag: int
    shape: int
    length: int
    step: int
    start: int

    @property
    def end(self):
        return self.start + 8 * (self.length + 1) * (1 << self.step)


class Scenario:
    """Gates of one partition, dispatched one a cycle, and its host traffic."""

    def __init__(self, cycles, part, host_read=True, write_percent=0, seed=1):
        self.cycles = cycles
        self.part = part
        self.host_read = host_read
        self.write_percent = write_percent
        self.seed = seed
        self.gates = []
        self.next_tag = defaultdict(int)
        self.next_shape = 0

    def gate(self, channel, start, length, step, lead=LOOKAHEAD):
        tag = self.next_tag[channel]
        self.next_tag[channel] = (tag + 1) & 15
        shape = self.next_shape
        self.next_shape = (shape + length + 1) % SHAPE_SPACE
        if self.next_shape + SHAPE_ROOM > SHAPE_SPACE:
            self.next_shape = 0
        gate = Gate(start - lead, channel, tag, shape, length, step, start)
        self.gates.append(gate)
        return gate

    def number(self, gate):
        """The testbench numbers gates from 1 in the order of dispatch."""
        return sorted(self.gates, key=lambda each: each.dispatch).index(gate) + 1

    def text(self):
        lines = [f"cycles {self.cycles}", f"part {self.part}", f"host_read {int(self.host_read)}",
                 f"host_write {self.write_percent} {self.seed}"]
        for gate in sorted(self.gates, key=lambda gate: gate.dispatch):
            lines.append(f"gate {gate.dispatch} {gate.channel} {gate.tag} {gate.shape} {gate.length} "
                         f"{gate.step} {gate.start}")
        return "\n".join(lines) + "\n"

    def run(self, testbench, path):
        """Write the scenario to path and run it. A crash or a result that
        does not parse raises RuntimeError."""
        path = Path(path)
        path.write_text(self.text())
        done = subprocess.run([str(testbench), str(path)], capture_output=True, text=True, timeout=120)
        lines = done.stdout.splitlines()
        found = [RESULT_LINE.match(line) for line in lines if line.startswith("RESULT")]
        if done.returncode or len(found) != 1 or not found[0]:
            raise RuntimeError(f"{path}: exit {done.returncode}, {done.stderr.strip()[:200]}")
        result = {key: int(value) for key, value in zip(RESULT_KEYS, found[0].groups())}
        result["log"] = [line for line in lines if line.startswith("ERROR")]
        return result


def rule_load(gates, window=LOOKAHEAD):
    """Largest load of the rule of the Interface Specification, section 6.4,
    in words per 8 cycles: at each cycle where a gate begins to count, the
    sum of 2**-step over the gates counted then. A gate counts from window
    cycles before its start to its end or the next start on its channel."""
    spans = []
    by_channel = defaultdict(list)
    for gate in gates:
        by_channel[gate.channel].append(gate)
    for own in by_channel.values():
        own.sort(key=lambda gate: gate.start)
        for index, gate in enumerate(own):
            end = gate.end
            if index + 1 < len(own):
                end = min(end, own[index + 1].start)
            spans.append((gate.start - window, end, 2.0 ** -gate.step))
    worst = 0
    for begin, _, _ in spans:
        worst = max(worst, sum(weight for first, last, weight in spans if first <= begin < last))
    return worst


def add_need_figures(total, result):
    """Fold the smallest margin and slack, the pressed reads, the late marks
    and the overloaded cycles of one run into a total. A figure stays out of
    the total while no run gave it."""
    for key in ("least_margin", "least_slack"):
        if result[key] != NO_FIGURE and (key not in total or result[key] < total[key]):
            total[key] = result[key]
    for key in ("pressed_reads", "late_marks", "overloaded_cycles"):
        if result[key] != NO_FIGURE:
            total[key] = total.get(key, 0) + result[key]


NEED_FIGURES = ("least_margin", "pressed_reads", "least_slack", "late_marks", "overloaded_cycles")


def need_figures(total):
    return "  ".join(f"{key} {total.get(key, '-')}" for key in NEED_FIGURES)
