# Slice clock tree, then timing repair against the propagated clock

source $::env(FLOW)/common/setup.tcl
load_stage $::env(OUT)/place.odb
set_routing_layers -signal M2-M5 -clock M4-M5

# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]

# Table macros off the tree builder's net
# The builder would put them on a macro tree of their own, clocked well ahead
# of the flops. They go back onto the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins $pin [$pin getNet]
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable

# Each macro joins the leaf net of its nearest flop on an ungated branch.
proc ungated_clock {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 1
}

set leaves {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $leaves [$net getName]]} {
      dict set leaves [$net getName] [list [ungated_clock $net] $inst]
    }
  }
}
foreach {pin root} $macro_pins {
  lassign [[$pin getInst] getLocation] macro_x macro_y
  set best ""
  dict for {name entry} $leaves {
    lassign $entry free inst
    if {!$free} {
      continue
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $macro_x) + abs($y - $macro_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  $pin connect [$block findNet $best]
  puts "cts: [[$pin getInst] getName] on $best"
}

# Constraints again with the built tree, so that the port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

write_stage cts
estimate_parasitics -placement
source $::env(FLOW)/common/report.tcl
report_clock_skew > $::env(OUT)/cts_skew.rpt
