"""Stream-level model tests"""

from functools import lru_cache

import numpy as np

from model import scene
from model.kalman import FilterState, filter_step, zone_sum
from model.measure import frame_results, split_result
from model.pdaf_model import (ABANDONED, LENS_DROP, LINE_ERR, NO_MEAS, OVERRUN, REG_CTRL,
                              REG_FRAME_COUNT, REG_HIST, REG_HIST_SLOT, REG_KF_R, REG_LENS_LAST, REG_STATUS,
                              REG_ZONE_MASK, SET_FREE_LATENCY, STAGED_DEFAULTS, AxilReset, Beat,
                              CoreReset, Idle, LensReady, PdafModel, RegRead, RegWrite, Settings,
                              StallCount, frame_items)
from model.placement import ROW_LINES

DEFAULT = Settings.from_registers(STAGED_DEFAULTS)


@lru_cache(maxsize=None)
def words(seed, flat=None):
    return scene.frame_words(seed, flat)


@lru_cache(maxsize=None)
def expected_results(seed, flat=None):
    return frame_results(*scene.frame_samples(seed, flat))


def beats(seed, lines=128, flat=None):
    return frame_items(words(seed, flat)[:lines])


def run(items):
    return PdafModel().run(items).finish()


def zone_of(results, settings):
    pairs = [split_result(int(word)) for word in results]
    return zone_sum(pairs, settings.mask())


def chain(frames):
    """Targets of consecutive frames from (results, settings) pairs."""
    state = FilterState()
    targets = []
    for results, settings in frames:
        output = filter_step(state, settings.filter, zone_of(results, settings)[2])
        state = output.state
        targets.append(output.target & 0xFFFFFFFF)
    return targets


def test_one_frame_end_to_end():
    model = run(beats(1) + [Idle(5000), RegRead(REG_FRAME_COUNT), RegRead(REG_LENS_LAST)])
    frame = model.frames[0]
    assert np.array_equal(frame.results, expected_results(1))
    assert frame.zone == zone_of(expected_results(1), DEFAULT)
    (target,) = chain([(expected_results(1), DEFAULT)])
    assert model.lens_targets == [(1, target, frame.target_time)]
    assert frame.end < frame.target_time <= frame.end + 4096
    assert model.reads == [(REG_FRAME_COUNT, 1), (REG_LENS_LAST, target)]
    assert model.status() == (0, 0)
    assert model.stall_cycles == 0
    assert not model.warnings


def test_history_slot_is_frame_count_mod_4():
    seeds = [21, 22, 23, 24, 25]
    model = run([item for seed in seeds for item in beats(seed)])
    assert [frame.number for frame in model.frames] == [1, 2, 3, 4, 5]
    for number, seed in zip([2, 3, 4, 5], seeds[1:]):
        assert np.array_equal(model.history[number % 4], expected_results(seed))
    assert len(model.lens_targets) == 5


def test_settings_follow_their_frame():
    # zone rows 2 and 3 and a larger KF_R, applied during frame 1's stream
    mask = {REG_ZONE_MASK + 4 * k: (0xFFFFFFFF if k in (2, 3) else 0) for k in range(16)}
    writes = [RegWrite(address, value) for address, value in mask.items()]
    writes += [RegWrite(REG_KF_R, 0x00400000), RegWrite(REG_CTRL, 1)]
    first = beats(31)
    items = first[:20000] + writes + [RegRead(REG_CTRL)] + first[20000:] + beats(32)
    items += [RegRead(REG_CTRL)]
    model = run(items)

    changed = dict(STAGED_DEFAULTS)
    changed.update(mask)
    changed[REG_KF_R] = 0x00400000
    changed = Settings.from_registers(changed)
    assert model.frames[0].settings == DEFAULT
    assert model.frames[1].settings == changed
    assert model.frames[1].zone == zone_of(expected_results(32), changed)
    targets = chain([(expected_results(31), DEFAULT), (expected_results(32), changed)])
    assert [value for _, value, _ in model.lens_targets] == targets
    assert model.reads == [(REG_CTRL, 1), (REG_CTRL, 0)]


def test_staging_without_apply_changes_nothing():
    items = beats(33) + [RegWrite(REG_KF_R, 0x00010000)] + beats(34)
    model = run(items)
    assert model.frames[1].settings == DEFAULT


def test_core_reset_reloads_the_applied_copy():
    custom = dict(STAGED_DEFAULTS)
    custom[REG_KF_R] = 0x00008000
    custom[REG_ZONE_MASK] = 0x0000FFFF
    writes = [RegWrite(REG_KF_R, 0x00008000), RegWrite(REG_ZONE_MASK, 0x0000FFFF),
              RegWrite(REG_CTRL, 1)]
    stray = [Beat(0x1234)]
    items = stray + writes + beats(35) + [Idle(6000), CoreReset(40)] + beats(36)
    items += [RegRead(REG_FRAME_COUNT), RegRead(REG_STATUS)]
    model = run(items)
    custom = Settings.from_registers(custom)
    assert [frame.settings for frame in model.frames] == [custom, custom]
    assert [frame.number for frame in model.frames] == [1, 1]

    # the filter starts again, so the second target is a first measurement
    targets = chain([(expected_results(35), custom)]) + chain([(expected_results(36), custom)])
    assert [value for _, value, _ in model.lens_targets] == targets
    assert model.reads == [(REG_FRAME_COUNT, 1), (REG_STATUS, LINE_ERR)]


def test_core_reset_mid_frame_loses_that_frame():
    items = beats(37) + beats(38)[:9000] + [CoreReset(40)] + beats(39)
    model = run(items)
    assert [frame.lost for frame in model.frames] == [False, True, False]
    assert [number for number, _, _ in model.lens_targets] == [1, 1]
    assert np.array_equal(model.history[1], expected_results(39))


def test_axil_reset_restores_defaults_at_next_frame():
    writes = [RegWrite(REG_KF_R, 0x00008000), RegWrite(REG_CTRL, 1)]
    first = beats(41)
    items = writes + first[:100] + [Beat(0, last=True)] + first[100:]
    items += [RegRead(REG_STATUS), AxilReset(), RegRead(REG_STATUS), RegRead(REG_CTRL),
              RegRead(REG_KF_R)]
    items += beats(42)
    model = run(items)
    assert model.frames[0].settings.filter.r == 0x00008000
    assert model.frames[1].settings == DEFAULT
    assert model.reads == [(REG_STATUS, LINE_ERR), (REG_STATUS, 0), (REG_CTRL, 1),
                           (REG_KF_R, STAGED_DEFAULTS[REG_KF_R])]


def test_abandoned_frame_gives_no_target():
    items = beats(43, lines=72) + beats(44) + [RegRead(REG_FRAME_COUNT)]
    model = run(items)
    abandoned, full = model.frames
    assert abandoned.abandoned and abandoned.target is None
    assert [number for number, _, _ in model.lens_targets] == [2]
    assert model.lens_targets[0][1] == chain([(expected_results(44), DEFAULT)])[0]
    assert model.status()[0] == ABANDONED
    assert np.array_equal(model.history[1][:256], expected_results(43)[:256])
    assert np.array_equal(full.results, expected_results(44))


def test_short_line_leaves_stale_words():
    # line 16 (row 2, line 0) ends after 100 beats; words 100 to 255 keep row 0's line 0
    short = words(46)
    items = beats(45)
    for line, line_words in enumerate(short):
        length = 100 if line == 16 else 256
        for index in range(length):
            items.append(Beat(line_words[index], user=line == 0 and index == 0,
                              last=index == length - 1))
    model = run(items)

    left, right = scene.frame_samples(46)
    left[16, 400:] = left[0, 400:]
    right[16, 400:] = right[0, 400:]
    assert np.array_equal(model.frames[1].results, frame_results(left, right))
    assert model.status()[0] == LINE_ERR


def test_long_line_extra_beats_are_dropped():
    items = []
    for line, line_words in enumerate(words(47)):
        for index, word in enumerate(line_words):
            items.append(Beat(word, user=line == 0 and index == 0))
        if line == 40:
            items += [Beat(0xFFFF), Beat(0xFFFF), Beat(0xDEAD)]
        items[-1].last = True
    model = run(items)
    assert np.array_equal(model.frames[0].results, expected_results(47))
    assert model.status()[0] == LINE_ERR
    assert len(model.lens_targets) == 1


def test_stray_beats_set_line_err():
    model = run([Beat(1), Beat(2, last=True)])
    assert model.status()[0] == LINE_ERR
    assert model.frames == []
    model = run(beats(48) + [Beat(5, last=True)])
    assert model.status()[0] == LINE_ERR
    model = run(beats(48))
    assert model.status()[0] == 0


def test_status_clears_on_write_one():
    items = [Beat(1)] + [RegWrite(REG_STATUS, LINE_ERR), RegRead(REG_STATUS)]
    model = run(items)
    assert model.reads == [(REG_STATUS, 0)]


def test_lens_target_not_taken_drops_the_next():
    items = [LensReady(False)] + beats(49) + beats(50) + [Idle(8000), RegRead(REG_LENS_LAST),
                                                          LensReady(True)]
    model = run(items)
    first, second = model.frames
    assert second.target is not None
    assert model.lens_targets == [(1, first.target & 0xFFFFFFFF, model.lens_targets[0][2])]
    assert model.reads == [(REG_LENS_LAST, second.target & 0xFFFFFFFF)]
    assert model.status()[0] == LENS_DROP
    assert second.delivered is False


def test_flat_zone_has_no_measurement():
    flat = scene.FlatRegion(4, 11, 11, 20)
    model = run(beats(51) + beats(52, flat=flat))
    first, second = model.frames
    assert second.zone[1] == 0 and second.zone[2] is None
    assert not second.measured
    assert model.status()[0] == NO_MEAS
    assert len(model.lens_targets) == 2
    assert second.zone_last == 0


def test_write_strobes_merge_bytes():
    # KF_R resets to 0x00040000, so byte 2 must survive a write of bytes 0 and 1
    items = [RegWrite(REG_KF_R, 0x11223344, strobe=0b0011), RegRead(REG_KF_R),
             RegWrite(REG_CTRL, 0x100, strobe=0b0010), RegRead(REG_CTRL)]
    model = run(items)
    assert model.reads == [(REG_KF_R, 0x00043344), (REG_CTRL, 1)]


def test_dropped_row_gives_its_set_to_the_new_frame():
    # Row 3 of the first frame (set 1) is cut after five lines before the lanes
    # reach it, so it is dropped and row 0 of the next frame goes to set 1. A
    # short line 0 there then keeps the dropped row's line 0 (frame line 24).
    items = beats(61, lines=29)
    second = words(62)
    for line, line_words in enumerate(second):
        length = 100 if line == 0 else 256
        for index in range(length):
            items.append(Beat(line_words[index], user=line == 0 and index == 0,
                              last=index == length - 1))
    model = run(items)
    assert not model.warnings

    first_left, first_right = scene.frame_samples(61)
    left, right = scene.frame_samples(62)
    left[0, 400:] = first_left[24, 400:]
    right[0, 400:] = first_right[24, 400:]
    assert np.array_equal(model.frames[1].results, frame_results(left, right))


def test_history_read_near_its_update_is_unknown():
    # point 0 is the first window of row 0, which ends near line 7, word 67
    first = beats(63)
    items = [RegWrite(REG_HIST_SLOT, 1)] + first[:2000] + [RegRead(REG_HIST)]
    items += first[2000:] + [Idle(6000), RegRead(REG_HIST)]
    model = run(items)
    assert model.reads == [(REG_HIST, None), (REG_HIST, int(expected_results(63)[0]))]


def short_beats(seed, length, lines=128):
    """A frame whose every line ends after length beats."""
    items = []
    for line, line_words in enumerate(words(seed)[:lines]):
        for index in range(length):
            items.append(Beat(line_words[index], user=line == 0 and index == 0,
                              last=index == length - 1))
    return items


def check_line_release(model, frames):
    """Every line of a set starts when the lanes free it, or at its offer if that is later.

    Returns the rows in order and the cycles that each line of each row waited.
    """
    rows = [row for frame in frames for row in frame.rows]
    waits = [[0] * ROW_LINES for _ in rows]
    for index in range(2, len(rows)):
        row = rows[index]
        owner = rows[index - 2]
        assert owner.strip_set == row.strip_set
        for line in range(ROW_LINES):
            previous = row.times[line - 1][-1] if line else rows[index - 1].times[ROW_LINES - 1][-1]
            free = owner.step_times[min(384 + 16 * line + 17, 511)] + SET_FREE_LATENCY
            start = row.times[line][0]
            assert start == max(previous + 1, free), f"row {index} line {line}"
            waits[index][line] = start - previous - 1
    assert sum(map(sum, waits)) == model.stall_cycles
    return rows, waits


def test_set_is_released_line_by_line():
    # Lines of 200 beats let the writer lap the lanes. Words 200 to 255 keep
    # the last full frame's row in the same set, and the last window of a row
    # must still see its own lines while the next row in its set is written.
    length = 200
    model = run(beats(71) + short_beats(72, length))
    assert model.status()[0] & OVERRUN
    assert model.stall_cycles > 0 and model.hold_cycles == 0

    rows, _ = check_line_release(model, model.frames)
    assert any(row.times[0][0] < owner.finish for owner, row in zip(rows, rows[2:]))

    first_left, first_right = scene.frame_samples(71)
    left, right = scene.frame_samples(72)
    for line in range(128):
        row, y = divmod(line, ROW_LINES)
        stale = ROW_LINES * (14 + row % 2) + y
        left[line, 4 * length:] = first_left[stale, 4 * length:]
        right[line, 4 * length:] = first_right[stale, 4 * length:]
    assert np.array_equal(model.frames[1].results, frame_results(left, right))


def test_short_lines_wait_at_every_line():
    # 20-beat lines: the lanes free a line every 64 cycles, so every line waits
    model = run(beats(73) + short_beats(74, 20))
    _, waits = check_line_release(model, model.frames)
    assert min(min(row_waits) for row_waits in waits[18:]) > 0
    assert model.status()[0] == OVERRUN | LINE_ERR
    assert model.hold_cycles == 0


def two_lines(seed, first_length, idle=0):
    """A frame whose line 0 ends after first_length beats."""
    items = short_beats(seed, first_length, lines=1) + frame_items(words(seed)[1:], first=False)
    items[first_length].idle = idle
    return items


def test_third_word_for_a_partition_waits():
    # Words 22 and 23 go to partition 0, as do words 0 and 1 of the next line
    model = run(two_lines(75, 24))
    row = model.frames[0].rows[0]
    assert model.hold_cycles == 2 and model.stall_cycles == 2
    assert row.times[1][0] - row.times[0][23] == 3
    assert row.times[1][1] - row.times[1][0] == 1
    assert model.status()[0] == LINE_ERR

    # after words 8 (partition 0) and 9 (partition 1) the second word of the line waits
    model = run(two_lines(75, 10))
    row = model.frames[0].rows[0]
    assert model.hold_cycles == 1
    assert row.times[1][0] - row.times[0][9] == 1
    assert row.times[1][1] - row.times[1][0] == 2

    # a pause before the next line counts toward the four cycles
    assert run(two_lines(75, 24, idle=1)).hold_cycles == 1
    assert run(two_lines(75, 24, idle=2)).hold_cycles == 0
    assert run(beats(75)).hold_cycles == 0


def test_mid_line_frame_start_waits_for_its_partition():
    cut = beats(76, lines=4)[:3 * 256 + 24]
    model = run(cut + beats(77))
    assert model.hold_cycles == 2 and model.stall_cycles == 2
    assert model.status()[0] == ABANDONED
    assert np.array_equal(model.frames[1].results, expected_results(77))


def test_frame_start_at_every_line_of_a_row():
    # After two full frames the lanes read row 0 of each cut frame until line
    # 13 and row 1 from line 14 on. Pauses in the full frame after the line-14
    # cut let them catch up, so the line-15 cut also finds row 1 begun.
    items = beats(78) + beats(79) + [StallCount()]
    full_seeds = [78, 79]
    for line in range(8, 16):
        items += beats(72 + line, lines=line)
        full = beats(82 + line)
        if line == 14:
            for beat in full[256::256]:
                beat.idle = 4
        items += full + [StallCount()]
        full_seeds.append(82 + line)
    model = run(items)

    assert not model.warnings
    assert model.stall_counts == [0] * 9
    assert model.status()[0] == ABANDONED
    cut = [frame for frame in model.frames if frame.abandoned]
    assert [frame.number for frame in cut] == [3, 5, 7, 9, 11, 13, 15, 17]
    for line, frame in zip(range(8, 16), cut):
        first = frame.rows[0]
        second = frame.rows[1] if len(frame.rows) > 1 else None
        if line < 14:
            assert first.closed is not None and first.finish is not None
            assert second is None if line == 8 else second.next_step == 0
        else:
            assert first.closed is None and second.closed is not None
            assert second.finish is not None
    targets = chain([(expected_results(seed), DEFAULT) for seed in full_seeds])
    assert [value for _, value, _ in model.lens_targets] == targets
