"""Scene generator tests"""

import re
from pathlib import Path

import numpy as np

from model import scene
from model.measure import frame_results, split_result

DOCUMENT = Path(__file__).resolve().parents[2] / "doc" / "verification.rst"


def table_rows(caption):
    """Rows of the list-table with this caption in the verification document."""
    text = DOCUMENT.read_text()
    start = text.index(f".. list-table:: {caption}")
    block = text[start:].split("\n\n", 2)[1]
    rows = []
    for line in block.splitlines():
        if line.startswith("   * - "):
            rows.append([line[7:].strip()])
        elif line.startswith("     - "):
            rows[-1].append(line[7:].strip())
    return rows[1:]


def parse_flat(text):
    if text == "none":
        return None
    match = re.fullmatch(r"(\d+) to (\d+), (\d+) to (\d+)", text)
    return scene.FlatRegion(*(int(number) for number in match.groups()))


def test_scalar_and_array_formulas_agree():
    generator = np.random.default_rng(3)
    flat = scene.FlatRegion(2, 5, 0, 3)
    for seed in (1, 0xFFFFFFFF):
        left, right = scene.frame_samples(seed, flat)
        for _ in range(200):
            y = int(generator.integers(128))
            x = int(generator.integers(1024))
            assert left[y, x] == scene.left_sample(seed, y, x, flat)
            assert right[y, x] == scene.right_sample(seed, y, x, flat)


def test_disparity_range_and_split():
    values = [scene.disparity(7, r, c) for r in range(16) for c in range(32)]
    assert min(values) >= -2048 and max(values) <= 2047
    assert len(set(values)) > 400
    shift = -690
    assert (shift >> 8, shift & 0xFF) == (-3, 78)


def test_line_sums_match_the_document():
    rows = table_rows("Line sums")
    assert len(rows) == 3
    for seed, flat_text, *sums in rows:
        flat = parse_flat(flat_text)
        left, right = scene.frame_samples(int(seed), flat)
        for line, expected in zip((0, 40, 127), sums):
            total = int(left[line].sum() + right[line].sum()) & 0xFFFFFFFF
            assert total == int(expected, 16), f"seed {seed} line {line}"


def test_single_values_match_the_document():
    values = dict(table_rows("Single values for seed 1"))
    words = scene.frame_words(1)
    assert int(values["``mix(1)``"], 16) == scene.mix32(1)
    assert int(values["``T(0, 0)``"], 16) == scene.texture(1, 0, 0)
    assert int(values["``T(0, -8)``"], 16) == scene.texture(1, 0, -8)
    shift = scene.disparity(1, 0, 0)
    assert values["``d(0, 0)``, ``i``, ``f``"] == f"{shift}, {shift >> 8}, {shift & 0xFF}"
    left_right = [int(v, 16) for v in values["``L(0, 0)``, ``R(0, 0)``"].split(", ")]
    assert left_right == [scene.left_sample(1, 0, 0), scene.right_sample(1, 0, 0)]
    assert int(values["``tdata`` of line 0, beat 0"], 16) == words[0][0]
    assert int(values["``tdata`` of line 127, beat 255"], 16) == words[127][255]


def test_beat_layout():
    left, right = scene.frame_samples(9)
    word = scene.frame_words(9)[3][17]
    for pair in range(4):
        assert (word >> (32 * pair)) & 0xFFFF == left[3, 68 + pair]
        assert (word >> (32 * pair + 16)) & 0xFFFF == right[3, 68 + pair]


def test_windows_measure_their_disparity():
    # border pairs see the neighbour's shift, so allow half a pair
    seed = 1
    left, right = scene.frame_samples(seed)
    results = frame_results(left, right)
    close = 0
    for point in range(512):
        _, defocus = split_result(int(results[point]))
        if abs(defocus - scene.disparity(seed, point // 32, point % 32)) <= 128:
            close += 1
    assert close > 480


def test_flat_region_gives_zero_confidence():
    flat = scene.FlatRegion(4, 11, 11, 20)
    results = frame_results(*scene.frame_samples(52, flat))
    for row in range(16):
        for column in range(32):
            confidence, defocus = split_result(int(results[32 * row + column]))
            inside = 4 <= row <= 11 and 12 <= column <= 19
            if inside:
                assert (confidence, defocus) == (0, -4096)
            else:
                assert confidence > 0
