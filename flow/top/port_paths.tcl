# Egress outputs and in_ready, each with its clock's launch latency

set report [open $::env(OUT)/$::env(STAGE)_ports.rpt w]
foreach port {out_data[0] out_data[127] out_valid in_ready} {
  with_output_to_variable text {
    report_checks -path_delay max -to [get_ports $port] -format full_clock_expanded -fields {slew cap fanout} -digits 1
  }
  puts $report $text
}
close $report
