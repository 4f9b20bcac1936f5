# Top views for the chip: Liberty and SPEF at one corner a session, and at the
# slow corner the abstract LEF and the final netlist

source $::env(FLOW)/common/setup.tcl
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)
read_db $::env(DATABASE)

# The top's SDC sets a driving cell on every input, which the model would
# count into every arc, so the view reads a copy without that line.
set handle [open $::env(SDC)]
set text [read $handle]
close $handle
set dropped [regsub -all -line {^\s*set_driving_cell\s.*$} $text "# driving cell left out for the view" text]
if {$dropped == 0} {
  error "views: $::env(SDC) sets no driving cell, so the view's copy may not be what the flow reads"
}
set view_sdc $::env(OUT)/views_$::env(VIEW).sdc
set handle [open $view_sdc w]
puts -nonewline $handle $text
close $handle

set ::clock_tree_built 1
read_sdc $view_sdc
set_propagated_clock [all_clocks]
source $kit/rc/setRC.tcl

# Parasitics
# As in the slice's views, the timer takes the wires from the SPEF read back.
set view $::env(VIEW)
extract_parasitics -ext_model_file $kit/rc/rcx_patterns.rules
write_spef $::env(OUT)/rf_top_$view.spef
read_spef $::env(OUT)/rf_top_$view.spef

# Registers' mean clock arrival, for the integration notes
set handle [open $::env(OUT)/views_${view}_latency.rpt w]
foreach clock {clk reg_clk} {
  puts $handle [format "%s %s mean_register_arrival_ps %.1f" $view $clock [mean_clock_arrival $clock]]
}
close $handle

write_timing_model -library_name rf_top_$view $::env(OUT)/rf_top_$view.lib
if {$view eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(OUT)/rf_top.lef
  write_verilog $::env(OUT)/rf_top_final.v
}
