#!/usr/bin/env python3
"""Check runner"""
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
    "probe": "bash tests/probe/run.sh",
    "probe-bad": "bash tests/probe/run.sh --bad",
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


# Full build and sign-off, from a clean checkout to GDS at both levels
SIGNOFF_STEPS = {
    "part-build": "make part-views",
    "top-build": "make top-gds",
    "power-sources": "python3 flow/power_sources.py --check",
    "part-signoff": "signoff run signoff/pdaf_part.toml",
    "top-signoff": "signoff run signoff/pdaf_top.toml -D part_views=build/flow/pdaf_part/views",
    "scan-flush": "make scan-flush",
    "fourstate": "bash tests/fourstate/run.sh",
    "flat-timing": "make flat-timing",
    "latency": "bash tests/latency/run.sh",
    "utilization": "make utilization",
    "slvt-share": "make slvt-share",
    "ir-split": "make ir-split",
}


def main():
    arguments = sys.argv[1:]
    steps = STEPS
    if arguments[:1] == ["--signoff"]:
        steps = SIGNOFF_STEPS
        arguments = arguments[1:]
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
