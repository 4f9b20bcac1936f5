include = "signoff/rf_top.limits.toml"
design = "design.json"

[files]
synth = "build/top/rf_top.v"
def = "build/top/route.def"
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

