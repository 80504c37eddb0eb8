# ============================================================================
# test_channel.py -- sine table, envelope, phase and latency
# ============================================================================

import math
from fractions import Fraction

from model import packets as pk
from model.bseq_model import run_core, schedule
from model.channel import SINE, amplitude, envelope
from model.constants import REG_CTRL, REG_PAGE_LEN0

MASK32 = (1 << 32) - 1


def play(records, extra=(), cycles=400):
    beats = list(extra) + [
        pk.table_write(0, records),
        pk.reg_write(REG_PAGE_LEN0, len(records)),
        pk.reg_write(REG_CTRL, 1),
    ]
    return run_core(schedule(beats), cycles)

# ----------------------------------------------------------------------------
# Sine table
# ----------------------------------------------------------------------------

def test_sine_table_endpoints_and_symmetry():
    assert len(SINE) == 257
    assert SINE[0] == 0
    assert SINE[256] == 32767
    assert SINE[128] == 23170
    assert all(SINE[k] < SINE[k + 1] for k in range(256))

    # quadrant signs
    assert amplitude(0x2000_0000) > 0
    assert amplitude(0x6000_0000) > 0
    assert amplitude(0xA000_0000) < 0
    assert amplitude(0xE000_0000) < 0

    # odd and mirror symmetry at table steps
    for step in range(0, 1 << 18, 997):
        phase = step << 14
        assert amplitude(phase ^ 0x8000_0000) == -amplitude(phase)
    for k in range(256):
        rising = amplitude(k << 22)
        falling = amplitude((0x4000_0000 + ((255 - k) << 22) + (255 << 14)) & MASK32)
        assert rising == falling == SINE[k]

# ----------------------------------------------------------------------------
# Envelope interpolation
# ----------------------------------------------------------------------------

def test_envelope_each_step_ends_at_zero():
    points = [1000, -3000, 32767, -32768, 5, -5, 20000, -12345]
    for step in range(8):
        span = 1 << step
        for m in range(len(points) * span):
            k, t = divmod(m, span)
            after = points[k + 1] if k + 1 < len(points) else 0
            expected = points[k] + math.floor(Fraction((after - points[k]) * t, span))
            assert envelope(points, step, m) == expected, (step, m)

        # the last point falls toward e[N] = 0
        last = len(points) * span - 1
        assert envelope(points, step, last) == points[-1] + ((-points[-1] * (span - 1)) >> step)

    assert envelope(points, 1, 15) == -6173
    assert envelope(points, 2, 31) == -3087

# ----------------------------------------------------------------------------
# Phase and frequency
# ----------------------------------------------------------------------------

def test_phase_recurrence_with_reset_apply_load_and_broadcast():
    start = 300
    f0 = 0x0123_4560
    offset = 0x040_0000
    detune = 0x008_1230
    phase_cast = 0x1000_0000
    detune_cast = 0x0000_0400
    record = pk.Record(start=start, channel=9, shape=0, length=0, step=0,
                       phase_reset=True, phase_apply=True, detune_load=True,
                       phase_index=3, detune_index=4)
    extra = [
        pk.env_write(0, 0xF, [32767] * 8),
        pk.preset_write(3, 0, offset),
        pk.preset_write(4, 1, detune),
        pk.frame(100, 1 << 9, 1, f0),
        pk.frame(start, 1 << 9, 0, phase_cast),
        pk.frame(start, 1 << 9, 1, detune_cast),
    ]
    result = play([record], extra)
    assert result.error == 0

    # load takes effect on the update after the start, reset and offsets on it
    phase = (f0 + (offset << 4) + phase_cast) & MASK32
    frequency = ((detune << 4) + detune_cast) & MASK32
    for m in range(8):
        expected = (amplitude(phase) * 32767) >> 15
        assert result.samples[9, start + 16 + m] == expected, m
        phase = (phase + frequency) & MASK32

# ----------------------------------------------------------------------------
# Latency
# ----------------------------------------------------------------------------

def test_sample_zero_at_start_plus_16_on_every_partition():
    records = [pk.Record(start=200 + 3 * n, channel=channel, shape=0, length=0, step=1,
                         phase_apply=True, phase_index=1)
               for n, channel in enumerate((0, 8, 14, 23))]
    extra = [pk.env_write(0, 0xF, [16384] * 8), pk.preset_write(1, 0, 0x400_0000)]
    result = play(records, extra)
    peak = (amplitude(0x4000_0000) * 16384) >> 15
    for record in records:
        samples = result.samples[record.channel]
        first = record.start + 16
        assert not samples[:first].any()
        assert samples[first] == peak
        assert samples[first + 15] != 0
        assert not samples[first + 16:].any()
