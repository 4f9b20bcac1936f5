# Setup and hold at each corner of the session

set report [open $::env(OUT)/$::env(STAGE)_corners.rpt w]
puts $report [format "%-6s %12s %12s %12s %12s" corner setup_wns_ps setup_tns_ps hold_wns_ps hold_tns_ps]
foreach scene [sta::scenes] {
  set name [$scene name]
  puts $report [format "%-6s %12.1f %12.1f %12.1f %12.1f" $name \
    [sta::worst_slack -max -scene $name] [sta::total_negative_slack -max -scene $name] \
    [sta::worst_slack -min -scene $name] [sta::total_negative_slack -min -scene $name]]
}
close $report
puts [exec cat $::env(OUT)/$::env(STAGE)_corners.rpt]
