# GDS merge in KLayout: the routed DEF with the kit's cell layouts, by the
# platform's layer map.
#   klayout -zz -r gds.py -rd tech=LYT -rd def=DEF -rd lefs="LEF.." -rd cells="GDS.." -rd top=NAME -rd out=GDS

import os
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
# The reader takes relative LEF paths from the DEF's folder.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.read_lef_with_def = False
# Every cell is first drawn from its LEF view, also those that name a foreign
# layout, so that a cell without a layout keeps its pins.
config.macro_resolution_mode = 1
options.lefdef_config = config

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"gds.py: no cell {top} in {globals()['def']}")

# The kit's cell layouts replace the LEF views of the same names. The table
# macros have no layout in the kit, so they keep their LEF pins and outline.
used = {layout.cell(index).name: layout.cell(index) for index in top_cell.each_child_cell()}
laid = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    for source in library.each_cell():
        target = used.get(source.name)
        if target is not None and source.name not in laid:
            target.clear()
            target.copy_tree(source)
            laid.add(source.name)

# Vias of the DEF are drawn by the reader itself.
abstract = sorted(name for name in used if name not in laid and not name.startswith("VIA"))
print(f"gds.py: {len(laid)} cells from the kit's layouts; kept as outlines: {', '.join(abstract) or 'none'}")

# The table macros keep only their outline. Their LEF pins are an abstract,
# not a layout: drawn here, each edge pin stood 24 nm from the end of a
# supply pin, which the deck reads as an M4 spacing fault of our own metal.
# Left as outlines, the sign-off draws them as black boxes from their LEF.
for name in abstract:
    for index in layout.layer_indexes():
        if layout.get_info(index).layer != 235:
            used[name].shapes(index).clear()

empty = sorted(name for name, cell in used.items() if cell.bbox().empty())
if empty:
    sys.exit(f"gds.py: cells with no shapes: {', '.join(empty)}")

layout.write(out)
print(f"gds.py: wrote {out}")
