# rf_top GDS: the routed DEF with each cell's layout taken from the kit's and
# the slice's GDS. Run as: klayout -zz -rd def_file=... -rd out=... -rd kit=...
#   -rd lefs="..." -rd gds="..." -rd empty="MACRO ..." -r flow/top/gds.py

import os
import sys

import pya

technology = pya.Technology()
technology.load(os.path.join(kit, "klayout", "asap7.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lefs.split()]

# Every macro takes its layout from the GDS files by name, never from its LEF.
config.macro_resolution_mode = 2
config.macro_layout_files = [os.path.abspath(path) for path in gds.split()]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# Masters that no GDS file draws: only the SRAM abstracts may be among them.
# The DEF's own vias come in as VIA_ cells and are drawn already.
drawn = set()
for path in gds.split():
    library = pya.Layout()
    library.read(path)
    drawn.update(library.cell(index).name for index in library.each_top_cell())
masters = sorted(layout.cell(index).name for index in top.each_child_cell())
masters = [name for name in masters if not name.startswith("VIA_")]
undrawn = [name for name in masters if name not in drawn]
unexpected = [name for name in undrawn if name not in empty.split()]
print(f"gds: {top.name} with {len(masters)} cell masters, without layout: {undrawn}")
if unexpected:
    print(f"gds: no layout for {unexpected}")
    sys.exit(1)

layout.write(out)
print(f"gds: wrote {out}, {top.bbox().width() * layout.dbu:.3f} x {top.bbox().height() * layout.dbu:.3f} um")
