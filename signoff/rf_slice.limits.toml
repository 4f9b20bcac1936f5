# rf_slice: the slice partition of niteroi-rf, four copies at the top level
kind = "block"
kit = "asap7"
cells = 132000                   # twice the slice estimate of 66,000

[limits]
ir_drop_pct = 1.0                # the slice's share of the 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.6896               # 1.45 GHz at SS, 0.63 V, 100 C

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0                 # scan shift at 100 MHz

[[timing.clock]]
name = "*"
uncertainty_ns = [0.008, 0.021]  # hold, setup

# Outline at the 63% starting utilization of the frozen netlist
# (120.5 x 218.7 um, die 26,424.6 um2 in the slice's recorded run)
[[goal]]
figure = "die_area_um2"
max = 26500.0
