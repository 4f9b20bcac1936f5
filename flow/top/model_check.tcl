# Port timing at one corner, either of the routed top with its own SPEF or of
# its Liberty view inside a wrapper, both under the chip's SDC

source $::env(FLOW)/common/setup.tcl
read_lef $::env(SLICE_LEF)
read_liberty $::env(SLICE_LIB)

if {$::env(SOURCE) eq "routed"} {
  read_db $::env(DATABASE)
  set ::clock_tree_built 1
  read_sdc $::env(CHIP_SDC)
  set_propagated_clock [all_clocks]
  source $kit/rc/setRC.tcl
  read_spef $::env(OUT)/rf_top_$::env(VIEW).spef
} else {
  read_lef $::env(OUT)/rf_top.lef
  read_liberty $::env(OUT)/rf_top_$::env(VIEW).lib
  read_verilog $::env(WRAPPER)
  link_design rf_top_model
  read_sdc $::env(CHIP_SDC)
  set_propagated_clock [all_clocks]
}

# Clock to output at the outputs, setup and hold slack at the inputs
set report [open $::env(REPORT) w]
puts $report [format "%-16s %-9s %10s %10s" port view quantity ps]
foreach name $::env(OUTPUTS) {
  set port [get_ports $name]
  set arrival [expr {max([get_property $port arrival_max_rise], [get_property $port arrival_max_fall])}]
  puts $report [format "%-16s %-9s %10s %10.1f" $name $::env(VIEW) clock_to_out $arrival]
  puts $report [format "%-16s %-9s %10s %10.1f" $name $::env(VIEW) setup [get_property $port slack_max]]
}
foreach name $::env(INPUTS) {
  set port [get_ports $name]
  puts $report [format "%-16s %-9s %10s %10.1f" $name $::env(VIEW) setup [get_property $port slack_max]]
  puts $report [format "%-16s %-9s %10s %10.1f" $name $::env(VIEW) hold [get_property $port slack_min]]
}
close $report
puts [exec cat $::env(REPORT)]
