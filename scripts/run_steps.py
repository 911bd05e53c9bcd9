#!/usr/bin/env python3
"""Check runner"""
import os
import subprocess
import sys
import time

# name, command
STEPS = {
    "model": "python3 -m pytest -q model/tests",
    "lock": "signoff lock",
    "part-bench": "signoff run signoff/pdaf_part.toml --only lock,design,bench,mutants,coverage --out build/ci/part-bench",
    "top-bench": "signoff run signoff/pdaf_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top-bench",
    "latency": "bash tests/latency/run.sh",
    "fourstate": "bash tests/fourstate/run.sh",
    "reset-pulse": "bash tests/reset_pulse/run.sh",
    "reset-pulse-bad-kept": "bash tests/reset_pulse/run.sh --bad-kept",
    "powerup": "bash tests/powerup/run.sh",
    "powerup-bad": "bash tests/powerup/run.sh --bad",
    "powerup-bad-owed": "bash tests/powerup/run.sh --bad-owed",
    "powerup-bad-edge": "bash tests/powerup/run.sh --bad-edge",
    "probe": "bash tests/probe/run.sh",
    "probe-bad": "bash tests/probe/run.sh --bad",
    "probe-bad-void": "bash tests/probe/run.sh --bad-void",
    "probe-bad-hit": "bash tests/probe/run.sh --bad-hit",
    "part-gpl": "make part-gpl-check",
    "part-scan": "make part-scan",
    "floorplan": "python3 flow/check_floorplan.py --odb build/flow/pdaf_part/3_scan.odb"
                 " --settings flow/pdaf_part/config.mk --scan",
    "floorplan-bad": "mkdir -p build/ci && python3 flow/check_floorplan.py --odb build/flow/pdaf_part/3_scan.odb"
                     " --settings tests/cases/floorplan_bad/config.mk --scan > build/ci/floorplan_bad.txt;"
                     " test $? -eq 1 && grep -q '^FAIL routing layers' build/ci/floorplan_bad.txt",
    "centre-line-bad": "mkdir -p build/ci && python3 flow/centre_line_use.py tests/cases/centre_line_bad/route.log"
                       " tests/cases/centre_line_bad/guides.txt > build/ci/centre_line_bad.txt;"
                       " test $? -eq 1 && grep -q '^FAIL M7' build/ci/centre_line_bad.txt",
    "scan-flush": "make scan-flush-part SCAN_FLUSH_PART_ODB=build/flow/pdaf_part/3_scan.odb",
    "measure-bad": "make check-measure-bad",
    "power-sources-bad": "mkdir -p build/ci && python3 flow/power_sources.py --check"
                         " --build tests/cases/power_sources_bad/power_sources.toml"
                         " --config tests/cases/power_sources_bad/pdaf_top.toml > build/ci/power_sources_bad.txt;"
                         " test $? -eq 1 && grep -q '^FAIL VDD' build/ci/power_sources_bad.txt",
    "part-early": "signoff run signoff/pdaf_part.toml --early build/flow/pdaf_part/3_scan.odb",
    "top-synth": "make top-synth",
    "top-early": "signoff run signoff/pdaf_top.toml --early build/flow/pdaf_top/1_synth.v",
}


# Full build and sign-off, from a clean checkout to GDS at both levels.
# name: (command, steps it needs, cores it takes). A step starts once the
# steps it needs have passed and its cores are free; the partition's
# sign-off runs beside the top's build.
SIGNOFF_STEPS = {
    "part-build": ("make part-views", [], 14),
    "fourstate": ("bash tests/fourstate/run.sh", [], 1),
    "latency": ("bash tests/latency/run.sh", [], 1),
    "top-build": ("make top-gds", ["part-build"], 8),
    "top-views": ("make top-views", ["top-build"], 2),
    "part-signoff": ("signoff run signoff/pdaf_part.toml -j 6", ["part-build"], 6),
    "power-sources": ("python3 flow/power_sources.py --check", ["top-build"], 1),
    "top-signoff": ("signoff run signoff/pdaf_top.toml -j 13 -D part_views=build/flow/pdaf_part/views",
                    ["top-build", "part-signoff"], 13),
    "scan-flush": ("make scan-flush", ["top-build"], 1),
    "utilization": ("make utilization", ["top-build"], 1),
    "slvt-share": ("make slvt-share", ["top-build"], 1),
    "scan-in-proof": ("make scan-in-proof", ["top-build"], 1),
    "flat-timing": ("make flat-timing", ["part-signoff", "top-signoff"], 2),
    "ir-split": ("make ir-split", ["part-signoff", "top-signoff"], 1),
    "bank-power": ("make bank-power", ["part-signoff"], 1),
}
SIGNOFF_CORES = 15
SIGNOFF_LOGS = "build/steps"


# Sign-off steps that take --record under 'make signoff RECORD=1'
RECORD_STEPS = ("part-signoff", "top-signoff")


def run_signoff(names, record=False):
    """Run the sign-off steps, side by side where they allow, each into a log
    of its own. A step whose needs failed does not run and counts as failed.
    With record, the two sign-off runs write their figures into
    runs/signoff.csv (signoff's --record), as a rebuilt database calls for."""
    os.makedirs(SIGNOFF_LOGS, exist_ok=True)
    waiting = [name for name in SIGNOFF_STEPS if name in names]
    running = {}
    passed, failed = [], []
    while waiting or running:
        for name in list(waiting):
            command, needs, cores = SIGNOFF_STEPS[name]
            if record and name in RECORD_STEPS:
                command += " --record"
            needs = [need for need in needs if need in names]
            if any(need in failed for need in needs):
                waiting.remove(name)
                failed.append(name)
                print(f"== {name}: FAIL, not run: needs " + ", ".join(n for n in needs if n in failed), flush=True)
                continue
            if not all(need in passed for need in needs):
                continue
            busy = sum(SIGNOFF_STEPS[other][2] for other in running)
            if running and busy + cores > SIGNOFF_CORES:
                continue
            log = open(os.path.join(SIGNOFF_LOGS, name + ".log"), "w")
            print(f"== {name}: {command} (log {log.name})", flush=True)
            running[name] = (subprocess.Popen(command, shell=True, stdout=log, stderr=subprocess.STDOUT),
                             time.time(), log)
            waiting.remove(name)
        time.sleep(5)
        for name, (process, start, log) in list(running.items()):
            if process.poll() is None:
                continue
            log.close()
            del running[name]
            seconds = time.time() - start
            if process.returncode == 0:
                passed.append(name)
                print(f"== {name}: pass ({seconds:.0f} s)", flush=True)
            else:
                failed.append(name)
                print(f"== {name}: FAIL, exit {process.returncode} ({seconds:.0f} s); last lines:", flush=True)
                with open(log.name, errors="replace") as text:
                    print("".join(text.readlines()[-15:]), flush=True)
    if failed:
        print("failed steps: " + ", ".join(failed))
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


def main():
    arguments = sys.argv[1:]
    steps = STEPS
    if arguments[:1] == ["--signoff"]:
        record = "--record" in arguments[1:]
        names = [name for name in arguments[1:] if name != "--record"]
        unknown = [name for name in names if name not in SIGNOFF_STEPS]
        if unknown:
            print("unknown step: " + ", ".join(unknown))
            return 2
        return run_signoff(names or list(SIGNOFF_STEPS), record)
    names = arguments or list(steps)
    passed = []
    failed = []
    for name in names:
        command = steps[name]
        print(f"== {name}: {command}", flush=True)
        start = time.time()
        result = subprocess.run(command, shell=True)
        seconds = time.time() - start
        if result.returncode == 0:
            passed.append(name)
            print(f"== {name}: pass ({seconds:.0f} s)", flush=True)
        else:
            failed.append(name)
            print(f"== {name}: FAIL, exit {result.returncode} ({seconds:.0f} s)", flush=True)
    if failed:
        print("failed steps: " + ", ".join(failed))
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
