import numpy as np
import pytest

from fsync_model import search, stream
from fsync_model.settings import Settings


@pytest.fixture(scope="module")
def clean_stream():
    return stream.staircase_stream(77, 44000, seed=5)


@pytest.mark.parametrize("phases, end_row, counts", [
    (3, 43945, [86, 85, 85]),
    (4, 32895, [64, 64, 64, 64]),
])
def test_schedule(phases, end_row, counts):
    tests = search.schedule(phases, start_row=1000)
    assert sorted(test.candidate for test in tests) == list(range(256))
    assert [sum(test.slot == s for test in tests) for s in range(phases)] == counts
    assert search.search_end_row(phases, 1000) == 1000 + end_row
    assert all(test.first_row % 256 == test.candidate for test in tests)
    for slot in range(phases):
        own = [test for test in tests if test.slot == slot]
        assert own[0].first_row == 1000 + slot * (256 // phases)
        assert [(a.candidate - b.candidate) % 256 for a, b in zip(own, own[1:])] == \
            [1] * (len(own) - 1)
        assert all(b.first_row == a.last_row + 1 for a, b in zip(own, own[1:]))


def test_slot_zero_ends_last_only_for_three_phases():
    def last_of(phases, slot):
        return max(test.last_row for test in search.schedule(phases) if test.slot == slot)
    assert last_of(3, 0) == 43945 > last_of(3, 2) == 43604
    assert last_of(4, 0) == 32703 < last_of(4, 3) == 32895


@pytest.mark.parametrize("phases", [3, 4])
def test_planted_phase(clean_stream, phases):
    found = search.search(clean_stream.rows, phases)
    assert found.scores[77] == 255
    others = np.delete(found.scores, 77)
    assert others.max() <= 2
    assert (found.best, found.best_score, found.outcome) == (77, 255, search.OUTCOME_CONFIRM)
    assert found.runner_up_score == others.max()
    assert found.end_row == search.search_end_row(phases)


def test_errors_lower_the_true_score(clean_stream):
    tested = next(test for test in search.schedule(3) if test.candidate == 77)
    block = (tested.first_row + 256 - 77) // 256
    errors = [(block, row, 3) for row in (0, 9, 254, 255)]
    errors += [(block - 1, 100, 100)]
    rx = stream.staircase_stream(77, 44000, seed=5, errors=errors)
    found = search.search(rx.rows, 3)
    # Row 255 gives no verdict, and B(i-1)[100][100] only hits codeword 100.
    assert found.scores[77] == 255 - 3 - 1


@pytest.mark.parametrize("value", [0, 1])
def test_constant_streams_tie(value):
    rx = stream.constant_stream(value, 32896 + 300)
    found = search.search(rx.rows, 4, start_row=300)
    assert (found.scores == 255).all()
    assert found.best == 300 % 256
    assert (found.best_score, found.runner_up_score) == (255, 255)
    assert found.outcome == search.OUTCOME_MARGIN


def test_first_completed_wins_a_tie():
    rx = stream.ramp_stream(43946, 3, 0.6)
    found = search.search(rx.rows, 3)
    order = [test.candidate for test in found.tests]
    tied = [q for q in order if found.scores[q] == found.scores.max()]
    assert len(tied) >= 2
    assert found.best == tied[0]
    assert found.runner_up_score == found.best_score
    assert len(set(found.scores.tolist())) > 100


def test_threshold_and_margin():
    assert search.decide(15, 0, Settings()) == search.OUTCOME_THRESHOLD
    assert search.decide(16, 8, Settings()) == search.OUTCOME_CONFIRM
    assert search.decide(16, 9, Settings()) == search.OUTCOME_MARGIN
    assert search.decide(10, 10, Settings()) == search.OUTCOME_THRESHOLD
    assert search.decide(200, 200, Settings(margin=0)) == search.OUTCOME_CONFIRM


def test_noisy_stream_is_below_threshold():
    rx = stream.staircase_stream(10, 32896, seed=8, ber=0.02)
    found = search.search(rx.rows, 4)
    assert found.best_score < 16
    assert found.outcome == search.OUTCOME_THRESHOLD


def test_gaps_do_not_move_rows():
    rx = stream.staircase_stream(130, 33000, seed=9, gap_rate=0.3)
    assert len(rx.valid) > 1.3 * len(rx.rows)
    rows = stream.count_valid_rows(rx.cycles())
    assert np.array_equal(rows, rx.rows)
    found = search.search(rows, 4)
    assert (found.best, found.best_score) == (130, 255)
    assert rx.rows_before_cycle(rx.cycle_of_row(5000)) == 5000
    assert rx.rows_before_cycle(len(rx.valid) + 10) == len(rx.rows) + 10
