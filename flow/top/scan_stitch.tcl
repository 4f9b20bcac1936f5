# Scan stitch by location after the first global placement. Each domain's
# flops are ordered in columns across the spine, up one column and down the
# next, and cut into that domain's chains. A chain that already passes through
# the slices goes on from their last scan output, and one that does not starts
# at its scan_in pin.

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

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {$clock eq ""} {
    error "scan stitch: no clock port found behind [$inst getName]"
  }
  set box [$inst getBBox]
  set column [expr {int(([$box xMin] + [$box xMax]) / 2.0 / $dbu / $::env(TOP_SCAN_COLUMN))}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {$column % 2} {
    set y [expr {-$y}]
  }
  dict lappend domains $clock [list $column $y $inst]
}

proc chain_head {index} {
  global block
  set port [$block findBTerm "scan_out\[$index\]"]
  set net [$port getNet]
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
        $port disconnect
        return $net
      }
    }
    foreach iterm [$net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    $port disconnect
  }
  set input [$block findBTerm "scan_in\[$index\]"]
  set net [$input getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $input connect $net
  }
  return $net
}

dict for {clock chains} $::env(TOP_SCAN_CHAINS) {
  set ordered [lsort -command {apply {{a b} {
    if {[lindex $a 0] != [lindex $b 0]} { return [expr {[lindex $a 0] - [lindex $b 0]}] }
    return [expr {[lindex $a 1] < [lindex $b 1] ? -1 : ([lindex $a 1] > [lindex $b 1])}]
  }}} [dict get $domains $clock]]
  set flops [lmap entry $ordered {lindex $entry 2}]
  set count [llength $flops]
  set start 0
  foreach index $chains position [lsearch -all $chains *] {
    set end [expr {($position + 1) * $count / [llength $chains]}]
    set members [lrange $flops $start [expr {$end - 1}]]
    set start $end

    # A chain must not end on a synchronizer's stage, whose input may be
    # metastable, so such a flop moves to the chain's head.
    while {[regexp $::env(TOP_SYNC_STAGE) [[lindex $members end] getName]]} {
      set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
    }

    set net [chain_head $index]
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
    [$block findBTerm "scan_out\[$index\]"] connect $pin
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out${index}_buffer"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $pin
    $buffer setLocation {*}[[lindex $members end] getLocation]
    $buffer setPlacementStatus PLACED
    puts "scan stitch: chain $index on $clock, [llength $members] flops, last [[lindex $members end] getName]"
  }
}
