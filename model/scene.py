"""Synthetic phase-detect scene"""

from dataclasses import dataclass

import numpy as np

from model.placement import LINES, PAIRS, WORDS

MASK32 = 0xFFFFFFFF
SEED_FACTOR = 0x9E3779B1
LINE_FACTOR = 0x85EBCA77
PAIR_FACTOR = 0xC2B2AE3D
DISPARITY_SALT = 0x5BD1E995
BASE_LEVEL = 0x4000
FLAT_LEVEL = 0x8000


@dataclass(frozen=True)
class FlatRegion:
    """Windows of rows first_row..last_row and columns first_column..last_column."""
    first_row: int
    last_row: int
    first_column: int
    last_column: int

    def encode(self):
        return ((1 << 18) | (self.first_row << 14) | (self.last_row << 10)
                | (self.first_column << 5) | self.last_column)


def mix32(value):
    value &= MASK32
    value ^= value >> 16
    value = (value * 0x7FEB352D) & MASK32
    value ^= value >> 15
    value = (value * 0x846CA68B) & MASK32
    value ^= value >> 16
    return value


def key(seed, a, b):
    return (seed * SEED_FACTOR + a * LINE_FACTOR + b * PAIR_FACTOR) & MASK32


def texture(seed, line, pair):
    return mix32(key(seed, line, pair))


def disparity(seed, row, column):
    """Disparity of window (row, column) in 1/256 pair, -2048 to 2047."""
    return (mix32(key(seed, row, column) ^ DISPARITY_SALT) >> 20) - 2048


def in_flat(flat, line, pair):
    if flat is None or not 0 <= pair < PAIRS:
        return False
    row = line >> 3
    column = pair >> 5
    return (flat.first_row <= row <= flat.last_row
            and flat.first_column <= column <= flat.last_column)


def left_sample(seed, line, pair, flat=None):
    if in_flat(flat, line, pair):
        return FLAT_LEVEL
    return BASE_LEVEL + (texture(seed, line, pair) >> 20)


def right_sample(seed, line, pair, flat=None):
    if in_flat(flat, line, pair):
        return FLAT_LEVEL
    shift = disparity(seed, line >> 3, pair >> 5)
    whole = shift >> 8
    fraction = shift & 0xFF
    near = left_sample(seed, line, pair - whole, flat)
    far = left_sample(seed, line, pair - whole - 1, flat)
    return ((256 - fraction) * near + fraction * far + 128) >> 8


# array forms of the formulas

def mix32_array(value):
    value = value.astype(np.uint64) & MASK32
    value ^= value >> np.uint64(16)
    value = (value * np.uint64(0x7FEB352D)) & np.uint64(MASK32)
    value ^= value >> np.uint64(15)
    value = (value * np.uint64(0x846CA68B)) & np.uint64(MASK32)
    value ^= value >> np.uint64(16)
    return value


def key_array(seed, a, b):
    a = np.asarray(a, dtype=np.int64).astype(np.uint64)
    b = np.asarray(b, dtype=np.int64).astype(np.uint64)
    total = (np.uint64(seed * SEED_FACTOR & MASK32) + a * np.uint64(LINE_FACTOR)
             + b * np.uint64(PAIR_FACTOR))
    return total & np.uint64(MASK32)


def flat_mask(flat, lines, pairs):
    if flat is None:
        return np.zeros(np.broadcast(lines, pairs).shape, dtype=bool)
    rows = lines >> 3
    columns = pairs >> 5
    return ((pairs >= 0) & (pairs < PAIRS)
            & (rows >= flat.first_row) & (rows <= flat.last_row)
            & (columns >= flat.first_column) & (columns <= flat.last_column))


def left_array(seed, lines, pairs, flat=None):
    level = BASE_LEVEL + (mix32_array(key_array(seed, lines, pairs)) >> np.uint64(20)).astype(np.int64)
    return np.where(flat_mask(flat, lines, pairs), FLAT_LEVEL, level)


def frame_samples(seed, flat=None):
    """Left and right samples of a whole frame, 128 x 1,024 each."""
    lines = np.arange(LINES, dtype=np.int64)[:, None]
    pairs = np.arange(PAIRS, dtype=np.int64)[None, :]
    left = left_array(seed, lines, pairs, flat)

    # shift the left texture by each window's disparity
    rows = np.arange(LINES // 8, dtype=np.int64)[:, None]
    columns = np.arange(PAIRS // 32, dtype=np.int64)[None, :]
    shifts = (mix32_array(key_array(seed, rows, columns) ^ np.uint64(DISPARITY_SALT))
              >> np.uint64(20)).astype(np.int64) - 2048
    shift = np.repeat(np.repeat(shifts, 8, axis=0), 32, axis=1)
    whole = shift >> 8
    fraction = shift & 0xFF
    near = left_array(seed, lines, pairs - whole, flat)
    far = left_array(seed, lines, pairs - whole - 1, flat)
    right = ((256 - fraction) * near + fraction * far + 128) >> 8
    right = np.where(flat_mask(flat, lines, pairs), FLAT_LEVEL, right)
    return left.astype(np.int64), right.astype(np.int64)


def pack_words(left, right):
    """Stream words of a frame, [line][word] as 128-bit integers."""
    left = np.asarray(left, dtype=np.uint16)
    right = np.asarray(right, dtype=np.uint16)
    interleaved = np.empty(left.shape[:-1] + (2 * left.shape[-1],), dtype="<u2")
    interleaved[..., 0::2] = left
    interleaved[..., 1::2] = right
    raw = interleaved.tobytes()
    words = [int.from_bytes(raw[16 * k:16 * k + 16], "little") for k in range(len(raw) // 16)]
    return [words[WORDS * line:WORDS * line + WORDS] for line in range(left.shape[0])]


def frame_words(seed, flat=None):
    return pack_words(*frame_samples(seed, flat))
