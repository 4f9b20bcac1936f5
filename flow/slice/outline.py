#!/usr/bin/env python3
"""Slice outline from the synthesized netlist, sized so that the top keeps its aspect ratio."""

import argparse
import json
import math
import re
import sys

# The top's floorplan around the slices (um): four slices in a row with plain
# channels between them, a margin to the die edge on both sides, and the
# spine with the top's core margin under them.
SLICES = 4
CHANNEL = 6.9
TOP_EDGE = 4.32
TOP_MARGIN = 1.08

# The spine's area: the top's 11,300 um2 of cells (PREDICATES 13) at the
# top's 42% density, plus its eleven macros with their halos. It was about
# 40,000 um2 in the first routed tops. Its height follows from the top's
# width, which the slice width sets.
SPINE_AREA = 40000.0

# The slice itself
ASPECT = 1.7
UTILIZATION = 0.63
MARGIN = 1.08
ROW = 0.27
X_GRID = 0.432

# The table macros stand in two columns of four, 8 rows apart, over a strip
# at the south edge for the aligners and the edge registers.
MACRO_ROWS = 4
MACRO_GAP = 8 * ROW
SOUTH_STRIP = 20.0


def cell_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        text = open(path).read()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                              re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def netlist_cells(netlist, top):
    text = open(netlist).read()
    module = re.search(r"^module\s+" + re.escape(top) + r"\b(.*?)^endmodule", text, re.S | re.M)
    if not module:
        sys.exit(f"outline.py: no module {top} in {netlist}")
    counts = {}
    for cell in re.findall(r"^\s+([A-Za-z_]\w*)\s+\S+\s*\($", module.group(1), re.M):
        counts[cell] = counts.get(cell, 0) + 1
    return counts


def up(value, grid):
    return math.ceil(round(value / grid, 6)) * grid


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="rf_slice")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    arguments = parser.parse_args()

    sizes = cell_sizes(arguments.lef)
    cell_area = 0.0
    macro_area = 0.0
    macro_height = 0.0
    for cell, count in netlist_cells(arguments.netlist, arguments.top).items():
        if cell.startswith(("INPUT", "OUTPUT", "INOUT", "wire", "assign")):
            continue
        if cell not in sizes:
            sys.exit(f"outline.py: no LEF size for {cell}")
        # Flops are counted at their scan twin, which replaces them at the floorplan.
        twin = re.sub(r"^DFFHQNx(\d)", r"SDFHx\1", cell)
        width, height = sizes.get(twin, sizes[cell])
        if cell.startswith("fake"):
            macro_area += count * width * height
            macro_height = max(macro_height, height)
        else:
            cell_area += count * width * height
    core_area = (cell_area + macro_area) / UTILIZATION

    # Width and height
    # The top die is W = 2 TOP_EDGE + 4 w + 3 CHANNEL wide and
    # H = 2 TOP_MARGIN + spine + h tall, and W = ASPECT H. The slice core is
    # u = w - 2 MARGIN by v = h - 2 MARGIN with u v = core_area. Putting
    # v = core_area / u into the first equation gives
    #   4 u^2 + b u - ASPECT core_area = 0, with
    #   b = 2 TOP_EDGE + 8 MARGIN + 3 CHANNEL - ASPECT (2 TOP_MARGIN + spine + 2 MARGIN).
    # The width is then rounded up to the grid that the top's pin tracks and
    # sites share, and the core height to whole pairs of rows for the area.
    # The spine height depends on the top's width, so the two are solved
    # together by iteration, which settles within a few rounds.
    spine = SPINE_AREA / 440.0
    for _ in range(20):
        b = 2 * TOP_EDGE + 8 * MARGIN + (SLICES - 1) * CHANNEL - ASPECT * (2 * TOP_MARGIN + spine + 2 * MARGIN)
        u = (-b + math.sqrt(b * b + 4 * SLICES * ASPECT * core_area)) / (2 * SLICES)
        top_core_width = SLICES * (u + 2 * MARGIN) + (SLICES - 1) * CHANNEL + 2 * (TOP_EDGE - TOP_MARGIN)
        spine = SPINE_AREA / top_core_width
    die_width = up(u + 2 * MARGIN, X_GRID)
    core_width = die_width - 2 * MARGIN
    core_height = up(core_area / core_width, 2 * ROW)
    least = MACRO_ROWS * macro_height + (MACRO_ROWS - 1) * MACRO_GAP + SOUTH_STRIP
    if core_height < least:
        print(f"outline.py: core raised from {core_height:.2f} to {least:.2f} um for the macro columns")
        core_height = up(least, 2 * ROW)
    die_height = core_height + 2 * MARGIN

    top_width = 2 * TOP_EDGE + SLICES * die_width + (SLICES - 1) * CHANNEL
    top_height = 2 * TOP_MARGIN + spine + die_height
    outline = {
        "die": [round(die_width, 4), round(die_height, 4)],
        "core": [MARGIN, MARGIN, round(die_width - MARGIN, 4), round(die_height - MARGIN, 4)],
        "cell_area": round(cell_area, 1),
        "macro_area": round(macro_area, 1),
        "utilization": round((cell_area + macro_area) / (core_width * core_height), 4),
        "top_die": [round(top_width, 3), round(top_height, 3)],
        "top_aspect": round(top_width / top_height, 3),
    }
    with open(arguments.json, "w") as out:
        json.dump(outline, out, indent=1)
        out.write("\n")
    with open(arguments.tcl, "w") as out:
        out.write(f"set outline_die {{{' '.join(str(value) for value in outline['die'])}}}\n")
        out.write(f"set outline_core {{{' '.join(str(value) for value in outline['core'])}}}\n")
    print(f"outline.py: die {die_width:.3f} x {die_height:.3f} um, utilization {100 * outline['utilization']:.1f}%, "
          f"top {top_width:.1f} x {top_height:.1f} um (aspect {outline['top_aspect']})")


if __name__ == "__main__":
    main()
