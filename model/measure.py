"""Window measurement"""

import numpy as np

from model.placement import COLUMNS, PAIRS, ROWS

SHIFTS = 32
SHIFT_MIN = -16
CONF_MAX = 65535


def sad_curves(left, right, columns):
    """SAD curves of the windows in `columns` over one window row.

    left and right hold the row's eight lines of 1,024 samples. The result
    has one curve of 32 sums for every column.
    """
    left = np.asarray(left, dtype=np.int64)
    right = np.asarray(right, dtype=np.int64)
    columns = np.asarray(columns, dtype=np.int64)
    pairs = 32 * columns[:, None] + np.arange(32)
    shifts = np.arange(SHIFTS) + SHIFT_MIN

    # clamp the shifted pair to the frame edge
    source = np.clip(pairs[None, :, :] + shifts[:, None, None], 0, PAIRS - 1)
    difference = np.abs(left[:, None, pairs] - right[:, source])
    return difference.sum(axis=(0, 3)).T


def row_curves(left, right):
    return sad_curves(left, right, np.arange(COLUMNS))


def subpixel_offset(curve, minimum):
    if minimum == 0 or minimum == SHIFTS - 1:
        return 0
    a = int(curve[minimum - 1])
    b = int(curve[minimum])
    c = int(curve[minimum + 1])
    denominator = a - 2 * b + c
    if denominator == 0:
        return 0
    numerator = a - c
    magnitude = (abs(numerator) * 128) // denominator
    return magnitude if numerator >= 0 else -magnitude


def window_result(curve):
    """Minimum index, offset, defocus and confidence of one SAD curve."""
    curve = [int(v) for v in curve]
    if len(curve) != SHIFTS:
        raise ValueError("a curve has 32 sums")
    best = min(curve)
    minimum = curve.index(best)
    offset = subpixel_offset(curve, minimum)
    defocus = (minimum + SHIFT_MIN) * 256 + offset
    average = sum(curve) >> 5
    confidence = min(CONF_MAX, (average - best) >> 4)
    return minimum, offset, defocus, confidence


def result_word(confidence, defocus):
    return ((confidence & 0xFFFF) << 16) | (defocus & 0xFFFF)


def split_result(word):
    confidence = (word >> 16) & 0xFFFF
    defocus = word & 0xFFFF
    if defocus >= 0x8000:
        defocus -= 0x10000
    return confidence, defocus


def frame_results(left, right):
    """Result words of the 512 points of a frame given as 128 x 1,024 samples."""
    left = np.asarray(left)
    right = np.asarray(right)
    words = np.zeros(COLUMNS * ROWS, dtype=np.int64)
    for row in range(ROWS):
        lines = slice(8 * row, 8 * row + 8)
        curves = row_curves(left[lines], right[lines])
        for column in range(COLUMNS):
            _, _, defocus, confidence = window_result(curves[column])
            words[32 * row + column] = result_word(confidence, defocus)
    return words
