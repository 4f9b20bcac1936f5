# rf_slice, mission mode (ps, fF)

# Core clock
# The period is the specification's 689.6 ps, not a rounded 689.
create_clock -name clk -period 689.6 [get_ports clk]
set_clock_uncertainty -setup 21 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The table macros have a typical view only, so their delays carry 10% either way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]

# Scan shift is off in mission mode: the scan enable is held low by the tester.
set_case_analysis 0 [get_ports scan_en]

# Port environment
# Views are written without the driver, which the model would otherwise count
# into every arc of the abstract.
set slice_inputs [all_inputs -no_clocks]
set slice_outputs [all_outputs]
if {![info exists ::rf_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 $slice_outputs

# Slice port budgets
# Every slice pin is registered inside the slice. An input comes from a top
# register in the spine just south of the slice. Outside the slice we count,
# at the slow corner with derates:
#   top register clock to output               60 ps
#   spine route of up to 50 um with a repeater  55 ps
#   top register skew against the slice mean    30 ps
#   margin for the slice channel and detours    45 ps
# which gives 190 ps, rounded to 200 ps for inputs. An output may go to the
# dispatch or merge unit at the spine's centre, up to 250 um away (routed top
# runs put 150 to 250 ps of repeated wire there), and to the top register's
# setup (about 25 ps) and skew (30 ps), so outputs are given 300 ps. That
# leaves 689.6 - 200 - 21 = 468 ps from an input pin to its register and 368 ps
# from a register to an output pin, so output registers sit near their pins.
# The early figures take the fastest top register at the fast corner (about
# 20 ps) and nothing from the wire.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 200 $slice_inputs
set_input_delay {*}$outside -min 20 $slice_inputs
set_output_delay {*}$outside -max 300 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs
