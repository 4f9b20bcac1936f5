#!/usr/bin/env python3
"""Four-state check of rf_top: judges the lines of tests/xprop/rf_xprop_tb.sv.

  python3 scripts/check_xprop.py --log build/ci/xprop.log -- SIMULATOR ARGUMENTS

Runs the simulation given after --, with its output in --log. Each point in
time that the testbench checks is an item xprop-rf_top-WHEN (spaces as
dashes), and an unknown control output there is open when --pending lists
that key. A simulation that fails or ends before the testbench's count of
checks, a count that differs from the lines printed, and a line that does
not parse fail the check. Prints one line an item and XPROP PASS, XPROP
OPEN with the listed items, or XPROP FAIL last.
"""

import argparse
import re
import subprocess
import sys

import pending

ITEM = re.compile(r"XPROP (known|unknown) ([a-z ]+?)(: .*)?")
DONE = re.compile(r"XPROP DONE (\d+) checks")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("XPROP FAIL: no simulation to run")
        return 1
    listed = pending.keys(args.pending, "XPROP")

    try:
        with open(args.log, "w") as handle:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    except OSError as error:
        print(f"XPROP FAIL: the simulation did not start: {error}")
        return 1
    lines = [line.strip() for line in open(args.log, errors="replace")]
    done = [DONE.fullmatch(line) for line in lines if line.startswith("XPROP DONE")]
    if status != 0 or len(done) != 1 or done[0] is None:
        print("\n".join(lines[-5:]))
        print(f"XPROP FAIL: the simulation ended with {status} and no count of checks; see {args.log}")
        return 1

    failed = []
    opened = []
    seen = set()
    for line in lines:
        if not line.startswith("XPROP ") or line.startswith("XPROP DONE"):
            continue
        match = ITEM.fullmatch(line)
        if match is None:
            print(f"XPROP FAIL: {args.log}: line does not parse: {line}")
            return 1
        state, when, detail = match.groups()
        key = "xprop-rf_top-" + when.replace(" ", "-")
        if key in seen:
            print(f"XPROP FAIL: {args.log}: {when} is reported twice")
            return 1
        seen.add(key)
        if state == "known":
            print(f"PASS  {key}: every control output known")
        elif key in listed:
            print(f"OPEN  {key}: unknown control output{detail or ''} (listed in {args.pending})")
            opened.append(key)
        else:
            print(f"FAIL  {key}: unknown control output{detail or ''}")
            failed.append(key)

    if len(seen) != int(done[0].group(1)) or not seen:
        print(f"XPROP FAIL: the testbench counts {done[0].group(1)} checks and printed {len(seen)}")
        return 1
    line, status = pending.closing("XPROP", failed, opened)
    print(line)
    return status


if __name__ == "__main__":
    sys.exit(main())
