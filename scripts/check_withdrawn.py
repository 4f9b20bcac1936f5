#!/usr/bin/env python3
"""Fail when a netlist names the withdrawn macro fakeram_256x128."""

import re
import sys

WITHDRAWN = "fakeram_256x128"


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: check_withdrawn.py NETLIST...")
    pattern = re.compile(r"\b" + WITHDRAWN + r"\b")
    found = 0
    for name in sys.argv[1:]:
        try:
            with open(name, encoding="utf-8", errors="replace") as netlist:
                for number, line in enumerate(netlist, 1):
                    if pattern.search(line):
                        print(f"{name}:{number}: {line.strip()}")
                        found += 1
        except OSError as error:
            print(f"check_withdrawn: cannot read {name}: {error}")
            sys.exit(2)
    if found:
        print(f"check_withdrawn: FAIL, {found} lines name {WITHDRAWN}")
        sys.exit(1)
    print(f"check_withdrawn: PASS, no {WITHDRAWN} in {len(sys.argv) - 1} netlists")


if __name__ == "__main__":
    main()
