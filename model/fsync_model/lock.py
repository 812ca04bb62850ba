from typing import NamedTuple

from .search import pair_scores
from .settings import Settings
from .stream import BLOCK_ROWS, next_block_start

START_GAP = 16


class LockResult(NamedTuple):
    phase: int
    first_block: int            # row n of row 0 of the first accumulated block
    pair_scores: list
    loss_row: int | None        # row of the verdict that declares loss


def monitor_start(phase, lock_row):
    return next_block_start(phase, lock_row + START_GAP)


def watch(rows, phase, lock_row, settings=Settings()):
    first_block = monitor_start(phase, lock_row)
    pair_count = (len(rows) - first_block - (BLOCK_ROWS - 1)) // BLOCK_ROWS
    if pair_count <= 0:
        return LockResult(phase, first_block, [], None)
    starts = [first_block + BLOCK_ROWS * pair for pair in range(pair_count)]
    scores = [int(score) for score in pair_scores(rows, starts)]

    needed = max(settings.loss_count, 1)
    low_run = 0
    for pair, score in enumerate(scores):
        low_run = low_run + 1 if score < settings.loss_threshold else 0
        if low_run == needed:
            loss_row = starts[pair] + 2 * BLOCK_ROWS - 2
            return LockResult(phase, first_block, scores[:pair + 1], loss_row)
    return LockResult(phase, first_block, scores, None)
