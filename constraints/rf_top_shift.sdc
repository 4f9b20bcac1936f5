# rf_top, scan shift mode (times in ps, loads in fF)

# Clocks
# The tester drives both clock ports at 10 ns in this mode.
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
create_clock -name reg_clk -period $shift_period [get_ports reg_clk]
set_clock_uncertainty -setup 21 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM and register-file views are typical only, so they carry 10% on each side.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeregfile_128x64}]

# Shift with the reset synchronizers bypassed
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Scan chains
# Chains 0 to 3 shift on clk and chain 4 on reg_clk. Each side gets 30% of
# the shift period.
set_input_delay {*}$core_outside -max 3000 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$core_outside -min 0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$core_outside -max 3000 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$register_outside -max 3000 [get_ports {scan_in[4]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$register_outside -max 3000 [get_ports {scan_out[4]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[4]}]

# Resets
# With test_mode at 1 the tester drives each reset straight into its domain,
# in step with that domain's clock.
set_input_delay {*}$core_outside -max 3000 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$register_outside -max 3000 [get_ports reg_rst_n]
set_input_delay {*}$register_outside -min 0 [get_ports reg_rst_n]
# The synchronizers' first stages still sample the pins, but with test_mode
# at 1 nothing reads their stages, so their hold from the pins is not checked.
set_false_path -hold -from [get_ports {rst_n reg_rst_n}] -to [get_cells {u_core_reset_sync.stage1* u_reg_reset_sync.stage1*}]

# Functional ports, with their functional budgets
set_input_delay {*}$core_outside -max 275 [get_ports {in_data[*] in_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_data[*] in_valid}]
set_output_delay {*}$core_outside -max 310 [get_ports {in_ready out_data[*] out_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {in_ready out_data[*] out_valid}]
set_input_delay {*}$core_outside -max 310 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set_input_delay {*}$register_outside -max 2500 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register_outside -min 0 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$register_outside -max 2500 [get_ports {csr_ack csr_err csr_rdata[*]}]
set_output_delay {*}$register_outside -min 0 [get_ports {csr_ack csr_err csr_rdata[*]}]

# Crossings
# The two clocks come from separate tester channels with no phase relation
# between their trees. The synchronizers' first stages keep their data
# inputs in this mode, so crossings keep the functional mode's treatment,
# bounded here to the shift period and not held.
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $shift_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
