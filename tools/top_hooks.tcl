# laypnr settings of the top level alone, sourced after layout_hooks.tcl

# Timing repair
# As the slice's, and at global route long late nets get wider wires with
# free tracks beside them, for the egress ready's fan-out over the south edge.
proc hook_top_repair {} {
  set_opt_config -area_per_period 10 -close_reachable 1 -wide_late_nets 4
}

# After detailed routing, where markers are left
# The markers that the rounds leave are mended one by one.
proc hook_finish {} {
  set left [finish_route]
  puts "route: $left markers after finish_route"
}
