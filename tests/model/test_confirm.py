import numpy as np
import pytest

from fsync_model import code, confirm, search, stream, sync
from fsync_model.settings import Settings

PHASE = 77
END_ROW = 43945
BLOCK_A = 44109                 # first row >= 43961 with n mod 256 = 77
B_INDEX = (BLOCK_A - PHASE) // 256 + 1
ROWS = BLOCK_A + 768 + 256


def confirm_with(errors, settings=Settings()):
    rx = stream.staircase_stream(PHASE, ROWS, seed=11, errors=errors)
    return confirm.confirm(rx.rows, PHASE, END_ROW, settings)


def test_block_a_and_span():
    assert confirm.block_a_row(PHASE, END_ROW) == BLOCK_A
    assert confirm.block_a_row(185, END_ROW) == 43961
    assert confirm.block_a_row(184, END_ROW) == 43961 + 255
    rx = stream.staircase_stream(PHASE, 100, seed=1)
    assert sync.lock_row(rx, BLOCK_A) - END_ROW == 164 + 768 + 767


def test_error_free_blocks_lock_without_words():
    checked = confirm_with([])
    assert all(record.nonzero == 0 for record in checked.passes.values())
    assert (checked.failures, checked.locked) == (0, True)


def test_directed_case():
    errors = [(B_INDEX, 4, c) for c in (10, 20, 30)] + [(B_INDEX, 6, c) for c in (10, 40, 50)]
    checked = confirm_with(errors)
    counts = {name: (r.nonzero, r.corrected, r.failed) for name, r in checked.passes.items()}
    assert counts == {"R1": (2, 0, 2), "C1": (5, 5, 0), "R2": (0, 0, 0), "C2": (0, 0, 0)}

    # C word 10 corrects rows 4 and 6, so row 6 gets one share in each file.
    r1 = checked.passes["R1"].shares
    assert r1[0, 4] == code.h_row(10) ^ code.h_row(20) ^ code.h_row(30)
    assert r1[0, 6] == code.h_row(10) ^ code.h_row(40) ^ code.h_row(50)
    assert not r1[1].any()
    c1 = checked.passes["C1"].shares
    assert c1[0, 6] == c1[1, 6] == code.h_row(10)
    assert np.count_nonzero(c1) == 2
    assert not checked.passes["R2"].shares.any()
    assert (checked.failures, checked.locked) == (0, True)


def test_errors_outside_b_stay_in_their_word():
    errors = [(B_INDEX - 1, 9, 200), (B_INDEX - 1, 12, 255), (B_INDEX + 1, 30, 31)]
    checked = confirm_with(errors)
    r1, c1 = checked.passes["R1"], checked.passes["C1"]
    assert (r1.nonzero, r1.corrected) == (2, 2)
    assert (c1.nonzero, c1.corrected) == (1, 1)
    assert not checked.passes["R1"].c_syndromes[[200, 255]].any()
    assert not c1.shares.any()


def test_row_correction_reaches_the_c_word():
    # Column 7 holds three errors, and C1 can correct it only after R1 fixed rows 5 and 6.
    errors = [(B_INDEX, 3, c) for c in (7, 8, 9)] + [(B_INDEX, 5, 7), (B_INDEX, 6, 7)]
    checked = confirm_with(errors)
    counts = {name: (r.nonzero, r.corrected, r.failed) for name, r in checked.passes.items()}
    assert counts == {"R1": (3, 2, 1), "C1": (3, 3, 0), "R2": (0, 0, 0), "C2": (0, 0, 0)}
    assert checked.failures == 0


def test_failures_count_in_the_second_iteration():
    rx = stream.staircase_stream(PHASE, ROWS, seed=11)
    noisy = rx.rows.copy()
    rng = np.random.default_rng(2)
    noisy[BLOCK_A + 256:BLOCK_A + 512] ^= (rng.random((256, 256)) < 0.05).astype(np.uint8)
    checked = confirm.confirm(noisy, PHASE, END_ROW)
    passes = checked.passes
    assert checked.failures == passes["R2"].failed + passes["C2"].failed
    assert checked.failures > 64 and not checked.locked
    assert confirm.confirm(noisy, PHASE, END_ROW,
                           Settings(confirm_limit=checked.failures)).locked


@pytest.mark.parametrize("value", [0, 1])
def test_constant_streams_never_confirm(value):
    events = sync.run(stream.constant_stream(value, 3 * 32912 + 10), 4)
    assert [event.code for event in events] == [sync.SEARCH_END] * 3
    assert [event.detail.best for event in events] == [0, 32911 % 256, 65822 % 256]
    assert all(event.detail.outcome == search.OUTCOME_MARGIN for event in events)


@pytest.mark.parametrize("ber, codes", [(1e-3, [sync.SEARCH_END, sync.LOCK]),
                                        (5e-3, [sync.SEARCH_END, sync.CONFIRM_FAILED])])
def test_random_errors(ber, codes):
    rx = stream.staircase_stream(33, 36000, seed=4, ber=ber)
    events = sync.run(rx, 4)
    assert [event.code for event in events] == codes
    found, checked = events[0].detail, events[1].detail
    assert (found.best, found.outcome) == (33, search.OUTCOME_CONFIRM)
    assert 16 <= found.best_score < 200 and found.runner_up_score <= 2
    assert checked.passes["R1"].nonzero > 100
    assert events[1].row == sync.full_rate_lock_row(checked.block_a)
