# ============================================================================
# channel.py -- phase, amplitude, envelope and sample of one channel
# ============================================================================

import math
from collections import deque
from dataclasses import dataclass

from .constants import MASK32, PENDING_DEPTH

# ----------------------------------------------------------------------------
# Arithmetic
# ----------------------------------------------------------------------------

# The table is rounded from doubles. The nearest half-way case is 0.0012
# away, so no entry depends on the last bits of the sine.
SINE  = [math.floor(32767 * math.sin(math.pi * k / 512) + 0.5) for k in range(257)]
SLOPE = [SINE[k + 1] - SINE[k] for k in range(256)]


def amplitude(phase):
    quadrant = (phase >> 30) & 3
    index = (phase >> 22) & 0xFF
    fraction = (phase >> 14) & 0xFF
    if quadrant & 1:
        index = 255 - index
        fraction = 255 - fraction
    value = SINE[index] + ((SLOPE[index] * fraction) >> 8)
    return -value if quadrant & 2 else value


def envelope(points, step, m):
    k = m >> step
    t = m & ((1 << step) - 1)
    here = points[k]
    after = points[k + 1] if k + 1 < len(points) else 0
    return here + (((after - here) * t) >> step)


def sample(amp, env):
    return (amp * env) >> 15


def to_signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def word_points(word):
    return [to_signed16(word >> (16 * j)) for j in range(8)]

# ----------------------------------------------------------------------------
# Commands and gates
# ----------------------------------------------------------------------------

@dataclass
class Command:
    start: int
    now: bool
    points: list
    step: int
    phase_reset: bool
    detune_load: bool
    phase_apply: bool
    phase: int
    detune: int
    log: object = None


@dataclass
class Gate:
    command: Command
    cycle: int

    @property
    def samples(self):
        return len(self.command.points) << self.command.step

# ----------------------------------------------------------------------------
# Channel
# ----------------------------------------------------------------------------

class Channel:

    def __init__(self):
        self.phase = 0
        self.frequency = 0
        self.pending = deque()
        self.gate = None

    # Only the head compares, and only against timebase bits 7:0, which is all
    # that cmd_start carries.
    def _due(self, time):
        head = self.pending[0]
        return head.now or (head.start & 0xFF) == (time & 0xFF)

    def advance(self, cycle, time, command, phase_broadcast, detune_broadcast):
        """One core cycle. Returns (sample or None, dropped, started gate)."""
        # A start leaves the queue before an arriving command is checked, or two
        # entries would not cover the look-ahead at the minimum spacing.
        started = None
        if self.pending and self._due(time):
            started = self.pending.popleft()

        dropped = False
        if command is not None:
            if len(self.pending) == PENDING_DEPTH:
                dropped = True
            else:
                self.pending.append(command)

        # due command on an empty queue
        if started is None and self.pending and self._due(time):
            started = self.pending.popleft()

        # The old frequency feeds this update, so a detuning load first moves
        # the phase of sample 1. The recurrence is followed as written.
        offset = phase_broadcast
        base = self.phase
        frequency = self.frequency
        if started is not None:
            if started.phase_apply:
                offset += started.phase << 4
            if started.phase_reset:
                base = 0
            if started.detune_load:
                frequency = started.detune << 4
            self.gate = Gate(started, cycle)
        phase = (base + self.frequency + offset) & MASK32
        self.frequency = (frequency + detune_broadcast) & MASK32
        self.phase = phase

        # gate sample
        value = None
        if self.gate is not None:
            m = cycle - self.gate.cycle
            if m < self.gate.samples:
                command = self.gate.command
                value = sample(amplitude(phase), envelope(command.points, command.step, m))
            else:
                self.gate = None
        return value, dropped, started
