# Bank partition, hardened once and placed eight times
include = ["signoff/rob_bank.limits.toml", "signoff/rob_bank_power.toml"]
design = "designs/rob_bank.json"

[files]
synth = "build/rob_bank/synth/rob_bank.v"
def = "build/rob_bank/flow/results/asap7/rob_bank/base/6_final.def"
gds = "build/rob_bank/flow/results/asap7/rob_bank/base/6_final.gds"

# Port budgets of the bank, derived in the specification (60/40 with the top, dn_ready 40/60)
[[timing.port]]
name = "dn_ready"
modes = ["func", "bist"]
input_ns = [0.025, 0.444]

[[timing.port]]
name = ["rst_n", "test_mode", "scan_en", "scan_in"]
modes = ["func", "bist"]
input_ns = [0.0, 0.667]

[[timing.port]]
name = "scan_out"
modes = ["func", "bist"]
output_ns = [0.0, 0.300]

[[timing.port]]
name = "*"
modes = ["func", "bist"]
input_ns = [0.025, 0.667]
output_ns = [0.0, 0.667]

[[timing.port]]
name = ["rst_n", "test_mode", "scan_en", "scan_in"]
modes = ["shift", "capture"]
input_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
modes = ["shift", "capture"]
input_ns = [0.025, 4.5]
output_ns = [0.0, 4.5]

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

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

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches at each chain's end, before its scan_out pin, so that the top's chains can follow on the other clock edge"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "declared for the scan interface; the bank's clock gates take scan_en and its reset bypass sits at the top, so nothing in the bank reads it"

# Power: the workload's own activity, with each macro brought to the stated
# SRAM power (1.8 mW per 64x64 and 1.0 mW per 32x46) less its own view's
# power in that workload (0.737 and 0.585 mW, sign-off run of the routed bank)
[power]
workload = "test=workload"
macro_mw.fakeregfile_64x64 = 1.063
macro_mw.fakeregfile_32x46 = 0.415
