# Slice floorplan: outline, table macros, rows, taps and pins

source $::env(FLOW)/common/setup.tcl
read_verilog $::env(NETLIST)
link_design rf_slice
read_sdc $::env(SDC)
source $kit/rc/setRC.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]

# Outline from outline.py, which sizes the slice for the top's aspect ratio
source $::env(OUT)/outline.tcl
set row_height 0.27
set margin [lindex $outline_core 0]
set die_width [lindex $outline_die 0]
set die_height [lindex $outline_die 1]
set core_height [expr {[lindex $outline_core 3] - $margin}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_width [expr {$die_width - 2 * $margin}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

initialize_floorplan -site asap7sc7p5t -die_area [list 0 0 $die_width $die_height] -core_area $outline_core
source $kit/tracks.tcl

# Table macros
# Two columns of four against the west and east edges, pins facing the
# centre. The pins are on the macro's left edge, so the west column is
# mirrored. The columns stand at the north end of the core: the south end
# is kept for the aligners and the edge registers behind the pin row.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros [$inst getName]
  }
}
set macros [lsort -dictionary $macros]
set count [llength $macros]
set column_size [expr {$count / 2}]
set macro_master [[$block findInst [lindex $macros 0]] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $micron}]
set macro_height [expr {double([$macro_master getHeight]) / $micron}]
set macro_gap [expr {8 * $row_height}]
set core_top [expr {$margin + $core_height}]
set stack_height [expr {$column_size * $macro_height + ($column_size - 1) * $macro_gap}]
set stack_bottom [expr {$core_top - $stack_height}]
set stack_bottom [expr {$margin + floor(($stack_bottom - $margin) / $row_height) * $row_height}]
set west_x $margin
set east_x [expr {$die_width - $margin - $macro_width}]
set east_x [expr {$margin + floor(($east_x - $margin) / 0.054) * 0.054}]
for {set index 0} {$index < $count} {incr index} {
  set name [lindex $macros $index]
  set level [expr {$index % $column_size}]
  set y [expr {$stack_bottom + $level * ($macro_height + $macro_gap)}]
  if {$index < $column_size} {
    place_macro -macro_name $name -location [list $west_x $y] -orientation MY
  } else {
    place_macro -macro_name $name -location [list $east_x $y] -orientation R0
  }
}

# Halos and pin keep-outs
# A hard halo keeps cells off the macro edge. In front of the pins a soft
# keep-out leaves room for the pin access and for hold buffers on the
# macro inputs, which the placer can still use after legalization.
set halo 1.08
set keep_out 5.0
foreach name $macros {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  set x1 [expr {double([$box xMin]) / $micron}]
  set y1 [expr {double([$box yMin]) / $micron}]
  set x2 [expr {double([$box xMax]) / $micron}]
  set y2 [expr {double([$box yMax]) / $micron}]
  set hard [odb::dbBlockage_create $block \
    [expr {round(($x1 - $halo) * $micron)}] [expr {round(($y1 - $halo) * $micron)}] \
    [expr {round(($x2 + $halo) * $micron)}] [expr {round(($y2 + $halo) * $micron)}]]
  if {[$inst getOrient] eq "MY"} {
    set pin_x1 [expr {$x2 + $halo}]
    set pin_x2 [expr {$x2 + $halo + $keep_out}]
  } else {
    set pin_x1 [expr {$x1 - $halo - $keep_out}]
    set pin_x2 [expr {$x1 - $halo}]
  }
  set soft [odb::dbBlockage_create $block \
    [expr {round($pin_x1 * $micron)}] [expr {round($y1 * $micron)}] \
    [expr {round($pin_x2 * $micron)}] [expr {round($y2 * $micron)}]]
  $soft setSoft
}

# Rows, end caps and taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo

# Pins on the south edge, in the order that pins.py derives
source $::env(OUT)/pins.tcl

puts [format "floorplan: utilization %.1f%% before the scan swap" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
write_stage floorplan
