#!/usr/bin/env python3
"""Partition outline and utilization, die, notch and north-south channel of the top."""

import argparse
import os
import sys

from layout_facts import Check, cell_areas, load

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from check_floorplan import UTILIZATION_PCT, UTILIZATION_TOLERANCE_PCT, read_settings  # noqa: E402

CHANNEL_MAX_UM = 10.0
SITE_UM = 0.054
ROW_UM = 0.27


def size(box, dbu):
    return (box[2] - box[0]) / dbu, (box[3] - box[1]) / dbu


def partition(check, facts):
    dbu = facts["dbu"]
    width, height = size(facts["die"], dbu)
    core_width, core_height = size(facts["core"], dbu)
    core_area = core_width * core_height
    logic = cell_areas(facts)
    physical = cell_areas(facts, logic=False)
    cell_area = sum(area for _, _, area in logic)
    macro_area = sum(size(m["box"], dbu)[0] * size(m["box"], dbu)[1] for m in facts["macros"])
    used = 100.0 * (cell_area + macro_area) / core_area

    print(f"Partition outline {width:.3f} x {height:.3f} um, core {core_width:.3f} x {core_height:.3f} um "
          f"({core_area:.1f} um2)")
    print(f"Cells {sum(count for _, count, _ in logic)} with {cell_area:.1f} um2, "
          f"{len(facts['macros'])} macros with {macro_area:.1f} um2")
    print(f"Left out: {sum(count for _, count, _ in physical)} taps and fill with "
          f"{sum(area for _, _, area in physical):.1f} um2")
    check.expect(abs(used - UTILIZATION_PCT) <= UTILIZATION_TOLERANCE_PCT, "partition utilization",
                 f"(cells + macros) / core = {used:.1f}%, target {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f}")
    return width, height


def top(check, facts, settings, outline):
    dbu = facts["dbu"]
    die = facts["die"]
    die_width, die_height = size(die, dbu)
    print(f"Die {die_width:.3f} x {die_height:.3f} um")

    # Partition copies
    copies = {m["name"]: m for m in facts["macros"] if m["master"] == "pdaf_part"}
    check.expect(len(copies) == 4, "partition copies", ", ".join(f"{name} {m['orient']}" for name, m in sorted(copies.items())))
    if len(copies) != 4:
        return
    for name, copy in sorted(copies.items()):
        width, height = size(copy["box"], dbu)
        check.expect(abs(width - outline[0]) < 1e-3 and abs(height - outline[1]) < 1e-3, f"{name} outline",
                     f"{width:.3f} x {height:.3f} um at ({copy['box'][0] / dbu:.3f}, {copy['box'][1] / dbu:.3f})")

    # Sort the copies by side, then measure the spine and the channels
    middle_x, middle_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    side = {}
    for copy in copies.values():
        box = copy["box"]
        key = ("north" if box[1] + box[3] > 2 * middle_y else "south", "west" if box[0] + box[2] < 2 * middle_x else "east")
        side[key] = box
    check.expect(len(side) == 4, "one copy at each corner")
    if len(side) != 4:
        return
    spine = [(side[(row, "east")][0] - side[(row, "west")][2]) / dbu for row in ("north", "south")]
    print(f"Spine {min(spine):.3f} um wide between the copies")
    channels = [(side[("north", column)][1] - side[("south", column)][3]) / dbu for column in ("west", "east")]
    check.expect(0 < min(channels) and max(channels) <= CHANNEL_MAX_UM, "north-south channel",
                 f"west {channels[0]:.3f} um, east {channels[1]:.3f} um, at most {CHANNEL_MAX_UM:.0f} um")

    # Notch: the placement blockage on the south edge
    notches = [box for box in facts["blockages"] if box[1] == die[1]]
    check.expect(len(notches) == 1, "notch found", f"{len(notches)} blockages on the south edge")
    if len(notches) != 1:
        return
    notch = notches[0]
    width, depth = size(notch, dbu)
    offset = ((notch[0] + notch[2]) / 2 - middle_x) / dbu
    layers = sorted({o["layer"] for o in facts["obstructions"] if o["box"] == notch})
    print(f"Notch {width:.3f} x {depth:.3f} um, from x = {notch[0] / dbu:.3f} to {notch[2] / dbu:.3f} um, "
          f"{offset:+.3f} um off the die's centre line, blocked on {len(layers)} layers")
    planned_width, planned_depth = float(settings["NOTCH_WIDTH"]), float(settings["NOTCH_DEPTH"])
    check.expect(abs(width - planned_width) <= SITE_UM and planned_depth <= depth < planned_depth + ROW_UM
                 and abs(offset) <= SITE_UM, "notch size and place",
                 f"planned {planned_width:g} x {planned_depth:g} um, centred on the south edge")
    routing = {f"M{index}" for index in range(1, 10)}
    check.expect(routing <= set(layers), "notch blocked on every metal", " ".join(sorted(routing - set(layers))))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", required=True, help="the partition's database, or facts written before (.json)")
    parser.add_argument("--top", required=True, help="the top's database, or facts written before (.json)")
    parser.add_argument("--top-settings", default="flow/pdaf_top/config.mk")
    parser.add_argument("--keep", help="folder for the facts read from the databases")
    options = parser.parse_args()

    keep = options.keep and os.path.join(options.keep, "{}.json")
    part = load(options.part, keep and keep.format("pdaf_part"))
    facts = load(options.top, keep and keep.format("pdaf_top"))
    check = Check()
    outline = partition(check, part)
    top(check, facts, read_settings(options.top_settings), outline)
    print(f"{check.failures} failures" if check.failures else "outline, utilization and channel targets met")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
