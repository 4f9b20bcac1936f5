# Routed slice timed in one mode at every corner, on the extracted parasitics

source $::env(FLOW)/common/setup.tcl
read_db $::env(OUT)/route.odb
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(OUT)/route.spef

set mode $::env(MODE)
set prefix $::env(OUT)/route_$mode
set summary [open ${prefix}_timing.rpt w]
foreach name $corners {
  report_checks -path_delay max -corner $name -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_setup_$name.rpt
  report_checks -path_delay min -corner $name -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_hold_$name.rpt
  puts $summary [format "%s %s setup_wns_ps %.1f" $mode $name [sta::worst_slack -max -corner $name]]
  puts $summary [format "%s %s hold_wns_ps %.1f" $mode $name [sta::worst_slack -min -corner $name]]
}
puts $summary [format "%s setup_tns_ps %.1f" $mode [sta::total_negative_slack -max]]
puts $summary [format "%s hold_tns_ps %.1f" $mode [sta::total_negative_slack -min]]
close $summary
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt
report_clock_skew > ${prefix}_skew.rpt
puts [exec cat ${prefix}_timing.rpt]
