# rf_top clock tree: registers balanced to the slices' insertion delay, SRAM
# clocks hung on the register tree, then setup and hold repair at every corner

source $::env(FLOW)/top/corners.tcl
read_db $::env(OUT)/place.odb
read_sdc $::env(SDC)
source $kit/rc/setRC.tcl
source $::env(FLOW)/top/rc.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]

# SRAM clocks off the tree builder's nets
# Left on, the builder would give the SRAMs a macro tree of their own,
# clocked well ahead of the flops, and hold into them would take many
# buffers. They join the register tree of their own clock once it is built.
# The slices stay on, so the builder balances the spine's registers against
# the insertion delay in the slices' Liberty views.
set macro_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "rf_slice"} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || ![regexp {clk$} [[$iterm getMTerm] getName]]} continue
    set clock [lindex [$net getBTerms] 0]
    if {$clock eq ""} {
      error "cts: [$inst getName] has a clock pin that no clock port drives"
    }
    lappend macro_pins [list $iterm [$clock getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_pins] SRAM clock pins taken off the tree builder's nets"

# Leaf clusters are bounded in span and in slew: unbounded, some leaves
# spread over 30 by 60 um of the spine and reached 85 ps at the typical corner.
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -max_skew $::env(TOP_MAX_SKEW) -max_sink_slew $::env(TOP_CLOCK_SINK_SLEW) \
  -sink_clustering_max_diameter $::env(TOP_CLOCK_CLUSTER_DIAMETER)

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Clock port behind a net, or empty behind a clock gate
proc ungated_clock {net} {
  while {[llength [$net getBTerms]] == 0} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return ""
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return [[lindex [$net getBTerms] 0] getName]
}

proc rising_arrival {pin scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-\d.]+):([-\d.]+)} $text -> early late]} {
    return ""
  }
  return [expr {($early + $late) / 2.0}]
}

# Leaf nets of the ungated tree that clock registers, with their driver
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_leaf* [$net getName]]} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  set clock [ungated_clock $net]
  set registers [lmap iterm [$net getITerms] {expr {[string match SDFH* [[[$iterm getInst] getMaster] getName]] ? 1 : [continue]}}]
  if {$driver eq "" || $clock eq "" || ![llength $registers]} continue
  lassign [[$driver getInst] getLocation] x y
  dict lappend leaves $clock [list $net $x $y [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] [$driver getInst]]
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# Each SRAM clock pin is clocked beside the leaf whose driver is nearest, so
# it sees the edge of the registers around it. A clock pin loads 25 fF, and
# hung on the leaf itself it slowed the leaf's edge at the registers to 126 ps
# at the typical corner, so each pin gets a buffer of its own, fed from the
# leaf driver's input and placed on that driver.
# The bound memory's read clock is fed from the leaf net instead, one leaf
# buffer later: its read address comes from request logic spread over the
# spine's west end, which missed setup by 0.2 ps after routing with the
# memory clocked 80 ps before the launching register, while its read data
# had over 300 ps to spare and the address over 70 ps of hold.
set micron [$block getDbUnitsPerMicron]
set sram_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set sram_clocks 0
foreach entry $macro_pins {
  lassign $entry pin clock
  set box [$pin getBBox]
  set best ""
  foreach leaf [dict get $leaves $clock] {
    lassign $leaf net x y driver inst
    set distance [expr {(abs($x - [$box xCenter]) + abs($y - [$box yCenter])) / double($micron)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
      set best_driver $driver
      set best_inst $inst
    }
  }
  if {![string match BUF* [[$best_inst getMaster] getName]]} {
    error "cts: [$best getName] is driven by [[$best_inst getMaster] getName], not a buffer"
  }
  incr sram_clocks
  set buffer [odb::dbInst_create $block $sram_buffer clkbuf_sram_$sram_clocks]
  set net [odb::dbNet_create $block clknet_sram_$sram_clocks]
  $net setSigType CLOCK
  if {[matches_any "[[$pin getInst] getName]/[[$pin getMTerm] getName]" $::env(TOP_LATE_SRAM_PINS)]} {
    [$buffer findITerm A] connect $best
  } else {
    [$buffer findITerm A] connect [[$best_inst findITerm A] getNet]
  }
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation {*}[$best_inst getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s/%s on %s beside %s, %.1f ps at that driver %.0f um away" [[$pin getInst] getName] \
    [[$pin getMTerm] getName] [$net getName] [$best getName] [rising_arrival $best_driver slow] $best_distance]
}

# Registers a buffer later
# out_ready comes with the egress budget and then fans out over the whole
# south edge to every egress register, and with these at the tree's mean it
# missed setup by up to 31 ps in sign-off. On each leaf the clock pins of
# the egress registers and of in_ready's register get a buffer of their own,
# which clocks them about 20 ps later. That keeps them within the port skew
# limit of 5% of the period around the mean, and their outputs had over
# 100 ps to spare. The page parser's header-check register gets the same:
# its inputs come through some 20 gates from the ingress port registers
# along the south edge, and the tree clocked it 60 ps before them, which
# missed setup by 9.6 ps after routing; its own outputs go only to the
# parser's flags beside it.
proc sta_pin {iterm} {
  get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
}

set late_leaves 0
set leaf_nets [$block getNets]
foreach net $leaf_nets {
  if {![string match clknet_leaf* [$net getName]]} continue
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [matches_any [[$iterm getInst] getName] $::env(TOP_LATE_REGISTERS)]} {
      lappend pins [sta_pin $iterm]
    }
  }
  if {![llength $pins]} continue
  incr late_leaves
  insert_buffer -buffer_cell $::env(TOP_LATE_CELL) -load_pins $pins \
    -buffer_name port_late_$late_leaves -net_name clknet_port_late_$late_leaves
}
puts "cts: late registers on $late_leaves leaves clocked one $::env(TOP_LATE_CELL) later"

# Slice readies a buffer earlier
# The dispatch unit's ready to each slice starts at the spine's centre and
# ends deep in the slice's rebuild logic; at the tree's mean it missed setup
# by 14 ps into slice 0. These registers move from their leaf to the net that
# drives the leaf's buffer, which clocks them one leaf buffer earlier. Their
# own inputs come from the dispatch logic beside them.
set early 0
foreach inst [$block getInsts] {
  if {![matches_any [$inst getName] $::env(TOP_EARLY_REGISTERS)]} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [$clock_pin getNet]
  set driver ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    error "cts: [$inst getName] is not clocked from a buffered leaf"
  }
  $clock_pin disconnect
  $clock_pin connect [[$driver findITerm A] getNet]
  incr early
}
puts "cts: $early slice ready registers clocked one leaf buffer earlier"


set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source $::env(FLOW)/top/clock_report.tcl

# Repair at every corner; hold keeps a small margin for the routed wires.
hook top_repair
repair_timing -setup
repair_timing -hold -hold_margin $::env(TOP_HOLD_MARGIN)
detailed_placement
check_placement -verbose

estimate_parasitics -placement
source $::env(FLOW)/common/report.tcl
source $::env(FLOW)/top/corner_summary.tcl
source $::env(FLOW)/top/port_paths.tcl
source $::env(FLOW)/top/clock_report.tcl

write_stage cts
