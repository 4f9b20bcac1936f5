# South-edge output registers beside their pins. Each output's register (and
# the inverter that SDFH's QN needs) is moved to just inside the die above the
# pin, so the output wire is short and only the packer's wire is long, which
# has a whole cycle. Detailed placement then legalizes them where they stand.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [expr {round(0.27 * $dbu)}]
set core_y [[$block getCoreArea] yMin]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set moved 0
foreach port $::env(TOP_OUTPUT_REGISTERS) {
  foreach bterm [lsort [lmap term [$block getBTerms] {expr {[string match $port [$term getName]] ? $term : [continue]}}]] {
    set pin [lindex [$bterm getBPins] 0]
    set x [[$pin getBBox] xCenter]
    set chain {}
    set inst [driver_of [$bterm getNet]]
    while {$inst ne "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      lappend chain $inst
      set inst [driver_of [[$inst findITerm A] getNet]]
    }
    if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
      puts "port registers: $port has no register behind it"
      continue
    }
    # Alternate rows so that neighbouring pins' registers do not pile up.
    set row [expr {2 + 3 * ($moved % 3)}]
    foreach cell [linsert $chain 0 $inst] {
      set width [[$cell getMaster] getWidth]
      $cell setLocation [expr {$x - $width / 2}] [expr {$core_y + $row * $row_height}]
      $cell setPlacementStatus PLACED
      incr row
    }
    incr moved
  }
}
puts "port registers: $moved output registers beside their pins"
