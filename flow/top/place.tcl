# rf_top placement of the spine's own cells, scan stitch and slow-corner timing

source $::env(FLOW)/top/setup.tcl
load_stage $::env(OUT)/floorplan.odb
source $::env(FLOW)/top/rc.tcl

# First placement, for the stitch
global_placement -density $::env(TOP_DENSITY) -pad_left 1 -pad_right 1
source $::env(FLOW)/top/scan_stitch.tcl

# scan_en reaches every scan flop and the four slices, so a fan-out bound here
# has the repair build it a buffer tree.
set_max_fanout $::env(TOP_MAX_FANOUT) [current_design]

# Timing-driven placement of the stitched netlist
global_placement -density $::env(TOP_DENSITY) -pad_left 1 -pad_right 1 -timing_driven -incremental
source $::env(FLOW)/top/port_registers.tcl
estimate_parasitics -placement
repair_design
detailed_placement
repair_timing -setup -skip_pin_swap -setup_margin 0
detailed_placement
improve_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW)/common/report.tcl
source $::env(FLOW)/top/port_paths.tcl

write_stage place
write_verilog $::env(OUT)/place.v
