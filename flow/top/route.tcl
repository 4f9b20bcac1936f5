# rf_top routing: signals up to M7 over the slices, fill, extraction and the
# routed reports at both corners

source $::env(FLOW)/top/corners.tcl
load_stage $::env(OUT)/cts.odb

# M8 and M9 carry only the power grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(TOP_LAYER_ADJUSTMENT)

# The spine is crowded, so a global route with overflow goes on to detailed
# routing, whose violations then tell what is left.
global_route -congestion_report_file $::env(OUT)/route_congestion.rpt -allow_congestion -verbose
estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion

set_thread_count $::env(TOP_ROUTE_THREADS)
detailed_route -output_drc $::env(OUT)/route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M7 -verbose 0
set_thread_count $::env(THREADS)

# Fill after routing takes plain fillers only, since decap cells there can
# break the spacing to wires. Each Vt's cells need their own implant.
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement

write_stage route
write_verilog $::env(OUT)/route.v

# Extracted wires at both corners; the kit has one set of rules.
extract_parasitics -ext_model_file $kit/rc/rcx_patterns.rules
write_spef $::env(OUT)/route.spef
foreach scene {slow fast} {
  read_spef -corner $scene $::env(OUT)/route.spef
}

source $::env(FLOW)/common/report.tcl
source $::env(FLOW)/top/corner_summary.tcl
source $::env(FLOW)/top/port_paths.tcl
source $::env(FLOW)/top/clock_report.tcl
