#!/usr/bin/env python3
"""Shift a random pattern through every scan chain of a routed netlist in the simulator."""

import argparse
import os
import random
import re
import shlex
import signal
import subprocess
import sys
import time
from pathlib import Path

import pending

TOKEN = re.compile(
    r"//[^\n]*|/\*.*?\*/"
    r"|(\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[^\s\w])",
    re.S,
)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1", "tri"}
PASS_CELL = re.compile(r"^(BUF|HB|INV|CKINV)")
INVERTING_CELL = re.compile(r"^(INV|CKINV)")
SCAN_FLOP = re.compile(r"^SDFH")
COMPARE_BITS = 64


class NetlistError(Exception):
    pass


class Netlist:
    """One flat module: ports, vectors, instances and the nets that the chains use."""

    def __init__(self, path):
        self.path = path
        self.ports = []
        self.vectors = {}
        self.instances = []
        self.alias = {}
        self.module = None
        text = Path(path).read_text(encoding="utf-8", errors="replace")
        tokens = [match.group(1) for match in TOKEN.finditer(text) if match.group(1)]
        self.parse(tokens)
        self.index()

    # Statements

    def parse(self, tokens):
        statement = []
        for token in tokens:
            if token == "endmodule" and not statement and self.module:
                return
            if token != ";":
                statement.append(token)
                continue
            if statement:
                self.statement(statement)
            statement = []
        raise NetlistError(f"{self.path}: ends before endmodule")

    def statement(self, words):
        head = words[0]
        if head == "module":
            if self.module is not None:
                raise NetlistError(f"{self.path}: more than one module, {self.module} and {words[1]}")
            self.module = words[1]
        elif head in DECLARATIONS:
            self.declaration(words)
        elif head == "assign":
            split = words.index("=")
            left = self.expression(words[1:split])
            right = self.expression(words[split + 1:])
            if len(left) != len(right):
                raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)}")
            for target, source in zip(left, right):
                self.join(target, source)
        elif len(words) >= 3 and words[2] == "(":
            self.instance(words)
        else:
            raise NetlistError(f"{self.path}: statement not understood: {' '.join(words[:8])}")

    def declaration(self, words):
        kind = words[0]
        rest = words[1:]
        bounds = None
        if rest and rest[0] == "[":
            close = rest.index("]")
            msb, lsb = int(rest[1]), int(rest[3])
            bounds = (msb, lsb)
            rest = rest[close + 1:]
        for name in rest:
            if name == ",":
                continue
            if bounds:
                self.vectors[name] = bounds
            if kind in ("input", "output", "inout"):
                self.ports.append((kind, name, bounds))

    def instance(self, words):
        cell, name = words[0], words[1]
        pins = {}
        position = 3
        while position < len(words) - 1:
            if words[position] == ",":
                position += 1
                continue
            if words[position] != ".":
                raise NetlistError(f"{self.path}: instance {name}: pin expected at {words[position]}")
            pin = words[position + 1]
            depth = 0
            start = position + 3
            end = start
            while words[end] != ")" or depth:
                if words[end] == "(":
                    depth += 1
                elif words[end] == ")":
                    depth -= 1
                end += 1
            pins[pin] = self.expression(words[start:end])
            position = end + 1
        self.instances.append((cell, name, pins))

    def expression(self, words):
        if not words:
            return []
        if words[0] == "{":
            bits = []
            part = []
            depth = 0
            for word in words[1:-1]:
                if word == "," and depth == 0:
                    bits += self.expression(part)
                    part = []
                    continue
                if word == "{":
                    depth += 1
                elif word == "}":
                    depth -= 1
                part.append(word)
            return bits + self.expression(part)
        name = words[0]
        if "'" in name:
            return constant_bits(name)
        if len(words) == 4 and words[1] == "[":
            return [f"{name}[{words[2]}]"]
        if len(words) == 6 and words[1] == "[" and words[3] == ":":
            return [f"{name}[{bit}]" for bit in bit_range(int(words[2]), int(words[4]))]
        if len(words) != 1:
            raise NetlistError(f"{self.path}: expression not understood: {' '.join(words)}")
        if name in self.vectors:
            return [f"{name}[{bit}]" for bit in bit_range(*self.vectors[name])]
        return [name]

    # Nets joined by assign statements

    def find(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first = self.find(first)
        second = self.find(second)
        if first != second:
            self.alias[second] = first

    def index(self):
        """Loads that a chain can pass: scan inputs, buffer and inverter inputs, partition scan pins."""
        self.loads = {}
        for number, (cell, _name, pins) in enumerate(self.instances):
            if SCAN_FLOP.match(cell):
                watched = ["SI"]
            elif PASS_CELL.match(cell):
                watched = ["A"]
            else:
                watched = ["scan_in"]
            for pin in watched:
                bits = pins.get(pin, [])
                for offset, net in enumerate(bits):
                    bit = len(bits) - 1 - offset
                    self.loads.setdefault(self.find(net), []).append((number, pin, bit))

    def port_bits(self, name):
        for _kind, port, bounds in self.ports:
            if port == name:
                if bounds is None:
                    return [name]
                return [f"{name}[{bit}]" for bit in bit_range(*bounds)]
        raise NetlistError(f"{self.path}: no port {name}")

    def pin_net(self, number, pin, bit):
        bits = self.instances[number][2].get(pin)
        if not bits or bit >= len(bits):
            return None
        return self.find(bits[len(bits) - 1 - bit])


def bit_number(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


def bit_range(msb, lsb):
    step = -1 if msb >= lsb else 1
    return range(msb, lsb + step, step)


def constant_bits(text):
    size, value = text.split("'")
    base = value[0].lower()
    digits = value[1:].replace("_", "")
    if base == "s":
        base, digits = digits[0].lower(), digits[1:]
    if base != "b":
        digits = bin(int(digits, {"h": 16, "d": 10, "o": 8}[base]))[2:]
    width = int(size) if size else len(digits)
    digits = digits.rjust(width, "0")[-width:]
    return [f"1'b{digit}" for digit in digits]


# Chain tracing


class Chain:
    def __init__(self, start):
        self.start = start
        self.index = bit_number(start)
        self.flops = 0
        self.inversions = 0
        self.end = None
        self.error = None
        self.last = start

    @property
    def inverting(self):
        return self.inversions % 2 == 1


def next_stops(netlist, net, ends):
    """Scan inputs and ends reached from a net through buffers and inverters."""
    stops = []
    queue = [(net, 0)]
    seen = {net}
    while queue:
        current, inversions = queue.pop()
        if current in ends:
            stops.append(("end", ends[current], inversions))
        for number, pin, bit in netlist.loads.get(current, []):
            cell = netlist.instances[number][0]
            if pin == "A":
                output = netlist.pin_net(number, "Y", 0)
                if output is not None and output not in seen:
                    seen.add(output)
                    queue.append((output, inversions + bool(INVERTING_CELL.match(cell))))
            else:
                stops.append((number, bit, inversions))
    return stops


def trace(netlist, start, partitions):
    """Follows one chain from a scan input port bit to the scan output it reaches."""
    chain = Chain(start)
    ends = {netlist.find(bit): bit for bit in netlist.port_bits("scan_out")}
    net = netlist.find(start)
    visited = set()
    while True:
        stops = next_stops(netlist, net, ends)
        if not stops:
            chain.error = f"stops after {chain.last}: no scan input or scan output follows it"
            return chain
        if len(stops) > 1:
            names = [stop[1] if stop[0] == "end" else netlist.instances[stop[0]][1] for stop in stops[:3]]
            chain.error = f"forks after {chain.last} into {', '.join(names)}"
            return chain
        number, bit, inversions = stops[0]
        chain.inversions += inversions
        if number == "end":
            chain.end = bit
            return chain
        if number in visited:
            chain.error = f"loops back to {netlist.instances[number][1]}"
            return chain
        visited.add(number)
        cell, name, _pins = netlist.instances[number]
        if SCAN_FLOP.match(cell):
            chain.flops += 1
            chain.inversions += 1
            chain.last = name
            net = netlist.pin_net(number, "QN", 0)
        elif cell in partitions:
            inner = partitions[cell][bit]
            if inner.error:
                chain.error = f"in {name}: {inner.error}"
                return chain
            chain.flops += inner.flops
            chain.inversions += inner.inversions
            chain.last = f"{name}/{inner.end}"
            net = netlist.pin_net(number, "scan_out", bit_number(inner.end))
        else:
            chain.error = f"reaches the scan input of {cell} {name}, which has no chains"
            return chain
        if net is None:
            chain.error = f"{chain.last} drives no net"
            return chain


def trace_all(netlist, partitions):
    chains = [trace(netlist, bit, partitions) for bit in netlist.port_bits("scan_in")]
    return sorted(chains, key=lambda chain: chain.index)


# Netlist copy with one chain broken, for the control run


def inject_fault(source, target, netlist, chain, kind):
    """Ties the scan input or scan enable of the middle flop of a chain to 0."""
    members = []
    net = netlist.find(chain.start)
    ends = {netlist.find(bit): bit for bit in netlist.port_bits("scan_out")}
    while True:
        stops = [stop for stop in next_stops(netlist, net, ends) if stop[0] != "end"]
        if len(stops) != 1 or not SCAN_FLOP.match(netlist.instances[stops[0][0]][0]):
            break
        members.append(netlist.instances[stops[0][0]][1])
        net = netlist.pin_net(stops[0][0], "QN", 0)
    if not members:
        raise NetlistError(f"no flop of {chain.start} in {netlist.module} to break")
    victim = members[len(members) // 2]
    text = Path(source).read_text(encoding="utf-8", errors="replace")
    head = text.find(f" {victim} ")
    if head < 0:
        raise NetlistError(f"{victim} not found in {source}")
    tail = text.index(";", head)
    pin = {"cut": "SI", "enable": "SE"}[kind]
    body, count = re.subn(r"\." + pin + r"\([^()]*\)", f".{pin}(1'b0)", text[head:tail])
    if count != 1:
        raise NetlistError(f"{victim}: {count} {pin} pins found")
    Path(target).write_text(text[:head] + body + text[tail:], encoding="utf-8")
    return victim, pin


# Cell models for the kit's L and SL flavours


def cell_models(source, target):
    """The kit ships its models for the R flavour, which the netlists do not use."""
    files = sorted(Path(source).glob("asap7sc7p5t_*_RVT_*.v")) + [Path(source) / "empty.v"]
    missing = [str(path) for path in files if not path.is_file()]
    if len(files) < 2 or missing:
        raise NetlistError(f"cell models missing in {source}: {missing or 'no asap7sc7p5t_*_RVT_*.v'}")
    parts = []
    for flavour in ("L", "SL"):
        for path in files:
            text = path.read_text(encoding="utf-8", errors="replace")
            parts.append(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
    target.write_text("\n".join(parts), encoding="utf-8")


# Testbench


def testbench(netlist, cycles, out):
    lines = ["// Written by scripts/scan_shift.py", "`timescale 1ns/1ps", "", "module scan_shift_tb;", ""]
    width = len(netlist.port_bits("scan_in"))
    lines.append(f"  logic [{width - 1}:0] pattern [{cycles}];")
    lines.append("  integer samples;")
    lines.append("")
    connections = []
    for kind, name, bounds in netlist.ports:
        vector = f"[{bounds[0]}:{bounds[1]}] " if bounds else ""
        if kind == "input":
            value = "1'b1" if name in ("scan_en", "test_mode") else "'0"
            lines.append(f"  logic {vector}{name} = {value};")
        else:
            lines.append(f"  wire {vector}{name};")
        connections.append(f"    .{name}({name})")
    lines += ["", f"  {netlist.module} dut ("]
    lines.append(",\n".join(connections))
    lines += ["  );", ""]
    for clock in ("clk", "reg_clk"):
        if any(name == clock for _kind, name, _bounds in netlist.ports):
            lines.append(f"  always #5 {clock} = ~{clock};")
    lines += [
        "",
        "  // Sample each scan output 1 ns into the low phase, then load the next bit",
        "  initial begin",
        f'    $readmemb("{out / "pattern.mem"}", pattern);',
        f'    samples = $fopen("{out / "scan_out.txt"}", "w");',
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      #1;",
        '      $fwrite(samples, "%b\\n", scan_out);',
        "      scan_in = pattern[cycle];",
        "      #9;",
        "    end",
        "    $fclose(samples);",
        f'    $display("SHIFT DONE {cycles}");',
        "    $finish;",
        "  end",
        "",
        "endmodule",
        "",
    ]
    return "\n".join(lines)


def simulate(command, files, out, timeout):
    file_list = out / "files.f"
    file_list.write_text("\n".join(str(Path(name).resolve()) for name in files) + "\n")
    words = [word.format(top="scan_shift_tb", files=file_list) for word in shlex.split(command)]
    log = out / "sim.log"
    (out / "scan_out.txt").unlink(missing_ok=True)
    started = time.monotonic()
    with open(log, "w") as handle:
        handle.write(" ".join(words) + "\n")
        handle.flush()
        try:
            process = subprocess.Popen(words, cwd=out, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        except OSError as error:
            raise NetlistError(f"simulator did not start: {error}")
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise NetlistError(f"simulator timed out after {timeout} s, see {log}")
    seconds = time.monotonic() - started
    text = log.read_text(errors="replace")
    if code != 0:
        tail = "\n".join(text.splitlines()[-10:])
        raise NetlistError(f"simulator exited with {code}, see {log}:\n{tail}")
    if "SHIFT DONE" not in text:
        raise NetlistError(f"simulator ended before the last shift, see {log}")
    return seconds


def measured_shift(samples, pattern):
    """Shift at which the tail of the samples matches the pattern, or None."""
    tail = samples[-COMPARE_BITS:]
    found = []
    for inverted, text in ((False, pattern), (True, pattern.translate(str.maketrans("01", "10")))):
        position = text.find(tail)
        while position >= 0:
            shift = len(samples) - COMPARE_BITS - position
            if samples[shift:] == text[:len(samples) - shift]:
                found.append((shift, inverted))
            position = text.find(tail, position + 1)
    return found[0] if len(found) == 1 else None


def polarity(inverted):
    return "inverted" if inverted else "not inverted"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="routed netlist of the level")
    parser.add_argument("--partition", action="append", default=[], help="routed netlist of a hardened partition")
    parser.add_argument("--model", action="append", default=[], help="SRAM model")
    parser.add_argument("--cells", required=True, help="folder of the kit's standard-cell models")
    parser.add_argument("--sim", required=True, help="simulator command with {top} and {files}")
    parser.add_argument("--out", required=True, help="working folder")
    parser.add_argument("--margin", type=int, default=2 * COMPARE_BITS, help="shifts beyond the longest chain")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for the simulator")
    parser.add_argument("--fault", choices=["cut", "enable"], help="break the middle flop of one chain first")
    parser.add_argument("--fault-chain", type=int, default=1)
    parser.add_argument("--pending", default="signoff/pending", help="list whose scan-LEVEL-chain-N keys may stay open")
    args = parser.parse_args()
    listed = pending.keys(args.pending, "SCAN")

    out = Path(args.out).resolve()
    out.mkdir(parents=True, exist_ok=True)
    try:
        failed, opened = run(args, out, listed)
    except Exception as error:
        print(f"scan shift: {type(error).__name__}: {error}")
        print("SCAN FAIL")
        sys.exit(2)
    line, status = pending.closing("SCAN", failed, opened)
    print(line)
    sys.exit(status)


def run(args, out, listed):
    for name in [args.netlist] + args.partition + args.model:
        if not Path(name).is_file():
            raise NetlistError(f"missing file {name}")

    partitions = {}
    for name in args.partition:
        block = Netlist(name)
        chains = trace_all(block, {})
        partitions[block.module] = {chain.index: chain for chain in chains}
        for chain in chains:
            state = chain.error or f"{chain.flops} flops to {chain.end}"
            print(f"{block.module} {chain.start}: {state}")

    netlist_file = args.netlist
    netlist = Netlist(netlist_file)
    chains = trace_all(netlist, partitions)
    if args.fault:
        target = [chain for chain in chains if chain.index == args.fault_chain]
        if not target:
            raise NetlistError(f"no chain {args.fault_chain} to break")
        netlist_file = out / f"{netlist.module}_{args.fault}.v"
        victim, pin = inject_fault(args.netlist, netlist_file, netlist, target[0], args.fault)
        print(f"fault: {pin} of {victim} in chain {args.fault_chain} tied to 0 in {netlist_file}")
        netlist = Netlist(netlist_file)
        chains = trace_all(netlist, partitions)

    longest = max((chain.flops for chain in chains if not chain.error), default=0)
    cycles = longest + args.margin
    generator = random.Random(args.seed)
    patterns = {chain.index: "".join(generator.choice("01") for _ in range(cycles)) for chain in chains}
    inputs = [bit_number(bit) for bit in netlist.port_bits("scan_in")]
    with open(out / "pattern.mem", "w") as handle:
        for cycle in range(cycles):
            handle.write("".join(patterns[bit][cycle] for bit in inputs) + "\n")
    (out / "scan_shift_tb.sv").write_text(testbench(netlist, cycles, out))
    cell_models(args.cells, out / "cells.v")

    files = [out / "cells.v"] + args.model + args.partition + [netlist_file, out / "scan_shift_tb.sv"]
    seconds = simulate(args.sim, files, out, args.timeout)

    outputs = [bit_number(bit) for bit in netlist.port_bits("scan_out")]
    rows = (out / "scan_out.txt").read_text().lower().split()
    if len(rows) != cycles or any(len(row) != len(outputs) for row in rows):
        raise NetlistError(f"{out / 'scan_out.txt'}: {len(rows)} samples of {cycles} cycles")
    print(f"{netlist.module}: {len(chains)} chains, {cycles} shifts simulated in {seconds:.0f} s")

    failed = []
    opened = []
    for chain in chains:
        if chain.index in outputs:
            column = outputs.index(chain.index)
            seen = measured_shift("".join(row[column] for row in rows), patterns[chain.index])
        else:
            seen = None
        if seen:
            shown = f"pattern out after {seen[0]} shifts, {polarity(seen[1])}"
        else:
            shown = "pattern not seen"
        if chain.error:
            traced = f"broken, {chain.error}"
            ok = False
        else:
            traced = f"traced {chain.flops} flops to {chain.end}, {polarity(chain.inverting)}"
            ok = seen == (chain.flops, chain.inverting) and chain.end == f"scan_out[{chain.index}]"
        key = f"scan-{netlist.module}-chain-{chain.index}"
        if ok:
            print(f"PASS  chain {chain.index}: {traced}; {shown}")
        elif key in listed:
            print(f"OPEN  chain {chain.index}: {traced}; {shown} ({key} in the pending list)")
            opened.append(key)
        else:
            print(f"FAIL  chain {chain.index}: {traced}; {shown}")
            failed.append(key)
    return failed, opened


if __name__ == "__main__":
    main()
