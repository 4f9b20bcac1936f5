#!/usr/bin/env python3
"""Die outline of rf_top from the slice's abstract and the top's own cell area."""

import argparse
import json
import math
import re

SLICES = 4

# Slice corners sit on a grid common to the placement sites (0.054) and the
# M3 and M5 tracks (0.036, 0.048), so the slice's pins stay on the top's
# tracks. Heights follow the 0.27 um rows.
X_GRID = 0.432
Y_GRID = 0.27

SPINE_MACROS = {"fakeram_256x64": 8, "fakeregfile_128x64": 3}


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        raise SystemExit(f"outline: no SIZE for {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def up(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 4)


def standard_cell_area(report, cell_lef):
    """Standard-cell area after the scan swap, from the synthesis cell report."""
    area = 0.0
    flops = 0
    for line in open(report):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or not re.fullmatch(r"[\d.]+", fields[1]):
            continue
        if fields[2] == "cells":
            continue
        count, cell_area, cell = int(fields[0]), float(fields[1]), fields[2]
        if cell in SPINE_MACROS or cell == "rf_slice":
            continue
        area += cell_area
        if cell.startswith("DFFHQNx1_"):
            flops += count
    plain = lef_size(cell_lef, "DFFHQNx1_ASAP7_75t_L")
    scan = lef_size(cell_lef, "SDFHx1_ASAP7_75t_L")
    return area + flops * (scan[0] - plain[0]) * scan[1], flops


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--ram-lef", required=True)
    parser.add_argument("--file-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--cells", required=True, help="synthesis cell report of rf_top")
    parser.add_argument("--channel", type=float, required=True, help="gap between slices, um")
    parser.add_argument("--edge", type=float, required=True, help="die edge to the outer slices, um")
    parser.add_argument("--core-margin", type=float, required=True, help="die edge to the rows, um")
    parser.add_argument("--spine-density", type=float, required=True, help="placed cell area over the spine's free rows")
    parser.add_argument("--growth", type=float, required=True, help="share that the tree, repair and buffers add")
    parser.add_argument("--macro-lift", type=float, required=True, help="rows to the spine macros' south edge, um")
    parser.add_argument("--macro-gap", type=float, required=True, help="spine macros' north edge to the slices, um")
    parser.add_argument("--halo", type=float, required=True, help="keep-out around each spine macro, um")
    parser.add_argument("--pin-keepout", type=float, required=True, help="corner to the first south pin, um")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    slice_width, slice_height = lef_size(args.slice_lef, "rf_slice")
    ram = lef_size(args.ram_lef, "fakeram_256x64")
    register_file = lef_size(args.file_lef, "fakeregfile_128x64")

    edge = up(args.edge, X_GRID)
    channel = up(args.channel, X_GRID)
    pitch = up(slice_width + channel, X_GRID)
    core_margin = up(args.core_margin, Y_GRID)
    die_width = round(2 * edge + (SLICES - 1) * pitch + up(slice_width, X_GRID), 4)
    core_width = die_width - 2 * core_margin

    # Spine height: the top's cells at the chosen density beside the macros
    # and their halos, but never less than the macros and their gap need.
    cells, flops = standard_cell_area(args.cells, args.cell_lef)
    blocked = 0.0
    for (width, height), count in ((ram, SPINE_MACROS["fakeram_256x64"]), (register_file, SPINE_MACROS["fakeregfile_128x64"])):
        blocked += count * (width + 2 * args.halo) * (height + 2 * args.halo)
    by_area = (cells * (1 + args.growth) / args.spine_density + blocked) / core_width
    by_macros = args.macro_lift + ram[1] + args.macro_gap
    spine = up(max(by_area, by_macros), Y_GRID)

    slice_y = core_margin + spine
    die_height = up(slice_y + slice_height + core_margin, Y_GRID)

    outline = {
        "die_width": die_width,
        "die_height": die_height,
        "aspect": round(die_width / die_height, 3),
        "core": [core_margin, core_margin, round(die_width - core_margin, 4), round(die_height - core_margin, 4)],
        "slice_width": slice_width,
        "slice_height": slice_height,
        "slice_y": round(slice_y, 4),
        "slice_x": [round(edge + index * pitch, 4) for index in range(SLICES)],
        "channel": round(pitch - slice_width, 4),
        "spine_top": round(slice_y, 4),
        "spine_height": spine,
        "spine_cell_area_um2": round(cells, 1),
        "scan_flops": flops,
        "pin_keepout": args.pin_keepout,
    }
    with open(args.json, "w") as out:
        json.dump(outline, out, indent=1)
        out.write("\n")

    with open(args.tcl, "w") as out:
        for key in ("die_width", "die_height", "slice_y", "spine_top", "channel"):
            out.write(f"set outline_{key} {outline[key]}\n")
        out.write(f"set outline_core {{{' '.join(str(value) for value in outline['core'])}}}\n")
        out.write(f"set outline_slice_x {{{' '.join(str(value) for value in outline['slice_x'])}}}\n")

    print(f"outline: die {die_width} x {die_height} um, aspect {outline['aspect']}, "
          f"spine {spine} um for {cells:.0f} um2 of cells, channel {outline['channel']} um")


if __name__ == "__main__":
    main()
