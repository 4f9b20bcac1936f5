# Static IR drop of the routed top, for scripts/check_ir.py
#
# The solver joins each macro and slice to the grid at the centre of each of
# its supply pin shapes. A slice's M5 pins run its whole height, so its
# current would enter half way up every pin and run along the pin to the
# nearest M6 strap of the top; that wire is the slice's own grid. Here each
# slice is at 0 W and its current is given instead to small taps, one on each
# via where the top's grid lands on its pins, in equal parts.

set kit $::env(KIT)
set out $::env(OUT)
read_lef $kit/lef/asap7_tech_1x.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_lef $kit/lef/$macro.lef
}
read_lef $::env(SLICE_LEF)
read_def $::env(DEF)
source [file join [file dirname [info script]] supply_joins.tcl]

# Cell power at the typical corner
foreach vt {LVT SLVT} {
  foreach group {AO_%s_TT_nldm_211120 INVBUF_%s_TT_nldm_220122 OA_%s_TT_nldm_211120 SIMPLE_%s_TT_nldm_211120 SEQ_%s_TT_nldm_220123} {
    read_liberty $kit/lib/asap7sc7p5t_[format $group $vt].lib
  }
}
foreach macro {fakeram_256x64 fakeregfile_128x64} {
  read_liberty $kit/lib/$macro.lib
}
read_liberty $::env(SLICE_LIB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
set_power_activity -input -activity $::env(INPUT_ACTIVITY)

# Sheet resistance of each layer from the kit's wire figures (kilohm a
# micron) times the layer's least width, and each cut's from its figure in
# kilohm. The kit gives none for M8 and M9, which take M7's.
set tech [ord::get_db_tech]
set handle [open $kit/rc/setRC.tcl]
set sheet {}
foreach line [split [read $handle] "\n"] {
  if {[regexp {set_layer_rc -layer (M\d) -resistance (\S+)} $line -> layer ohms]} {
    set width [expr {[[$tech findLayer $layer] getWidth] / double([$tech getDbUnitsPerMicron])}]
    dict set sheet $layer [expr {1000.0 * $ohms * $width}]
  } elseif {[regexp {set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer ohms]} {
    dict set sheet $layer [expr {$ohms * 1000.0}]
  }
}
close $handle
foreach layer {M8 M9} {
  dict set sheet $layer [dict get $sheet M7]
}
dict set sheet V9 [dict get $sheet V8]
dict for {layer ohms} $sheet {
  [$tech findLayer $layer] setResistance $ohms
  puts [format "ir: %s %.3f ohm" $layer $ohms]
}

# Cell power from the sign-off workload's instance table where one is given,
# else from the timer
set block [ord::get_db_block]
set scene [sta::cmd_scene]
if {[info exists ::env(POWER_FILE)] && $::env(POWER_FILE) ne ""} {
  # The table names instances without the layout's escapes
  set plain {}
  set cells 0
  foreach inst [$block getInsts] {
    dict set plain [string map {\\ {}} [$inst getName]] $inst
    if {![[$inst getMaster] isBlock]} { incr cells }
  }
  set handle [open $::env(POWER_FILE)]
  gets $handle
  set count 0
  while {[gets $handle line] >= 0} {
    lassign [split $line "\t"] name cell internal switching leakage total
    if {![dict exists $plain $name]} { error "ir: $name of $::env(POWER_FILE) is not in the layout" }
    set inst [dict get $plain $name]
    if {[[$inst getMaster] isBlock]} continue
    psm::set_inst_power $inst $scene $total
    incr count
  }
  close $handle
  if {$count != $cells} { error "ir: $::env(POWER_FILE) gives $count of the layout's $cells cells" }
  puts "ir: cell power of $count instances from $::env(POWER_FILE)"
} else {
  puts "ir: cell power from the timer at input activity $::env(INPUT_ACTIVITY)"
}

# SRAMs at the specification's figures; POWER_SCALE multiplies them for the
# check's control run
set macros [open $out/ir_macros.txt w]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  puts $macros [$inst getName]
  switch $master {
    fakeram_256x64 { set watts 1.5e-3 }
    fakeregfile_128x64 { set watts 1.0e-3 }
    rf_slice { set watts 0.0 }
    default { error "ir: no power figure for $master" }
  }
  psm::set_inst_power $inst $scene [expr {$watts * $::env(POWER_SCALE)}]
}
close $macros

# Slice taps
# One tap master a rail, its pin the size of a join via's metal on the pin's
# layer, so that the solver's node for it sits on the via.
set slice_watts [expr {$::env(SLICE_POWER_MW) * 1e-3 * $::env(SLICE_POWER_SCALE)}]
set joins {}
foreach join [supply_joins $block] {
  if {[[[$block findInst [lindex $join 0]] getMaster] getName] eq "rf_slice"} { lappend joins $join }
}
set size 0.6
set lef [open $out/ir_taps.lef w]
foreach net {VDD VSS} use {POWER GROUND} {
  puts $lef "MACRO ir_tap_$net\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  SIZE $size BY $size ;"
  puts $lef "  PIN $net\n    DIRECTION INOUT ;\n    USE $use ;\n    PORT\n      LAYER M5 ;"
  puts $lef "        RECT [expr {$size / 2 - 0.06}] [expr {$size / 2 - 0.258}] [expr {$size / 2 + 0.06}] [expr {$size / 2 + 0.258}] ;"
  puts $lef "    END\n  END $net\nEND ir_tap_$net\n"
}
close $lef
read_lef $out/ir_taps.lef

set units [$block getDbUnitsPerMicron]
set half [expr {round($size / 2 * $units)}]
set taps [open $out/ir_taps.txt w]
set per_rail {}
foreach join $joins {
  lassign $join slice net cut x y cuts
  dict incr per_rail [list $slice $net]
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "rf_slice"} continue
  foreach net {VDD VSS} {
    if {![dict exists $per_rail [list [$inst getName] $net]]} { error "ir: no via lands on the $net pins of [$inst getName]" }
  }
}
foreach join $joins {
  lassign $join slice net cut x y cuts
  set master [[ord::get_db] findMaster ir_tap_$net]
  set name "ir_tap/$slice/$net/$x/$y"
  set tap [odb::dbInst_create $block $master $name]
  $tap setLocation [expr {$x - $half}] [expr {$y - $half}]
  $tap setPlacementStatus FIRM
  [$tap findITerm $net] connect [$block findNet $net]
  psm::set_inst_power $tap $scene [expr {$slice_watts / [dict get $per_rail [list $slice $net]]}]
  puts $taps $name
}
close $taps
dict for {key count} $per_rail {
  puts "ir: $key $count taps at [format %.4f [expr {1000.0 * $slice_watts / $count}]] mW"
}

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach rail {VDD VSS} {
  analyze_power_grid -net $rail -voltage_file $out/ir_$rail.csv
}
puts "ir: done"
