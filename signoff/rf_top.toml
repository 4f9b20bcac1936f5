include = "signoff/rf_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/rf_top.v"
def = "build/top/eco.def"
gds = "build/top/rf_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rf_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rf_top_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "rf_slice"
lef = "build/slice/rf_slice.lef"
gds = "build/slice/rf_slice.gds"
lib = { slow = "build/slice/rf_slice_slow.lib", typical = "build/slice/rf_slice_typical.lib", fast = "build/slice/rf_slice_fast.lib" }

# The dispatch checker is bound into the design, which the design's own bench
# may not do, so it runs here with every case: the design's twelve and the
# dispatch cases past them. Sign-off runs this bench for coverage and mutants.
[[extra_bench]]
top = "rf_top_tb"
files = ["models/fakeram_256x64.sv", "models/fakeregfile_128x64.sv", "tb/rf_top_tb.sv", "tb/rf_dispatch_checker.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=workload", "+test=port16", "+test=tables", "+test=ties", "+test=chunks", "+test=malformed",
            "+test=reset_core", "+test=reset_reg", "+test=reset_both", "+test=csr", "+test=uneven", "+test=compares",
            "+test=long_blocks", "+test=park_chunks", "+test=reset_long"]

# Scan ports in mission mode, with the ingress and egress figures
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.310]

# Scan shift at 10 ns: the project's budgets, no easier than mission mode's
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 0.275]
output_ns = [0.0, 0.310]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first placement"

[[mutants.keep]]
module = "rf_rebuild_context"
reason = "Yosys writes the word writes into current_bytes and next_bytes as indexed part-selects with a negative base, which Verilator 5.046 evaluates wrongly when the base is negative, so no bound word reaches its slot in the flat copy. Icarus gives the standard result for the same expression."

# Crossings between clk and reg_clk, and the reset pins

[[crossing]]
scheme = "synchroniser"
from = ["u_csr.commit_request", "u_csr.snapshot_acknowledge", "u_csr.u_core.commit_acknowledge", "u_csr.u_core.pass_active", "u_csr.u_core.snapshot_request"]
reason = "the commit and status-snapshot handshakes and the pass flag each cross through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["reg_rst_n"]
to = ["u_reg_reset_sync.stage1"]
modes = ["func"]
reason = "the register-port reset pin enters only its own synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core_reset_sync.stage3"]
modes = ["func"]
reason = "the core's synchronized reset tells the register side that the core is out of reset, through a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_csr.predicate_low_length", "u_csr.predicate_high_length", "u_csr.predicate_group", "u_csr.predicate_enable"]
to = ["u_csr.u_core.cfg_low_length", "u_csr.u_core.cfg_high_length", "u_csr.u_core.cfg_group", "u_csr.u_core.cfg_enable"]
reason = "configuration words that the register side holds still from commit until the acknowledge, except that a reg_rst_n can clear them two reg_clk cycles after the commit's access; the core loads them on the synchronized commit request within three clk cycles of it, so always first while clk runs above 1.5 times the frequency of reg_clk (Specification, Clocks and resets)"

[[crossing]]
scheme = "qualified"
from = ["u_csr.u_core.snapshot_data"]
to = ["u_csr.errors", "u_csr.status_rebuild_count", "u_csr.status_slices"]
reason = "the status snapshot, which the core holds still from its request until the acknowledge, and after a core reset that withdraws the request for the reset and 15 cycles more, longer than the register side takes to see the request fall; the register side loads it on the synchronized request"

# In functional mode test_mode is 0 and the core reset pin reaches logic only
# through the reset bypass of u_core_reset_sync. Synthesis maps that bypass
# with a redundant consensus term, (~test_mode | ~rst_n) & (test_mode | stage3)
# & (~rst_n | stage3), so a structural path from the pin remains although the
# output equals stage3 whatever the pin does. It is taken on this reason and
# is not verified by the check.
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["func"]
reason = "only the reset bypass's redundant consensus term joins the pin to the logic; with test_mode at 0 its output is the synchronizer's third stage"
