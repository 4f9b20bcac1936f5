# rf_top floorplan: outline, slices, spine macros, rows, taps and pins

source $::env(FLOW)/top/setup.tcl
read_verilog $::env(NETLIST)
link_design rf_top
read_sdc $::env(SDC)
source $::env(FLOW)/top/rc.tcl
source $::env(TOP_OUTLINE)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
proc dbu {microns} {
  global dbu
  return [expr {round($microns * $dbu)}]
}

# Outline
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $outline_die_width $outline_die_height] \
  -core_area $outline_core
source $::env(KIT)/tracks.tcl

# Slices in a row across the north, west to east by their number
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "rf_slice"} {
    regexp {(\d+)$} [$inst getName] -> number
    lappend slices [list $number $inst]
  }
}
if {[llength $slices] != 4} {
  error "floorplan: expected four rf_slice instances, found [llength $slices]"
}
foreach entry [lsort -integer -index 0 $slices] x $outline_slice_x {
  set inst [lindex $entry 1]
  $inst setOrient R0
  $inst setLocation [dbu $x] [dbu $outline_slice_y]
  $inst setPlacementStatus FIRM
  puts "floorplan: [$inst getName] at $x $outline_slice_y"
}

# Rows only in the spine
# The slices fill the north band, and what is left there (the channels and the
# margins) is narrower than the tap distance, so that band keeps no rows and the
# channels stay plain.
set spine_limit [dbu [expr {$outline_spine_top - $::env(TOP_SPINE_GAP)}]]
foreach row [$block getRows] {
  if {[[$row getBBox] yMax] > $spine_limit} {
    odb::dbRow_destroy $row
  }
}

# Spine macros
# Ingress SRAMs are found by their hierarchy name, whose two numbers give the
# bank (even or odd beats) and the macro, which holds bytes 8q to 8q+7 and so
# serves quarter q. Each quarter's pair stands back to back under its slice,
# pins facing out, so both banks face the logic beside them. The reorder
# buffer stands at the centre and the bound memory at the west end, next to
# the register port. All stand above the south rows, which are kept for the
# port registers under every pin.
set core_y [lindex $outline_core 1]
set macro_y [expr {$core_y + $::env(TOP_MACRO_LIFT)}]
set pairs [dict create]
set reorder {}
set bound {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x64"} {
    if {![regexp $::env(TOP_INGRESS_PATTERN) $name -> bank quarter]} {
      error "floorplan: $name does not match the ingress pattern"
    }
    dict set pairs $quarter $bank $inst
  } elseif {$master eq "fakeregfile_128x64"} {
    if {[regexp $::env(TOP_BOUND_PATTERN) $name]} {
      lappend bound $inst
    } elseif {[regexp $::env(TOP_REORDER_PATTERN) $name]} {
      lappend reorder $inst
    } else {
      error "floorplan: $name is neither the bound memory nor the reorder buffer"
    }
  }
}
if {[dict size $pairs] != 4 || [llength $reorder] != 2 || [llength $bound] != 1} {
  error "floorplan: expected 4 SRAM pairs, 2 reorder and 1 bound register file"
}

# place_macro snaps the macro so that its pins sit on the routing tracks,
# which the router needs to reach them.
proc place_macro_at {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  lassign [$inst getLocation] placed_x placed_y
  puts [format "floorplan: %s at %.3f %.3f %s" [$inst getName] [expr {$placed_x / double($::dbu)}] [expr {$placed_y / double($::dbu)}] $orient]
}

set slice_width [expr {[[[lindex $slices 0 1] getMaster] getWidth] / double($dbu)}]
set ram_width [expr {[[[lindex [dict get $pairs 0 0]] getMaster] getWidth] / double($dbu)}]
set x_grid 0.432
dict for {quarter banks} $pairs {
  set slice_x [lindex $outline_slice_x $quarter]
  set middle [expr {$slice_x + $slice_width / 2.0}]
  set west [expr {round(($middle - $ram_width) / $x_grid) * $x_grid}]
  place_macro_at [dict get $banks 0] $west $macro_y R0
  place_macro_at [dict get $banks 1] [expr {$west + $ram_width}] $macro_y MY
}

set file_width [expr {[[[lindex $reorder 0] getMaster] getWidth] / double($dbu)}]
set centre [expr {round($outline_die_width / 2.0 / $x_grid) * $x_grid}]
set reorder [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $reorder]
place_macro_at [lindex $reorder 0] [expr {$centre - $file_width}] $macro_y R0
place_macro_at [lindex $reorder 1] $centre $macro_y MY
place_macro_at [lindex $bound 0] $::env(TOP_BOUND_X) $macro_y R0

# Taps and end caps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $::env(TOP_MACRO_HALO) -halo_width_y $::env(TOP_MACRO_HALO)

# South edge, in the derived pin order
# Each pin has the size that place_pins gives the west edge (M5 at its
# minimum width). A wider or longer pin leaves metal that the router's wire
# does not cover, which fails the width table and minimum area once the
# ports are taken away.
set pin_size {0.024 0.084}
set handle [open $::env(TOP_PIN_ORDER)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] < 3} continue
  lassign $line pin layer x
  place_pin -pin_name $pin -layer $layer -location [list $x [expr {[lindex $pin_size 1] / 2}]] -pin_size $pin_size
}
close $handle

# West edge: register port, clocks, resets and scan, beside the spine
set west_pins {}
foreach port [$block getBTerms] {
  if {![llength [$port getBPins]]} {
    lappend west_pins [$port getName]
  }
}
set_io_pin_constraint -pin_names $west_pins -region left:$::env(TOP_WEST_PINS)
place_pins -hor_layers M4 -ver_layers M5 -min_distance 0.144

source $::env(FLOW)/top/pdn.tcl

# Scan swap before placement
source $::env(FLOW)/top/scan_swap.tcl
global_connect

write_stage floorplan
write_verilog $::env(OUT)/floorplan.v
