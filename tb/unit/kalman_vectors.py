#!/usr/bin/env python3
"""Kalman filter vectors from the reference model"""

import argparse
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import kalman  # noqa: E402
from model.kalman import FilterSettings, FilterState  # noqa: E402
from model.pdaf_model import FILTER_REGISTERS, STAGED_DEFAULTS  # noqa: E402

INT32_MIN = -(1 << 31)
INT32_MAX = (1 << 31) - 1
DEN_MAX = (1 << 25) - 1
EXTREMES = (0, 1, -1, INT32_MAX, INT32_MIN, INT32_MAX - 1, INT32_MIN + 1)


def hex_field(value, bits):
    return format(value & ((1 << bits) - 1), "0{}x".format((bits + 3) // 4))


def wide_value(rng):
    """A signed 32-bit value spread over all magnitudes, extremes included."""
    if rng.random() < 0.1:
        return rng.choice(EXTREMES)
    value = rng.getrandbits(rng.randint(0, 31))
    return -value if rng.random() < 0.5 else value


def default_settings(_):
    return FilterSettings(*(STAGED_DEFAULTS[address] for address in FILTER_REGISTERS))


def typical_settings(rng):
    return FilterSettings(
        gain=rng.randint(1 << 12, 1 << 20),
        q0=rng.randint(0, 1 << 12),
        q1=rng.randint(0, 1 << 12),
        q2=rng.randint(0, 1 << 12),
        r=rng.randint(1 << 14, 1 << 22),
        p0=rng.randint(1 << 16, 1 << 24),
    )


def wild_settings(rng):
    return FilterSettings(*(wide_value(rng) for _ in range(6)))


def zone(rng, kind):
    """N and D for one frame; kind picks D = 0, extremes or a random zone."""
    if kind == "empty":
        return 0, 0
    if kind == "extreme":
        den = rng.choice((1, DEN_MAX, rng.randint(1, DEN_MAX)))
        defocus = rng.choice((-32768, 32767, 0, -1, 1))
        return defocus * den, den
    den = rng.randint(1, DEN_MAX) >> rng.randint(0, 24)
    den = max(den, 1)
    num = rng.randint(-32768 * den, 32767 * den)
    return num, den


def sequence(rng, frames, settings_of, lines):
    """One run from a core reset, as lines for the bench."""
    state = FilterState()
    number = rng.randint(0, 3)
    copies = [settings_of(rng), settings_of(rng)]
    for index in range(frames):
        number = (number + 1) % 4
        if rng.random() < 0.3:
            copies[number % 2] = settings_of(rng)
        settings = copies[number % 2]
        kind = rng.choices(("random", "empty", "extreme"), (8, 1, 1))[0]
        num, den = zone(rng, kind)
        zone_defocus = None if den == 0 else kalman.truncating_divide(num, den)
        output = kalman.filter_step(state, settings, zone_defocus)
        state = output.state
        zone_bits = 0 if zone_defocus is None else zone_defocus & 0xFFFF
        zone_last = zone_bits | (1 << 31 if output.measured else 0)
        hold = 1 if rng.random() < 0.15 else 0
        fields = [
            "1" if index == 0 else "0",
            str(number),
            str(hold),
            hex_field(num, 41),
            hex_field(den, 25),
        ]
        fields += [hex_field(getattr(copies[copy], name), 32)
                   for copy in (0, 1)
                   for name in ("gain", "q0", "q1", "q2", "r", "p0")]
        fields += [hex_field(output.target, 32), hex_field(zone_last, 32),
                   "1" if output.measured else "0"]
        fields += [hex_field(getattr(state, name), 32)
                   for name in ("x0", "x1", "x2", "p00", "p01", "p02", "p11", "p12", "p22", "t")]
        fields.append(str(state.init))
        lines.append(" ".join(fields))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--runs", type=int, default=60)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    lines = []

    # Start with default settings, then typical and wild ones
    sequence(rng, 12, default_settings, lines)
    for run in range(args.runs):
        settings_of = typical_settings if run % 2 == 0 else wild_settings
        sequence(rng, rng.randint(4, 24), settings_of, lines)

    Path(args.output).write_text("\n".join(lines) + "\n")
    print("kalman_vectors: {} frames in {}".format(len(lines), args.output))


if __name__ == "__main__":
    main()
