#!/usr/bin/env python3
"""Flat timing of the top and its four partitions, setup at SS and hold at FF in both modes."""

import argparse
import gzip
import os
import re
import subprocess
import sys
import time

from layout_facts import Check, load

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))

SESSIONS = [("func", "SS", "setup"), ("func", "FF", "hold"), ("shift", "SS", "setup"), ("shift", "FF", "hold")]
LIBRARY_LISTS = {"SS": "WC_NLDM_LIB_FILES", "FF": "BC_NLDM_LIB_FILES"}
STAGES = {
    1: "ln_req output port register",
    2: "crossbar request queue",
    3: "grant and route register",
    4: "rp_ input port register",
    5: "bank address register",
    6: "SRAM pins",
    7: "bank read register",
    8: "read-port output register",
    9: "crossbar data input register",
    10: "crossbar output register",
    11: "ln_rsp input port register",
    12: "lane input register",
}
LANES = 2


def platform_libraries(out):
    """Liberty lists of the platform for the partition's settings, with the clock gate mended."""
    command = ["make", "--no-print-directory", "-f", os.path.join(os.environ["FLOW_HOME"], "Makefile"),
               f"DESIGN_CONFIG={ROOT}/flow/pdaf_part/config.mk"] + [f"print-{name}" for name in
                                                                    ("WC_NLDM_LIB_FILES", "BC_NLDM_LIB_FILES", "ADDITIONAL_LIBS")]
    text = subprocess.run(command, capture_output=True, text=True, check=True, cwd=ROOT).stdout
    lists = dict(re.findall(r"^(\w+): (.*)$", text, re.M))
    if not all(lists.get(name, "").split() for name in ("WC_NLDM_LIB_FILES", "BC_NLDM_LIB_FILES", "ADDITIONAL_LIBS")):
        raise SystemExit("FAIL libraries: the platform's lists could not be read")
    libraries = {}
    for corner, name in LIBRARY_LISTS.items():
        libraries[corner] = [mended(path, out) for path in lists[name].split()] + lists["ADDITIONAL_LIBS"].split()
    return libraries


def mended(path, out):
    """A copy of a Liberty file in which a clock gate held open by SE still passes its rising edge.

    OpenSTA takes the condition of the falling-only arc to disable the default arc, so in shift,
    with SE at 1, every register behind a clock gate would go untimed. Sign-off mends its views
    the same way.
    """
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as library:
        text = library.read()
    if "ICGx" not in text:
        return path
    text, count = re.subn(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";', r"\1", text)
    if not count:
        return path
    os.makedirs(os.path.join(out, "liberty"), exist_ok=True)
    copy = os.path.join(out, "liberty", os.path.basename(path).removesuffix(".gz"))
    with open(copy, "w") as library:
        library.write(text)
    return copy


def farthest_bank(part_odb, top_odb):
    """The strip bank of a south copy farthest from the die centre, and the north copy farthest from it."""
    part, top = load(part_odb), load(top_odb)
    part_width, part_height = part["die"][2] - part["die"][0], part["die"][3] - part["die"][1]
    die = top["die"]
    middle = ((die[0] + die[2]) / 2, (die[1] + die[3]) / 2)
    copies = [m for m in top["macros"] if m["master"] == "pdaf_part"]
    if len(copies) != 4:
        raise SystemExit(f"FAIL farthest bank: {len(copies)} partition copies in {top_odb}, expected four")

    def place(copy, x, y):
        box = copy["box"]
        if box[2] - box[0] != part_width or box[3] - box[1] != part_height:
            raise SystemExit(f"FAIL farthest bank: {copy['name']} is not the size of {part_odb}")
        x = box[2] - x if copy["orient"] in ("MY", "R180") else box[0] + x
        y = box[3] - y if copy["orient"] in ("MX", "R180") else box[1] + y
        return x, y

    def centre(box):
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    candidates = []
    for copy in sorted(copies, key=lambda m: m["name"]):
        if centre(copy["box"])[1] > middle[1]:
            continue
        for bank in part["macros"]:
            found = re.search(r"u_strip_banks/g_bank\\?\[(\d+)\\?\]", bank["name"])
            if not found:
                continue
            x, y = place(copy, *centre(bank["box"]))
            candidates.append((abs(x - middle[0]) + abs(y - middle[1]), copy["name"], int(found.group(1)), (x, y)))
    if not candidates:
        raise SystemExit("FAIL farthest bank: no strip bank found in a south copy")
    # Mirrored copies tie, so the first by name is taken
    distance, bank_copy, bank, point = min(candidates, key=lambda item: (-item[0], item[1], item[2]))
    north = [(abs(centre(m["box"])[0] - point[0]) + abs(centre(m["box"])[1] - point[1]), m["name"])
             for m in copies if centre(m["box"])[1] > middle[1]]
    lane_copy = max(north)[1]
    dbu = top["dbu"]
    print(f"Farthest strip bank: {bank_copy} bank {bank} at ({point[0] / dbu:.1f}, {point[1] / dbu:.1f}) um, "
          f"{distance / dbu:.1f} um from the die centre; lanes in {lane_copy}")
    return bank_copy, bank, lane_copy


def run_sessions(options, libraries, bank):
    out = options.out
    running, pending = [], list(SESSIONS)
    while pending or running:
        while pending and len(running) < options.jobs:
            mode, corner, check = pending.pop(0)
            stem = os.path.join(out, f"{mode}_{corner}")
            spefs = {"FLAT_TOP_SPEF": "", "FLAT_PART_SPEF": ""}
            if not options.no_parasitics:
                spefs = {"FLAT_TOP_SPEF": os.path.abspath(options.top_spef.format(corner=corner)),
                         "FLAT_PART_SPEF": os.path.abspath(options.part_spef.format(corner=corner))}
            environment = dict(os.environ, FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_CHECK=check,
                               FLAT_LIBS=" ".join(libraries[corner]),
                               FLAT_TOP_NETLIST=os.path.abspath(options.top_netlist),
                               FLAT_PART_NETLIST=os.path.abspath(options.part_netlist),
                               FLAT_SDC=os.path.join(ROOT, f"flow/constraints/pdaf_top_{mode}.sdc"),
                               FLAT_PROPAGATED="0" if options.ideal_clocks else "1",
                               FLAT_BANK_PARTITION=bank[0], FLAT_BANK=str(bank[1]), FLAT_LANE_PARTITION=bank[2],
                               FLAT_RESULTS=os.path.abspath(stem + ".results"), FLAT_REPORT=os.path.abspath(stem + ".rpt"),
                               **spefs)
            if os.path.exists(stem + ".results"):
                os.remove(stem + ".results")
            log = open(stem + ".log", "w")
            print(f"Starting {mode} at {corner} ({check}), log {stem}.log", flush=True)
            command = ["sta", "-no_splash", "-exit", os.path.join(HERE, "flat_timing.tcl")]
            running.append((subprocess.Popen(command, env=environment, stdout=log, stderr=subprocess.STDOUT, cwd=ROOT),
                            log, mode, corner, time.time()))
        time.sleep(2)
        for entry in list(running):
            process, log, mode, corner, began = entry
            if process.poll() is None:
                continue
            log.close()
            running.remove(entry)
            print(f"Finished {mode} at {corner} in {time.time() - began:.0f} s, exit {process.returncode}", flush=True)


def read_results(folder):
    """{(mode, check): facts} from the sessions' result files; a session that did not finish reads as missing."""
    sessions = {}
    for mode, corner, check in SESSIONS:
        path = os.path.join(folder, f"{mode}_{corner}.results")
        facts = {"corner": corner, "hops": {}, "lanes": [], "done": False}
        sessions[(mode, check)] = facts
        if not os.path.exists(path):
            continue
        with open(path) as lines:
            for line in lines:
                words = line.split()
                if not words:
                    continue
                kind = words[0]
                if kind == "parasitics":
                    facts["parasitics"] = words[1]
                elif kind == "unknown":
                    facts["unknown"] = (int(words[1]), " ".join(words[2:]))
                elif kind == "unannotated":
                    facts["unannotated"] = (int(words[1]), " ".join(words[2:]))
                elif kind == "worst":
                    facts["worst"] = (float(words[1]), words[2], words[3])
                elif kind == "tns":
                    facts["tns"] = (float(words[1]), int(words[2]))
                elif kind == "bank":
                    facts["bank"] = words[1]
                elif kind == "lane":
                    facts["lanes"].append(words[1])
                elif kind == "hop":
                    lane, stage = int(words[1]), int(words[2])
                    facts["hops"][(lane, stage)] = None if words[3] == "none" else (float(words[3]), words[4], words[5])
                elif kind == "done":
                    facts["done"] = True
                elif kind != "session":
                    raise SystemExit(f"FAIL flat timing: unread line in {path}: {line.strip()}")
    return sessions


def summarize(folder):
    sessions = read_results(folder)
    verdict = Check()

    # Sessions, timing views and parasitics
    for (mode, analysis), facts in sessions.items():
        name = f"{analysis} {mode} {facts['corner']}"
        if not facts["done"]:
            verdict.expect(False, f"session {name}", f"did not finish; see {folder}/{mode}_{facts['corner']}.log")
            continue
        count, names = facts.get("unknown", (None, ""))
        verdict.expect(count == 0, f"cells {name}", f"{count} masters without a timing view {names}".strip())
        read = facts.get("parasitics") == "read"
        verdict.expect(read, f"parasitics {name}", "read for the spine and all four copies" if read
                       else "missing: wires were not counted, so this is a development run")
        if read:
            count, names = facts.get("unannotated", (None, ""))
            verdict.expect(count == 0, f"annotation {name}", f"{count} loaded drivers without parasitics {names}".strip())

    # Worst paths by mode and overall
    finished = {key: facts for key, facts in sessions.items() if facts["done"] and "worst" in facts and "tns" in facts}
    print(f"{'check':<6} {'mode':<6} {'corner':<6} {'worst ps':>9} {'TNS ps':>10} {'misses':>7}  worst path")
    overall = {}
    for (mode, analysis), facts in finished.items():
        slack, start, end = facts["worst"]
        tns, misses = facts["tns"]
        print(f"{analysis:<6} {mode:<6} {facts['corner']:<6} {slack:>9.1f} {tns:>10.1f} {misses:>7}  {start} -> {end}")
        if analysis not in overall or slack < overall[analysis][0]:
            overall[analysis] = (slack, mode, start, end)
    print()
    for analysis, (slack, mode, start, end) in overall.items():
        print(f"Worst {analysis} overall: {slack:.1f} ps in {mode}, {start} -> {end}")
    print()
    for (mode, analysis), facts in sessions.items():
        if facts["done"] and (mode, analysis) not in finished:
            verdict.expect(False, f"{analysis} {mode}", "no worst path in the results")
    for (mode, analysis), facts in finished.items():
        slack = facts["worst"][0]
        verdict.expect(slack >= 0, f"{analysis} {mode} {facts['corner']}", f"worst slack {slack:.1f} ps, "
                       f"{facts['tns'][1]} endpoints miss, TNS {facts['tns'][0]:.1f} ps")

    # Farthest-bank path, stage by stage
    banks = {facts.get("bank") for facts in sessions.values() if facts["done"]}
    lanes = {tuple(facts["lanes"]) for facts in sessions.values() if facts["done"]}
    if len(banks) != 1 or None in banks or len(lanes) != 1 or len(next(iter(lanes))) != LANES:
        verdict.expect(False, "farthest-bank path", "the sessions did not name one bank and both lanes")
        return verdict.failures
    bank, lanes = banks.pop(), lanes.pop()
    columns = [(mode, analysis) for mode, _, analysis in SESSIONS]
    for lane, lane_name in enumerate(lanes):
        print(f"Farthest-bank path {lane + 1}: {bank} through the crossbar to {lane_name}, slack in ps")
        print(f"{'stage':>5}  {'register reached':<30}" + "".join(f" {analysis + ' ' + mode:>12}" for mode, analysis in columns))
        for stage, label in STAGES.items():
            cells = []
            for key in columns:
                hop = sessions[key]["hops"].get((lane, stage)) if sessions[key]["done"] else None
                cells.append("-" if hop is None else f"{hop[0]:.1f}")
            print(f"{stage:>5}  {label:<30}" + "".join(f" {cell:>12}" for cell in cells))
        print()
        for mode, analysis in columns:
            facts = sessions[(mode, analysis)]
            if not facts["done"]:
                continue
            label = f"farthest-bank path {lane + 1}, {analysis} {mode}"
            hops = [facts["hops"].get((lane, stage), "unread") for stage in STAGES]
            if "unread" in hops:
                verdict.expect(False, label, "a stage is missing from the results")
                continue
            timed = [(stage, hop) for stage, hop in zip(STAGES, hops) if hop is not None]
            untimed = [str(stage) for stage, hop in zip(STAGES, hops) if hop is None]
            if not timed:
                verdict.expect(False, label, "no stage timed")
                continue
            stage, (slack, start, end) = min(timed, key=lambda item: item[1][0])
            detail = f"worst stage {stage} at {slack:.1f} ps ({start} -> {end})"
            if untimed:
                detail += f"; stage{'s' if len(untimed) > 1 else ''} {', '.join(untimed)} untimed"
            verdict.expect(not untimed and slack >= 0, label, detail)
    return verdict.failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-netlist", help="the top's netlist, the partitions as black boxes")
    parser.add_argument("--part-netlist", help="the partition's netlist")
    parser.add_argument("--top-spef", help="the top's parasitics; {corner} stands for SS or FF")
    parser.add_argument("--part-spef", help="the partition's parasitics; {corner} stands for SS or FF")
    parser.add_argument("--top-odb", help="the top's database, or its facts (.json), for the place of the farthest bank")
    parser.add_argument("--part-odb", help="the partition's database, or its facts (.json)")
    parser.add_argument("--no-parasitics", action="store_true",
                        help="development run without parasitics; reports the paths but always fails")
    parser.add_argument("--ideal-clocks", action="store_true", help="for netlists without a clock tree")
    parser.add_argument("--jobs", type=int, default=2, help="sessions at a time")
    parser.add_argument("--out", default="build/checks/flat_timing")
    parser.add_argument("--summarize", metavar="FOLDER", help="only summarize the results in FOLDER")
    options = parser.parse_args()

    if options.summarize:
        failures = summarize(options.summarize)
        print(f"{failures} failures" if failures else "flat timing met")
        return 1 if failures else 0

    inputs = [options.top_netlist, options.part_netlist, options.top_odb, options.part_odb]
    if not options.no_parasitics:
        inputs += [spef.format(corner=corner) for spef in (options.top_spef or "", options.part_spef or "")
                   for corner in LIBRARY_LISTS]
    missing = list(dict.fromkeys(path or "(not given)" for path in inputs if not path or not os.path.exists(path)))
    if missing:
        print(f"FAIL inputs: missing {', '.join(missing)}")
        return 1
    if options.no_parasitics:
        print("Parasitics missing: this development run times ideal wires and will fail at the end")

    os.makedirs(options.out, exist_ok=True)
    libraries = platform_libraries(options.out)
    bank = farthest_bank(options.part_odb, options.top_odb)
    run_sessions(options, libraries, bank)
    failures = summarize(options.out)
    print(f"{failures} failures" if failures else "flat timing met")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
