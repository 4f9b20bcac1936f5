# Top-level session at the slow, typical and fast corners: kit views, the
# slice's abstract and its three timing views, and the stage procedures

set kit $::env(KIT)
set_thread_count $::env(THREADS)

read_lef $kit/lef/asap7_tech_1x.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACROS) {
  read_lef $kit/lef/$macro.lef
}
read_lef $::env(SLICE_LEF)

# The SRAM views are typical only, so every corner reads the same one and the
# SDC derates it. Sign-off checks hold at the typical corner too, where the
# slices' outputs into the spine's registers missed by 11 ps with repair at
# the slow and fast corners only, so the typical corner is loaded as well.
set corners {slow typical fast}
define_corners {*}$corners
foreach {corner kit_corner slice_view} [list slow SS $::env(SLICE_LIB) typical TT $::env(SLICE_TYPICAL_LIB) \
    fast FF $::env(SLICE_FAST_LIB)] {
  foreach vt {LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
      read_liberty -corner $corner $kit/lib/asap7sc7p5t_[format $group $vt $kit_corner].lib
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty -corner $corner $kit/lib/$macro.lib
  }
  read_liberty -corner $corner $slice_view
}

set_dont_use {DFFHQx4_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

# Tool settings that no OpenROAD command carries come from the optional hook
# files, as in the slice's flow.
if {[info exists ::env(LAYOUT_HOOKS)]} {
  foreach hooks $::env(LAYOUT_HOOKS) {
    source $hooks
  }
}
proc hook {step} {
  if {[llength [info procs ::hook_$step]]} {
    ::hook_$step
  }
}

# Constraints with the built tree: the port budgets then count from the
# registers' mean clock arrival.
proc load_stage {database} {
  read_db $database
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  source $::kit/rc/setRC.tcl
  source $::env(FLOW)/top/rc.tcl
}

proc write_stage {name} {
  write_db $::env(OUT)/$name.odb
  write_def $::env(OUT)/$name.def
}
