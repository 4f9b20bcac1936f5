# Slice power grid: M1 and M2 rails, M5 straps that carry the supply pins

source $::env(FLOW)/common/setup.tcl
load_stage $::env(OUT)/floorplan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
# The M5 straps are the slice's supply pins, which the top joins from M6.
# Their pitch of 5.4 um is ten rows, so that every rail pair meets a strap
# pair well inside the 1% drop that the slice may take.
define_pdn_grid -name core -voltage_domains CORE -pins M5
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# Table macros
# Their supply pins are M4 bars across the whole macro. The core grid's M5
# straps run on over the macros and are joined to every bar they cross.
define_pdn_grid -name tables -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY MX R180} -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid tables -layers {M4 M5}

pdngen
write_stage pdn
