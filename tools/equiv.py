#!/usr/bin/env python3
"""Equivalence of a flow netlist with the RTL, by gatesyn's reference and eqcheck."""

import argparse
import os
import re
import shlex
import shutil
import subprocess
import sys
import time

PHYSICAL_CELLS = re.compile(r"^(FILLER|DECAP|TAPCELL)\w*_ASAP7_75t_S?L$")
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)


def fail(message):
    print(f"EQUIV FAIL: {message}")
    sys.exit(1)


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words and not words[0].startswith("#"):
                    keys.add(words[0])
    except OSError as error:
        fail(f"cannot read the pending list {path}: {error}")
    return keys


def miss(key, detail, listed, pending):
    """A proved difference: open when the pending list holds the key."""
    if key in listed:
        print(f"OPEN  {key}: {detail} (listed in {pending})")
        print(f"EQUIV OPEN {key}")
        sys.exit(0)
    print(f"FAIL  {key}: {detail}")
    print(f"EQUIV FAIL {key}")
    sys.exit(1)


def run(command, log, cwd=None):
    with open(log, "w") as handle:
        return subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT).returncode


def read_list(path, root):
    names = []
    for line in open(path):
        line = line.strip()
        if line and not line.startswith("#"):
            names.append(os.path.realpath(os.path.join(root, line)))
    for name in names:
        if not os.path.isfile(name):
            fail(f"{path} names {name}, which is missing")
    return names


def drop_ports(text, top, ports):
    """Turns top-level outputs into wires, for ports that the reference leaves out."""
    head = re.search(r"^module\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S | re.M)
    if not head:
        fail(f"the netlist has no module {top}")
    names = [name.strip() for name in head.group(1).split(",")]
    end = text.index("endmodule", head.end())
    body = text[head.end():end]
    for port in ports:
        if port not in names:
            fail(f"{top} has no port {port}")
        pattern = r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;"
        body, count = re.subn(pattern, r"\1wire\2" + port + ";", body, count=1, flags=re.M)
        if count != 1:
            fail(f"no output declaration of {port} in {top}")
    kept = [name for name in names if name not in ports]
    header = f"module {top} (" + ",\n    ".join(kept) + ");"
    return text[:head.start()] + header + body + text[end:]


def library_cells(libs):
    cells = set()
    for lib in libs:
        cells.update(re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", open(lib).read(), re.M))
    return cells


def swap_compare_gate(text, libs):
    """Turns the first AND or OR gate that loads a compare-unit register into
    its twin of the other kind (AND3 into OR3, NOR2 into NAND2 and so on),
    where the library has the twin at the same drive strength."""
    cells = library_cells(libs)
    loads = {}
    for cell, name, pins in INSTANCE.findall(text):
        if ".u_compare." in name:
            data = re.search(r"\.D\(\s*([^)\s]+)\s*\)", pins)
            if data:
                loads[data.group(1)] = name
    if not loads:
        fail("no compare-unit register found in the netlist")
    for match in INSTANCE.finditer(text):
        cell, name, pins = match.groups()
        output = re.search(r"\.Y\(\s*([^)\s]+)\s*\)", pins)
        kind = re.match(r"(N?)(AND|OR)([2-5]x\w+_ASAP7_75t_S?L)$", cell)
        if not kind or not output or output.group(1) not in loads:
            continue
        swapped = kind.group(1) + ("OR" if kind.group(2) == "AND" else "AND") + kind.group(3)
        if swapped not in cells:
            continue
        print(f"equiv: fault: {name} ({cell} -> {swapped}) before {loads[output.group(1)]}")
        start = match.start(1)
        return text[:start] + swapped + text[start + len(cell):]
    fail("no AND or OR gate with a twin in the library loads a compare-unit register")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--synth", required=True)
    parser.add_argument("--equiv", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--blackbox", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--reset", action="append", default=[])
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--golden-x", choices=["free", "dont_care"], default="free")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--budget", type=int, default=1200)
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()
    key = f"equiv-{args.top}"
    listed = set() if args.fault else pending_keys(args.pending)

    root = os.getcwd()
    work = os.path.realpath(args.work)
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    libs = [os.path.realpath(lib) for lib in args.lib]
    for path in libs + [args.netlist, args.files]:
        if not os.path.isfile(path):
            fail(f"{path} is missing")
    if not os.path.isfile(os.path.join(args.stages, "hints.lec")):
        fail(f"{args.stages} holds no stages of the synthesis run; synthesize again")

    # Reference from the RTL that synthesis read
    started = time.time()
    reference = os.path.join(inputs, "ref.v")
    command = shlex.split(args.synth) + ["ref", "--top", args.top, "-o", reference,
                                         "--findings", os.path.join(work, "ref.findings"),
                                         "--threads", str(args.threads)]
    for lib in libs:
        command += ["--lib", lib]
    for module in args.blackbox:
        command += ["--blackbox", module]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += read_list(args.files, root)
    if run(command, os.path.join(work, "ref.log")) != 0:
        fail(f"the reference was not written; see {work}/ref.log")
    boxes = reference + ".boxes"
    box_text = open(boxes).read()

    # Netlist copy without the scan outputs
    text = open(args.netlist).read()
    physical = sum(1 for cell, _, _ in INSTANCE.findall(text) if PHYSICAL_CELLS.match(cell))
    text = drop_ports(text, args.top, args.remove_port)
    if args.fault:
        text = swap_compare_gate(text, libs)
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)

    # The stages name the black boxes without defining them, so each copy
    # gets the box modules of the reference, or eqcheck leaves the hints out.
    stages = os.path.join(inputs, "stages")
    shutil.copytree(os.path.realpath(args.stages), stages)
    if args.blackbox:
        for name in os.listdir(stages):
            if name.endswith(".v"):
                with open(os.path.join(stages, name), "a") as handle:
                    handle.write("\n" + box_text)

    # Job
    def quoted(items):
        return "[" + ", ".join(f"'{item}'" for item in items) + "]"

    def mapping(pairs):
        return "{" + ", ".join(pair.replace("=", ": ") for pair in pairs) + "}"

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(libs)}",
        "mode: replace",
        f"golden_x: {args.golden_x}",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
    ]
    if len(args.clock) > 1:
        job.append("control_rule: off")
    if args.constant:
        job.append(f"constants: {mapping(args.constant)}")
    if args.reset:
        job.append(f"reset: {mapping(args.reset)}")
        job.append(f"reset_cycles: {args.reset_cycles}")
    job += [
        "hints: ['in/stages']",
        f"threads: {args.threads}",
        f"budget_wall_s: {args.budget}",
        "report_json: 'report.json'",
        "log_file: 'check.log'",
    ]
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    # Check, run in the real folder with the inputs one below
    status = run(shlex.split(args.equiv) + ["--config", "job.yaml"], os.path.join(work, "run.log"), cwd=work)
    elapsed = time.time() - started
    verdicts = [line for line in open(os.path.join(work, "run.log")) if "Verdict:" in line]
    verdict = verdicts[-1].split("Verdict:", 1)[1].strip() if verdicts else "no verdict line"
    print(f"equiv: {args.top}: exit {status} after {elapsed:.0f} s: {verdict[:400]}")

    # Exit 2 leaves the changed netlist unproved, which fails the real
    # check as exit 1 does.
    if args.fault:
        if status not in (1, 2):
            fail(f"the changed netlist gave exit {status}, not 1 (a difference) or 2 (no proof)")
        outcome = "a difference" if status == 1 else "no proof"
        print(f"equiv: {args.top}: the changed netlist is not proved equal ({outcome})")
        return
    # Only exit 1 is a proved difference. Any other failure, a time-out
    # among them, leaves the netlist unproved and fails whatever the list says.
    if status == 1:
        miss(key, f"not equal (exit 1); see {work}/run.log", listed, args.pending)
    if status != 0:
        fail(f"{args.top} is not proved equal (exit {status}); see {work}/run.log")
    dropped = re.search(r"instances dropped: (\d+) in the golden, (\d+) in the candidate", verdict)
    if not dropped:
        fail("the verdict does not count the dropped instances")
    if int(dropped.group(1)) != 0 or int(dropped.group(2)) != physical:
        miss(key, f"{dropped.group(2)} candidate and {dropped.group(1)} reference instances were dropped "
             f"against {physical} fill, decap and tap cells", listed, args.pending)
    print(f"PASS  {key}: proved equal, {physical} fill, decap and tap cells left out")
    print("EQUIV PASS")


if __name__ == "__main__":
    main()
