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
# Present rules
# ==========================================================================

@pytest.mark.parametrize("make", [hq.rewrite_stream(), hq.rewrite_stream(limit=32),
                                  hq.reads_then_rewrites(), case("without_spare"),
                                  case("without_head_register")],
                         ids=["rewrite_stream", "rewrite_stream_32", "reads_then_rewrites",
                              "without_spare", "without_head_register"])
def test_present_rules_keep_every_write(make):
    lost, waiting = hq.worst(hq.Rules(), make)
    assert lost == 0
    assert waiting <= 4


@pytest.mark.parametrize("seed", range(1, 13))
def test_present_rules_keep_every_write_in_mixes(seed):
    ops = hq.random_mix(seed, 3 + seed % 6)
    lost, waiting = hq.worst(hq.Rules(), lambda: hq.sequence_host(ops))
    assert lost == 0
    assert waiting <= 4


def test_reply_pause_paces_the_rewrite_stream():
    slow = fast = 0
    for slot_phase in range(4):
        for beat_phase in range(0, 25, 6):
            slow += hq.run(hq.Rules(), hq.rewrite_stream(200)(), slot_phase, beat_phase, 20,
                           cycles=1400).writes_done
            fast += hq.run(present(pause=False), hq.rewrite_stream(200)(), slot_phase,
                           beat_phase, 20, cycles=1400).writes_done
    assert 0 < slow < fast


# ==========================================================================
# Each place and the pause are needed
# ==========================================================================

def test_without_pause_rewrites_are_lost():
    lost, _ = hq.worst(present(pause=False), hq.rewrite_stream())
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
