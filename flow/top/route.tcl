# rf_top routing: signals up to M7 over the slices, fill, parasitics and the
# routed reports at every corner

source $::env(FLOW)/top/corners.tcl
load_stage $::env(OUT)/cts.odb

# Sum of the overflow over the gcell edges of a congestion report
proc report_overflow {path} {
  if {![file exists $path]} {
    return 0
  }
  set handle [open $path]
  set total 0
  foreach {-> count} [regexp -all -inline {congestion:(\d+)} [read $handle]] {
    incr total $count
  }
  close $handle
  return $total
}

# Marker count of each violation type in a router report
proc report_markers {path} {
  set counts [dict create]
  if {![file exists $path]} {
    return $counts
  }
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^violation type:\s*(.+?)\s*$} $line -> kind]} {
      dict incr counts [string map {" " _} [string tolower $kind]]
    }
  }
  close $handle
  return $counts
}

# M8 and M9 carry only the power grid.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(TOP_LAYER_ADJUSTMENT)

# Global route and repair on its parasitics
set congestion $::env(OUT)/route_congestion.rpt
file delete -force $congestion
global_route -congestion_report_file $congestion -allow_congestion -verbose
set first_overflow [report_overflow $congestion]
estimate_parasitics -global_routing
hook top_repair
repair_design -max_wire_length $::env(TOP_MAX_WIRE_LENGTH)
repair_timing -setup
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
detailed_placement
global_route -start_incremental
global_route -end_incremental -allow_congestion
set overflow [report_overflow $congestion]
puts "route: global-route overflow $first_overflow, after repair $overflow"

# Detailed route
# The router is stopped after a fixed time so that the stage always ends,
# and the markers left are reported rather than routed on for hours.
set drc $::env(OUT)/route_drc.rpt
file delete -force $drc
set_thread_count $::env(TOP_ROUTE_THREADS)
detailed_route -output_drc $drc -bottom_routing_layer M1 -top_routing_layer M7 \
  -droute_time_limit $::env(TOP_ROUTE_TIME_LIMIT) -verbose 1

# A few markers that the rounds leave are mended one by one, and the
# report is written again from what remains.
if {[drt::detailed_route_num_drvs] > 0} {
  hook finish
  detailed_route -check_only -output_drc $drc -verbose 0
}

# Setup and hold repair on the extracted routed layout, with the changed nets
# routed again. Long nets to the far slices are seen only here, with their
# real wires and the slices' pin loads. The markers are counted again after.
hook routed
detailed_route -check_only -output_drc $drc -verbose 0
set_thread_count $::env(THREADS)
if {![file exists $drc]} {
  close [open $drc w]
}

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
set legal [expr {![catch {check_placement} message]}]
if {!$legal} {
  puts "route: check_placement failed: $message"
}

write_stage route
write_verilog $::env(OUT)/route.v

# Parasitics
# Extraction refuses a layout with shorts. The timing then takes the
# global-route estimate, and the summary says so.
set parasitics extracted
if {[catch {extract_parasitics -ext_model_file $kit/rc/rcx_patterns.rules} message]} {
  puts "route: extraction refused ($message), timing on global-route parasitics"
  set parasitics estimated
  estimate_parasitics -global_routing
} else {
  write_spef $::env(OUT)/route.spef
  foreach scene $corners {
    read_spef -corner $scene $::env(OUT)/route.spef
  }
}

source $::env(FLOW)/common/report.tcl
source $::env(FLOW)/top/corner_summary.tcl
source $::env(FLOW)/top/port_paths.tcl
source $::env(FLOW)/top/clock_report.tcl

# Routing figures behind the common summary
set markers [report_markers $drc]
set summary [open $::env(OUT)/route_summary.rpt a]
puts $summary "parasitics $parasitics"
puts $summary "placement_legal $legal"
puts $summary "overflow_global_route $first_overflow"
puts $summary "overflow_after_repair $overflow"
puts $summary "drc_markers [tcl::mathop::+ 0 {*}[dict values $markers]]"
dict for {kind count} $markers {
  puts $summary "drc_$kind $count"
}
close $summary
puts [exec cat $::env(OUT)/route_summary.rpt]
