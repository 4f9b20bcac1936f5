#!/usr/bin/env python3
"""Die outline of rf_top from the slice's abstract: four slices in a row over the spine."""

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


def lef_size(path, macro):
    text = open(path).read()
    found = re.search(rf"MACRO\s+{macro}\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
    if not found:
        raise SystemExit(f"outline: no SIZE for {macro} in {path}")
    return float(found.group(1)), float(found.group(2))


def up(value, grid):
    return round(math.ceil(round(value / grid, 6)) * grid, 4)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--slice-lef", required=True)
    parser.add_argument("--ram-lef", required=True)
    parser.add_argument("--channel", type=float, required=True, help="gap between slices, um")
    parser.add_argument("--edge", type=float, required=True, help="die edge to the outer slices, um")
    parser.add_argument("--core-margin", type=float, required=True, help="die edge to the rows, um")
    parser.add_argument("--spine", type=float, required=True, help="rows to the slices' south edge, um")
    parser.add_argument("--pin-keepout", type=float, required=True, help="corner to the first south pin, um")
    parser.add_argument("--json", required=True)
    parser.add_argument("--tcl", required=True)
    args = parser.parse_args()

    slice_width, slice_height = lef_size(args.slice_lef, "rf_slice")
    ram_width, ram_height = lef_size(args.ram_lef, "fakeram_256x64")
    if args.spine < ram_height + 2 * Y_GRID:
        raise SystemExit(f"outline: a spine of {args.spine} um does not hold the {ram_height} um SRAMs")

    edge = up(args.edge, X_GRID)
    channel = up(args.channel, X_GRID)
    pitch = up(slice_width + channel, X_GRID)
    core_margin = up(args.core_margin, Y_GRID)
    spine = up(args.spine, Y_GRID)
    slice_y = core_margin + spine
    die_width = round(2 * edge + (SLICES - 1) * pitch + up(slice_width, X_GRID), 4)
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

    print(f"outline: die {die_width} x {die_height} um, aspect {outline['aspect']}, channel {outline['channel']} um")


if __name__ == "__main__":
    main()
