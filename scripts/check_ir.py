"""Static IR drop of the routed top's grid, beside the sign-off command's.

  python3 scripts/check_ir.py --out build/ir -- openroad -no_init -no_splash -exit scripts/ir_top.tcl

Runs the session given after --, which writes ir_VDD.csv, ir_VSS.csv,
ir_macros.txt and ir_taps.txt into --out, and judges each rail's worst drop
against --limit (per cent of the supply) over the top's cell terminals and
the taps that carry the slices' current where the top's grid lands on their
pins. The macros' and slices' own terminals are printed and not judged. A
session that fails, a missing or empty file and a line that does not parse
fail the check. A rail over the limit is open when --pending lists it as
ir-rf_top-NET. Prints one line a rail and IR PASS, IR OPEN with the listed
rails, or IR FAIL last.
"""

import argparse
import csv
import os
import subprocess
import sys

import pending


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--supply", type=float, default=0.7)
    parser.add_argument("--limit", type=float, default=2.0)
    parser.add_argument("--pending", default="signoff/pending")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        print("IR FAIL: no session to run")
        return 1
    listed = pending.keys(args.pending, "IR")

    os.makedirs(args.out, exist_ok=True)
    for name in ("ir_VDD.csv", "ir_VSS.csv", "ir_macros.txt", "ir_taps.txt"):
        path = os.path.join(args.out, name)
        if os.path.exists(path):
            os.remove(path)
    log = os.path.join(args.out, "ir.log")
    with open(log, "w") as handle:
        status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or "ir: done" not in open(log).read():
        print(f"IR FAIL: the session ended with {status} before its last step; see {log}")
        return 1

    macros_path = os.path.join(args.out, "ir_macros.txt")
    macros = {line.strip().replace("\\", "") for line in open(macros_path) if line.strip()}
    if not macros:
        print(f"IR FAIL: {macros_path} names no macro")
        return 1

    taps_path = os.path.join(args.out, "ir_taps.txt")
    taps = {line.strip().replace("\\", "") for line in open(taps_path) if line.strip()}
    if not taps:
        print(f"IR FAIL: {taps_path} names no slice tap")
        return 1

    failed = []
    opened = []
    for net, ground in (("VDD", False), ("VSS", True)):
        path = os.path.join(args.out, f"ir_{net}.csv")
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            print(f"IR FAIL: {path} is missing or empty")
            return 1
        worst = (-1.0, "")
        joins = (-1.0, "")
        terminal = (-1.0, "")
        nodes = 0
        tapped = 0
        with open(path) as handle:
            reader = csv.reader(handle)
            header = next(reader, None)
            if header is None or header[0] != "Instance" or header[-1] != "Voltage":
                print(f"IR FAIL: {path} has no header of instance and voltage")
                return 1
            for row in reader:
                if len(row) != len(header):
                    print(f"IR FAIL: {path} line {reader.line_num} does not parse")
                    return 1
                try:
                    volts = float(row[-1])
                except ValueError:
                    print(f"IR FAIL: {path} line {reader.line_num} has no voltage")
                    return 1
                drop = volts if ground else args.supply - volts
                name = row[0].replace("\\", "")
                place = f"{name} at ({row[3]}, {row[4]})"
                if name in macros:
                    terminal = max(terminal, (drop, place))
                elif name in taps:
                    tapped += 1
                    joins = max(joins, (drop, f"({row[3]}, {row[4]}) of {name.split('/')[1]}"))
                else:
                    nodes += 1
                    worst = max(worst, (drop, place))
        if nodes == 0 or tapped == 0:
            print(f"IR FAIL: {path} has {nodes} cell terminals and {tapped} slice taps")
            return 1
        where = f"the cell {worst[1]}"
        if joins[0] > worst[0]:
            where = f"the slice join {joins[1]}"
        percent = 100.0 * max(worst[0], joins[0]) / args.supply
        key = f"ir-rf_top-{net}"
        verdict = "PASS" if percent <= args.limit else "OPEN" if key in listed else "FAIL"
        if verdict == "FAIL":
            failed.append(key)
        if verdict == "OPEN":
            opened.append(key)
        note = f" (listed in {args.pending})" if verdict == "OPEN" else ""
        print(f"{verdict}  {key}{note}: {percent:.3f}% (at most {args.limit}%) at {where}")
        print(f"      cells: {100.0 * worst[0] / args.supply:.3f}% ({1000 * worst[0]:.2f} mV) at {worst[1]}, over {nodes} terminals")
        print(f"      slice joins: {100.0 * joins[0] / args.supply:.3f}% ({1000 * joins[0]:.2f} mV) at {joins[1]},"
              f" over {tapped} taps")
        print(f"      not judged: {100.0 * terminal[0] / args.supply:.3f}% at the macro terminal {terminal[1]}")
    line, status = pending.closing("IR", failed, opened)
    print(line)
    return status


if __name__ == "__main__":
    sys.exit(main())
