# Egress outputs and in_ready at the slow corner, each with its launch clock
# latency

set report [open $::env(OUT)/$::env(STAGE)_ports.rpt w]
set scene [expr {"slow" in [lmap item [sta::scenes] {$item name}] ? "-scene slow" : ""}]
foreach port {out_data[0] out_data[127] out_valid in_ready} {
  with_output_to_variable text {
    report_checks -path_delay max -to [get_ports $port] {*}$scene -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  puts $report $text
}
close $report
