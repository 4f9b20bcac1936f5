# rf_slice, scan shift mode (ps, fF)

# Shift clock on the core clock port, 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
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

# Every flop shifts in this mode. The slice has no test_mode pin, since the
# top bypasses its reset synchronizer and drives rst_n from the tester.
set_case_analysis 1 [get_ports scan_en]

# Port environment
set slice_inputs [all_inputs -no_clocks]
set slice_outputs [all_outputs]
if {![info exists ::rf_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 10 $slice_outputs

# Shift budgets
# The scan chains join the top's chains in the spine, on the same short
# routes as the mission budgets. At 10 ns a fifth of the period is given to
# each side, which leaves the tester and the top's scan routing most of it.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set_input_delay {*}$outside -max 2000 $slice_inputs
set_input_delay {*}$outside -min 20 $slice_inputs
set_output_delay {*}$outside -max 2000 $slice_outputs
set_output_delay {*}$outside -min 0 $slice_outputs
