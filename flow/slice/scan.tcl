# Slice scan swap after the floorplan

source $::env(FLOW)/common/setup.tcl
load_stage $::env(OUT)/pdn.odb
source $::env(FLOW)/common/scan_swap.tcl
global_connect
write_stage scan
