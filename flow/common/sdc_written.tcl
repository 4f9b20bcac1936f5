# The SDC of one mode as the timer holds it on the routed level, written out
# with each clock's mean register arrival beside it

source $::env(FLOW)/common/setup.tcl
if {[info exists ::env(SLICE_LEF)]} {
  read_lef $::env(SLICE_LEF)
  read_liberty $::env(SLICE_LIB)
}
read_db $::env(DATABASE)
set ::clock_tree_built 1
read_sdc $::env(MODE_SDC)
set_propagated_clock [all_clocks]
source $kit/rc/setRC.tcl
read_spef $::env(SPEF)
write_sdc -no_timestamp $::env(WRITTEN)

# The chip's SDC names no reference pin, so it leaves the arrival procedures
# unloaded.
if {[info commands mean_clock_arrival] eq ""} {
  source /opt/signoff/sdc.tcl
}
set handle [open $::env(WRITTEN).latency w]
foreach clock [all_clocks] {
  puts $handle [format "%s %.1f" [get_name $clock] [mean_clock_arrival [get_name $clock]]]
}
close $handle
