# laypnr settings that no OpenROAD command carries, sourced by the layout
# session set-up and called by step name

# Timing repair
# The core has room, so a picosecond is priced above the default in area,
# and the ends within reach are closed even where the worst one stays missed.
proc hook_repair {} {
  set_opt_config -area_per_period 10 -close_reachable 1
}

# After detailed routing
# Setup and hold repair on extracted parasitics at every corner loaded,
# with the changed nets routed again in each round.
proc hook_routed {} {
  repair_routed_timing -hold_margin 3 -extract_args [list -ext_model_file $::kit/rc/rcx_patterns.rules]
}
