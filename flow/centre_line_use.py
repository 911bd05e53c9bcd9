#!/usr/bin/env python3
"""Vertical track use where the spine crosses the die's east-west centre line."""

import re
import sys

# Share of the tracks that the crossbar may use at the centre line
GUIDE_PCT = 70.0


def main(log_path, guides_path):
    die = None
    dbu = None
    blocks = []
    pitch = {}
    with open(log_path) as log:
        for line in log:
            if line.startswith("DBU "):
                dbu = float(line.split()[1])
            elif line.startswith("DIE "):
                die = [float(v) for v in line.split()[1:3]]
            elif line.startswith("BLOCK "):
                blocks.append([float(v) for v in line.split()[2:6]])
            elif line.startswith("PITCH "):
                name, value = line.split()[1:3]
                pitch[name] = float(value)
    if die is None or dbu is None or len(blocks) != 4 or set(pitch) != {"M3", "M5", "M7"}:
        print("FAIL: the route log lacks the die, the four partitions or the pitches")
        return 1

    # find the spine between the west and east partitions
    centre_y = die[1] / 2
    spine_left = max(box[2] for box in blocks if box[2] <= die[0] / 2 + 1)
    spine_right = min(box[0] for box in blocks if box[0] >= die[0] / 2 - 1)
    print(f"die {die[0]:.1f} x {die[1]:.1f} um, spine {spine_left:.1f} to {spine_right:.1f} um, "
          f"centre line at y = {centre_y:.1f} um")

    # count each net's vertical guides that cross the centre line in the spine
    crossing = {"M3": set(), "M5": set(), "M7": set()}
    net = None
    with open(guides_path) as guides:
        for line in guides:
            text = line.strip()
            if not text or text in "()":
                continue
            fields = text.split()
            if len(fields) == 1:
                net = fields[0]
                continue
            x1, y1, x2, y2 = (float(v) for v in fields[:4])
            layer = fields[4]
            if layer not in crossing:
                continue
            x1, y1, x2, y2 = x1 / dbu, y1 / dbu, x2 / dbu, y2 / dbu
            if y1 < centre_y < y2 and x2 > spine_left and x1 < spine_right:
                crossing[layer].add(net)

    failed = False
    width = spine_right - spine_left
    for layer in ("M3", "M5", "M7"):
        tracks = int(width / pitch[layer])
        used = len(crossing[layer])
        share = 100.0 * used / tracks
        # M3 is reported only: the cells' own wiring fills it
        if layer == "M3":
            verdict = "INFO"
        else:
            verdict = "PASS" if share <= GUIDE_PCT else "FAIL"
        failed |= verdict == "FAIL"
        print(f"{verdict} {layer}: {used} nets cross on {tracks} tracks, {share:.1f}% (guide {GUIDE_PCT:.0f}%)")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1], sys.argv[2]))
