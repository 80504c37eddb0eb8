# ============================================================================
# test_lanes.py -- deskew lock and lane reset
# ============================================================================

import pytest

from model import packets as pk
from model.bseq_model import run_core
from model.constants import (ERR_LOCK_LOST, ERR_OVERFLOW, ERR_SKEW, IDLE_FLAG,
                             IDLE_WORD, LANES, MARKER_FLAG, MARKER_WORD,
                             METAFRAME, OP_REG_READ, OP_REG_WRITE, REG_SCRATCH)
from model.lanes import (CORE_PERIOD, LANE_PERIOD, Deskew, ElasticBuffer,
                         front_end, frame_lanes)

DESKEW_LOCK = 1 << 4


def errors(lane_side):
    return {value for _, kind, value in lane_side.events if kind == "error"}


def lock_history(lane_side):
    return [(cycle, value) for cycle, kind, value in lane_side.events if kind == "lock"]

# ----------------------------------------------------------------------------
# Deskew
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("skew", [(0, 0, 0, 8), (8, 0, 4, 2), (3, 5, 0, 8)])
def test_deskew_locks_at_eight_words(skew):
    lanes = frame_lanes(pk.reg_write(REG_SCRATCH, 0xCAFE) + pk.reg_read(REG_SCRATCH))
    lane_side = front_end(lanes, skew=skew)
    assert [p.opcode for p in lane_side.packets] == [OP_REG_WRITE, OP_REG_READ]
    assert not errors(lane_side)
    assert lock_history(lane_side)[-1][1] == 0x1F

    result = run_core(lane_side.packets, lane_side.cycles + 8, lane_events=lane_side.events)
    assert [word for _, word in result.replies] == [0xCAFE]


@pytest.mark.parametrize("skew", [(0, 0, 0, 9), (9, 0, 4, 2)])
def test_deskew_refuses_nine_words(skew):
    lanes = frame_lanes(pk.reg_write(REG_SCRATCH, 0xCAFE) + pk.reg_read(REG_SCRATCH), tail=3)
    lane_side = front_end(lanes, skew=skew)
    assert not lane_side.packets
    assert ERR_SKEW in errors(lane_side)
    assert all(not value & DESKEW_LOCK for _, value in lock_history(lane_side))

# ----------------------------------------------------------------------------
# Lane reset
# ----------------------------------------------------------------------------

def test_lane_reset_drops_lock_and_abandons_packet():
    records = [pk.Record(start=n, channel=1).pack() for n in range(100)]
    beats = pk.reg_write(REG_SCRATCH, 1) + pk.table_write(0, records)
    beats += [(IDLE_WORD,) * 4] * (126 - len(beats))
    beats += pk.reg_write(REG_SCRATCH, 2) + pk.reg_read(REG_SCRATCH)
    lanes = frame_lanes(beats)

    # lane 1 is reset for 16 lane cycles in the middle of the table write
    lane_side = front_end(lanes, resets=[(1, 150, 16)])
    assert [p.opcode for p in lane_side.packets] == [OP_REG_WRITE, OP_REG_WRITE, OP_REG_READ]
    assert not errors(lane_side) & {ERR_LOCK_LOST, ERR_SKEW, ERR_OVERFLOW}

    history = lock_history(lane_side)
    reset_cycle = -(-150 * 59 // 25)
    locked = [cycle for cycle, value in history if value == 0x1F]
    dropped = [cycle for cycle, value in history if value == 0x0D]
    assert locked[0] < reset_cycle <= dropped[0] < locked[1]

    result = run_core(lane_side.packets, lane_side.cycles + 8, lane_events=lane_side.events)
    assert [word for _, word in result.replies] == [2]

# ----------------------------------------------------------------------------
# Slip
# ----------------------------------------------------------------------------

def test_slip_after_lock_sets_lock_lost():
    beats = pk.reg_write(REG_SCRATCH, 1)
    beats += [(IDLE_WORD,) * 4] * 200
    beats += pk.reg_write(REG_SCRATCH, 2) + pk.reg_read(REG_SCRATCH)
    lanes = frame_lanes(beats, tail=3)

    # lane 2 repeats one idle word well after lock
    lanes[2].insert(3 * 64 + 20, IDLE_WORD)
    lane_side = front_end(lanes)
    assert ERR_LOCK_LOST in errors(lane_side)
    assert ERR_SKEW not in errors(lane_side)
    assert lock_history(lane_side)[-1][1] == 0x1F
    assert [p.opcode for p in lane_side.packets][-2:] == [OP_REG_WRITE, OP_REG_READ]

# ----------------------------------------------------------------------------
# Restart of the buffers
# ----------------------------------------------------------------------------

def restart(first_word, lag=(0, 0, 0, 0), metaframes=3):
    """Buffers start writing at first_word of each lane, deframers locked."""
    buffers = [ElasticBuffer() for _ in range(LANES)]
    deskew = Deskew()
    found = set()
    now = 0
    for k in range(metaframes * METAFRAME):
        for lane, buffer in enumerate(buffers):
            if k < first_word[lane]:
                continue
            marker = (k - lag[lane]) % METAFRAME == 0
            entry = MARKER_WORD | MARKER_FLAG if marker else IDLE_WORD | IDLE_FLAG
            buffer.write(k * LANE_PERIOD, entry)
        while now < (k + 1) * LANE_PERIOD:
            _, bits = deskew.step(buffers, now)
            found.update(bits)
            now += CORE_PERIOD
    return deskew, found


def test_restart_after_a_marker_sets_no_skew():
    deskew, found = restart(first_word=(1, 0, 0, 0))
    assert deskew.locked
    assert ERR_SKEW not in found


def test_restart_with_nine_words_sets_skew():
    deskew, found = restart(first_word=(0, 0, 0, 0), lag=(0, 0, 0, 9))
    assert not deskew.locked
    assert ERR_SKEW in found
