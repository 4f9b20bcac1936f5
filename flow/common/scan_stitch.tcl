# Scan stitch by location, after a first global placement.
# The scan flops of the clock domain are cut into as many columns as there
# are chains, and each chain runs up the west half of its column and back
# down the east half, so that it starts and ends near the south pin row.
# SDFH has only QN, so every chain inverts at each flop.

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set chains [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in*}]]
set band [expr {round(10.0 * $micron)}]

# A chain must not end on the first stage of a synchronizer.
proc scan_last_allowed {inst} {
  expr {![regexp {(^|[./])stage[0-9]+([.$\[]|$)} [$inst getName]]}
}

proc scan_net {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
puts "scan stitch: $total scan flops in $chains chains"

for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set column [lrange $flops $first $last]
  set middle [expr {[llength $column] / 2}]

  # Up the west half, down the east half, in bands of 10 um that snake
  set order {}
  foreach half [list [lrange $column 0 [expr {$middle - 1}]] [lrange $column $middle end]] direction {up down} {
    set keyed {}
    foreach flop $half {
      lassign $flop x y inst
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set keyed [lsort -integer -index 1 $keyed]
    set keyed [lsort -integer -index 0 {*}[expr {$direction eq "down" ? "-decreasing" : ""}] $keyed]
    foreach entry $keyed {
      lappend order [lindex $entry 2]
    }
  }
  while {![scan_last_allowed [lindex $order end]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
  }

  # Scan input pin to the first flop
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $net
  }
  set previous $net
  set index 0
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set previous [scan_net $block [$inst findITerm QN] "scan_chain${chain}_$index"]
    incr index
  }

  # The scan output pin loses its tie and is driven from the last flop
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set old [$scan_out getNet]
  set out [odb::dbNet_create $block "scan_out${chain}_pin"]
  if {$old ne "NULL"} {
    foreach iterm [$old getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        $iterm disconnect
        if {[string match TIE* [[$driver getMaster] getName]]} {
          set used 0
          foreach other [$driver getITerms] {
            if {[$other getNet] ne "NULL" && [[$other getNet] getSigType] eq "SIGNAL"} {
              set used 1
            }
          }
          if {!$used} {
            odb::dbInst_destroy $driver
          }
        }
      }
    }
  }
  $scan_out connect $out
  if {$old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
    odb::dbNet_destroy $old
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out${chain}_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $out
  lassign [[lindex $order end] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  puts "scan stitch: chain $chain, [llength $order] flops, last [[lindex $order end] getName]"
}
