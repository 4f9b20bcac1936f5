# Static IR drop of the routed top, for scripts/check_ir.py
#
# The solver joins each macro and slice to the grid at one M1 node at the
# instance's centre, which then carries the instance's whole current; a
# slice's 81 mW read 8.26% there, and drew its current through the spine's
# M1 rails. So the slices are left out here, the SRAMs keep the
# specification's figures, cell power comes from the timer at the typical
# corner, and the session writes each rail's terminal voltages and the
# macro names, so that the check can judge the grid at the cells.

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

# SRAMs at the specification's figures; POWER_SCALE multiplies them for the
# check's control run
set block [ord::get_db_block]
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
  psm::set_inst_power $inst [sta::cmd_scene] [expr {$watts * $::env(POWER_SCALE)}]
}
close $macros

set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach rail {VDD VSS} {
  analyze_power_grid -net $rail -voltage_file $out/ir_$rail.csv
}
puts "ir: done"
