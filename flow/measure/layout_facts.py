"""Facts of a placed or routed database, kept as JSON."""

import json
import os
import subprocess
import sys
import tempfile

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.dirname(HERE))
sys.path.insert(0, os.path.join(os.path.dirname(HERE), "scripts"))

from check_floorplan import Check, dump  # noqa: E402,F401
from cell_count import flavour  # noqa: E402,F401

KEPT = ("dbu", "die", "core", "macros", "cell_area")


def cells(odb):
    with tempfile.TemporaryDirectory() as folder:
        target = os.path.join(folder, "cells.json")
        environment = dict(os.environ, DUMP_ODB=odb, DUMP_JSON=target)
        subprocess.run(["openroad", "-no_splash", "-exit", os.path.join(HERE, "cell_dump.tcl")],
                       env=environment, check=True, stdout=subprocess.DEVNULL)
        with open(target) as facts:
            return json.load(facts)


def load(path, keep=None):
    """The facts of a database, or those written before to a JSON file; keep names a file to write them to."""
    if not os.path.exists(path):
        raise SystemExit(f"FAIL input: {path} does not exist")
    if path.endswith(".json"):
        with open(path) as text:
            facts = json.load(text)
    else:
        print(f"Reading {path}", flush=True)
        floorplan = dump(path)
        facts = {key: floorplan[key] for key in KEPT} | cells(path) | {"odb": path}
        if keep:
            os.makedirs(os.path.dirname(keep), exist_ok=True)
            with open(keep, "w") as text:
                json.dump(facts, text, indent=1)
    missing = [key for key in KEPT + ("masters", "blockages", "obstructions") if key not in facts]
    if missing:
        raise SystemExit(f"FAIL input: {path} lacks {', '.join(missing)}")
    return facts


def cell_areas(facts, logic=True):
    """(master, count, area in um2) of the cells with signal pins, which the specification counts, or else
    of taps, fill and other cells without them."""
    scale = facts["dbu"] ** 2
    return [(m["master"], m["count"], m["count"] * m["width"] * m["height"] / scale)
            for m in facts["masters"] if not m["block"] and bool(m["signals"]) == logic]
