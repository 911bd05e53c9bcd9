#!/usr/bin/env python3
"""Compare or copy the top's bump feed points into its sign-off configuration.

The top's power grid step (flow/scripts/top_pdn.tcl) writes the feed points
of its grid to power_sources.toml in the build folder. Sign-off reads them
from the [power.sources] table of signoff/pdaf_top.toml, which is a copy and
must be taken again whenever the die or the grid changes. --check fails when
the copy differs from the build's list; --write replaces the table, which
must be the configuration's last.
"""

import argparse
import sys
import tomllib

TABLE = "[power.sources]"


def sources(path):
    with open(path, "rb") as text:
        found = tomllib.load(text).get("power", {}).get("sources")
    if not found:
        raise SystemExit(f"FAIL {path}: no [power.sources] table")
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--build", default="build/flow/pdaf_top/power_sources.toml")
    parser.add_argument("--config", default="signoff/pdaf_top.toml")
    action = parser.add_mutually_exclusive_group(required=True)
    action.add_argument("--check", action="store_true")
    action.add_argument("--write", action="store_true")
    args = parser.parse_args()

    built = sources(args.build)
    if args.write:
        with open(args.config) as text:
            config = text.read()
        at = config.find("\n" + TABLE + "\n")
        if at < 0:
            raise SystemExit(f"FAIL {args.config}: no {TABLE} line")
        if "\n[" in config[at + len(TABLE) + 2:]:
            raise SystemExit(f"FAIL {args.config}: {TABLE} is not the last table")
        with open(args.build) as text:
            table = text.read()
        if not table.startswith(TABLE + "\n"):
            raise SystemExit(f"FAIL {args.build}: does not start with {TABLE}")
        with open(args.config, "w") as text:
            text.write(config[:at + 1] + table)
        print(f"{args.config}: " + ", ".join(f"{net} {len(points)} points" for net, points in built.items()))
        return 0

    copied = sources(args.config)
    bad = 0
    for net in sorted(set(built) | set(copied)):
        a = [tuple(point) for point in built.get(net, [])]
        b = [tuple(point) for point in copied.get(net, [])]
        if a == b:
            print(f"PASS {net}: {len(a)} feed points, as built")
        else:
            extra = len(set(b) - set(a))
            missing = len(set(a) - set(b))
            print(f"FAIL {net}: {len(b)} feed points in {args.config} against {len(a)} built"
                  f" ({missing} missing, {extra} not built)")
            bad += 1
    return 1 if bad else 0


if __name__ == "__main__":
    sys.exit(main())
