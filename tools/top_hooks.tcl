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

# After detailed routing
# As the slice's, with 10 ps of setup in hand. Flat timing counts the port
# budgets from the mean clock arrival of every register, the slices' too,
# which stands 6.5 ps later than the top's own (483.0 and 489.5 ps in top-23
# and flat-8), and that took the input and egress port paths below zero.
proc hook_routed {} {
  repair_routed_timing -setup_margin 10 -hold_margin 3 -extract_args [list -ext_model_file $::kit/rc/rcx_patterns.rules]
}

# After the ECO stage's detailed routing
# As after routing, with the ends that miss most worked on too: the ECO
# stage comes after the routing stage's repair has left them.
proc hook_eco_routed {} {
  set_opt_config -close_reachable 0
  repair_routed_timing -setup_margin 10 -hold_margin 3 -all_gains -extract_args [list -ext_model_file $::kit/rc/rcx_patterns.rules]
}
