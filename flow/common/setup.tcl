# Kit views and wire values for a layout session

set kit $::env(KIT)
set_thread_count $::env(THREADS)

read_lef $kit/lef/asap7_tech_1x.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACROS) {
  read_lef $kit/lef/$macro.lef
}

# Libraries
# One corner, the slow one unless CORNER names another (SS, FF or TT), or
# several named corners from CORNERS (slow, fast, typical), the first of
# which is the slow one that setup repair reads. The macros have one view,
# which serves every corner.
set corner_codes {slow SS fast FF typical TT}
proc read_corner_libraries {code args} {
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
      read_liberty {*}$args $::kit/lib/asap7sc7p5t_[format $group $vt $code].lib
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty {*}$args $::kit/lib/$macro.lib
  }
}
if {[info exists ::env(CORNERS)] && [llength $::env(CORNERS)] > 1} {
  set corners $::env(CORNERS)
  define_corners {*}$corners
  foreach name $corners {
    read_corner_libraries [dict get $corner_codes $name] -corner $name
  }
} else {
  set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
  set corners {}
  read_corner_libraries $corner
}

# Cells that no repair may add, as in synthesis
set_dont_use {DFFHQx4_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# Tool settings that no OpenROAD command carries come from an optional hook
# file, whose procedures are named hook_STEP.
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
proc hook {step} {
  if {[llength [info procs ::hook_$step]]} {
    ::hook_$step
  }
}

# Mission constraints. With SCAN_FREE set, the scan enable is released from
# its case analysis, so that the shift paths are timed at the mission clock
# and get their hold repair with the rest.
proc read_constraints {} {
  read_sdc $::env(SDC)
  if {[info exists ::env(SCAN_FREE)] && $::env(SCAN_FREE)} {
    unset_case_analysis [get_ports scan_en]
  }
}

proc load_stage {database} {
  read_db $database
  read_constraints
  source $::kit/rc/setRC.tcl
}

proc write_stage {name} {
  write_db $::env(OUT)/$name.odb
  write_def $::env(OUT)/$name.def
}
