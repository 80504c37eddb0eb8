# ============================================================================
# test_host_queue_reach.py -- reachability search of the host queue model
# ============================================================================

import random
from pathlib import Path

import pytest

from model import host_queue as hq
from model import host_queue_reach as reach

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases" / "host_queue"


def mixed_stream(seed, words, length=60):
    rng = random.Random(seed)
    ops = []
    for _ in range(length):
        pick = rng.random()
        ops.append(("R", rng.randrange(words)) if pick < 0.4 else
                   ("W", rng.randrange(words)) if pick < 0.85 else
                   ("X",) if pick < 0.93 else ("idle",))
    return ops


def replay(model, ops, slot_phase, beat_phase, cycles=400):
    """Runs a stream through the search's own transitions, one key at every free beat."""
    host = hq.sequence_host(ops)
    state = hq.QueueState()
    position = reach.start_position(slot_phase, beat_phase)
    result = hq.Result()
    keys = []
    done = 0
    while not reach.BEAT[position]:
        hq.step(model.rules, state, False, reach.HOST_CYCLE[position], None, result, 0,
                model.host_delay, reach.PAUSE_DELAY)
        position = (position + 1) % reach.PERIOD
        done += 1
    while done < cycles:
        key, labels = reach.encode(model.rules, state, position, model.early_replies)
        keys.append(key)
        copy, copy_position = reach.decode(key, model.early_replies)
        assert reach.encode(model.rules, copy, copy_position, model.early_replies)[0] == key
        op = host({"outstanding": state.outstanding, "cycle": done,
                   "reads": [read.word for read in state.reads],
                   "writes": [write.word for write in state.writes]})
        labelled = op
        if op and op[0] in ("R", "W"):
            labelled = (op[0], labels.get(op[1], len(labels)))
            assert labelled in reach.choices(model, key) or op[0] == "R"
        position, step_result, taken = reach.advance(model, state, position, op)
        copy_position, _, _ = reach.advance(model, copy, copy_position, labelled)
        assert reach.encode(model.rules, copy, copy_position, model.early_replies)[0] == \
            reach.encode(model.rules, state, position, model.early_replies)[0]
        result.lost += step_result.lost
        result.most_waiting = max(result.most_waiting, step_result.most_waiting)
        result.writes_done += step_result.writes_done
        result.reads_done += step_result.reads_done
        done += taken
    return result, keys, done


# ==========================================================================
# Transitions against run()
# ==========================================================================

@pytest.mark.parametrize("rules", ["present", "release_1_5", "without_hold", "without_spare"])
@pytest.mark.parametrize("seed", range(3))
def test_transitions_agree_with_run(rules, seed):
    model = reach.Model(reach.RULE_SETS[rules])
    ops = mixed_stream(seed, 2 + seed)
    for slot_phase, beat_phase in [(0, 0), (1, 7), (2, 13), (3, 24)]:
        result, _, cycles = replay(model, ops, slot_phase, beat_phase)
        expected = hq.run(model.rules, hq.sequence_host(ops), slot_phase, beat_phase,
                          reach.HOST_DELAY, reach.PAUSE_DELAY, cycles=cycles)
        assert (result.lost, result.most_waiting, result.writes_done, result.reads_done) == \
            (expected.lost, expected.most_waiting, expected.writes_done, expected.reads_done)


@pytest.mark.parametrize("rules", ["present", "without_spare"])
def test_transitions_agree_with_run_on_rewrites_behind_readbacks(rules):
    model = reach.Model(reach.RULE_SETS[rules])
    ops = [("W", 1), ("W", 2), ("R", 1), ("W", 1), ("W", 1)] * 8
    for slot_phase, beat_phase in [(0, 0), (1, 5), (2, 11), (3, 19)]:
        result, _, cycles = replay(model, ops, slot_phase, beat_phase)
        expected = hq.run(model.rules, hq.sequence_host(ops), slot_phase, beat_phase,
                          reach.HOST_DELAY, reach.PAUSE_DELAY, cycles=cycles)
        assert (result.lost, result.most_waiting, result.writes_done, result.reads_done) == \
            (expected.lost, expected.most_waiting, expected.writes_done, expected.reads_done)


@pytest.mark.parametrize("seed", range(3))
def test_prompt_replies_keep_the_queue_and_free_room_sooner(seed):
    # Six readbacks never fill the reply room, so both hosts send the same stream.
    rng = random.Random(seed)
    ops = [("R", rng.randrange(3)) for _ in range(6)] + mixed_stream(seed, 3)
    ops = [op for index, op in enumerate(ops) if op[0] != "R" or index < 6]
    exact = reach.Model(hq.Rules())
    prompt = reach.Model(hq.Rules(), early_replies=True, prompt_replies=True)
    for slot_phase, beat_phase in [(0, 0), (2, 9), (3, 21)]:
        exact_result, exact_keys, _ = replay(exact, ops, slot_phase, beat_phase)
        prompt_result, prompt_keys, _ = replay(prompt, ops, slot_phase, beat_phase)
        assert (prompt_result.lost, prompt_result.most_waiting, prompt_result.writes_done,
                prompt_result.reads_done) == (exact_result.lost, exact_result.most_waiting,
                                              exact_result.writes_done, exact_result.reads_done)
        assert len(prompt_keys) == len(exact_keys)
        room = [(p[6], e[6]) for p, e in zip(prompt_keys, exact_keys)]
        assert all(p <= e for p, e in room)
        assert any(p < e for p, e in room)


def test_every_phase_enters_the_frame_once():
    positions = {reach.start_position(slot, beat) for slot in range(4) for beat in range(25)}
    assert len(positions) == 100


# ==========================================================================
# Canonical form
# ==========================================================================

def test_relabelled_streams_give_the_same_states():
    model = reach.Model(hq.Rules())
    ops = mixed_stream(5, 4)
    renamed = [(op[0], 40 - 3 * op[1]) if op[0] in ("R", "W") else op for op in ops]
    _, keys, _ = replay(model, ops, 1, 3)
    _, renamed_keys, _ = replay(model, renamed, 1, 3)
    assert keys == renamed_keys
    assert len(set(keys)) > 20


def test_other_word_pattern_gives_other_states():
    model = reach.Model(hq.Rules())
    _, same, _ = replay(model, [("W", 1), ("W", 1)], 0, 0, cycles=30)
    _, other, _ = replay(model, [("W", 1), ("W", 2)], 0, 0, cycles=30)
    assert set(same) != set(other)


# ==========================================================================
# Search
# ==========================================================================

def test_search_finds_the_loss_of_a_single_place():
    model = reach.Model(reach.RULE_SETS["one_place"], words=2)
    found = reach.search(model, max_states=200000)
    assert found.loss is not None
    starts = reach.start_keys(model)
    keys, path = reach.shortest_stream(model, found, starts)
    ops, lost = reach.concrete_ops(model, keys, path)
    slot_phase, beat_phase = starts[keys[0]]
    assert lost > 0 and len(ops) == found.depth
    assert hq.run(model.rules, hq.sequence_host(ops), slot_phase, beat_phase).lost > 0


def test_reduced_search_finds_the_loss_of_a_single_place():
    model = reach.Model(reach.RULE_SETS["one_place"], 0, True, 2, True)
    found = reach.search(model, max_states=200000)
    assert found.loss is not None
    starts = reach.start_keys(model)
    keys, path = reach.shortest_stream(model, found, starts)
    ops, lost = reach.concrete_ops(model, keys, path)
    slot_phase, beat_phase = starts[keys[0]]
    assert lost > 0
    assert hq.run(model.rules, hq.sequence_host(ops), slot_phase, beat_phase).lost > 0


def test_loss_of_the_reduction_alone_is_no_pass(capsys, tmp_path):
    # Without the hold, 13 readbacks in one word lose a write only with more
    # than 32 reply words, which the reduction gives and run() refuses.
    assert reach.main(["--rules", "without_hold", "--room-at-arrival", "--prompt-replies",
                       "--words", "1", "--expect-loss", "--out", str(tmp_path)]) != 0
    assert "FAIL, run() loses no write" in capsys.readouterr().out


def test_single_place_case_loses_only_without_the_places():
    ops = hq.read_case(CASES / "one_place.txt")
    assert hq.run(reach.RULE_SETS["one_place"], hq.sequence_host(ops), 0, 0).lost > 0
    assert hq.worst(hq.Rules(), lambda: hq.sequence_host(ops))[0] == 0


def test_hold_case_loses_only_without_the_hold():
    # The search ran at host delay 0, and the loss needs a short host delay.
    ops = hq.read_case(CASES / "without_hold.txt")
    without_hold = reach.RULE_SETS["without_hold"]
    assert hq.run(without_hold, hq.sequence_host(ops), 0, 0, host_delay=0).lost > 0
    assert hq.worst(without_hold, lambda: hq.sequence_host(ops), host_delays=(8, 20))[0] == 0
    assert hq.worst(hq.Rules(), lambda: hq.sequence_host(ops), host_delays=(0, 4, 8, 20))[0] == 0


def test_cut_search_is_no_pass(capsys):
    assert reach.main(["--rules", "present", "--max-states", "500"]) != 0
    assert "UNFINISHED" in capsys.readouterr().out


def test_finished_search_in_few_words_is_no_pass(capsys, tmp_path):
    model = reach.Model(reach.RULE_SETS["present"], words=1)
    assert reach.main(["--rules", "present", "--words", "1", "--max-states", "500",
                       "--out", str(tmp_path)]) != 0
    assert model.words == 1
    capsys.readouterr()


def test_case_reader_takes_other_packets(tmp_path):
    case = tmp_path / "other.txt"
    case.write_text("W 1\nX\nidle\n")
    assert hq.read_case(case) == [("W", 1), ("X",), ("idle",)]
