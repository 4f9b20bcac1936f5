# Scan stitch by location after the first global placement. Chains 0 to 3 on
# clk run from scan_in[k] through the four slices in their order and then
# through the top's own flops to scan_out[k]. Each of those four takes one
# horizontal band of the spine and runs east to west, from slice 3's pins
# back to the west edge. The reg_clk chain runs west to east from its pin.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Clock port behind a clock pin, through buffers and clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Removes a net that nothing reads any more, with the tie, buffer or
# inverter behind it, so a tie-off that the chain replaced leaves nothing.
proc remove_unread {net} {
  global block
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        return
      }
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set upstream NULL
    if {$driver ne "NULL"} {
      set master [[$driver getMaster] getName]
      if {[regexp {^(BUF|INV|HB)} $master]} {
        set upstream [[$driver findITerm A] getNet]
      } elseif {![string match TIE* $master]} {
        return
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $upstream
  }
}

proc port_net {name} {
  global block
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# Scan flops by clock domain, with their place
set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found behind [$inst getName]"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend domains $clock [list $x $y $inst]
}

set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rf_slice"} {
    regexp {(\d+)$} [$inst getName] -> number
    lappend slices [list $number $inst]
  }
}
set slices [lmap entry [lsort -integer -index 0 $slices] {lindex $entry 1}]

# Columns of TOP_SCAN_COLUMN um, taken in the given direction, up one column
# and down the next
proc snake {flops direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set column [expr {int($x / $::env(TOP_SCAN_COLUMN))}]
    if {$direction eq "west"} {
      set column [expr {-$column}]
    }
    lappend keyed [list $column [expr {$column % 2 ? -$y : $y}] $inst]
  }
  set keyed [lsort -real -index 1 $keyed]
  set keyed [lsort -integer -index 0 $keyed]
  return [lmap entry $keyed {lindex $entry 2}]
}

dict for {clock chains} $::env(TOP_SCAN_CHAINS) {
  if {![dict exists $domains $clock]} {
    error "scan stitch: no scan flops on $clock"
  }
  set flops [lsort -real -index 1 [dict get $domains $clock]]
  set count [llength $flops]
  set start 0
  foreach index $chains position [lsearch -all $chains *] {
    set end [expr {($position + 1) * $count / [llength $chains]}]
    set band [lrange $flops $start [expr {$end - 1}]]
    set start $end

    # Through the slices first, where the slices carry this chain
    set net [port_net "scan_in\[$index\]"]
    set direction east
    if {$clock eq "clk" && $index < 4} {
      foreach slice $slices {
        set input [$slice findITerm "scan_in\[$index\]"]
        set old [$input getNet]
        if {$old ne $net} {
          $input disconnect
          $input connect $net
          remove_unread $old
        }
        set output [$slice findITerm "scan_out\[$index\]"]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$slice getName]_scan_out$index"]
          $output connect $net
        } elseif {[$net getName] eq "scan_out\[$index\]"} {
          # The slice drove the port straight; its net gives up the port's name.
          $net rename "[$slice getName]_scan_out$index"
        }
      }
      set direction west
    }
    set members [snake $band $direction]

    # A chain must not end on a synchronizer's stage, whose input may be
    # metastable, so such a flop moves to the chain's head.
    while {[regexp $::env(TOP_SYNC_STAGE) [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }

    set port [$block findBTerm "scan_out\[$index\]"]
    set old [$port getNet]
    $port disconnect
    if {$old ne "NULL" && $old ne $net} {
      remove_unread $old
    }

    foreach flop $members {
      [$flop findITerm SI] connect $net
      set output [$flop findITerm QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$flop getName]_scan"]
        $output connect $net
      }
    }

    # The pin is driven through its own buffer, placed by the last flop.
    set pin [odb::dbNet_create $block "scan_out${index}_pin"]
    $port connect $pin
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out${index}_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin
    $buffer setLocation {*}[[lindex $members end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $index on $clock, [llength $members] top flops, first [[lindex $members 0] getName], last [[lindex $members end] getName]"
  }
}
