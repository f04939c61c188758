# Top level with eight hardened banks
include = ["signoff/rob_top.limits.toml", "signoff/rob_top_power.toml"]
design = "design.json"

[files]
synth = "build/rob_top/synth/rob_top.v"
def = "build/rob_top/flow/results/asap7/rob_top/base/6_final.def"
gds = "build/rob_top/flow/results/asap7/rob_top/base/6_final.gds"

# Ports that the locked budgets leave open
# tap_trst_n is released in step with tap_tck, like tap_tms
[[timing.port]]
name = "tap_trst_n"
input_pct = [0, 40]

# Scan ports in func and bist
[[timing.port]]
name = "scan_in"
modes = ["func", "bist"]
input_pct = [0, 40]

[[timing.port]]
name = "scan_out"
modes = ["func", "bist"]
output_ns = [0.0, 0.1]

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/rob_top.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "bist"
sdc = ["flow/sdc/rob_top.sdc"]
vars = { MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/rob_top.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["flow/sdc/rob_top.sdc"]
vars = { MODE = "capture" }

# Macros
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/rob_macro_fault_pkg.sv", "macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/rob_macro_fault_pkg.sv", "macros/fakeregfile_32x46.sv"]

[[macro]]
name = "rob_bank"
lef = "build/rob_bank/views/rob_bank.lef"
gds = "build/rob_bank/flow/results/asap7/rob_bank/base/6_final.gds"
lib = { slow = "build/rob_bank/views/rob_bank_slow.lib", typical = "build/rob_bank/views/rob_bank_typical.lib", fast = "build/rob_bank/views/rob_bank_fast.lib" }

# Scan added in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan and stitched after global placement"
