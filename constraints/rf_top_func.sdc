# rf_top, functional mode (times in ps, loads in fF)

# Clocks
set clk_period 689.6
set reg_clk_period 5000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name reg_clk -period $reg_clk_period [get_ports reg_clk]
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

# Scan held off in this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk]
set register_outside [at_mean_arrival reg_clk]

# Ingress
set_input_delay {*}$core_outside -max 275 [get_ports {in_data[*] in_valid}]
set_input_delay {*}$core_outside -min 0 [get_ports {in_data[*] in_valid}]
set_output_delay {*}$core_outside -max 310 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Egress
set_output_delay {*}$core_outside -max 310 [get_ports {out_data[*] out_valid}]
set_output_delay {*}$core_outside -min 0 [get_ports {out_data[*] out_valid}]
set_input_delay {*}$core_outside -max 310 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]

# Register port
set_input_delay {*}$register_outside -max 2500 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_input_delay {*}$register_outside -min 0 [get_ports {csr_req csr_we csr_addr[*] csr_wdata[*]}]
set_output_delay {*}$register_outside -max 2500 [get_ports {csr_ack csr_err csr_rdata[*]}]
set_output_delay {*}$register_outside -min 0 [get_ports {csr_ack csr_err csr_rdata[*]}]

# Resets
# Both resets are asynchronous at the pins and enter through a synchronizer,
# so each is bounded to one period of its own clock and has no hold check.
set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay $reg_clk_period -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# Crossings
# clk and reg_clk have no phase relation. Every crossing passes a two-flop
# synchronizer or is a word held still until its handshake's acknowledge, so
# each path is bounded to one core period, which keeps the bits of a word
# within one cycle of each other at the faster clock, and is not held.
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_max_delay $clk_period -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]

# Scan ports
# With scan_en held at 0 the scan inputs reach no register in this mode, but
# they keep a budget, and so do the scan outputs, which the last flop of each
# chain drives. The ingress and egress figures are used. Chain 4 holds the
# reg_clk flops, so its ports count from that clock.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]}]
set_input_delay {*}$core_outside -max 275 $core_scan_in
set_input_delay {*}$core_outside -min 0 $core_scan_in
set_output_delay {*}$core_outside -max 310 $core_scan_out
set_output_delay {*}$core_outside -min 0 $core_scan_out
set_input_delay {*}$register_outside -max 275 [get_ports {scan_in[4]}]
set_input_delay {*}$register_outside -min 0 [get_ports {scan_in[4]}]
set_output_delay {*}$register_outside -max 310 [get_ports {scan_out[4]}]
set_output_delay {*}$register_outside -min 0 [get_ports {scan_out[4]}]

# Scan hops through the slices
# Chains 0 to 3 enter each slice at its scan_in and leave at its scan_out.
# With scan_en held at 0 no scan flop selects its scan input, so these hops
# carry nothing in this mode, and shift mode times their setup at its own
# period. Hold is still checked here, because it does not depend on the
# period and the layout flow repairs it in this mode. The equivalence check
# of each level's final netlist, run with scan_en at 0, proves that no
# register depends on a scan input.
set_false_path -setup -through [get_pins {u_slice*/scan_in[*] u_slice*/scan_out[*]}]
