from typing import NamedTuple

import numpy as np

from . import code
from .settings import Settings
from .stream import BLOCK_ROWS, next_block_start

START_GAP = 16
PASS_ORDER = ("R1", "C1", "R2", "C2")
COUNTED_PASSES = ("R2", "C2")


class PassRecord(NamedTuple):
    name: str
    nonzero: int                # words with a nonzero syndrome at the pass
    corrected: int              # of those, words that decoded
    failed: int                 # of those, words that failed
    shares: np.ndarray          # R syndrome shares after the pass, 2 x 256
    c_syndromes: np.ndarray     # C syndromes after the pass


class ConfirmResult(NamedTuple):
    phase: int
    block_a: int                # row n of row 0 of B(a)
    passes: dict
    failures: int
    locked: bool


def block_a_row(phase, end_row):
    return next_block_start(phase, end_row + START_GAP)


def r_pass(name, shares, c_syndromes):
    nonzero = corrected = failed = 0
    for row in range(BLOCK_ROWS):
        word = int(shares[0, row] ^ shares[1, row])
        if word:
            nonzero += 1
            decoding = code.decode(word)
            if decoding.success:
                corrected += 1
                word = 0
                for position in decoding.positions:
                    if position >= BLOCK_ROWS:
                        c_syndromes[position - BLOCK_ROWS] ^= code.H_COL[row]
            else:
                failed += 1
        shares[0, row] = word
        shares[1, row] = 0
    return PassRecord(name, nonzero, corrected, failed, shares.copy(), c_syndromes.copy())


def c_pass(name, shares, c_syndromes):
    nonzero = corrected = failed = 0
    for column in range(BLOCK_ROWS):
        word = int(c_syndromes[column])
        if not word:
            continue
        nonzero += 1
        decoding = code.decode(word)
        if not decoding.success:
            failed += 1
            continue
        corrected += 1
        c_syndromes[column] = 0

        # The lower position goes to share 0 and the higher to share 1.
        for share, position in enumerate(decoding.positions):
            if position < BLOCK_ROWS:
                shares[share, position] ^= code.H_ROW[column]
    return PassRecord(name, nonzero, corrected, failed, shares.copy(), c_syndromes.copy())


def confirm(rows, phase, end_row, settings=Settings()):
    block_a = block_a_row(phase, end_row)
    if block_a + 3 * BLOCK_ROWS > len(rows):
        raise ValueError("the stream ends before B(c) does")
    block_b = block_a + BLOCK_ROWS
    block_c = block_b + BLOCK_ROWS

    # SYNDROMES FROM THE SLOTS
    a_rows = rows[block_a:block_b]
    b_rows = rows[block_b:block_c]
    c_rows = rows[block_c:block_c + BLOCK_ROWS]
    shares = np.zeros((2, BLOCK_ROWS), dtype=np.uint32)
    shares[0] = code.column_syndromes(a_rows) ^ code.row_syndromes(b_rows)
    c_syndromes = code.column_syndromes(b_rows) ^ code.row_syndromes(c_rows)

    # PASSES
    passes = {}
    for name in PASS_ORDER:
        run_pass = r_pass if name.startswith("R") else c_pass
        passes[name] = run_pass(name, shares, c_syndromes)

    failures = sum(passes[name].failed for name in COUNTED_PASSES)
    return ConfirmResult(phase, block_a, passes, failures, failures <= settings.confirm_limit)
