# Slice clock tree, then timing repair against the propagated clock

source $::env(FLOW)/common/setup.tcl
load_stage $::env(OUT)/place.odb
set_routing_layers -signal M2-M5 -clock M4-M5

# Clock wires are estimated on M5, where the tree is routed.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Table macros off the tree builder's net
# The builder would put them on a macro tree of their own, clocked well ahead
# of the flops. They go back onto the register tree once it is built.
set macro_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [$inst findITerm clk]
    lappend macro_pins $pin
    $pin disconnect
  }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Leaf buffers of ungated branches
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
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {[string match BUF* [[$driver getMaster] getName]] && ![dict exists $leaves [$driver getName]]} {
        dict set leaves [$driver getName] [ungated_clock $net]
      }
    }
  }
}

# Each macro gets a leaf buffer of its own
# The macro's clock pin takes 25 fF, as much as a whole leaf of flops, and
# on a shared leaf net its edge slowed to over 100 ps. A copy of the nearest ungated
# leaf buffer, fed from that buffer's own input, gives the macro the flops'
# insertion delay with a sharp edge.
set index 0
foreach pin $macro_pins {
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  dict for {name free} $leaves {
    if {!$free} {
      continue
    }
    lassign [[$block findInst $name] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  set leaf [$block findInst $best]
  set buffer [odb::dbInst_create $block [$leaf getMaster] "clkbuf_macro_$index"]
  set net [odb::dbNet_create $block "clknet_macro_$index"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  set macro_box [[$pin getInst] getBBox]
  set step [expr {round(3.0 * $micron)}]
  set x [expr {$pin_x < [$macro_box xCenter] ? $pin_x - $step : $pin_x + $step}]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts "cts: [[$pin getInst] getName] on its own copy of $best"
  incr index
}
global_connect
detailed_placement

# Constraints again with the built tree, so that the port budgets count from
# the registers' mean clock arrival.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Setup at the slow corner, hold at every corner
hook repair
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 5
detailed_placement
check_placement -verbose

write_stage cts
estimate_parasitics -placement
source $::env(FLOW)/common/report.tcl
report_clock_skew > $::env(OUT)/cts_skew.rpt
