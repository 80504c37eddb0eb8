# ============================================================================
# test_bandwidth.py -- envelope bandwidth rule and underrun prediction
# ============================================================================

from pathlib import Path

from model.bandwidth import (Gate, counted_until, load, meets_rule, predict_underrun, read_cases,
                             step_rule_breaks, violations)

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases" / "bursts"


def step0(count, part=0, start=0, words=48):
    return [Gate(part, channel, start, 0, words) for channel in range(count)]


# ----------------------------------------------------------------------------
# Rule
# ----------------------------------------------------------------------------

def test_six_step0_gates_fill_the_rule():
    gates = step0(6)
    assert load(0, gates) == 6
    assert meets_rule(gates)
    assert predict_underrun(gates) == []


def test_seventh_step0_gate_is_one_word_over():
    gates = step0(7)
    assert not meets_rule(gates)
    assert violations(gates) == [(0, -40, 7)]
    assert predict_underrun(gates) == [gates[6]]


def test_steps_weigh_by_their_word_period():
    assert meets_rule(step0(5) + [Gate(0, 5, 0, 1, 8), Gate(0, 6, 0, 1, 8)])
    assert not meets_rule(step0(6) + [Gate(0, 6, 0, 1, 8)])
    assert meets_rule(step0(6) + [Gate(1, 0, 0, 0, 8)])


def test_look_ahead_counts_before_the_start():
    playing = step0(6, words=10)
    end = playing[0].end
    assert meets_rule(playing + [Gate(0, 6, end + 40, 0, 4)])
    assert not meets_rule(playing + [Gate(0, 6, end + 39, 0, 4)])


def test_youngest_is_the_latest_start_then_the_highest_channel():
    gates = [Gate(2, 3, 5, 0, 16), Gate(2, 6, 0, 0, 16)] + [Gate(2, c, 0, 0, 16) for c in (0, 1, 2, 4, 5)]
    assert predict_underrun(gates) == [gates[0]]


# ----------------------------------------------------------------------------
# Case files
# ----------------------------------------------------------------------------

def test_start_bursts_are_within_the_rule():
    schedules = read_cases(CASES / "schedules.txt")
    assert len(schedules) == 42
    for schedule in schedules:
        assert meets_rule(schedule.gates), schedule.name
        assert set(schedule.expect.values()) == {"play"}


def test_boundary_cases_carry_the_prediction():
    schedules = read_cases(CASES / "boundary.txt")
    assert len(schedules) == 8
    for schedule in schedules:
        lost = {(gate.part, gate.channel) for gate in predict_underrun(schedule.gates)}
        marked = {key for key, expect in schedule.expect.items() if expect == "underrun"}
        assert lost == marked, schedule.name
        assert meets_rule(schedule.gates) != schedule.name.endswith("_over")


def test_youngest_cases_are_at_the_rule():
    schedules = read_cases(CASES / "youngest.txt")
    assert len(schedules) == 112
    for schedule in schedules:
        assert meets_rule(schedule.gates), schedule.name
        assert load(0, schedule.gates) == 6
        assert set(schedule.expect.values()) == {"play"}


def test_lost_cases_lose_the_youngest_gate():
    schedules = read_cases(CASES / "lost.txt")
    assert len(schedules) == 84
    for schedule in schedules:
        assert not meets_rule(schedule.gates), schedule.name
        marked = [key for key, expect in schedule.expect.items() if expect == "underrun"]
        assert marked == [(schedule.gates[-1].part, schedule.gates[-1].channel)], schedule.name


# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

def test_a_cut_gate_counts_up_to_the_cut():
    playing = Gate(0, 0, 0, 0, 64)
    cutting = Gate(0, 0, 200, 0, 8)
    gates = [playing, cutting]
    assert counted_until(playing, gates) == 200
    assert counted_until(cutting, gates) == cutting.end
    assert load(199, gates) == 2
    assert load(200, gates) == 1


def test_cutter_counts_beside_the_gate_it_cuts():
    others = step0(5, start=0, words=64)
    pair = [Gate(0, 6, 0, 0, 64), Gate(0, 6, 100, 0, 8)]
    assert not meets_rule(others + pair)
    assert meets_rule(others[:4] + pair)


def test_step0_cut_of_a_fetching_gate_breaks_only_the_old_rule():
    playing = Gate(0, 3, 0, 0, 64)
    cutting = Gate(0, 3, 100, 0, 8)
    gates = [playing, cutting]
    assert step_rule_breaks(gates, (1, 2)) == [cutting]
    assert step_rule_breaks(gates, (1, 0)) == [cutting]
    assert step_rule_breaks(gates, (1, 3)) == []


def test_step1_cut_and_a_cut_after_the_last_read_meet_the_old_rule():
    playing = Gate(0, 3, 0, 0, 64)
    assert step_rule_breaks([playing, Gate(0, 3, 100, 1, 8)], (1, 2)) == []
    short = Gate(0, 3, 0, 0, 4)
    assert short.fetched_by == 8
    assert step_rule_breaks([short, Gate(0, 3, 20, 0, 8)], (1, 2)) == []
    assert step_rule_breaks([short, Gate(0, 3, 5, 0, 8)], (1, 2)) != []


def test_gates_on_other_channels_do_not_cut():
    gates = [Gate(0, 3, 0, 0, 64), Gate(0, 4, 100, 0, 8), Gate(1, 3, 100, 0, 8)]
    assert counted_until(gates[0], gates) == gates[0].end
    assert step_rule_breaks(gates, (1, 2)) == []
