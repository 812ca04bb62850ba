from typing import NamedTuple

from . import confirm, lock, search
from .settings import Settings
from .stream import BLOCK_ROWS

PASS_CYCLES = 3 * BLOCK_ROWS
RESTART_GAP = 16
SEARCH_END = 1
LOCK = 2
CONFIRM_FAILED = 3
LOSS = 4


class Event(NamedTuple):
    code: int
    row: int                    # n of the next valid row when the event is decided
    detail: object


def full_rate_lock_row(block_a, pipeline=0):
    return block_a + 3 * BLOCK_ROWS - 1 + PASS_CYCLES + pipeline


def lock_row(stream, block_a, pipeline=0):
    """Row at the lock decision: C1, R2 and C2 run after the last row of B(c)."""
    last_row_of_c = block_a + 3 * BLOCK_ROWS - 1
    return stream.rows_before_cycle(stream.cycle_of_row(last_row_of_c) + PASS_CYCLES + pipeline)


def run(stream, phases, settings=Settings(), pipeline=0, restart_delay=0):
    """Events until the stream runs out.

    A search that does not confirm restarts RESTART_GAP rows after its last verdict.
    pipeline adds cycles to the passes and restart_delay rows to the other restarts,
    both of which the RTL sets by its pipeline depth.
    """
    rows = stream.rows
    events = []
    start_row = 0
    while search.search_end_row(phases, start_row) < len(rows):
        found = search.search(rows, phases, start_row, settings)
        events.append(Event(SEARCH_END, found.end_row + 1, found))
        if found.outcome != search.OUTCOME_CONFIRM:
            start_row = found.end_row + RESTART_GAP
            continue

        if confirm.block_a_row(found.best, found.end_row) + 3 * BLOCK_ROWS > len(rows):
            break
        checked = confirm.confirm(rows, found.best, found.end_row, settings)
        decided = lock_row(stream, checked.block_a, pipeline)
        if not checked.locked:
            events.append(Event(CONFIRM_FAILED, decided, checked))
            start_row = decided + restart_delay
            continue
        events.append(Event(LOCK, decided, checked))

        watched = lock.watch(rows, found.best, decided, settings)
        if watched.loss_row is None:
            break
        events.append(Event(LOSS, watched.loss_row + 1, watched))
        start_row = watched.loss_row + 1 + restart_delay
    return events
