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

# The extraction fills the database only. The timer takes the wires from
# the SPEF read back, without which every arc of the view, the clock-tree
# paths too, came out with pin loads alone: the fast view's clock tree was
# 106 ps where flat timing of the same slice found 171.
set view $::env(VIEW)
write_spef $::env(OUT)/rf_slice_$view.spef
read_spef $::env(OUT)/rf_slice_$view.spef
write_timing_model -library_name rf_slice_$view $::env(OUT)/rf_slice_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/rf_slice.lef
  write_verilog $::env(OUT)/rf_slice_final.v
}
