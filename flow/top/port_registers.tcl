# South-edge port registers beside their pins. Each output's register (with
# the gate that loads it and the inverter that SDFH's QN needs) and each
# input's register (with its enable multiplexer) are moved to just inside the die above the pin, so the
# wire to the pin is short and only the wire into the core logic is long,
# which has a whole cycle. Detailed placement then legalizes them there.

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

# Output pins: the register behind the buffers and inverters
proc output_cells {bterm} {
  set chain {}
  set inst [driver_of [$bterm getNet]]
  while {$inst ne "NULL" && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
    lappend chain $inst
    set inst [driver_of [[$inst findITerm A] getNet]]
  }
  if {$inst eq "NULL" || ![string match SDFH* [[$inst getMaster] getName]]} {
    return {}
  }
  set cells [linsert [lreverse $chain] 0 $inst]

  # The gate that holds or loads the register goes with it, with any
  # buffers or inverters between, so that the ready's wide fan-out ends at
  # the pins and not at the core.
  set data [[$inst findITerm D] getNet]
  while {[llength [$data getITerms]] == 2} {
    set gate [driver_of $data]
    if {$gate eq "NULL" || [[$gate getMaster] isBlock] || [string match SDFH* [[$gate getMaster] getName]]} break
    set cells [linsert $cells 0 $gate]
    if {![regexp {^(BUF|INV|HB)} [[$gate getMaster] getName]]} break
    set data [[$gate findITerm A] getNet]
  }
  return $cells
}

# Input pins: the register that the pin feeds, directly or through one gate
# (the enable multiplexer of a held register), with that gate
proc register_load {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D"
        && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc input_cells {bterm} {
  set net [$bterm getNet]

  # The port's own buffer, where the net has only that load, goes along
  set lead {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
    set buffer [lindex $loads 0]
    lappend lead $buffer
    set net [[$buffer getFirstOutput] getNet]
  }

  set flop [register_load $net]
  if {$flop ne "NULL"} {
    return [concat [list $flop] $lead]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set gate [$iterm getInst]
    set output [$gate getFirstOutput]
    if {[[$gate getMaster] isBlock] || $output eq "NULL" || [$output getNet] eq "NULL"} continue
    set flop [register_load [$output getNet]]
    if {$flop ne "NULL"} {
      return [concat [list $flop $gate] $lead]
    }
  }
  return {}
}

set ports {}
foreach bterm [$block getBTerms] {
  foreach pattern $::env(TOP_PORT_REGISTERS) {
    if {[string match $pattern [$bterm getName]] && [llength [$bterm getBPins]]} {
      set pin [lindex [$bterm getBPins] 0]
      lappend ports [list [[$pin getBBox] xCenter] $bterm]
      break
    }
  }
}

set moved 0
set missing {}
foreach entry [lsort -integer -index 0 $ports] {
  lassign $entry x bterm
  if {[$bterm getIoType] eq "OUTPUT"} {
    set cells [output_cells $bterm]
  } else {
    set cells [input_cells $bterm]
  }
  if {![llength $cells]} {
    lappend missing [$bterm getName]
    continue
  }
  # Three staggered rows, since a flop is wider than the pin pitch.
  set row [expr {2 + 3 * ($moved % 3)}]
  foreach cell $cells {
    set width [[$cell getMaster] getWidth]
    $cell setLocation [expr {$x - $width / 2}] [expr {$core_y + $row * $row_height}]
    $cell setPlacementStatus PLACED
    incr row
  }
  incr moved
}
puts "port registers: $moved port registers beside their pins"
if {[llength $missing]} {
  puts "port registers: no single register behind [llength $missing] ports: [lrange $missing 0 9]"
}
