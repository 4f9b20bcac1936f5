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
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
set m6_width 0.544
set m6_spacing 2.656
set m6_pitch 10.8
set m6_offset 1.5
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.656 -pitch 10.8 -offset 5.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 1.5

# Added M6 straps
# Each rail's regular M6 lines are 10.8 um apart, so at a given height one
# rail can be up to 7.6 um from its line. At each height below where that
# matters, the regular line nearest to it is kept and one strap of the other
# rail is added beside it, towards the place that it feeds. pdngen drops a strap
# that comes within about 0.2 um of one of the other net (seen at 0.144 um),
# so the gap is TOP_M6_STRAP_GAP.
set pdn_dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_bottom [expr {[[[ord::get_db_block] getCoreArea] yMin] / double($pdn_dbu)}]
set added_straps {}
proc add_m6_beside {what height {side 0}} {
  set line [expr {$::core_bottom + $::m6_offset + round(($height - $::core_bottom - $::m6_offset) / $::m6_pitch) * $::m6_pitch}]
  set pair [expr {$::m6_width + $::m6_spacing}]
  set regular [list [list VSS $line] [list VDD [expr {$line + $pair}]] [list VDD [expr {$line + $pair - $::m6_pitch}]]]
  set regular [lsort -real -index 2 [lmap entry $regular {list {*}$entry [expr {abs([lindex $entry 1] - $height)}]}]]
  lassign [lindex $regular 0] rail centre
  set added [expr {$rail eq "VDD" ? "VSS" : "VDD"}]
  if {$side == 0} {
    set side [expr {$height >= $centre ? 1 : -1}]
  }
  set added_centre [expr {$centre + $side * ($::m6_width + $::env(TOP_M6_STRAP_GAP))}]
  add_pdn_stripe -grid core -layer M6 -width $::m6_width -nets $added -number_of_straps 1 -pitch $::m6_pitch \
    -offset [format %.3f [expr {$added_centre - $::core_bottom}]]
  lappend ::added_straps [list $added $added_centre]
  puts [format "pdn: %s at %.3f um; regular %s M6 line at %.3f um, added %s strap at %.3f um" \
    $what $height $rail $centre $added $added_centre]
}

# The sign-off drop analysis gives each slice's current to the middle of
# each of its M5 supply pins and carries it along the pin to the top's M6
# straps, so both rails get a strap close to that middle.
set slice_master [[ord::get_db] findMaster rf_slice]
set slice_y ""
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getMaster] eq $slice_master} {
    set slice_y [lindex [$inst getLocation] 1]
  }
}
set pin_ends {}
foreach term [$slice_master getMTerms] {
  if {[$term getSigType] in {POWER GROUND}} {
    foreach pin [$term getMPins] {
      foreach box [$pin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M5"} {
          lappend pin_ends [$box yMin] [$box yMax]
        }
      }
    }
  }
}
set pin_bottom [expr {($slice_y + [tcl::mathfunc::min {*}$pin_ends]) / double($pdn_dbu)}]
set pin_top [expr {($slice_y + [tcl::mathfunc::max {*}$pin_ends]) / double($pdn_dbu)}]
add_m6_beside "slices' pin middle" [expr {($pin_bottom + $pin_top) / 2.0}]

# Between two crossings of its rail the pin feeds the slice from both
# sides, but beyond the lowest crossing only from above. The strap goes
# above the line nearest the pins' lower end, so that it crosses them.
add_m6_beside "slices' pin bottom" $pin_bottom 1

# The spine's M5 straps end below the slices, so the top rows of the spine
# reach only the M6 lines under them. The strap goes below the line nearest
# the top of the rows, where it meets the spine's M5 straps.
set rows_top 0
foreach row [[ord::get_db_block] getRows] {
  set rows_top [expr {max($rows_top, [[$row getBBox] yMax])}]
}
add_m6_beside "top of the spine's rows" [expr {$rows_top / double($pdn_dbu)}] -1

add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 and V8 arrays break the cut spacing rules, so their pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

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

# pdngen drops a strap that it cannot place without a message
foreach strap $added_straps {
  lassign $strap net centre
  set found 0
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M6" &&
          abs(([$box yMin] + [$box yMax]) / 2.0 / $pdn_dbu - $centre) < 0.001} {
        set found 1
      }
    }
  }
  if {!$found} {
    error [format "pdn: the added %s M6 strap at %.3f um was not built" $net $centre]
  }
}
