#!/usr/bin/env python3
"""Fail when a netlist names the withdrawn macro fakeram_256x128, unless
--pending lists the key withdrawn-fakeram_256x128."""

import argparse
import re
import sys

import pending

WITHDRAWN = "fakeram_256x128"
KEY = "withdrawn-" + WITHDRAWN


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()
    listed = pending.keys(args.pending, "WITHDRAWN")

    pattern = re.compile(r"\b" + WITHDRAWN + r"\b")
    found = 0
    for name in args.netlists:
        try:
            with open(name, encoding="utf-8", errors="replace") as netlist:
                for number, line in enumerate(netlist, 1):
                    if pattern.search(line):
                        print(f"{name}:{number}: {line.strip()}")
                        found += 1
        except OSError as error:
            print(f"WITHDRAWN FAIL: cannot read {name}: {error}")
            sys.exit(2)

    count = len(args.netlists)
    failed = []
    opened = []
    if not found:
        print(f"PASS  {KEY}: no line names it, {count} netlist(s) read")
    elif KEY in listed:
        print(f"OPEN  {KEY}: {found} line(s) name it, {count} netlist(s) read (listed in {args.pending})")
        opened.append(KEY)
    else:
        print(f"FAIL  {KEY}: {found} line(s) name it, {count} netlist(s) read")
        failed.append(KEY)
    line, status = pending.closing("WITHDRAWN", failed, opened)
    print(line)
    sys.exit(status)


if __name__ == "__main__":
    main()
