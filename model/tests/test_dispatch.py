# ============================================================================
# test_dispatch.py -- late starts, spacing, queues, replies, pages
# ============================================================================

from model import packets as pk
from model.bseq_model import run_core, schedule
from model.constants import (ERR_LATE, ERR_PAGE_WRITE, ERR_QUEUE_DROP,
                             ERR_REPLY_DROP, ERR_SPACING, ERR_TABLE_BUSY,
                             ID_VALUE, REG_ARM, REG_CTRL, REG_ID,
                             REG_PAGE_LEN0, REG_PAGE_LEN1)


def gate(start, channel):
    return pk.Record(start=start, channel=channel, shape=0, length=0, step=0,
                     phase_apply=True, phase_index=1)


def play(records, cycles=500):
    beats = [
        pk.env_write(0, 0xF, [20000] * 8),
        pk.preset_write(1, 0, 0x400_0000),
        pk.table_write(0, records),
        pk.reg_write(REG_PAGE_LEN0, len(records)),
        pk.reg_write(REG_CTRL, 1),
    ]
    return run_core(schedule(beats), cycles)

# ----------------------------------------------------------------------------
# Late record
# ----------------------------------------------------------------------------

def test_late_record_starts_on_arrival():
    result = play([gate(200, 0), gate(150, 1)])
    on_time, late = result.gates
    assert not on_time.late and on_time.cycle == 200
    assert late.late and result.flagged(ERR_LATE)
    assert late.dispatch == 161
    assert late.cycle == late.dispatch
    samples = result.samples[1]
    assert not samples[:late.dispatch + 16].any()
    assert samples[late.dispatch + 16] != 0

# ----------------------------------------------------------------------------
# Spacing and pending queue
# ----------------------------------------------------------------------------

def test_spacing_at_twenty_is_clean():
    result = play([gate(100 + 20 * n, 4) for n in range(6)])
    assert result.error == 0
    assert [g.cycle for g in result.gates] == [100 + 20 * n for n in range(6)]


def test_short_spacing_flags_but_sends():
    result = play([gate(100, 4), gate(110, 4)])
    assert result.flagged(ERR_SPACING)
    assert not result.flagged(ERR_QUEUE_DROP)
    assert [g.cycle for g in result.gates] == [100, 110]


def test_third_pending_command_is_dropped():
    result = play([gate(300, 5), gate(305, 5), gate(310, 5)])
    assert result.flagged(ERR_QUEUE_DROP)
    assert [g.dropped for g in result.gates] == [False, False, True]
    assert [g.cycle for g in result.gates] == [300, 305, None]

# ----------------------------------------------------------------------------
# Reply reservation
# ----------------------------------------------------------------------------

def test_readback_that_does_not_fit_is_dropped_whole():
    beats = [pk.preset_write(7, 0, 0x123_4567)]
    beats += [pk.reg_read(REG_ID, 8)] * 3 + [pk.reg_read(REG_ID, 7)]
    beats += [pk.table_read(12), pk.preset_read(7, 0)]
    result = run_core(schedule(beats), 300, ready=lambda cycle: cycle >= 200)

    assert result.flagged(ERR_REPLY_DROP)
    words = [word for _, word in result.replies]
    assert len(words) == 32
    assert words[0] == ID_VALUE
    assert words[-1] == 0x123_4567
    assert [cycle for cycle, _ in result.replies] == list(range(200, 232))

# ----------------------------------------------------------------------------
# Page protection
# ----------------------------------------------------------------------------

def test_current_and_armed_pages_are_protected():
    marker = pk.Record(start=0x1234, channel=2).pack()
    beats = [
        pk.table_write(0, [gate(100, 0)]),
        pk.table_write(1024, [gate(200, 0)]),
        pk.reg_write(REG_PAGE_LEN0, 1),
        pk.reg_write(REG_PAGE_LEN1, 1),
        pk.reg_write(REG_CTRL, 1),
        pk.reg_write(REG_ARM, 1),
    ]
    packets = schedule(beats)
    packets += [
        pk.Packet(40, pk.table_write(5, [marker])),
        pk.Packet(44, pk.table_write(1030, [marker])),
        pk.Packet(48, pk.table_read(0)),
        pk.Packet(52, pk.table_read(1024)),
        # page 0 finishes at cycle 60 and is writable again
        pk.Packet(80, pk.table_write(5, [marker])),
        pk.Packet(84, pk.table_read(5)),
        pk.Packet(88, pk.table_read(1030)),
    ]
    result = run_core(packets, 260)

    assert [cycle for cycle, bit in result.error_log if bit == ERR_PAGE_WRITE] == [40, 44]
    assert [cycle for cycle, bit in result.error_log if bit == ERR_TABLE_BUSY] == [48, 52, 88]
    words = [word for _, word in result.replies]
    assert words == [marker & 0xFFFF_FFFF, marker >> 32]
    assert [g.cycle for g in result.gates] == [100, 200]


def test_late_margin_boundary():
    # Records dispatched 12 and 11 cycles ahead of their starts
    result = play([gate(200, 0), gate(172, 1), gate(174, 2)])
    first, edge, inside = result.gates
    assert not first.late
    assert inside.dispatch == 162 and not inside.late
    assert edge.dispatch == 161 and edge.late
