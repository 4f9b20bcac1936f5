# rf_top placement of the spine's own cells, scan stitch and slow-corner timing

source $::env(FLOW)/top/setup.tcl
load_stage $::env(OUT)/floorplan.odb
source $::env(FLOW)/top/rc.tcl

# Target density from the spine's free rows, with room kept for the tree,
# the scan_en tree and repair
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set row_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_area [expr {$row_area + double([$box dx]) * [$box dy] / $micron / $micron}]
}
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
set density [expr {min(0.85, $cell_area / $row_area + $::env(TOP_DENSITY_MARGIN))}]
puts [format "place: cells %.1f um2 in %.1f um2 of rows, density %.2f" $cell_area $row_area $density]

# First placement, for the stitch
global_placement -density $density -pad_left 1 -pad_right 1
source $::env(FLOW)/top/scan_stitch.tcl
global_connect

# scan_en reaches every scan flop and the four slices, so a fan-out bound here
# has the repair build it a buffer tree.
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]

# Timing-driven placement of the stitched netlist
global_placement -density $density -pad_left 1 -pad_right 1 -timing_driven -incremental

# Every port that switches gets its own buffer, beside the port registers
buffer_ports -inputs -outputs
source $::env(FLOW)/top/port_registers.tcl

# The nets between the ports and their buffers are kept as they are. Repair
# had split the loads of nine in_data nets, and left a gate on each pin.
# buffer_ports leaves an input under case analysis (test_mode) without a
# buffer, so a port net with more than one load is left to repair: kept, the
# test_mode net ran 220 um to eight pins and broke the slew limit at sign-off.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set kept 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$net getSigType] ne "SIGNAL"} continue
  if {[llength [$net getITerms]] > 1} continue
  $net setDoNotTouch 1
  incr kept
}
puts "place: $kept port nets kept from repair"
estimate_parasitics -placement
# The table, bound and rebuilt-bound buses reach all four slices from the
# spine's centre. Without a bound on wire length a net to the far slices
# kept one driver for over 400 um and broke the slew limit at their pins.
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
detailed_placement
repair_timing -setup -setup_margin 0
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW)/common/report.tcl
source $::env(FLOW)/top/port_paths.tcl

write_stage place
write_verilog $::env(OUT)/place.v
