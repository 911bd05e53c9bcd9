#!/usr/bin/env python3
"""Power that each SRAM of the partition counts, against the specification's 4 mW a strip bank and 1 mW a
history bank.

A bank counts its macro's internal and leakage power from sign-off's power run on the workload
(power/instances.tsv, from the Liberty) plus the power.macro_mw that the sign-off configuration adds to each
instance of its macro. The switching power of the nets that the macro drives is the nets', and is printed
apart. Each bank must count its figure within the tolerance.
"""

import argparse
import csv
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

from check_floorplan import Check  # noqa: E402

# macro: (specification's figure in mW, number of instances in the partition)
BANKS = {"fakeram_256x128": (4.0, 4), "fakeram7_128x64": (1.0, 2)}
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")


def macro_mw(check, path):
    if not os.path.exists(path):
        check.expect(False, "configuration", f"{path} does not exist")
        return {}
    with open(path, "rb") as text:
        added = tomllib.load(text).get("power", {}).get("macro_mw", {})
    for cell in BANKS:
        check.expect(cell in added, f"power.macro_mw of {cell}",
                     f"{added[cell]:g} mW" if cell in added else f"not set in {path}")
    return added


def instances(check, path):
    """{instance: (cell, internal mW, switching mW, leakage mW)} of the banks' macros."""
    if not os.path.exists(path):
        check.expect(False, "power report", f"{path} does not exist, so the power run was not made")
        return {}
    found = {}
    with open(path, newline="") as text:
        rows = csv.reader(text, delimiter="\t")
        header = next(rows, None)
        if tuple(header or ()) != COLUMNS:
            check.expect(False, "power report header", f"{header} in {path}, where {list(COLUMNS)} was expected")
            return {}
        for number, row in enumerate(rows, start=2):
            if len(row) != len(COLUMNS):
                check.expect(False, f"power report line {number}", f"{len(row)} fields: {row}")
                continue
            if row[1] not in BANKS:
                continue
            try:
                internal, switching, leakage = (float(value) * 1e3 for value in row[2:5])
            except ValueError:
                check.expect(False, f"power report line {number}", f"not a number in {row}")
                continue
            found[row[0]] = (row[1], internal, switching, leakage)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--instances", default="build/signoff/pdaf_part/power/instances.tsv",
                        help="power/instances.tsv of the partition's sign-off run")
    parser.add_argument("--config", default="signoff/pdaf_part.toml", help="the partition's sign-off configuration")
    parser.add_argument("--tolerance-pct", type=float, default=1.0, help="allowed distance from the figure")
    options = parser.parse_args()

    check = Check()
    added = macro_mw(check, options.config)
    banks = instances(check, options.instances)

    print(f"{'instance':<40} {'cell':<16} {'internal':>9} {'leakage':>8} {'added':>7} {'counted':>8} "
          f"{'spec':>5} {'nets':>7}  (mW)")
    for name, (cell, internal, switching, leakage) in sorted(banks.items()):
        extra = added.get(cell, 0.0)
        print(f"{name:<40} {cell:<16} {internal:9.4f} {leakage:8.4f} {extra:7.3f} {internal + leakage + extra:8.4f} "
              f"{BANKS[cell][0]:5.1f} {switching:7.4f}")
    for cell, (figure, count) in BANKS.items():
        mine = [bank for bank in banks.values() if bank[0] == cell]
        check.expect(len(mine) == count, f"{cell} instances", f"{len(mine)} in the report, {count} in the partition")
    for name, (cell, internal, switching, leakage) in sorted(banks.items()):
        figure = BANKS[cell][0]
        counted = internal + leakage + added.get(cell, 0.0)
        off = (counted - figure) / figure * 100
        check.expect(abs(off) <= options.tolerance_pct, f"{name} counts {figure:g} mW",
                     f"{counted:.4f} mW, {off:+.2f}% (within {options.tolerance_pct:g}%)")
    print(f"{check.failures} failures" if check.failures else "Each bank counts the specification's figure")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
