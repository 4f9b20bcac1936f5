include = "signoff/rf_slice.limits.toml"
design = "designs/rf_slice.json"

[files]
synth = "build/slice/rf_slice.v"
def = "build/slice/route.def"
gds = "build/slice/rf_slice.gds"

[[mode]]
name = "func"
sdc = ["constraints/rf_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rf_slice_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["models/fakeram_256x64.sv"]

[[mutants.keep]]
module = "rf_rebuild_context"
reason = "Yosys writes the word writes into current_bytes and next_bytes as indexed part-selects with a negative base, which Verilator 5.046 evaluates wrongly when the base is negative, so no bound word reaches its slot in the flat copy. Icarus gives the standard result for the same expression."

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chains are stitched after the first placement"

# Slice port budgets, derived from the top's floorplan in the slice's
# constraints: each pin meets a top register in the spine south of the slice.
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.020, 0.200]
output_ns = [0.0, 0.230]

# Scan shift at 10 ns: the project's budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.020, 2.0]
output_ns = [0.0, 2.0]

# The top drives every slice input from a register through a buffer, and each
# output sees the top's wire and register
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10.0
