# A block's layout inside a merged GDS: its cell, its copies and its shapes.
# Run as: klayout -zz -r flow/common/gds_cells.py -rd gds=... -rd block=... -rd copies=N

import sys

import pya

layout = pya.Layout()
layout.read(gds)
top = layout.top_cell()
cell = layout.cell(block)
if cell is None:
    print(f"gds_cells: {gds} has no cell {block}")
    sys.exit(1)

placed = sum(1 for instance in top.each_inst() if instance.cell_index == cell.cell_index())
shapes = 0
layers = set()
for index in layout.layer_indexes():
    count = 0
    iterator = cell.begin_shapes_rec(index)
    while not iterator.at_end():
        count += 1
        iterator.next()
    if count:
        layers.add(str(layout.get_info(index)))
        shapes += count
box = cell.bbox()
print(f"gds_cells: top {top.name}, {block} placed {placed} times, {shapes} shapes on {len(layers)} layers, "
      f"{box.width() * layout.dbu:.3f} x {box.height() * layout.dbu:.3f} um")
if placed != int(copies) or shapes == 0:
    print(f"gds_cells: FAIL, expected {copies} copies of {block} with shapes")
    sys.exit(1)
print("gds_cells: PASS")
