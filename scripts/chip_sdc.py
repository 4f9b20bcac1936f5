#!/usr/bin/env python3
"""Reduce a written SDC to the ports and clocks that a chip can see."""

import argparse
import re
import sys

INNER = re.compile(r"\[get_(pins|cells|lib_cells|nets)\b")
REFERENCE = re.compile(r"\s-reference_pin\s+\[get_pins\s+\{[^}]*\}\]")


def commands(text):
    joined = re.sub(r"\\\n\s*", " ", text)
    for line in joined.splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            yield line


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--written", required=True, help="SDC from write_sdc")
    parser.add_argument("--level", required=True)
    parser.add_argument("--mode", required=True)
    parser.add_argument("--corner", default="slow")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    with open(arguments.written) as handle:
        text = handle.read()
    with open(arguments.written + ".latency") as handle:
        latencies = [line.split() for line in handle if line.strip()]

    kept = []
    dropped = {}
    for command in commands(text):
        command = REFERENCE.sub("", command)
        if INNER.search(command):
            name = command.split()[0]
            dropped[name] = dropped.get(name, 0) + 1
            continue
        kept.append(command)
    if not any(command.startswith("create_clock") for command in kept):
        sys.exit(f"chip_sdc: {arguments.written} defines no clock")
    if not any(re.match(r"set_(input|output)_delay", command) for command in kept):
        sys.exit(f"chip_sdc: {arguments.written} has no port delay")

    arrivals = " and ".join(f"{name} {time} ps" for name, time in latencies)
    left_out = ", ".join(f"{count} {name}" for name, count in sorted(dropped.items())) or "none"
    header = [
        f"# {arguments.level}, mode {arguments.mode}, as the chip reads it (times in ps, loads in fF)",
        "# Port delays count from the mean clock arrival at the block's registers,",
        f"# at the {arguments.corner} corner {arrivals} after the clock pins. The chip's",
        "# registers on these ports must be clocked near that arrival.",
        f"# Left out, since they name cells inside the block: {left_out}",
    ]
    with open(arguments.out, "w") as handle:
        handle.write("\n".join(header + kept) + "\n")
    print(f"chip_sdc: {arguments.out}, {len(kept)} commands, left out {left_out}")


if __name__ == "__main__":
    main()
