# Routed rf_top timed flat with every slice copy's netlist and parasitics, in
# one mode at one corner

source $::env(FLOW)/common/setup.tcl
foreach {name code} $corner_codes {
  if {$code eq $corner} {
    set corner_name $name
  }
}
set mode $::env(MODE)
set prefix $::env(OUT)/${mode}_$corner_name
set started [clock seconds]

# Netlists
# The hierarchy is kept, so that each slice copy can take its own SPEF. The
# link gives every copy after the first a module of its own
# (rf_slice_u_slice1 and so on).
read_verilog $::env(SLICE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier rf_top
set slices [get_cells -filter "ref_name =~ rf_slice*" *]
if {![llength $slices]} {
  error "flat timing: $::env(TOP_NETLIST) has no rf_slice copy"
}

# Parasitics
read_spef $::env(TOP_SPEF)
foreach slice $slices {
  read_spef -path [get_full_name $slice] $::env(SLICE_SPEF)
}

# Every driver with a load must have its wire from one of the SPEF files.
# Outputs that drive nothing (unused SRAM bits, adder carries) have no wire
# and are left out.
with_output_to_variable annotation {
  report_parasitic_annotation -report_unannotated
}
set unannotated {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] != 1} {
    lappend unannotated $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {[llength $net] && [llength [get_pins -quiet -of_objects $net]] > 1} {
    lappend unannotated $name
  }
}
foreach name [lrange $unannotated 0 9] {
  puts "flat timing: no parasitics on the net of $name"
}

# Constraints
# The SDC counts the port budgets from the registers' mean clock arrival.
# The top's own sessions and sign-off see each slice as one macro, whose
# registers are outside that mean. The slices' clock pins are therefore cut
# while the SDC is read, so that it picks the same reference registers, and
# joined again before any path is timed.
set slice_clocks [get_pins -of_objects $slices -filter "name == clk"]
if {[llength $slice_clocks] != [llength $slices]} {
  error "flat timing: [llength $slice_clocks] clock pins on [llength $slices] slice copies"
}
set_disable_timing $slice_clocks
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
unset_disable_timing $slice_clocks

# Whole design
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt

# Paths across the slice edges
# A path from one slice to another is counted in both directions.
proc worst_through {pins delay} {
  set worst ""
  foreach end [find_timing_paths -through $pins -path_delay $delay -group_path_count 1 -sort_by_slack] {
    set slack [get_property $end slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "flat timing: no $delay path through the slice pins"
  }
  return $worst
}

set directions [list \
  into_slices [get_pins -of_objects $slices -filter "direction == input"] \
  out_of_slices [get_pins -of_objects $slices -filter "direction == output"]]
set edge_slack {}
set report [open ${prefix}_boundary.rpt w]
foreach {direction pins} $directions {
  foreach {check delay} {setup max hold min} {
    dict set edge_slack ${direction}_${check}_wns_ps [worst_through $pins $delay]
    puts $report "$direction, $check\n"
    with_output_to_variable text {
      report_checks -through $pins -path_delay $delay -group_path_count 10 -format end -digits 1
      report_checks -through $pins -path_delay $delay -fields {slew cap fanout} -digits 1
    }
    puts $report $text
  }
}
close $report

# Summary
# It is written last, under its own name only once complete.
set summary [open ${prefix}_summary.rpt.new w]
puts $summary "mode $mode"
puts $summary "corner $corner_name"
puts $summary "slice_copies [llength $slices]"
puts $summary "unannotated_drivers [llength $unannotated]"
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary "setup_violations [sta::endpoint_violation_count max]"
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
puts $summary [format "hold_tns_ps %.1f" [sta::total_negative_slack -min]]
puts $summary "hold_violations [sta::endpoint_violation_count min]"
dict for {name slack} $edge_slack {
  puts $summary [format "%s %.1f" $name $slack]
}
puts $summary "elapsed_s [expr {[clock seconds] - $started}]"
close $summary
file rename -force ${prefix}_summary.rpt.new ${prefix}_summary.rpt
puts [exec cat ${prefix}_summary.rpt]
