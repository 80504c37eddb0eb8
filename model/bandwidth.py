# ============================================================================
# bandwidth.py -- envelope bandwidth rule of one partition
# ============================================================================
"""The rule of the Interface Specification, section 6.4, and the gate that a
schedule over it loses first.

A gate weighs 2**-s words per 8 cycles at step s. It counts from its look-ahead,
40 cycles before its start, to its last sample, and the gates of one partition
may weigh at most 6 words per 8 cycles at any cycle. The first over-rule cycle
of a schedule names the gate that underruns: the youngest gate then counted,
since the fetch serves started gates oldest first and a new gate last.

A later start on the same channel cuts a gate, which then counts up to the
cut. Releases 1.0 to 1.2 ask a gate that cuts one whose words are still
being fetched to use step 1 or more; release 1.3 allows any step.
"""

from dataclasses import dataclass
from fractions import Fraction
from pathlib import Path

from model.constants import CHANNELS_PER_PART, LOOKAHEAD

WINDOW = 8
SLOTS_PER_WINDOW = 6
FIFO_WORDS = 2
STEP0_CUT_RELEASE = (1, 3)


@dataclass(frozen=True)
class Gate:
    part: int
    channel: int
    start: int
    step: int
    words: int

    @property
    def weight(self):
        return Fraction(1, 1 << self.step)

    @property
    def end(self):
        return self.start + 8 * self.words * (1 << self.step)

    @property
    def counted_from(self):
        return self.start - LOOKAHEAD

    @property
    def fetched_by(self):
        """Cycle by which every word is read: the first comes with the
        command and two more fill the FIFO, and each later word is read
        when the channel takes the word two ahead of it."""
        return self.start + 8 * max(0, self.words - 1 - FIFO_WORDS) * (1 << self.step)


def cut_at(gate, gates):
    """Start of the next gate on the same channel while this one plays, or
    None."""
    later = [other.start for other in gates
             if (other.part, other.channel) == (gate.part, gate.channel)
             and gate.start < other.start < gate.end]
    return min(later) if later else None


def counted_until(gate, gates):
    cut = cut_at(gate, gates)
    return gate.end if cut is None else cut


def step_rule_breaks(gates, release):
    """Gates that cut a gate whose words are still being fetched at a step
    that the release does not allow."""
    if release >= STEP0_CUT_RELEASE:
        return []
    broken = []
    for gate in gates:
        for other in gates:
            if other is gate or (other.part, other.channel) != (gate.part, gate.channel):
                continue
            if cut_at(other, gates) == gate.start and gate.start < other.fetched_by and gate.step == 0:
                broken.append(gate)
    return broken


@dataclass(frozen=True)
class Schedule:
    name: str
    gates: tuple
    writes_from: int
    writes_to: int
    expect: dict


def load(cycle, gates):
    """Words per 8 cycles that the gates of one partition need at a cycle."""
    return sum((gate.weight for gate in gates if gate.counted_from <= cycle < counted_until(gate, gates)),
               Fraction(0))


def edges(gates):
    points = set()
    for gate in gates:
        points.add(gate.counted_from)
        points.add(counted_until(gate, gates))
    return sorted(points)


def violations(gates):
    """Cycles from which the load of a partition exceeds the rule, with the load."""
    found = []
    for part in {gate.part for gate in gates}:
        own = [gate for gate in gates if gate.part == part]
        for cycle in edges(own):
            weight = load(cycle, own)
            if weight > SLOTS_PER_WINDOW:
                found.append((part, cycle, weight))
    return found


def meets_rule(gates):
    return not violations(gates)


def youngest(gates):
    # Gates that start in one cycle are served in channel order.
    return max(gates, key=lambda gate: (gate.start, gate.channel))


def predict_underrun(gates):
    """Gates that end early: per partition, the youngest gate counted at its
    first over-rule cycle, or none."""
    lost = []
    for part in sorted({gate.part for gate in gates}):
        own = [gate for gate in gates if gate.part == part]
        for cycle in edges(own):
            if load(cycle, own) > SLOTS_PER_WINDOW:
                counted = [gate for gate in own if gate.counted_from <= cycle < counted_until(gate, own)]
                lost.append(youngest(counted))
                break
    return lost


def read_cases(path):
    """Schedules of a case file: one gate a line, grouped by name."""
    rows = {}
    order = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        name, part, channel, offset, step, words, writes_from, writes_to, expect = line.split()
        if name not in rows:
            rows[name] = []
            order.append(name)
        rows[name].append((int(part), int(channel), int(offset), int(step), int(words),
                           int(writes_from), int(writes_to), expect))
    schedules = []
    for name in order:
        gates = tuple(Gate(part, channel, offset, step, words)
                      for part, channel, offset, step, words, *_ in rows[name])
        writes_from = {row[5] for row in rows[name]}
        writes_to = {row[6] for row in rows[name]}
        if len(writes_from) != 1 or len(writes_to) != 1:
            raise ValueError(f"{name}: one write window a schedule")
        for gate in gates:
            if not 0 <= gate.channel < CHANNELS_PER_PART:
                raise ValueError(f"{name}: channel {gate.channel} outside the partition")
        expect = {(row[0], row[1]): row[7] for row in rows[name]}
        schedules.append(Schedule(name, gates, writes_from.pop(), writes_to.pop(), expect))
    return schedules
