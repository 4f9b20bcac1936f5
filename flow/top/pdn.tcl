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
