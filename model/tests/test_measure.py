"""Window measurement tests"""

import numpy as np
import pytest

from model.measure import (frame_results, result_word, sad_curves, split_result,
                           subpixel_offset, window_result)


def naive_curve(left, right, column):
    curve = []
    for d in range(-16, 16):
        total = 0
        for y in range(8):
            for x in range(32 * column, 32 * column + 32):
                total += abs(int(left[y][x]) - int(right[y][min(max(x + d, 0), 1023)]))
        curve.append(total)
    return curve


def shifted_row(shift, seed=5):
    """Eight lines with R[x] = L[x - shift], the edge sample repeated."""
    generator = np.random.default_rng(seed)
    left = generator.integers(0, 65536, size=(8, 1024))
    source = np.clip(np.arange(1024) - shift, 0, 1023)
    return left, left[:, source]


def test_curves_match_the_sum_written_out():
    generator = np.random.default_rng(1)
    left = generator.integers(0, 65536, size=(8, 1024))
    right = generator.integers(0, 65536, size=(8, 1024))
    columns = [0, 1, 17, 30, 31]
    curves = sad_curves(left, right, columns)
    for index, column in enumerate(columns):
        assert list(curves[index]) == naive_curve(left, right, column)


@pytest.mark.parametrize("shift", [-9, -1, 0, 3, 12])
def test_integer_shift_gives_its_minimum(shift):
    left, right = shifted_row(shift)
    column = 12

    # make SAD at m-1 and m+1 equal so the offset is exactly 0
    edge = 32 * column
    for y in range(8):
        step = int(left[y][edge]) - int(left[y][edge - 1])
        left[y][edge + 32] = min(65535, max(0, int(left[y][edge + 31]) + step))
        if abs(int(left[y][edge + 32]) - int(left[y][edge + 31])) != abs(step):
            left[y][edge - 1] = left[y][edge]
            left[y][edge + 32] = left[y][edge + 31]
    source = np.clip(np.arange(1024) - shift, 0, 1023)
    right = left[:, source]

    curve = sad_curves(left, right, [column])[0]
    minimum, offset, defocus, confidence = window_result(curve)
    assert curve[minimum] == 0
    assert curve[minimum - 1] == curve[minimum + 1]
    assert minimum == 16 + shift
    assert offset == 0
    assert defocus == 256 * shift
    assert confidence > 0


def test_integer_shift_with_unequal_neighbours():
    left, right = shifted_row(5, seed=9)
    curve = sad_curves(left, right, [20])[0]
    minimum, offset, _, _ = window_result(curve)
    a, c = int(curve[minimum - 1]), int(curve[minimum + 1])
    assert minimum == 21
    assert a != c
    assert offset == (1 if a > c else -1) * (abs(a - c) * 128 // (a + c))


def test_parabola_offsets():
    # minimum at 20.25: a = 100, b = 4, c = 36, den 128, num 64
    curve = [4 * (4 * s - 81) ** 2 for s in range(32)]
    assert window_result(curve)[:3] == (20, 64, 4 * 256 + 64)

    # minimum at 19.75 mirrors it
    curve = [4 * (4 * s - 79) ** 2 for s in range(32)]
    assert window_result(curve)[:3] == (20, -64, 4 * 256 - 64)

    # minimum at 20.5: tie of 20 and 21 takes 20, offset a full half pair
    curve = [100 * (2 * s - 41) ** 2 for s in range(32)]
    assert window_result(curve)[:3] == (20, 128, 4 * 256 + 128)


def test_offset_truncates_toward_zero():
    curve = [1000] * 32
    curve[9], curve[10], curve[11] = 10, 0, 3
    assert subpixel_offset(curve, 10) == 68
    curve[9], curve[11] = 3, 10
    assert subpixel_offset(curve, 10) == -68


def test_flat_curve():
    minimum, offset, defocus, confidence = window_result([777] * 32)
    assert (minimum, offset, defocus, confidence) == (0, 0, -4096, 0)


def test_offset_zero_at_curve_ends():
    curve = list(range(32))
    assert window_result(curve)[:3] == (0, 0, -4096)
    curve = list(range(31, -1, -1))
    assert window_result(curve)[:3] == (31, 0, 15 * 256)


def test_confidence_hand_values():
    # sum 32 * 1000 - 1000 + 40 = 31040, avg 970, (970 - 40) >> 4 = 58
    curve = [1000] * 32
    curve[7] = 40
    assert window_result(curve)[3] == 58

    # saturates at 65535
    curve = [(1 << 24) - 1] * 32
    curve[3] = 0
    assert window_result(curve)[3] == 65535


def test_left_edge_repeats_first_sample():
    left = np.zeros((8, 1024), dtype=np.int64)
    right = np.zeros((8, 1024), dtype=np.int64)
    right[:, 0] = 10
    curve = sad_curves(left, right, [0])[0]

    # shift d <= 0 reads R[0] for the -d + 1 pairs with x + d <= 0
    expected = [80 * (17 - s) if s <= 16 else 0 for s in range(32)]
    assert list(curve) == expected


def test_right_edge_repeats_last_sample():
    left = np.zeros((8, 1024), dtype=np.int64)
    right = np.zeros((8, 1024), dtype=np.int64)
    right[:, 1023] = 10
    curve = sad_curves(left, right, [31])[0]
    expected = [80 * (s - 15) if s >= 16 else 0 for s in range(32)]
    assert list(curve) == expected


def test_result_word_round_trip():
    word = result_word(1234, -3000)
    assert word == (1234 << 16) | (0x10000 - 3000)
    assert split_result(word) == (1234, -3000)


def test_frame_results_layout():
    left, right = shifted_row(2)
    left = np.tile(left, (16, 1))
    right = np.tile(right, (16, 1))
    words = frame_results(left, right)
    assert len(words) == 512
    assert words[32 * 5 + 7] == words[7]
    assert split_result(int(words[7]))[1] // 256 in (1, 2)
