#!/usr/bin/env python3
"""Partition floorplan and scan check."""

import argparse
import json
import os
import re
import subprocess
import sys
import tempfile

# Targets of the partition (north-west copy, R0)
UTILIZATION_PCT = 54.0
UTILIZATION_TOLERANCE_PCT = 3.0
PIN_EDGE = "east"
PIN_HALF = "south"
PIN_LAYERS = {"M4", "M6"}
POWER_PIN_LAYER = "M6"
ROUTING_LAYERS = ("M1", "M6")
STRIP_BANK = ("fakeram_256x128", ["MY", "R0", "MY", "R0"])
HISTORY_BANK = ("fakeram7_128x64", ["MY", "R0"])
SCAN_CHAINS = 4

FLOW = os.path.dirname(os.path.abspath(__file__))


def read_settings(path):
    """Plain 'export NAME = value' lines of a flow settings file."""
    settings = {}
    with open(path) as text:
        joined = text.read().replace("\\\n", " ")
    for line in joined.splitlines():
        found = re.match(r"\s*(?:export\s+)?(\w+)\s*[:?]?=\s*(.*?)\s*$", line)
        if found:
            settings[found.group(1)] = " ".join(found.group(2).split())
    return settings


def dump(odb):
    with tempfile.TemporaryDirectory() as folder:
        target = os.path.join(folder, "floorplan.json")
        environment = dict(os.environ, DUMP_ODB=odb, DUMP_JSON=target)
        subprocess.run(["openroad", "-no_splash", "-exit", os.path.join(FLOW, "scripts", "floorplan_dump.tcl")],
                       env=environment, check=True, stdout=subprocess.DEVNULL)
        with open(target) as facts:
            return json.load(facts)


def layer_number(name):
    return int(name[1:]) if re.fullmatch(r"M\d", name or "") else None


class Check:
    def __init__(self):
        self.failures = 0

    def expect(self, passed, label, detail=""):
        print(f"{'PASS' if passed else 'FAIL'} {label}{': ' + detail if detail else ''}")
        if not passed:
            self.failures += 1


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def check_settings(check, settings):
    low, high = settings.get("MIN_ROUTING_LAYER"), settings.get("MAX_ROUTING_LAYER")
    check.expect(high == ROUTING_LAYERS[1] and layer_number(low) in (1, 2),
                 "routing layers", f"{low} to {high} set, M1 to M6 planned (M1 for cell pins and rails)")
    check.expect(set(settings.get("PIN_LAYERS", "").split()) == PIN_LAYERS,
                 "pin layers in the settings", settings.get("PIN_LAYERS", "unset"))
    check.expect(settings.get("POWER_PIN_LAYER") == POWER_PIN_LAYER,
                 "supply pin layer in the settings", settings.get("POWER_PIN_LAYER", "unset"))
    outline = float(settings.get("PART_OUTLINE", "0"))
    periods = (outline - 0.024) / 0.192
    check.expect(outline > 0 and abs(periods - round(periods)) < 1e-6, "outline setting on the track period",
                 settings.get("PART_OUTLINE", "unset"))
    check.expect(float(settings.get("CORE_UTILIZATION", "0")) == UTILIZATION_PCT,
                 "utilization setting", settings.get("CORE_UTILIZATION", "unset"))
    check.expect(settings.get("SCAN_CHAINS") == str(SCAN_CHAINS),
                 "scan chains in the settings", settings.get("SCAN_CHAINS", "unset"))
    check.expect(settings.get("STRIP_BANK_ORIENTS", "").split() == STRIP_BANK[1]
                 and settings.get("HISTORY_BANK_ORIENTS", "").split() == HISTORY_BANK[1],
                 "bank orientations in the settings")


def check_utilization(check, facts):
    core = facts["core"]
    dbu2 = facts["dbu"] ** 2
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu2
    macro_area = sum((m["box"][2] - m["box"][0]) * (m["box"][3] - m["box"][1]) for m in facts["macros"]) / dbu2
    used = 100.0 * (facts["cell_area"] / dbu2 + macro_area) / core_area
    ceiling = UTILIZATION_PCT + UTILIZATION_TOLERANCE_PCT
    check.expect(used <= ceiling, "utilization before the clock tree",
                 f"{used:.1f}% of {core_area:.0f} um2, at most {ceiling:.0f}; "
                 f"the routed partition is held to {UTILIZATION_PCT:.0f} +- {UTILIZATION_TOLERANCE_PCT:.0f} by make utilization")


def check_keepouts(check, facts, halo_um):
    halo = round(halo_um * facts["dbu"]) - 1
    check.expect(halo > 0, "macro halo setting", f"{halo_um} um")
    for macro in facts["macros"]:
        box = macro["box"]
        grown = [box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo]
        crowded = [row for row in facts["rows"] if overlaps(row, grown)]
        check.expect(not crowded, f"keep-out around {macro['name']}",
                     f"{len(crowded)} rows within {halo_um} um" if crowded else "")


def check_macros(check, facts):
    core = facts["core"]
    for master, orients in (STRIP_BANK, HISTORY_BANK):
        found = sorted((m for m in facts["macros"] if m["master"] == master), key=lambda m: natural(m["name"]))
        check.expect([m["orient"] for m in found] == orients, f"{master} orientations",
                     " ".join(m["orient"] for m in found) + f", planned {' '.join(orients)}")
    strips = [m for m in facts["macros"] if m["master"] == STRIP_BANK[0]]
    check.expect(strips and all(0 <= core[3] - m["box"][3] < 0.048 * facts["dbu"] for m in strips),
                 "strip banks on the outer (north) edge")
    for macro in facts["macros"]:
        box = macro["box"]
        inside = core[0] <= box[0] and core[1] <= box[1] and box[2] <= core[2] and box[3] <= core[3]
        check.expect(inside and macro["status"] in ("FIRM", "LOCKED"), f"{macro['name']} fixed inside the core")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_pins(check, facts):
    die = facts["die"]
    middle = (die[1] + die[3]) / 2
    for pin in facts["pins"]:
        if not pin["shapes"]:
            check.expect(False, f"pin {pin['name']} placed")
            continue
        if pin["use"] in ("POWER", "GROUND"):
            layers = {shape["layer"] for shape in pin["shapes"]}
            check.expect(layers == {POWER_PIN_LAYER}, f"supply pin {pin['name']} on {POWER_PIN_LAYER}",
                         " ".join(sorted(layers)))
            continue
        for shape in pin["shapes"]:
            box = shape["box"]
            on_edge = box[2] == die[2] if PIN_EDGE == "east" else False
            in_half = box[3] <= middle if PIN_HALF == "south" else False
            if not (on_edge and in_half and shape["layer"] in PIN_LAYERS):
                check.expect(False, f"pin {pin['name']}",
                             f"{shape['layer']} at {box}, planned {PIN_EDGE} edge, {PIN_HALF} half, M4 or M6")
                break
    signal = [p for p in facts["pins"] if p["use"] not in ("POWER", "GROUND")]
    check.expect(bool(signal), "signal pins found", f"{len(signal)} pins")


def check_chains(check, facts):
    loads = {}
    for flop in facts["flops"]:
        loads.setdefault(flop["si"], []).append(("flop", flop))
    for buffer in facts["buffers"]:
        loads.setdefault(buffer[0], []).append(("buffer", buffer))
    nets = {pin["name"]: pin["net"] for pin in facts["pins"]}
    chained = set()
    complete = 0
    for index in range(SCAN_CHAINS):
        net, end = nets.get(f"scan_in[{index}]"), nets.get(f"scan_out[{index}]")
        length, seen = 0, set()
        while net and net != end and net not in seen:
            seen.add(net)
            # Follow buffers and inverters from this net to the next scan input
            reach, frontier = {net}, [net]
            while frontier:
                onward = [b[1] for n in frontier for kind, b in loads.get(n, []) if kind == "buffer"]
                frontier = [n for n in onward if n and n not in reach]
                reach.update(frontier)
            flops = [item for n in reach for kind, item in loads.get(n, []) if kind == "flop"]
            if len(flops) == 1:
                chained.add(flops[0]["name"])
                length += 1
                net = flops[0]["qn"]
            elif not flops and end in reach:
                net = end
            else:
                net = None
        reached = net is not None and net == end
        complete += reached
        check.expect(reached and length > 0, f"scan chain {index}", f"{length} flops")
    unchained = [f["name"] for f in facts["flops"] if f["name"] not in chained]
    check.expect(complete == SCAN_CHAINS and not unchained, "every scan flop on a chain",
                 f"{len(unchained)} left off" if unchained else f"{len(chained)} flops in {complete} chains")
    enabled = [f for f in facts["flops"] if f["se"]]
    check.expect(len(enabled) == len(facts["flops"]), "scan enable on every scan flop")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--odb", required=True, help="placed partition database")
    parser.add_argument("--settings", required=True, help="the partition's flow settings (config.mk)")
    parser.add_argument("--scan", action="store_true", help="check the stitched chains too")
    options = parser.parse_args()

    check = Check()
    print(f"Checking {options.odb} with {options.settings}")
    settings = read_settings(options.settings)
    check_settings(check, settings)
    facts = dump(options.odb)
    check_utilization(check, facts)
    die = facts["die"]
    outline = float(settings.get("PART_OUTLINE", "0"))
    sides = [(die[2] - die[0]) / facts["dbu"], (die[3] - die[1]) / facts["dbu"]]
    check.expect(all(abs(side - outline) < 1e-6 for side in sides), "outline",
                 f"{sides[0]:.3f} x {sides[1]:.3f} um, set {outline:.3f} um")
    check_keepouts(check, facts, float(settings.get("MACRO_HALO", "0")))
    check_macros(check, facts)
    check_pins(check, facts)
    if options.scan:
        check_chains(check, facts)

    print(f"{check.failures} failures" if check.failures else "floorplan and scan targets met")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
