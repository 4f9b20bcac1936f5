# Slice views for the top: abstract LEF, netlist, and Liberty and SPEF at one
# corner a session. The SDC is read without its driving cell, which the model
# would otherwise count into every arc.

source $::env(FLOW)/common/setup.tcl
read_db $::env(OUT)/route.odb
set ::rf_views 1
set ::clock_tree_built 1
read_sdc $::env(SDC)
source $kit/rc/setRC.tcl
set_propagated_clock [all_clocks]
extract_parasitics -ext_model_file $kit/rc/rcx_patterns.rules

set view $::env(VIEW)
write_spef $::env(OUT)/rf_slice_$view.spef
write_timing_model -library_name rf_slice_$view $::env(OUT)/rf_slice_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/rf_slice.lef
  write_verilog $::env(OUT)/rf_slice_final.v
}
