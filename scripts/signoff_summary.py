#!/usr/bin/env python3
"""Closing lines of make signoff: each level's verdict, then each script's."""

import argparse
import os
import sys


def read_step(folder, name):
    """The step's exit status and log lines, or None for a step that never ran."""
    status_path = os.path.join(folder, name + ".status")
    log_path = os.path.join(folder, name + ".log")
    if not os.path.exists(status_path):
        return None, []
    try:
        status = int(open(status_path).read().strip())
    except ValueError:
        status = -1
    lines = open(log_path, errors="replace").read().splitlines() if os.path.exists(log_path) else []
    return status, lines


def level_line(folder, name):
    status, lines = read_step(folder, name)
    if status is None:
        return False, f"SIGNOFF FAIL {name}: not run, since its build failed (see make's output)"
    verdicts = [line for line in lines if line.startswith("SIGNOFF ")]
    if not verdicts:
        return False, f"SIGNOFF FAIL {name}: the run ended with exit {status} and no verdict line"
    return verdicts[-1].startswith("SIGNOFF PASS"), verdicts[-1]


def script_line(folder, name):
    log = os.path.join(folder, name + ".log")
    status, lines = read_step(folder, name)
    if status is None:
        return False, f"FAIL  {name}: not run, since the flow failed"
    if status != 0:
        return False, f"FAIL  {name}: exit {status}, see {log}"

    # A miss that signoff/pending lists lets the script pass, but not sign-off
    open_items = [line.split()[1].rstrip(":") for line in lines if line.startswith("OPEN ") and len(line.split()) > 1]
    if open_items:
        return False, f"FAIL  {name}: passed with {len(open_items)} item(s) open in signoff/pending: {' '.join(open_items)}"
    return True, f"PASS  {name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--levels", nargs="+", required=True)
    parser.add_argument("--scripts", nargs="+", required=True)
    args = parser.parse_args()

    results = [level_line(args.log, name) for name in args.levels]
    results += [script_line(args.log, name) for name in args.scripts]
    print()
    print("make signoff:")
    for passed, line in results:
        print(line)
    return 0 if all(passed for passed, _ in results) else 1


if __name__ == "__main__":
    sys.exit(main())
