"""Bank placement and lane schedule checks"""

from model.placement import (LANES, ROW_LINES, ROW_STEPS, WORDS, bank_address, bank_offset,
                             bank_partition, gate_word, global_point, lane_fetch, last_read_step,
                             local_bank, point_place, release_step, set_bank, step_fields)


def test_every_word_has_its_own_place():
    places = {(set_bank(w), bank_address(y, w)) for y in range(8) for w in range(WORDS)}
    assert len(places) == 8 * WORDS
    assert all(0 <= address < 256 for _, address in places)

    # the two sets use separate macros in every partition
    macros = {(bank_partition(b), local_bank(b, s)) for b in range(8) for s in range(2)}
    assert len(macros) == 16


def test_lane_banks_follow_the_word_offset():
    for lane in range(LANES):
        for step in range(ROW_STEPS):
            word, fetched, bank, _ = lane_fetch(lane, step)
            if fetched:
                assert bank == (lane + bank_offset(step % 16)) % 8


def test_lanes_meet_eight_different_banks_at_every_step():
    for step in range(ROW_STEPS):
        banks = [lane_fetch(lane, step)[2] for lane in range(LANES)]
        fetched = [bank for bank in banks if bank is not None]
        assert len(set(fetched)) == len(fetched), f"step {step}: banks {banks}"


def test_a_partition_gets_at_most_two_of_four_written_words():
    # two rows of full lines, so line and row boundaries are crossed
    partitions = [bank_partition(set_bank(w)) for _ in range(16) for w in range(WORDS)]
    worst = max(max(partitions[k:k + 4].count(p) for p in range(4))
                for k in range(len(partitions) - 3))
    assert worst <= 2


def test_short_lines_can_crowd_one_partition():
    # Lines cut after two beats write words 0 and 1 again and again, and both
    # lie in partition 0, so the two-in-four rule needs full lines.
    partitions = [bank_partition(set_bank(w)) for _ in range(4) for w in range(2)]
    worst = max(partitions[k:k + 4].count(0) for k in range(len(partitions) - 3))
    assert worst == 4


def test_gate_word_is_the_largest_fetched_word():
    # Lane 7 fetches 64n + 52 + j, except past the line end in window 3,
    # where the gate waits for word 255 and the largest fetch is 236 + j.
    past_end = []
    for step in range(ROW_STEPS):
        fetched = [lane_fetch(lane, step)[0] for lane in range(LANES)]
        fetched = [word for word in fetched if 0 <= word < WORDS]
        if gate_word(step) != max(fetched):
            window, _, word_index = step_fields(step)
            assert gate_word(step) == WORDS - 1
            assert max(fetched) == 236 + word_index
            past_end.append((window, word_index))
    assert sorted(set(past_end)) == [(3, 12), (3, 13), (3, 14), (3, 15)]
    assert len(past_end) == 32


def test_gate_word_covers_every_fetched_word():
    for step in range(ROW_STEPS):
        fetched = [lane_fetch(lane, step)[0] for lane in range(LANES)]
        largest = max(word for word in fetched if 0 <= word < WORDS)
        assert largest <= gate_word(step) <= largest + 7


def test_point_mapping_round_trip():
    seen = set()
    for point in range(512):
        partition, lane, window, local = point_place(point)
        assert global_point(partition, local) == point
        assert partition * 2 + lane == (point % 32) % 8
        assert window == (point % 32) // 8
        seen.add((partition, local))
    assert len(seen) == 512
    assert {local for _, local in seen} == set(range(128))


def test_a_line_is_freed_two_steps_after_its_last_read():
    for line in range(ROW_LINES):
        reads = [step for step in range(ROW_STEPS) for lane in range(LANES)
                 if step_fields(step)[1] == line and lane_fetch(lane, step)[1]]
        assert max(reads) == last_read_step(line) == 384 + 16 * line + 15
    assert [release_step(line) for line in range(ROW_LINES)] == [401, 417, 433, 449, 465, 481, 497, 511]
