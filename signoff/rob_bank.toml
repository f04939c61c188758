# Bank partition, hardened once and placed eight times
include = "signoff/rob_bank.limits.toml"
design = "designs/rob_bank.json"

[files]
synth = "build/rob_bank/synth/rob_bank.v"
def = "build/rob_bank/flow/results/asap7/rob_bank/base/6_final.def"
gds = "build/rob_bank/flow/results/asap7/rob_bank/base/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["flow/sdc/rob_bank.sdc"]
vars = { MODE = "func" }

[[mode]]
name = "bist"
sdc = ["flow/sdc/rob_bank.sdc"]
vars = { MODE = "bist" }

[[mode]]
name = "shift"
sdc = ["flow/sdc/rob_bank.sdc"]
vars = { MODE = "shift" }

[[mode]]
name = "capture"
sdc = ["flow/sdc/rob_bank.sdc"]
vars = { MODE = "capture" }

# Macros
[[macro]]
name = "fakeregfile_64x64"
model = ["macros/rob_macro_fault_pkg.sv", "macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/rob_macro_fault_pkg.sv", "macros/fakeregfile_32x46.sv"]

# Scan added in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are inserted after the floorplan and stitched after global placement"
