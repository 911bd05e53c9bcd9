#!/usr/bin/env python3
"""Cell count by module of a synthesized netlist."""

import gzip
import os
import re
import sys
from collections import Counter, defaultdict

# Plain flops are swapped for their scan twins after placement
SCAN_TWIN = {"DFFHQNx1": "SDFHx1", "DFFHQNx2": "SDFHx2", "DFFHQNx3": "SDFHx3"}

INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\]\.]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "parameter"}


def read_areas(paths):
    areas = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as library:
            cell = None
            for line in library:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r"\s*area\s*:\s*([\d.eE+-]+)", line)
                if found and cell and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas


def read_netlist(path):
    modules = defaultdict(list)
    current = None
    with open(path) as netlist:
        for line in netlist:
            found = re.match(r"\s*module\s+(\\\S+|[\w$]+)", line)
            if found:
                current = found.group(1).lstrip("\\")
                continue
            if line.strip().startswith("endmodule"):
                current = None
                continue
            if current is None:
                continue
            found = INSTANCE.match(line)
            if found and found.group(1) not in KEYWORDS:
                modules[current].append((found.group(1).lstrip("\\"), found.group(2)))
    return modules


def flavour(cell):
    for suffix in ("_SL", "_L", "_R"):
        if cell.endswith(suffix):
            return suffix[1:]
    return "other"


def main():
    netlist, top = sys.argv[1], sys.argv[2]
    areas = read_areas(os.environ.get("LIB_FILES", "").split())
    modules = read_netlist(netlist)

    # Count each module's own cells and those of its submodules
    totals = {}

    def total(name):
        if name in totals:
            return totals[name]
        counts = Counter()
        for cell, _ in modules[name]:
            if cell in modules:
                counts.update(total(cell))
            elif "_ASAP7_75t_" not in cell:
                counts["macros"] += 1
            else:
                counts["cells"] += 1
                counts["area"] += areas.get(cell, 0.0)
                base = cell.split("_ASAP7")[0]
                twin = SCAN_TWIN.get(base)
                counts["scan_area"] += areas.get(cell.replace(base, twin), 0.0) if twin else areas.get(cell, 0.0)
                if base.startswith(("DFF", "SDF")):
                    counts["flops"] += 1
                if base.startswith("ICG"):
                    counts["clock_gates"] += 1
                counts[flavour(cell)] += 1
        totals[name] = counts
        return counts

    # List every module copy below the top, with its own and its total cells
    own = {name: sum(1 for cell, _ in modules[name] if cell not in modules and "_ASAP7_75t_" in cell)
           for name in modules}
    rows = []

    def walk(name, path):
        rows.append((name.split("$")[0], path, name))
        for cell, instance in modules[name]:
            if cell in modules:
                walk(cell, f"{path}/{instance.lstrip(chr(92))}" if path else instance.lstrip(chr(92)))

    walk(top, "")

    print(f"{'module':<14} {'instance':<34} {'cells':>7} {'own':>7} {'flops':>6} {'gates':>6} {'area_um2':>9} {'macros':>6}")
    for base, path, name in rows:
        counts = total(name)
        print(f"{base:<14} {path or '(top)':<34} {counts['cells']:>7} {own[name]:>7} {counts['flops']:>6} "
              f"{counts['clock_gates']:>6} {counts['area']:>9.1f} {counts['macros']:>6}")

    level = total(top)
    print()
    print(f"cells {level['cells']}")
    print(f"flops {level['flops']}")
    print(f"clock_gates {level['clock_gates']}")
    print(f"macros {level['macros']}")
    print(f"cell_area_um2 {level['area']:.1f}")
    print(f"scan_cell_area_um2 {level['scan_area']:.1f}")
    for name in ("LVT", "RVT", "SLVT"):
        key = {"LVT": "L", "RVT": "R", "SLVT": "SL"}[name]
        share = 100.0 * level[key] / max(level["cells"], 1)
        print(f"{name.lower()}_share_pct {share:.1f}")


if __name__ == "__main__":
    main()
