from typing import NamedTuple

import numpy as np

from . import gf

SYN_W = 19
ROW_BITS = 256
INFO_COLUMNS = 237
CHECK_COLUMNS = tuple(range(INFO_COLUMNS, ROW_BITS))
PARITY_POSITION = 511


def pack(parity, s3, s1):
    return (parity << 18) | (s3 << 9) | s1


def unpack(syndrome):
    return (syndrome >> 18) & 1, (syndrome >> 9) & 0x1FF, syndrome & 0x1FF


def position_vector(position):
    if position == PARITY_POSITION:
        return pack(1, 0, 0)
    return pack(1, gf.alpha_pow(3 * position), gf.alpha_pow(position))


def h_col(k):
    return position_vector(k)


def h_row(c):
    return position_vector(ROW_BITS + c)


H_COL = np.array([h_col(k) for k in range(ROW_BITS)], dtype=np.uint32)
H_ROW = np.array([h_row(c) for c in range(ROW_BITS)], dtype=np.uint32)


def xor_combine(bits, vectors):
    """XOR of vectors[i] over the set bits[..., i]."""
    selected = np.where(np.asarray(bits, dtype=bool), vectors, np.uint32(0))
    return np.bitwise_xor.reduce(selected, axis=-1).astype(np.uint32)


def row_syndromes(rows):
    return xor_combine(rows, H_ROW)


def column_syndromes(block):
    """Column part of the 256 codewords whose earlier block is block."""
    return xor_combine(np.asarray(block).T, H_COL)


def codeword_syndrome(word):
    word = np.asarray(word)
    return int(xor_combine(word[:ROW_BITS], H_COL) ^ xor_combine(word[ROW_BITS:], H_ROW))


# CHECK BIT MATRIX
def _inverse_gf2(columns):
    """Rows of the inverse of the square GF(2) matrix whose column j is columns[j]."""
    size = len(columns)
    rows = []
    for bit in range(size):
        coefficients = sum(((column >> bit) & 1) << j for j, column in enumerate(columns))
        rows.append([coefficients, 1 << bit])
    for pivot in range(size):
        source = next(i for i in range(pivot, size) if (rows[i][0] >> pivot) & 1)
        rows[pivot], rows[source] = rows[source], rows[pivot]
        for i in range(size):
            if i != pivot and (rows[i][0] >> pivot) & 1:
                rows[i][0] ^= rows[pivot][0]
                rows[i][1] ^= rows[pivot][1]
    return [right for _, right in rows]


CHECK_LINES = tuple(_inverse_gf2([h_row(c) for c in CHECK_COLUMNS]))


def check_bits(known_syndromes):
    """Check columns 237..255 that cancel the syndrome of a row's known bits."""
    known = np.asarray(known_syndromes, dtype=np.uint32)[..., None]
    lines = np.array(CHECK_LINES, dtype=np.uint32)
    return (np.bitwise_count(known & lines) & 1).astype(np.uint8)


def encode_rows(previous_block, info):
    """Rows of the next block from the previous block and 256 x 237 info bits."""
    info = np.asarray(info, dtype=np.uint8)
    known = column_syndromes(previous_block) ^ xor_combine(info, H_ROW[:INFO_COLUMNS])
    return np.concatenate([info, check_bits(known)], axis=1)


# DECODER
class Decoding(NamedTuple):
    success: bool
    positions: tuple


def decode(syndrome):
    """Error positions of a syndrome, lowest first, as the decode table gives them."""
    if syndrome == 0:
        return Decoding(True, ())
    parity, s3, s1 = unpack(syndrome)
    s1_cubed = gf.cube(s1)

    if s1 == 0:
        if s3 == 0 and parity == 1:
            return Decoding(True, (PARITY_POSITION,))
        return Decoding(False, ())

    if s3 == s1_cubed:
        if parity == 1:
            return Decoding(True, (gf.LOG[s1],))
        return Decoding(True, (gf.LOG[s1], PARITY_POSITION))

    if parity == 1:
        return Decoding(False, ())

    # x = S1 y turns x^2 + S1 x + (S3 + S1^3)/S1 into y^2 + y = (S3 + S1^3)/S1^3
    constant = gf.div(s3 ^ s1_cubed, s1_cubed)
    if gf.trace(constant) != 0:
        return Decoding(False, ())
    root = gf.half_trace(constant)
    first = gf.LOG[gf.mul(s1, root)]
    second = gf.LOG[gf.mul(s1, root ^ 1)]
    return Decoding(True, tuple(sorted((first, second))))
