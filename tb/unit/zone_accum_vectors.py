#!/usr/bin/env python3
"""Zone sum vectors from the reference model"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import kalman  # noqa: E402
from model.measure import result_word, split_result  # noqa: E402

POINTS = 512
NOT_ABANDONED = 16
BEFORE_ROW_0 = 31


def mask_words(rng, kind):
    if kind == "default":
        return [0x000FF000 if 4 <= r <= 11 else 0 for r in range(16)]
    if kind == "all":
        return [0xFFFFFFFF] * 16
    if kind == "none":
        return [0] * 16
    if kind == "dense":
        return [rng.getrandbits(32) for _ in range(16)]
    words = [0] * 16
    for _ in range(rng.randint(1, 64)):
        point = rng.randrange(POINTS)
        words[point // 32] |= 1 << (point % 32)
    return words


def results(rng, kind):
    if kind == "extreme":
        return [result_word(65535, rng.choice((-32768, 32767))) for _ in range(POINTS)]
    words = []
    for _ in range(POINTS):
        conf = rng.choice((0, 65535, rng.getrandbits(16), rng.getrandbits(rng.randint(1, 16))))
        defocus = rng.choice((-32768, 32767, rng.randint(-32768, 32767), rng.randint(-512, 512)))
        words.append(result_word(conf, defocus))
    return words


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--frames", type=int, default=40)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    number = rng.randint(0, 3)
    lines = ["frames {}".format(args.frames)]
    for index in range(args.frames):
        number += 1
        mask_kind = rng.choice(("default", "sparse", "sparse", "dense", "all", "none"))
        result_kind = "extreme" if mask_kind == "all" and rng.random() < 0.5 else "random"
        mask = mask_words(rng, mask_kind)
        words = results(rng, result_kind)

        # Abandon some frames in mid-row or before their first row, often in
        # row 0 while the frame before still sends. Row 15 is closed before its
        # last result, since it ends only with its frame.
        abandon_row = NOT_ABANDONED
        abandon_at = 0
        if index > 0 and rng.random() < 0.25:
            abandon_row = rng.choice((BEFORE_ROW_0, 0, rng.randrange(16)))
            abandon_at = rng.randint(0, 31 if abandon_row == 15 else 32)

        selected = [bool(mask[p // 32] >> (p % 32) & 1) for p in range(POINTS)]
        num, den, _ = kalman.zone_sum([split_result(w) for w in words], selected)
        lines.append("{} {} {} {:011x} {:07x}".format(number % 4, abandon_row, abandon_at,
                                                       num & ((1 << 41) - 1), den))
        lines.append(" ".join("{:08x}".format(w) for w in mask))
        for row in range(16):
            lines.append(" ".join("{:08x}".format(w) for w in words[32 * row:32 * row + 32]))

    Path(args.output).write_text("\n".join(lines) + "\n")
    print("zone_accum_vectors: {} frames in {}".format(args.frames, args.output))


if __name__ == "__main__":
    main()
