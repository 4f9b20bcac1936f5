# gatesyn synthesis for either level
# gatesyn tools/synth.tcl -top T -files LIST -kit DIR -sdc SDC -out NETLIST -stat REPORT
#   [-blackbox MODULE].. [-extra_lib LIB].. [-param NAME=VALUE].. [-threads N] [-effort LEVEL] [-stages DIR]

set blackboxes {}
set extra_libs {}
set parameters {}
set threads 4
set effort medium
set stages {}
foreach {key value} $argv {
  switch -- $key {
    -top { set top $value }
    -files { set file_list $value }
    -kit { set kit $value }
    -sdc { set sdc $value }
    -out { set out $value }
    -stat { set stat $value }
    -blackbox { lappend blackboxes $value }
    -extra_lib { lappend extra_libs $value }
    -param { lappend parameters $value }
    -threads { set threads $value }
    -effort { set effort $value }
    -stages { set stages $value }
    default { error "synth.tcl: unknown argument $key" }
  }
}
set_thread_count $threads

# Slow corner, LVT first so that flops and clock buffers take it
foreach vt {LVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120 SEQ_%s_SS_nldm_220123} {
    read_liberty $kit/lib/asap7sc7p5t_[format $group $vt].lib
  }
}
# Macros last, because the first library sets the units.
read_liberty $kit/lib/fakeram_256x64.lib
foreach lib $extra_libs {
  read_liberty $lib
}
read_lef -tech $kit/lef/asap7_tech_1x.lef
read_lef -library $kit/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef -library $kit/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef -library $kit/lef/fakeram_256x64.lef

# Cell choice
# DFFHQx4 has no scan twin, and SDFH cells are put in by the scan swap after
# the floorplan. The thin xp and x1p cells crowd the pins, as in the platform.
# Sequential cells and clock gates stay LVT.
set_dont_use {DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_* DFFASRHQN*_ASAP7_75t_* *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*
  DFF*_ASAP7_75t_SL DHL*_ASAP7_75t_SL DLL*_ASAP7_75t_SL ICG*_ASAP7_75t_SL}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}

# Registers as written, each in its own polarity, so that sign-off's RTL
# check and the equivalence checker pair them by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set read_options [list -top $top]
foreach module $blackboxes {
  lappend read_options -blackbox $module
}
foreach parameter $parameters {
  lappend read_options -parameter $parameter
}
set files {}
set handle [open $file_list]
foreach line [split [read $handle] "\n"] {
  set line [string trim $line]
  if {$line ne "" && ![string match "#*" $line]} {
    lappend files $line
  }
}
close $handle
read_rtl {*}$read_options {*}$files
link_design $top

read_sdc -read_dir /opt/signoff $sdc

# Instantiated clock gates stay, also those that are always enabled.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*_ASAP7_75t_*"]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The inner stages, beside the netlist unless -stages names a folder, guide
# the equivalence checker and leave the netlist as it is.
if {$stages eq ""} {
  set stages [file join [file dirname $out] stages]
}
file delete -force $stages
synthesize -effort $effort -stages $stages
report_results
write_netlist -flat $out

report_cell_usage -flat > $stat
report_checks -path_count 5 > [file rootname $stat].paths
