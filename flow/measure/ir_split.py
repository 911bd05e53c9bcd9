#!/usr/bin/env python3
"""Static IR drop of each rail at both levels against its share of the specification's limit."""

import argparse
import json
import os
import re
import sys
import tomllib

from layout_facts import Check

LEVELS = ("pdaf_part", "pdaf_top")
# The text of a drop item starts with the drop as a share of the supply, as in "0.123 % (at most 0.5), ..."
DROP = re.compile(r"^([-+0-9.eE]+) % ")


def limit(path):
    with open(path, "rb") as text:
        return float(tomllib.load(text)["limits"]["ir_drop_pct"])


def drops(check, level, path):
    """{rail: drop in percent} from the ir check of a sign-off report."""
    if not os.path.exists(path):
        check.expect(False, f"{level} report", f"{path} does not exist")
        return {}
    with open(path) as text:
        report = json.load(text)
    check.expect(report.get("top") == level, f"{level} report", f"{path} is of {report.get('top')}")
    ir = report.get("checks", {}).get("ir")
    if not ir:
        check.expect(False, f"{level} ir check", "not in the report, so it was not run")
        return {}
    found = {}
    for item in ir.get("items", []):
        if not item["name"].startswith("drop/"):
            continue
        rail = item["name"].removeprefix("drop/")
        value = DROP.match(item.get("text", ""))
        if not value:
            check.expect(False, f"{level} {rail}", f"no drop in the report's line: {item.get('text', '')}")
            continue
        found[rail] = float(value.group(1))
    check.expect(bool(found), f"{level} rails", ", ".join(sorted(found)) or "no drop item in the ir check")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--part", default="build/signoff/pdaf_part/report.json", help="the partition's sign-off report")
    parser.add_argument("--top", default="build/signoff/pdaf_top/report.json", help="the top's sign-off report")
    parser.add_argument("--limits", default="signoff", help="folder of the locked limits files")
    options = parser.parse_args()

    check = Check()
    shares = {level: limit(os.path.join(options.limits, f"{level}.limits.toml")) for level in LEVELS}
    total = sum(shares.values())
    found = {level: drops(check, level, path) for level, path in zip(LEVELS, (options.part, options.top))}

    rails = sorted(set(found["pdaf_part"]) | set(found["pdaf_top"]))
    print(f"{'rail':<6} {'pdaf_part %':>12} {'pdaf_top %':>12} {'sum %':>8}")
    for rail in rails:
        part, top = found["pdaf_part"].get(rail), found["pdaf_top"].get(rail)
        cells = [f"{value:.3f}" if value is not None else "missing" for value in (part, top)]
        both = f"{part + top:.3f}" if part is not None and top is not None else "-"
        print(f"{rail:<6} {cells[0]:>12} {cells[1]:>12} {both:>8}")
    for rail in rails:
        for level in LEVELS:
            value = found[level].get(rail)
            check.expect(value is not None and value <= shares[level], f"{rail} drop in {level}",
                         f"{value:.3f}%, at most {shares[level]:g}%" if value is not None else "missing")
        part, top = found["pdaf_part"].get(rail), found["pdaf_top"].get(rail)
        if part is not None and top is not None:
            check.expect(part + top <= total, f"{rail} drop at both levels", f"{part + top:.3f}%, at most {total:g}%")
    print(f"{check.failures} failures" if check.failures else "IR drop within its split at both levels")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
