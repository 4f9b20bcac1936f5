# Slice placement: a first placement for the chain order, scan stitch, then
# timing-driven placement, repair and legalization

source $::env(FLOW)/common/setup.tcl
load_stage $::env(OUT)/scan.odb
set_routing_layers -signal M2-M5 -clock M4-M5
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Target density from the free core, so that the placer spreads the cells
# evenly and keeps 12 points for the tree, scan buffers and repair.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set density [expr {min(0.85, $cell_area / ($core_area - $macro_area) + 0.12)}]
puts [format "place: cells %.1f um2 over %.1f um2 free, density %.2f" $cell_area [expr {$core_area - $macro_area}] $density]

# First placement, only to order the chains
global_placement -density $density
source $::env(FLOW)/common/scan_stitch.tcl
global_connect

# Timing-driven placement of the stitched netlist
global_placement -timing_driven -density $density

# Every port that switches gets its own buffer, so that the top sees one
# known load at each input and one known driver at each output.
buffer_ports -inputs -outputs
estimate_parasitics -placement

# The scan enable reaches every flop: a fan-out limit makes repair build its tree.
set_max_fanout 24 [current_design]
repair_design
hook repair
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

write_stage place
estimate_parasitics -placement
source $::env(FLOW)/common/report.tcl
