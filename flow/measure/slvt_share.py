#!/usr/bin/env python3
"""Share of SLVT cells at each level, by count."""

import argparse
import sys
from collections import Counter

from layout_facts import Check, cell_areas, flavour, load

SLVT_MAX_PCT = 35.0


def share(check, level, facts):
    counts = Counter()
    for master, count, _ in cell_areas(facts):
        counts[flavour(master)] += count
    total = sum(counts.values())
    check.expect(total > 0 and counts["other"] == 0, f"{level} cells read",
                 f"{total} cells, {counts['other']} of no known flavour")
    if not total:
        return
    slvt = 100.0 * counts["SL"] / total
    print(f"{level}: LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']} of {total} cells")
    check.expect(slvt <= SLVT_MAX_PCT, f"{level} SLVT share", f"{slvt:.1f}%, at most {SLVT_MAX_PCT:.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", required=True, help="the partition's database, or facts written before (.json)")
    parser.add_argument("--top", required=True, help="the top's database, or facts written before (.json)")
    options = parser.parse_args()

    check = Check()
    share(check, "pdaf_part", load(options.part))
    # The top counts the spine's cells alone, since the copies are blocks there
    share(check, "pdaf_top", load(options.top))
    print(f"{check.failures} failures" if check.failures else "SLVT share met at both levels")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
