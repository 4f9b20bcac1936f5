# Power grid: M1 and M2 rails in the spine, M5 to M9 straps, slices joined on M5

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# M5 straps stay in the spine, where the slices' own M5 straps are absent.
# Each rail's M6 to M9 straps lie on common lines 10.8 um apart, so that V6
# to V8 stack directly. With M6 and M7 at 0.288 um every 10.8 and 21.6 um,
# the merge unit's register files (18 mW in 17 by 34 um) dropped 47 mV,
# most of it along M6 and M7.
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
set m5_width 0.12
set m5_spacing 0.072
set m5_pitch 5.4
set m5_offset 0.3
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 2.656 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 1.5
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the cut spacing rules, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Straps at row ends beside the spine macros
# The rows stop at each spine macro's halo, and pdngen drops a core M5 strap
# that comes within one spacing of the halo. The rail at such a row end is
# fed from one side only, and over a length L it drops 4 L^2 / pitch^2 times
# as much as the middle of a full span. Where the nearest kept strap of a
# rail is more than pitch / sqrt(2) (3.8 um) away, which at least doubles the
# drop, the rail gets a strap of its own just inside the row end. East of the
# last ingress pair the VSS rail ran 5.4 um.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set core_x [expr {[[$block getCoreArea] xMin] / double($units)}]
set halo $::env(TOP_MACRO_HALO)
set site [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($units)}]
set nets {VSS VDD}

# pdngen dropped an added strap 0.144 um from a strap of another definition
# and kept it at 0.2 um, so the added straps keep 0.2 um from every other.
set clearance 0.2

proc regular_straps {from to} {
  global core_x m5_width m5_spacing m5_pitch m5_offset nets
  set straps {}
  set first [expr {int(floor(($from - $core_x - $m5_offset) / $m5_pitch))}]
  for {set k $first} {$core_x + $m5_offset + $k * $m5_pitch < $to} {incr k} {
    set centre [expr {$core_x + $m5_offset + $k * $m5_pitch}]
    foreach net $nets {
      lappend straps [list $net [expr {$centre - $m5_width / 2}] [expr {$centre + $m5_width / 2}]]
      set centre [expr {$centre + $m5_width + $m5_spacing}]
    }
  }
  return $straps
}

# Row ends as {x side halo_edge}, where side is +1 for rows east of the
# macro and -1 for rows west of it
set row_ends {}
foreach inst [$block getInsts] {
  if {[lsearch -exact {fakeram_256x64 fakeregfile_128x64} [[$inst getMaster] getName]] < 0} continue
  set box [$inst getBBox]
  set west [expr {[$box xMin] / double($units) - $halo}]
  set east [expr {[$box xMax] / double($units) + $halo}]
  set south [expr {[$box yMin] / double($units) - $halo}]
  set north [expr {[$box yMax] / double($units) + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] / double($units) <= $south || [$row_box yMin] / double($units) >= $north} continue
    set row_west [expr {[$row_box xMin] / double($units)}]
    set row_east [expr {[$row_box xMax] / double($units)}]
    if {$row_east <= $west && $row_east > $west - $site} {
      lappend row_ends [list [format %.3f $row_east] -1 $west]
    }
    if {$row_west >= $east && $row_west < $east + $site} {
      lappend row_ends [list [format %.3f $row_west] 1 $east]
    }
  }
}

set added 0
foreach row_end [lsort -unique -real -index 0 $row_ends] {
  lassign $row_end x side edge
  set straps [regular_straps [expr {$x - $m5_pitch}] [expr {$x + $m5_pitch}]]
  foreach net $nets {
    # Nearest regular strap of the rail that pdngen keeps on the rows' side
    set nearest $m5_pitch
    foreach strap $straps {
      lassign $strap strap_net low high
      if {$strap_net ne $net} continue
      if {$side > 0 && $low > $edge + $m5_spacing} {
        set nearest [expr {min($nearest, $high - $x)}]
      } elseif {$side < 0 && $high < $edge - $m5_spacing} {
        set nearest [expr {min($nearest, $x - $low)}]
      }
    }
    if {$nearest <= $m5_pitch / sqrt(2)} continue

    # First place inward of the row end that clears every strap so far
    set low [expr {$side > 0 ? $x + $clearance : $x - $clearance - $m5_width}]
    set moved 1
    while {$moved} {
      set moved 0
      foreach strap $straps {
        lassign $strap strap_net strap_low strap_high
        if {$low < $strap_high + $clearance && $low + $m5_width > $strap_low - $clearance} {
          set low [expr {$side > 0 ? $strap_high + $clearance : $strap_low - $clearance - $m5_width}]
          set moved 1
        }
      }
    }
    lappend straps [list $net $low [expr {$low + $m5_width}]]
    set offset [expr {round(($low + $m5_width / 2 - $core_x) * 1000) / 1000.0}]
    add_pdn_stripe -grid core -layer M5 -nets $net -width $m5_width -pitch $m5_pitch -offset $offset -number_of_straps 1
    puts [format "pdn: %s strap at %.3f um beside the row end at %.3f um, whose nearest was %.2f um away" \
      $net [expr {$core_x + $offset}] $x $nearest]
    incr added
  }
}
puts "pdn: $added straps added at row ends"

# Slices: their M5 supply straps meet the top's M6 straps
define_pdn_grid -name slices -voltage_domains CORE -macro -cells rf_slice -halo {0 0 0 0}
add_pdn_connect -grid slices -layers {M5 M6}

# Spine macros: their own M5 straps every 1.08 um cross every M4 supply pin
# and meet the M6 straps. The core's M5 reached a register file through one
# or two straps only. The offset keeps the last strap on a mirrored SRAM
# inside its pins' ends.
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeram_256x64 fakeregfile_128x64} \
  -halo [lrepeat 4 $::env(TOP_MACRO_HALO)]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.15
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

pdngen
