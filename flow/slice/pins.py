#!/usr/bin/env python3
"""Write the slice's pin placement: every pin on the south edge, grouped by bus."""

import argparse
import json
import re
import sys

# West to east. The down link and the result lanes sit west of the centre,
# where the aligners are. The table bus is in the middle, so that it reaches
# both macro columns alike. The rebuild traffic and status go east.
GROUPS = [
    ("up", ["up_valid", "up_last", "up_result", "dn_credit"]),
    ("dn", ["dn_valid", "dn_kind", "dn_lane", "dn_data"]),
    ("control", ["rst_n", "slice_id", "scan_en", "scan_in", "scan_out", "clk"]),
    ("tbl", ["tbl_valid", "tbl_start", "tbl_chunk", "tbl_count", "tbl_index", "tbl_mask", "tbl_data"]),
    ("bnd", ["bnd_req_valid", "bnd_req_index", "bnd_req_ready", "bnd_rsp_valid", "bnd_rsp_word",
             "bnd_rsp_data"]),
    ("cbo", ["cbo_valid", "cbo_index", "cbo_code", "cbo_length", "cbo_cut", "cbo_ready"]),
    ("cbi", ["cbi_valid", "cbi_index", "cbi_code", "cbi_length", "cbi_cut"]),
    ("sts", ["sts_rebuild_done", "sts_rebuild_chunk", "sts_rebuild_bad", "sts_rebuild_cycles",
             "sts_rebuild_searches", "sts_block_overrun"]),
]

# Vertical layers and their tracks (offset, pitch) in um
LAYERS = [("M3", 0.009, 0.036), ("M5", 0.012, 0.048)]
PIN_SIZE = {"M3": (0.018, 0.216), "M5": (0.024, 0.216)}
GROUP_GAP = 0.5


def read_ports(netlist, top):
    text = open(netlist).read()
    module = re.search(r"module\s+" + re.escape(top) + r"\b(.*?)endmodule", text, re.S)
    if not module:
        sys.exit(f"pins.py: no module {top} in {netlist}")
    ports = {}
    for match in re.finditer(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([\w$]+)\s*;",
                             module.group(1), re.M):
        direction, high, low, name = match.groups()
        if high is None:
            ports[name] = [name]
        else:
            step = -1 if int(high) >= int(low) else 1
            ports[name] = [f"{name}[{bit}]" for bit in range(int(low), int(high) - step, -step)]
    return ports


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rf_slice")
    parser.add_argument("--outline", required=True, help="outline.json of outline.py")
    parser.add_argument("--margin", type=float, default=2.0)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    die_width = json.load(open(arguments.outline))["die"][0]
    ports = read_ports(arguments.netlist, arguments.top)
    ordered = []
    for group, names in GROUPS:
        bits = []
        for name in names:
            if name not in ports:
                sys.exit(f"pins.py: port {name} is missing from {arguments.top}")
            bits.extend(ports.pop(name))
        ordered.append((group, bits))
    if ports:
        sys.exit(f"pins.py: ports without a group: {', '.join(sorted(ports))}")

    total = sum(len(bits) for _, bits in ordered)
    span = die_width - 2 * arguments.margin - GROUP_GAP * (len(ordered) - 1)
    pitch = span / total
    if pitch < 0.1:
        sys.exit(f"pins.py: {total} pins leave {pitch:.3f} um each")

    lines = [f"# {total} pins, {pitch:.3f} um apart, M3 and M5 in turn"]
    x = arguments.margin
    index = 0
    for group, bits in ordered:
        lines.append(f"# {group}: {len(bits)} pins from x = {x:.3f}")
        for bit in bits:
            layer, offset, track = LAYERS[index % 2]
            snapped = offset + round((x - offset) / track) * track
            width, height = PIN_SIZE[layer]
            lines.append(f"place_pin -pin_name {{{bit}}} -layer {layer} "
                         f"-location {{{snapped:.3f} {height / 2:.3f}}} -pin_size {{{width} {height}}}")
            x += pitch
            index += 1
        x += GROUP_GAP
    with open(arguments.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"pins.py: {total} pins, {pitch:.3f} um apart")


if __name__ == "__main__":
    main()
