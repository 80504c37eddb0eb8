# ============================================================================
# test_host_queue.py -- host queue rules of the envelope fetch
# ============================================================================

import dataclasses
from pathlib import Path

import pytest

from model import host_queue as hq

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases" / "host_queue"


def present(**changes):
    return dataclasses.replace(hq.Rules(), **changes)


def case(name):
    ops = hq.read_case(CASES / f"{name}.txt")
    return lambda: hq.sequence_host(ops)


# ==========================================================================
# Release 1.4
# ==========================================================================

@pytest.mark.parametrize("slot_phase", range(4))
def test_release_1_4_loses_rewrites_in_every_slot_phase(slot_phase):
    make = hq.rewrite_stream()
    lost = sum(hq.run(hq.RELEASE_1_4, make(), slot_phase, beat_phase).lost
               for beat_phase in range(25))
    assert lost > 0


def test_release_1_4_loses_writes_behind_eight_readbacks():
    lost, _ = hq.worst(hq.RELEASE_1_4, hq.reads_then_rewrites())
    assert lost > 0


# ==========================================================================
# Release 1.5
# ==========================================================================

@pytest.mark.parametrize("reads,room", [(2, 8), (3, 12)], ids=["two_reads", "three_reads"])
def test_release_1_5_loses_writes_with_room_returned(reads, room):
    lost, _ = hq.worst(hq.RELEASE_1_5, hq.room_stream(reads, room_needed=room), cycles=1600)
    assert lost > 0


def test_release_1_5_pause_delays_an_earlier_reply():
    ops = [("R", 1)] + [("R", 2)] * 7
    late = [hq.run(hq.RELEASE_1_5, hq.sequence_host(ops), slot_phase, 0).first_word[0]
            for slot_phase in range(4)]
    assert max(word - arrival for arrival, word in late) > 20


# ==========================================================================
# Present rules
# ==========================================================================

@pytest.mark.parametrize("make", [hq.rewrite_stream(), hq.rewrite_stream(limit=32),
                                  hq.reads_then_rewrites(), hq.room_stream(1),
                                  hq.room_stream(2), hq.room_stream(3, room_needed=12),
                                  hq.room_stream(3), case("without_spare"),
                                  case("without_head_register")],
                         ids=["rewrite_stream", "rewrite_stream_32", "reads_then_rewrites",
                              "room_one_read", "room_two_reads", "room_three_reads",
                              "room_three_reads_8", "without_spare", "without_head_register"])
def test_present_rules_keep_every_write(make):
    lost, waiting = hq.worst(hq.Rules(), make, cycles=1600)
    assert lost == 0
    assert waiting <= 4


@pytest.mark.parametrize("seed", range(1, 13))
def test_present_rules_keep_every_write_in_mixes(seed):
    ops = hq.random_mix(seed, 3 + seed % 6)
    lost, waiting = hq.worst(hq.Rules(), lambda: hq.sequence_host(ops))
    assert lost == 0


def test_present_rules_complete_the_room_stream():
    for slot_phase in range(4):
        result = hq.run(hq.Rules(), hq.room_stream(2, words=44)(), slot_phase, 0, cycles=4000)
        assert result.lost == 0
        assert result.writes_done == 44


@pytest.mark.parametrize("reads,room", [(2, 8), (3, 12)], ids=["two_reads", "three_reads"])
def test_room_stream_stretches_end(reads, room):
    longest = 0
    for slot_phase in range(4):
        for beat_phase in range(25):
            result = hq.run(hq.Rules(), hq.room_stream(reads, room_needed=room)(), slot_phase,
                            beat_phase, cycles=1600)
            longest = max(longest, result.longest_busy)
    assert 0 < longest <= 115


def first_word_delays(rules):
    """Eight readbacks, the first in entry 7 and the seven behind it in entries 0 to 6."""
    ops = [("R", 10 + i) for i in range(7)] + [("idle",)] * 30 + [("R", 1)] + [("R", 2)] * 7
    delays = []
    for slot_phase in range(4):
        for beat_phase in range(0, 25, 3):
            arrival, word = hq.run(rules, hq.sequence_host(ops), slot_phase,
                                   beat_phase).first_word[7]
            delays.append(word - arrival)
    return delays


def test_first_readback_leaves_ahead_of_later_readbacks():
    assert max(first_word_delays(hq.Rules())) <= 8 + 4 + hq.REPLY_DELAY


def test_without_first_readback_rule_a_later_readback_goes_first():
    assert max(first_word_delays(present(first_read=False))) > 8 + 4 + hq.REPLY_DELAY


def test_hold_paces_the_room_stream():
    slow = fast = 0
    for slot_phase in range(4):
        for beat_phase in range(0, 25, 6):
            slow += hq.run(hq.Rules(), hq.room_stream(2, words=200)(), slot_phase, beat_phase, 20,
                           cycles=1400).reads_done
            fast += hq.run(present(hold=False), hq.room_stream(2, words=200)(), slot_phase,
                           beat_phase, 20, cycles=1400).reads_done
    assert 0 < slow < fast


# ==========================================================================
# Each place and the hold are needed
# ==========================================================================

@pytest.mark.parametrize("make", [hq.rewrite_stream(), hq.room_stream(2),
                                  hq.room_stream(3, room_needed=12)],
                         ids=["rewrite_stream", "room_two_reads", "room_three_reads"])
def test_without_hold_writes_are_lost(make):
    lost, _ = hq.worst(present(hold=False), make, cycles=1600)
    assert lost > 0


@pytest.mark.parametrize("rule", ["spare", "head_register"])
def test_without_a_place_writes_are_lost(rule):
    lost, _ = hq.worst(present(**{rule: False}), case(f"without_{rule}"))
    assert lost > 0


# ==========================================================================
# Case files
# ==========================================================================

def test_case_reader_refuses_a_bad_line(tmp_path):
    bad = tmp_path / "bad.txt"
    bad.write_text("# header\nR 3\nW x\n")
    with pytest.raises(ValueError):
        hq.read_case(bad)


def test_case_reader_refuses_an_empty_case(tmp_path):
    empty = tmp_path / "empty.txt"
    empty.write_text("# header only\n")
    with pytest.raises(ValueError):
        hq.read_case(empty)
