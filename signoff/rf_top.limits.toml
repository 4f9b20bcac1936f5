# rf_top: niteroi-rf top level, with four rf_slice partitions
kind = "block"
kit = "asap7"
cells = 44000                    # twice the top's own estimate of 22,000

[limits]
ir_drop_pct = 2.0                # the top's share of the 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6896               # core clock, 1.45 GHz at SS, 0.63 V, 100 C

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 5.0                  # register port, 200 MHz, asynchronous to clk

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.021]  # hold, setup

# Ingress: inputs 275 ps; in_ready takes the egress figure
[[timing.port]]
name = ["in_*"]
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.310]

# Egress: outputs 310 ps; out_ready takes the same figure
[[timing.port]]
name = ["out_*"]
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]

# Register port on reg_clk
[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# Sustained rows per core cycle in the workload run
[[goal]]
figure = "bench_rows_per_cycle"
min = 16.0

# Sustained rows per core cycle when one mini-block in eight has long rows
# (40 bits against 8, 12 bits a row on average)
[[goal]]
figure = "bench_uneven_rows_per_cycle"
min = 16.0

# Least margin of any chunk's bound rebuild against 20 cycles per search plus 8
[[goal]]
figure = "bench_min_rebuild_slack_cycles"
min = 0.0

# Outline at about 1.7:1 around four slices at 63% starting utilization
# and the spine (511.5 x 300.8 um at RTL freeze)
[[goal]]
figure = "die_area_um2"
max = 154000.0
