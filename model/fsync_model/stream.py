from dataclasses import dataclass

import numpy as np

from . import code

BLOCK_ROWS = 256


def block_start(phase, block):
    """Row n of row 0 of block number block, where block 0 starts at row phase."""
    return phase + BLOCK_ROWS * block


def next_block_start(phase, row):
    """First row at or after row whose index in phase is 0."""
    return row + (phase - row) % BLOCK_ROWS


@dataclass
class Stream:
    rows: np.ndarray            # valid rows, N x 256 bits
    valid: np.ndarray           # rx_valid for every cycle
    phase: int | None = None

    def __post_init__(self):
        self.row_cycles = np.flatnonzero(self.valid)
        if len(self.row_cycles) != len(self.rows):
            raise ValueError("valid cycles and rows differ in number")

    def __len__(self):
        return len(self.rows)

    # Past its last cycle the stream is taken to go on at full rate.
    def cycle_of_row(self, row):
        if row >= len(self.rows):
            return len(self.valid) + row - len(self.rows)
        return int(self.row_cycles[row])

    def rows_before_cycle(self, cycle):
        """Valid rows seen before cycle, which is the n of the next valid row."""
        beyond = max(0, cycle - len(self.valid))
        return int(np.searchsorted(self.row_cycles, cycle)) + beyond

    def cycles(self):
        """(rx_valid, rx_data) of every cycle, with zeros in the gaps."""
        rows = iter(self.rows)
        idle = np.zeros(code.ROW_BITS, dtype=np.uint8)
        for valid in self.valid:
            yield bool(valid), next(rows) if valid else idle


def count_valid_rows(cycles):
    """Collect the valid rows of a cycle sequence, numbered as the search numbers them."""
    rows = [np.asarray(data, dtype=np.uint8) for valid, data in cycles if valid]
    return np.array(rows, dtype=np.uint8).reshape(-1, code.ROW_BITS)


def valid_pattern(rows, gap_rate, rng):
    """rx_valid per cycle for rows valid rows, where each cycle is a gap with gap_rate."""
    gaps = np.zeros(rows, dtype=np.int64)
    if gap_rate > 0:
        gaps = rng.geometric(1 - gap_rate, rows) - 1
    pattern = np.zeros(rows + int(gaps.sum()), dtype=bool)
    pattern[np.cumsum(gaps + 1) - 1] = True
    return pattern


def staircase_stream(phase, rows, seed, ber=0.0, errors=(), gap_rate=0.0):
    """Error-free staircase rows at phase, then bit flips.

    errors holds (block, row, column) with block numbered as in block_start. ber
    flips every bit with that probability.
    """
    rng = np.random.default_rng(seed)
    offset = (-phase) % BLOCK_ROWS
    block_count = -(-(rows + offset) // BLOCK_ROWS)

    # ENCODE
    previous = rng.integers(0, 2, (BLOCK_ROWS, code.ROW_BITS), dtype=np.uint8)
    blocks = []
    for _ in range(block_count):
        info = rng.integers(0, 2, (BLOCK_ROWS, code.INFO_COLUMNS), dtype=np.uint8)
        previous = code.encode_rows(previous, info)
        blocks.append(previous)
    data = np.concatenate(blocks)[offset:offset + rows].copy()

    # ERRORS
    if ber > 0:
        data ^= (rng.random(data.shape) < ber).astype(np.uint8)
    for block, row, column in errors:
        n = block_start(phase, block) + row
        if not 0 <= n < rows:
            raise ValueError(f"error at block {block} row {row} is outside the stream")
        data[n, column] ^= 1

    return Stream(data, valid_pattern(rows, gap_rate, rng), phase)


def constant_stream(value, rows, gap_rate=0.0, seed=0):
    data = np.full((rows, code.ROW_BITS), value, dtype=np.uint8)
    return Stream(data, valid_pattern(rows, gap_rate, np.random.default_rng(seed)))


def ramp_stream(rows, seed, top_rate):
    """Zero rows and rows with one set bit, whose rate rises from 0 to top_rate.

    Scores then spread over most of 0 to 255, later candidates scoring lower.
    """
    rng = np.random.default_rng(seed)
    data = np.zeros((rows, code.ROW_BITS), dtype=np.uint8)
    marked = np.flatnonzero(rng.random(rows) < np.linspace(0, top_rate, rows))
    data[marked, rng.integers(0, code.ROW_BITS, len(marked))] = 1
    return Stream(data, np.ones(rows, dtype=bool))
