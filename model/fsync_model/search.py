from typing import NamedTuple

import numpy as np

from . import code
from .settings import Settings
from .stream import BLOCK_ROWS

CANDIDATE_ROWS = 2 * BLOCK_ROWS - 1
SCORED_ROWS = BLOCK_ROWS - 1

OUTCOME_CONFIRM = 0
OUTCOME_THRESHOLD = 1
OUTCOME_MARGIN = 2


class CandidateTest(NamedTuple):
    slot: int
    candidate: int
    first_row: int              # the clear, row 0 of the accumulated block
    last_row: int               # the verdict of row 254 of the evaluated block


class SearchResult(NamedTuple):
    start_row: int
    end_row: int
    tests: list
    scores: np.ndarray
    best: int
    best_score: int
    runner_up_score: int
    outcome: int


def slot_counts(phases):
    spacing = BLOCK_ROWS // phases
    return [BLOCK_ROWS - (phases - 1) * spacing] + [spacing] * (phases - 1)


def schedule(phases, start_row=0):
    """Every candidate test of a search, in the order the scores complete."""
    if phases not in (3, 4):
        raise ValueError("PHASES must be 3 or 4")
    spacing = BLOCK_ROWS // phases
    tests = []
    for slot, count in enumerate(slot_counts(phases)):
        slot_start = start_row + slot * spacing
        for index in range(count):
            first = slot_start + index * CANDIDATE_ROWS
            tests.append(CandidateTest(slot, first % BLOCK_ROWS, first, first + CANDIDATE_ROWS - 1))
    return sorted(tests, key=lambda test: test.last_row)


def search_end_row(phases, start_row=0):
    return schedule(phases, start_row)[-1].last_row


def pair_scores(rows, first_rows):
    """Zero verdicts over rows 0..254 of the block after each block at first_rows."""
    first_rows = np.asarray(first_rows, dtype=np.int64)
    span = np.arange(BLOCK_ROWS)
    scores = []
    for chunk in np.array_split(first_rows, max(1, len(first_rows) // 32)):
        earlier = rows[chunk[:, None] + span]
        later = rows[chunk[:, None] + BLOCK_ROWS + span[:SCORED_ROWS]]
        accumulators = code.xor_combine(earlier.transpose(0, 2, 1), code.H_COL)
        syndromes = accumulators[:, :SCORED_ROWS] ^ code.row_syndromes(later)
        scores.append(np.count_nonzero(syndromes == 0, axis=1))
    return np.concatenate(scores)


def decide(best_score, runner_up_score, settings):
    if best_score < settings.threshold:
        return OUTCOME_THRESHOLD
    if best_score - runner_up_score < settings.margin:
        return OUTCOME_MARGIN
    return OUTCOME_CONFIRM


def search(rows, phases, start_row=0, settings=Settings()):
    tests = schedule(phases, start_row)
    if tests[-1].last_row >= len(rows):
        raise ValueError("the stream ends before the search does")

    # SCORES IN COMPLETION ORDER
    completed = np.zeros(len(tests), dtype=np.int64)
    for slot in range(phases):
        indices = [i for i, test in enumerate(tests) if test.slot == slot]
        completed[indices] = pair_scores(rows, [tests[i].first_row for i in indices])
    scores = np.zeros(BLOCK_ROWS, dtype=np.int64)
    for test, score in zip(tests, completed):
        scores[test.candidate] = score

    # BEST AND RUNNER-UP
    best, best_score = tests[0].candidate, int(completed[0])
    for test, score in zip(tests[1:], completed[1:]):
        if score > best_score:
            best, best_score = test.candidate, int(score)
    runner_up_score = int(np.delete(scores, best).max())

    outcome = decide(best_score, runner_up_score, settings)
    return SearchResult(start_row, tests[-1].last_row, tests, scores, best, best_score,
                        runner_up_score, outcome)
