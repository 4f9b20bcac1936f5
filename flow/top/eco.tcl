# rf_top ECO on the routed database: the cells that TOP_ECO_CELLS lists (a
# file of names, each with its reason) move to the nearest free place in their
# row, buffers go in front of the load pins that TOP_ECO_HOLD lists, hold
# buffers that setup can't afford are taken out (flow/top/eco_unbuffer.tcl),
# the changed nets lose their wires and are routed again, the routed repair
# runs as after routing, and fill, parasitics and the routed reports follow.
# The design's function does not change.

source $::env(FLOW)/top/corners.tcl
source $::env(FLOW)/top/eco_unbuffer.tcl
load_stage $::env(OUT)/route.odb
# The routed layout's own parasitics, for the hold buffers that setup can't
# afford (flow/top/eco_unbuffer.tcl)
foreach scene $corners {
  read_spef -corner $scene $::env(OUT)/route.spef
}

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 $::env(TOP_LAYER_ADJUSTMENT)

set block [ord::get_db_block]
set site_width 54
foreach row [$block getRows] {
  set site_width [[$row getSite] getWidth]
  break
}

# Nearest place in the same row, a whole number of sites away, where the
# cell overlaps no other cell (fillers are removed by then)
proc eco_free_place {inst} {
  set block [ord::get_db_block]
  lassign [list [[$inst getBBox] xMin] [[$inst getBBox] yMin] [[$inst getBBox] xMax] [[$inst getBBox] yMax]] x0 y0 x1 y1
  set width [expr {$x1 - $x0}]
  set reach [expr {200 * $::site_width}]
  set row_box {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] == $y0 && [$box xMin] <= $x0 && [$box xMax] >= $x1} {
      set row_box [list [$box xMin] [$box xMax]]
    }
  }
  if {$row_box eq {}} {
    error "eco: no row holds [$inst getName]"
  }
  set near {}
  foreach other [$block getInsts] {
    if {$other eq $inst} {
      continue
    }
    set box [$other getBBox]
    if {[$box yMax] > $y0 && [$box yMin] < $y1 && [$box xMax] > $x0 - $reach && [$box xMin] < $x1 + $reach} {
      lappend near [list [$box xMin] [$box xMax]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box yMax] > $y0 && [$box yMin] < $y1} {
      lappend near [list [$box xMin] [$box xMax]]
    }
  }
  for {set step 1} {$step <= 200} {incr step} {
    foreach sign {1 -1} {
      set x [expr {$x0 + $sign * $step * $::site_width}]
      if {$x < [lindex $row_box 0] || $x + $width > [lindex $row_box 1]} {
        continue
      }
      set free 1
      foreach span $near {
        if {[lindex $span 1] > $x && [lindex $span 0] < $x + $width} {
          set free 0
          break
        }
      }
      if {$free} {
        return [expr {$x - $x0}]
      }
    }
  }
  error "eco: no free place for [$inst getName] within 200 sites"
}

remove_fillers
global_route -start_incremental -allow_congestion
set moved {}
set moved_insts {}
set names {}
set handle [open $::env(TOP_ECO_CELLS)]
foreach line [split [read $handle] "\n"] {
  regsub {#.*$} $line "" line
  if {[string trim $line] ne ""} {
    lappend names [lindex $line 0]
  }
}
close $handle
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: no cell $name"
  }
  set shift [eco_free_place $inst]
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + $shift}] $y
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  lappend moved "$name [format %.3f [expr {$shift / 1000.0}]]"
  puts "eco: $name moved [format %.3f [expr {$shift / 1000.0}]] um"
  lappend moved_insts $inst
}

# Hold buffers
# Each line of TOP_ECO_HOLD names a load pin, a buffer cell and a count, with
# its reason: that many buffers go in series in front of the pin, only the
# new buffers move to legal places, and the pin's old net is routed again.
set held {}
set handle [open $::env(TOP_ECO_HOLD)]
foreach line [split [read $handle] "\n"] {
  regsub {#.*$} $line "" line
  if {[string trim $line] eq ""} {
    continue
  }
  lassign $line pin_name cell count
  set inst [$block findInst [file dirname $pin_name]]
  if {$inst eq "NULL" || [$inst findITerm [file tail $pin_name]] eq "NULL"} {
    error "eco: no pin $pin_name"
  }
  set pin [get_pins $pin_name]
  set old_net [[$inst findITerm [file tail $pin_name]] getNet]
  set wire [$old_net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  for {set k 1} {$k <= $count} {incr k} {
    set index [expr {[llength $held] + 1}]
    insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_$index -net_name eco_hold_net_$index
    lappend held $index
  }
  puts "eco: $count $cell before $pin_name"
}
close $handle
if {[llength $held]} {
  set locked {}
  foreach inst [$block getInsts] {
    # insert_buffer appends a number to the names it is given
    if {![string match eco_hold_* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Hold buffers that setup can't afford
set unbuffered [eco_unbuffer $::env(TOP_ECO_SETUP_TARGET) $::env(TOP_ECO_HOLD_SPARE) $::env(TOP_ECO_UNBUFFER_LIMIT)]
puts "eco: [llength $unbuffered] hold buffers taken out"

# Room for the moved cells' nets
# Where the cells stand in crowded rows, the router left their nets open at
# the pins with more nets than tracks, since every other wire stays. The
# signal nets of the cells within TOP_ECO_CLEAR um of a moved cell lose
# their wires too, so that the router can lay the tracks there again. Clock
# nets keep theirs.
set clear [expr {int($::env(TOP_ECO_CLEAR) * 1000)}]
set cleared 0
if {$clear > 0} {
  foreach inst $moved_insts {
    set box [$inst getBBox]
    foreach other [$block getInsts] {
      set other_box [$other getBBox]
      if {[$other_box xMax] < [$box xMin] - $clear || [$other_box xMin] > [$box xMax] + $clear
          || [$other_box yMax] < [$box yMin] - $clear || [$other_box yMin] > [$box yMax] + $clear} {
        continue
      }
      foreach iterm [$other getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK"} {
          continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
          odb::dbWire_destroy $wire
          incr cleared
        }
      }
    }
  }
}
puts "eco: $cleared nets beside the moved cells lose their wires"
global_route -end_incremental -allow_congestion

set drc $::env(OUT)/eco_drc.rpt
file delete -force $drc
set_thread_count $::env(TOP_ROUTE_THREADS)
detailed_route -output_drc $drc -bottom_routing_layer M1 -top_routing_layer M7 \
  -droute_time_limit $::env(TOP_ROUTE_TIME_LIMIT) -verbose 1
if {[drt::detailed_route_num_drvs] > 0} {
  hook finish
  detailed_route -check_only -output_drc $drc -verbose 0
}

# Setup and hold repair on the extracted layout, as after routing, now with
# the worst ends among those worked on
hook eco_routed
detailed_route -check_only -output_drc $drc -verbose 0
set_thread_count $::env(THREADS)
if {![file exists $drc]} {
  close [open $drc w]
}

# Fill as after routing
set fillers {}
foreach vt {L SL} {
  foreach cell {FILLERxp5 FILLER} {
    lappend fillers ${cell}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
set legal [expr {![catch {check_placement} message]}]
if {!$legal} {
  puts "eco: check_placement failed: $message"
}

write_stage eco
write_verilog $::env(OUT)/eco.v

set parasitics extracted
if {[catch {extract_parasitics -ext_model_file $kit/rc/rcx_patterns.rules} message]} {
  puts "eco: extraction refused ($message), timing on global-route parasitics"
  set parasitics estimated
  estimate_parasitics -global_routing
} else {
  write_spef $::env(OUT)/eco.spef
  foreach scene $corners {
    read_spef -corner $scene $::env(OUT)/eco.spef
  }
}

source $::env(FLOW)/common/report.tcl
source $::env(FLOW)/top/corner_summary.tcl
source $::env(FLOW)/top/port_paths.tcl
source $::env(FLOW)/top/clock_report.tcl

set markers 0
set handle [open $drc]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^violation type:} $line]} {
    incr markers
  }
}
close $handle
set summary [open $::env(OUT)/eco_summary.rpt a]
puts $summary "parasitics $parasitics"
puts $summary "placement_legal $legal"
puts $summary "drc_markers $markers"
foreach entry $moved {
  puts $summary "moved [lindex $entry 0] [lindex $entry 1]"
}
puts $summary "hold_buffers_taken_out [llength $unbuffered]"
close $summary
puts [exec cat $::env(OUT)/eco_summary.rpt]
