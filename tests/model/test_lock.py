import pytest

from fsync_model import confirm, lock, search, stream, sync
from fsync_model.settings import Settings

PHASE = 200
END_ROW = 32895
BLOCK_A = confirm.block_a_row(PHASE, END_ROW)
LOCK_ROW = BLOCK_A + 1535
FIRST_BLOCK = lock.monitor_start(PHASE, LOCK_ROW)
FIRST_INDEX = (FIRST_BLOCK - PHASE) // 256


def corrupted(offsets, extra_blocks=12):
    errors = [(FIRST_INDEX + offset, row, row) for offset in offsets for row in range(256)]
    return stream.staircase_stream(PHASE, FIRST_BLOCK + extra_blocks * 256, seed=12,
                                   errors=errors)


def test_monitoring_starts_after_the_gap():
    assert FIRST_BLOCK == BLOCK_A + 7 * 256
    rx = stream.staircase_stream(PHASE, 100, seed=1)
    for pipeline in (0, 241):
        assert lock.monitor_start(PHASE, sync.lock_row(rx, BLOCK_A, pipeline)) == FIRST_BLOCK
    assert lock.monitor_start(PHASE, sync.lock_row(rx, BLOCK_A, 242)) == FIRST_BLOCK + 256


def test_gaps_shorten_the_rows_of_the_passes():
    rx = stream.staircase_stream(PHASE, BLOCK_A + 1600, seed=1, gap_rate=0.5)
    last_cycle = rx.cycle_of_row(BLOCK_A + 767)
    arrived = int(rx.valid[last_cycle + 1:last_cycle + 768].sum())
    assert sync.lock_row(rx, BLOCK_A) == BLOCK_A + 768 + arrived
    assert 250 < arrived < 520
    assert sync.full_rate_lock_row(BLOCK_A) == LOCK_ROW


def test_loss_after_loss_count_low_pairs():
    watched = lock.watch(corrupted([2, 3, 6, 7, 8]).rows, PHASE, LOCK_ROW)
    assert watched.pair_scores == [255, 0, 0, 0, 255, 0, 0, 0, 0]
    assert watched.loss_row == FIRST_BLOCK + 8 * 256 + 510


def test_no_loss_below_loss_count():
    watched = lock.watch(corrupted([2, 3, 6, 7]).rows, PHASE, LOCK_ROW)
    assert watched.loss_row is None
    assert watched.pair_scores[:10] == [255, 0, 0, 0, 255, 0, 0, 0, 255, 255]


@pytest.mark.parametrize("count, threshold, loss_pair", [(0, 8, 1), (1, 8, 1), (2, 8, 2),
                                                         (4, 0, None)])
def test_loss_settings(count, threshold, loss_pair):
    settings = Settings(loss_count=count, loss_threshold=threshold)
    watched = lock.watch(corrupted([2, 3]).rows, PHASE, LOCK_ROW, settings)
    expected = None if loss_pair is None else FIRST_BLOCK + loss_pair * 256 + 510
    assert watched.loss_row == expected


def test_full_sequence_locks_then_loses():
    rx = corrupted([2, 3, 4])
    events = sync.run(rx, 4)
    assert [event.code for event in events] == [sync.SEARCH_END, sync.LOCK, sync.LOSS]
    found, locked, lost = (event.detail for event in events)
    assert (found.best, found.outcome) == (PHASE, search.OUTCOME_CONFIRM)
    assert events[1].row == LOCK_ROW and locked.failures == 0
    assert events[2].row == FIRST_BLOCK + 4 * 256 + 511
    assert lost.first_block == FIRST_BLOCK
