#!/usr/bin/env python3
"""Run a measurement on a bad input and pass only if it fails with the expected lines."""

import argparse
import subprocess
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--says", action="append", default=[], help="a line the failing run must print")
    parser.add_argument("command", nargs=argparse.REMAINDER, help="-- and the command")
    options = parser.parse_args()
    command = options.command[1:] if options.command[:1] == ["--"] else options.command
    if not command or not options.says:
        print("FAIL: give the command and at least one --says")
        return 1

    print("Running " + " ".join(command), flush=True)
    run = subprocess.run(command, capture_output=True, text=True)
    output = run.stdout + run.stderr
    print(output, end="")
    lines = output.splitlines()
    missing = [text for text in options.says if not any(line.startswith(text) for line in lines)]
    if run.returncode == 0:
        print("FAIL: the run passed on a bad input")
        return 1
    if missing:
        print("FAIL: the run failed, but without " + "; ".join(missing))
        return 1
    print(f"PASS: the run failed (exit {run.returncode}) and said {len(options.says)} expected lines")
    return 0


if __name__ == "__main__":
    sys.exit(main())
