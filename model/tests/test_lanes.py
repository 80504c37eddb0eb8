# ============================================================================
# test_lanes.py -- deskew lock, lane reset and buffer overflow
# ============================================================================

import pytest

from model import packets as pk
from model.bseq_model import run_core
from model.constants import (EB_DEPTH, ERR_LOCK_LOST, ERR_OVERFLOW, ERR_SKEW,
                             IDLE_FLAG, IDLE_WORD, LANES, MARKER_FLAG,
                             MARKER_WORD, METAFRAME, OP_REG_READ, OP_REG_WRITE,
                             REG_ERROR, REG_SCRATCH, REG_TIME_LOAD)
from model.lanes import (CORE_PERIOD, LANE_PERIOD, RETURN_DELAY, Deskew,
                         ElasticBuffer, front_end, frame_lanes)

DESKEW_LOCK = 1 << 4


def errors(lane_side):
    found = {value for _, kind, value in lane_side.events if kind == "error"}
    if any(kind == "overflow" and value for _, kind, value in lane_side.events):
        found.add(ERR_OVERFLOW)
    return found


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

# ----------------------------------------------------------------------------
# Overflow
# ----------------------------------------------------------------------------

def test_full_buffer_refuses_and_keeps_its_entries():
    buffer = ElasticBuffer()
    for k in range(EB_DEPTH):
        assert buffer.write(k * LANE_PERIOD, k)
    assert not buffer.overflow
    assert not buffer.write(EB_DEPTH * LANE_PERIOD, 99)
    assert buffer.overflow
    assert [entry for _, entry in buffer.entries] == list(range(EB_DEPTH))

    # a pop frees the entry only once it has come back to the writer
    freed = (EB_DEPTH + 1) * LANE_PERIOD
    assert buffer.pop(freed) == 0
    assert not buffer.write(freed + RETURN_DELAY - 1, 100)
    assert buffer.write(freed + RETURN_DELAY, 101)
    assert [entry for _, entry in buffer.entries] == list(range(1, EB_DEPTH)) + [101]

    # the flag is sticky until the buffer is reset
    assert buffer.overflow
    buffer.clear()
    assert not buffer.overflow


def held_packets():
    """Two writes on either side of a marker, lane 1 stalled just before them."""
    lead = [(IDLE_WORD,) * 4] * 62
    beats = lead + pk.reg_write(REG_TIME_LOAD, 0x7111) + pk.reg_write(REG_SCRATCH, 0x7222)
    lanes = frame_lanes(beats, tail=3)
    first = 2 * METAFRAME + 63
    assert lanes[0][first] >> 28 == OP_REG_WRITE and lanes[0][first + 1] == MARKER_WORD
    return lanes, first


def test_stalled_lane_keeps_the_held_entries_of_the_others():
    lanes, first = held_packets()
    lane_side = front_end(lanes, stalls=[(1, first, 40)])
    assert [p.opcode for p in lane_side.packets] == [OP_REG_WRITE, OP_REG_WRITE]
    assert [p.beats[0][1] for p in lane_side.packets] == [0x7111, 0x7222]
    assert {ERR_OVERFLOW, ERR_LOCK_LOST} <= errors(lane_side)

    # without the stall nothing is refused
    assert ERR_OVERFLOW not in errors(front_end(lanes))


def test_overflow_stays_set_until_a_reset_clears_the_flag():
    events = [(10, "overflow", True), (300, "overflow", False)]
    clear = pk.reg_write(REG_ERROR, 1 << ERR_OVERFLOW)
    read = pk.reg_read(REG_ERROR)
    packets = [pk.Packet(100, clear), pk.Packet(120, read),
               pk.Packet(400, clear), pk.Packet(420, read)]
    result = run_core(packets, 500, lane_events=events)
    assert [word >> ERR_OVERFLOW & 1 for _, word in result.replies] == [1, 0]


def test_lane_reset_clears_the_overflow_flag():
    lanes, first = held_packets()
    lane_side = front_end(lanes, stalls=[(1, first, 40)],
                          resets=[(lane, first + 120, 16) for lane in (0, 2, 3)])
    levels = [value for _, kind, value in lane_side.events if kind == "overflow"]
    assert levels == [True, False]
