# Kit views and wire values for a layout session

set kit $::env(KIT)
set_thread_count $::env(THREADS)

read_lef $kit/lef/asap7_tech_1x.lef
read_lef $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro $::env(MACROS) {
  read_lef $kit/lef/$macro.lef
}

# The slow corner unless a stage names another (SS, FF or TT)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
foreach vt {LVT SLVT} {
  foreach group {AO_%s_%s_nldm_211120 INVBUF_%s_%s_nldm_220122 OA_%s_%s_nldm_211120 SIMPLE_%s_%s_nldm_211120 SEQ_%s_%s_nldm_220123} {
    read_liberty $kit/lib/asap7sc7p5t_[format $group $vt $corner].lib
  }
}
foreach macro $::env(MACROS) {
  read_liberty $kit/lib/$macro.lib
}

# Cells that no repair may add, as in synthesis
set_dont_use {DFFHQx4_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}

proc load_stage {database} {
  read_db $database
  read_sdc $::env(SDC)
  source $::kit/rc/setRC.tcl
}

proc write_stage {name} {
  write_db $::env(OUT)/$name.odb
  write_def $::env(OUT)/$name.def
}
