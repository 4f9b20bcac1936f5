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

# Spine macros against the strap pattern
# The rows stop at each macro's halo, and pdngen drops a core M5 strap that
# lies within about 0.2 um of the halo (seen at 0.04 um, kept at 0.2), so the
# cells at a row end could be fed along their rails from one side over up to
# a whole pitch. A trial grid gives each rail's straps. Each group of abutting
# macros then moves by less than one pitch, and the rows beside it end no
# more than TOP_ROW_END_FEED from a strap of either rail, at the least row
# length lost. The rows are not cut yet, so the trial
# grid keeps no halo.
set macro_halo $::env(TOP_MACRO_HALO)
set ::env(TOP_MACRO_HALO) 0
source $::env(FLOW)/top/pdn.tcl
set ::env(TOP_MACRO_HALO) $macro_halo
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set core_x [dbu [lindex $outline_core 0]]
set halo [dbu $::env(TOP_MACRO_HALO)]
set feed_limit [dbu $::env(TOP_ROW_END_FEED)]
set strap_clearance [dbu 0.2]
set strap_layer [$tech findLayer M5]
set probe_y [dbu [expr {($core_y + $macro_y - $::env(TOP_MACRO_HALO)) / 2.0}]]
foreach net {VDD VSS} {
  set straps($net) {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $strap_layer && [$box yMin] <= $probe_y && [$box yMax] >= $probe_y} {
        lappend straps($net) [list [$box xMin] [$box xMax]]
      }
    }
  }
  set straps($net) [lsort -integer -index 0 -unique $straps($net)]
}
set pitch [expr {[lindex $straps(VSS) 1 0] - [lindex $straps(VSS) 0 0]}]
puts [format "floorplan: M5 strap pitch %.3f um, %d VDD and %d VSS straps" \
  [expr {$pitch / double($dbu)}] [llength $straps(VDD)] [llength $straps(VSS)]]
pdngen -ripup
pdngen -reset

# Farthest edge up to which cells are fed within the limit, for the rows on
# the west (side -1) or east (side 1) of a halo edge: the farther rail's
# nearest strap that survives the halo, plus the limit
proc fed_edge {halo_edge side} {
  set edges {}
  foreach net {VDD VSS} {
    set best ""
    foreach strap $::straps($net) {
      lassign $strap low high
      set centre [expr {($low + $high) / 2}]
      if {$side < 0 && $high <= $halo_edge - $::strap_clearance} {
        if {$best eq "" || $centre > $best} {
          set best $centre
        }
      } elseif {$side > 0 && $low >= $halo_edge + $::strap_clearance} {
        if {$best eq "" || $centre < $best} {
          set best $centre
        }
      }
    }
    lappend edges [expr {$best - $side * $::feed_limit}]
  }
  if {$side < 0} {
    set edge [tcl::mathfunc::min {*}$edges]
    return [expr {$::core_x + (($edge - $::core_x) / $::site_width) * $::site_width}]
  }
  set edge [tcl::mathfunc::max {*}$edges]
  return [expr {$::core_x + (($edge - $::core_x + $::site_width - 1) / $::site_width) * $::site_width}]
}

# Groups of abutting spine macros, west to east
set spine [concat $reorder $bound]
dict for {quarter banks} $pairs {
  lappend spine {*}[dict values $banks]
}
set spine [lsort -command {apply {{a b} {expr {[[$a getBBox] xMin] - [[$b getBBox] xMin]}}}} $spine]
set groups {}
foreach inst $spine {
  if {[llength $groups] && [[[lindex $groups end end] getBBox] xMax] == [[$inst getBBox] xMin]} {
    lset groups end [concat [lindex $groups end] $inst]
  } else {
    lappend groups [list $inst]
  }
}

# Each shift of the group on the macros' grid, and the blocked widths of the
# rows that it leaves on both sides
set step [dbu $x_grid]
set row_ends {}
foreach group $groups {
  set west [[[lindex $group 0] getBBox] xMin]
  set east [[[lindex $group end] getBBox] xMax]
  set chosen ""
  for {set shift [expr {-($pitch / $step) * $step}]} {abs($shift) < $pitch} {incr shift $step} {
    set west_end [expr {$core_x + (($west + $shift - $halo - $core_x) / $site_width) * $site_width}]
    set west_fed [expr {min($west_end, [fed_edge [expr {$west + $shift - $halo}] -1])}]
    set east_end [expr {$core_x + (($east + $shift + $halo - $core_x + $site_width - 1) / $site_width) * $site_width}]
    set east_fed [expr {max($east_end, [fed_edge [expr {$east + $shift + $halo}] 1])}]
    set cost [list [expr {($west_end - $west_fed) + ($east_fed - $east_end)}] [expr {abs($shift)}]]
    if {$chosen eq "" || [lindex $cost 0] < [lindex $chosen 0 0] ||
        ([lindex $cost 0] == [lindex $chosen 0 0] && [lindex $cost 1] < [lindex $chosen 0 1])} {
      set chosen [list $cost $shift $west_end $west_fed $east_end $east_fed]
    }
  }
  lassign $chosen cost shift west_end west_fed east_end east_fed
  foreach inst $group {
    set box [$inst getBBox]
    $inst setPlacementStatus PLACED
    place_macro_at $inst [expr {([$box xMin] + $shift) / double($dbu)}] $macro_y [$inst getOrient]
  }
  set bottom [expr {[dbu $macro_y] - $halo}]
  set top [expr {[tcl::mathfunc::max {*}[lmap inst $group {[$inst getBBox] yMax}]] + $halo}]
  lappend row_ends [list $west_fed -1 $bottom $top $west_end] [list $east_fed 1 $bottom $top $east_end]
  puts [format "floorplan: %s moved %.3f um, rows shortened %.3f um west and %.3f um east" \
    [[lindex $group 0] getName] [expr {$shift / double($dbu)}] \
    [expr {($west_end - $west_fed) / double($dbu)}] [expr {($east_fed - $east_end) / double($dbu)}]]
}

# Taps and end caps
cut_rows -endcap_master TAPCELL_ASAP7_75t_L -halo_width_x $::env(TOP_MACRO_HALO) -halo_width_y $::env(TOP_MACRO_HALO)

# Rows that end beside a spine macro stop where their cells are still fed
foreach row [$block getRows] {
  set box [$row getBBox]
  set low [$box xMin]
  set high [$box xMax]
  foreach row_end $row_ends {
    lassign $row_end edge side bottom top end
    if {[$box yMax] <= $bottom || [$box yMin] >= $top} {
      continue
    }
    if {$side < 0 && $high == $end} {
      set high $edge
    } elseif {$side > 0 && $low == $end} {
      set low $edge
    }
  }
  if {$low != [$box xMin] || $high != [$box xMax]} {
    set name [$row getName]
    set site [$row getSite]
    set orient [$row getOrient]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site $low [$box yMin] $orient HORIZONTAL [expr {($high - $low) / $site_width}] $site_width
  }
}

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

# Both rails' straps within the limit of the cells at every row end beside a
# spine macro, as built
foreach row_end $row_ends {
  lassign $row_end edge side bottom top end
  set probe_y [expr {($bottom + $top) / 2}]
  foreach net {VDD VSS} {
    set distance ""
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $strap_layer && [$box yMin] <= $probe_y && [$box yMax] >= $probe_y} {
          set centre [expr {([$box xMin] + [$box xMax]) / 2}]
          if {$distance eq "" || abs($centre - $edge) < $distance} {
            set distance [expr {abs($centre - $edge)}]
          }
        }
      }
    }
    if {$distance eq "" || $distance > $feed_limit} {
      error [format "floorplan: cells at %.3f um have no %s strap within %.3f um" \
        [expr {$edge / double($dbu)}] $net $::env(TOP_ROW_END_FEED)]
    }
  }
}
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach row_end $row_ends {
    lassign $row_end edge side bottom top end
    if {[$box yMax] > $bottom && [$box yMin] < $top &&
        (($side < 0 && [$box xMax] > $edge && [$box xMax] <= $end) || ($side > 0 && [$box xMin] < $edge && [$box xMin] >= $end))} {
      error [format "floorplan: row %s runs past %.3f um" [$row getName] [expr {$edge / double($dbu)}]]
    }
  }
}
puts "floorplan: cells at [llength $row_ends] row ends beside spine macros have both rails within $::env(TOP_ROW_END_FEED) um"

# Scan swap before placement
source $::env(FLOW)/top/scan_swap.tcl
global_connect

write_stage floorplan
write_verilog $::env(OUT)/floorplan.v
