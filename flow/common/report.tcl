# Stage report: slack at the corners loaded, area, Vt mix, scan and clock gates

set stage $::env(STAGE)
set prefix $::env(OUT)/$stage

report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 > ${prefix}_setup.rpt
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > ${prefix}_electrical.rpt

# Hold at each corner of a session that has several
set corner_holds {}
if {[info exists ::corners] && [llength $::corners] > 1} {
  foreach name $::corners {
    report_checks -path_delay min -corner $name -group_path_count 10 -fields {slew cap fanout} -digits 1 > ${prefix}_hold_$name.rpt
    lappend corner_holds $name [sta::worst_slack -min -corner $name]
  }
}

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set counts [dict create cells 0 slvt 0 scan 0 gates 0 physical 0]
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[string match *_ASAP7_75t_SL $name]} {
    dict incr counts slvt
  }
  if {[string match SDFH* $name]} {
    dict incr counts scan
  }
  if {[string match ICG* $name]} {
    dict incr counts gates
  }
}

set summary [open ${prefix}_summary.rpt w]
puts $summary [format "stage %s" $stage]
puts $summary [format "setup_wns_ps %.1f" [sta::worst_slack -max]]
puts $summary [format "setup_tns_ps %.1f" [sta::total_negative_slack -max]]
puts $summary [format "hold_wns_ps %.1f" [sta::worst_slack -min]]
foreach {name slack} $corner_holds {
  puts $summary [format "hold_wns_ps_%s %.1f" $name $slack]
}
puts $summary [format "cells %d" [dict get $counts cells]]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "slvt_pct %.1f" [expr {100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells])}]]
puts $summary [format "scan_flops %d" [dict get $counts scan]]
puts $summary [format "clock_gates %d" [dict get $counts gates]]
puts $summary [format "tap_fill_cells %d" [dict get $counts physical]]
set die [$block getDieArea]
set core [$block getCoreArea]
puts $summary [format "die_um %.3f x %.3f" [expr {double([$die dx]) / $micron}] [expr {double([$die dy]) / $micron}]]
puts $summary [format "core_um %.3f x %.3f" [expr {double([$core dx]) / $micron}] [expr {double([$core dy]) / $micron}]]
close $summary
report_design_area
puts [exec cat ${prefix}_summary.rpt]
