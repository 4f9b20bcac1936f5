#!/usr/bin/env python3
"""Closing lines of make signoff: each level's verdict, then each script's."""

import argparse
import os
import re
import sys

# The sign-off command's verdict line and every project check's last line
VERDICT = re.compile(r"^([A-Z]+) (PASS|OPEN|FAIL)\b(.*)")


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


def verdicts(lines):
    return [line for line in lines if VERDICT.match(line)]


def step_line(folder, name):
    """The line that make signoff prints as a step ends: its exit status and
    every verdict line of its log, since some steps run a check at each level."""
    status, lines = read_step(folder, name)
    found = verdicts(lines)
    shown = "; ".join(found) if found else (lines[-1] if lines else "no output")
    return f"{name}: exit {status}, {shown}"


def level_line(folder, name):
    status, lines = read_step(folder, name)
    if status is None:
        return "FAIL", f"SIGNOFF FAIL {name}: not run, since its build failed (see make's output)"
    found = [line for line in lines if line.startswith("SIGNOFF ")]
    if not found:
        return "FAIL", f"SIGNOFF FAIL {name}: the run ended with exit {status} and no verdict line"
    match = VERDICT.match(found[-1])
    word = match.group(2) if match and match.group(1) == "SIGNOFF" else "FAIL"
    return word, found[-1]


def script_line(folder, name):
    log = os.path.join(folder, name + ".log")
    status, lines = read_step(folder, name)
    if status is None:
        return "FAIL", f"FAIL  {name}: not run, since the flow failed"
    if status != 0:
        return "FAIL", f"FAIL  {name}: exit {status}, see {log}"
    found = verdicts(lines)
    if not found:
        return "FAIL", f"FAIL  {name}: exit 0 but no verdict line, see {log}"
    words = [VERDICT.match(line).group(2) for line in found]
    if "FAIL" in words:
        return "FAIL", f"FAIL  {name}: exit 0 with a failed verdict, see {log}"

    # A miss that signoff/pending lists lets the script end on OPEN and exit
    # 0, but the design is not signed off with it. An item line that says
    # OPEN counts too, in case a verdict line says less than its items.
    items = [line.split()[1].rstrip(":") for line in lines if line.startswith("OPEN  ") and len(line.split()) > 1]
    if "OPEN" in words:
        return "OPEN", f"OPEN  {name}: " + "; ".join(line for line in found if " OPEN " in line)
    if items:
        return "OPEN", f"OPEN  {name}: {len(items)} item(s) open: {' '.join(items)}"
    return "PASS", f"PASS  {name}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--step")
    parser.add_argument("--levels", nargs="+", default=[])
    parser.add_argument("--scripts", nargs="+", default=[])
    args = parser.parse_args()
    if args.step:
        print(step_line(args.log, args.step))
        return 0
    if not args.levels or not args.scripts:
        parser.error("--levels and --scripts are needed without --step")

    results = [(name,) + level_line(args.log, name) for name in args.levels]
    results += [(name,) + script_line(args.log, name) for name in args.scripts]
    print()
    print("make signoff:")
    for _name, _word, line in results:
        print(line)

    failed = [name for name, word, _line in results if word == "FAIL"]
    opened = [name for name, word, _line in results if word == "OPEN"]
    if failed:
        closing = "make signoff: FAIL, not signed off; failed: " + ", ".join(failed)
        if opened:
            closing += "; open: " + ", ".join(opened)
    elif opened:
        closing = "make signoff: OPEN, not signed off; open: " + ", ".join(opened)
    else:
        closing = "make signoff: PASS, every level gave SIGNOFF PASS and every script PASS"
    print(closing)

    # Open items are known and listed, so only a failure fails the run
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
