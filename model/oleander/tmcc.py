"""TMCC frame bits, parity and the chip's DBPSK decision."""

import numpy as np

from .config import FRAME_SYMBOLS

SYNC_WORD = np.array([int(c) for c in "0011010111101110"], dtype=np.uint8)
SEGMENT_TYPE = np.array([1, 1, 1], dtype=np.uint8)
INFO_FIRST = 20
INFO_BITS = 102
PARITY_FIRST = 122
PARITY_BITS = 82

GENERATOR_POWERS = (82, 77, 76, 71, 67, 66, 56, 52, 48, 40, 36, 34, 24, 22, 18, 10, 4, 0)


def generator_mask():
    mask = 0
    for power in GENERATOR_POWERS:
        mask |= 1 << power
    return mask


def parity(info):
    """Remainder of x^82 u(x) by g(x), highest term first, for B20 first."""
    generator = generator_mask()
    remainder = 0
    for bit in info:
        feedback = ((remainder >> (PARITY_BITS - 1)) & 1) ^ int(bit)
        remainder = (remainder << 1) & ((1 << PARITY_BITS) - 1)
        if feedback:
            remainder ^= generator & ((1 << PARITY_BITS) - 1)
    return np.array([(remainder >> (PARITY_BITS - 1 - i)) & 1 for i in range(PARITY_BITS)],
                    dtype=np.uint8)


def poly_mod(dividend, divisor):
    """Remainder of GF(2) polynomials held as integers."""
    degree = divisor.bit_length() - 1
    while dividend.bit_length() - 1 >= degree:
        dividend ^= divisor << (dividend.bit_length() - 1 - degree)
    return dividend


def frame_bits(frame, info):
    """204 bits B0..B203 of a frame with the given information bits."""
    bits = np.zeros(FRAME_SYMBOLS, dtype=np.uint8)
    sync = SYNC_WORD if frame % 2 == 0 else 1 - SYNC_WORD
    bits[1:17] = sync
    bits[17:20] = SEGMENT_TYPE
    bits[INFO_FIRST:INFO_FIRST + INFO_BITS] = info
    bits[PARITY_FIRST:] = parity(info)
    return bits


def decide(previous_levels, levels):
    """Majority of sign changes over one symbol's TMCC carriers, a tie giving 0."""
    changes = int(np.count_nonzero((previous_levels < 0) != (levels < 0)))
    return 1 if 2 * changes > len(levels) else 0
