# Slice routing on M1 to M5, antenna check, fill, and the routed timing report

source $::env(FLOW)/common/setup.tcl
load_stage $::env(OUT)/cts.odb
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# The slice keeps M6 and above for the top, which routes over it.
set_routing_layers -signal M2-M5 -clock M4-M5
set_global_routing_layer_adjustment M2-M5 0.25

global_route -congestion_report_file $::env(OUT)/route_congestion.rpt -verbose
estimate_parasitics -global_routing
hook repair
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Detailed routing on 8 threads, the rest of the flow on 4
set_thread_count 8
detailed_route -output_drc $::env(OUT)/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M5 -verbose 0
hook routed
set_thread_count $::env(THREADS)

# ASAP7's technology LEF states no antenna rules, so the check is expected
# to find nothing. It runs so that a kit with rules would show them.
check_antennas -report_file $::env(OUT)/route_antenna.rpt

# Fill and decap in both Vt, since each flavour's cells need their own implant.
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

write_stage route
extract_parasitics -ext_model_file $kit/rc/rcx_patterns.rules
write_spef $::env(OUT)/route.spef
source $::env(FLOW)/common/report.tcl

