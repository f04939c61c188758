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

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where top chain 11 passes from clk flops to cfg_clk flops"

[[allow]]
what = "unread_input"
names = ["req_addr[0]", "req_addr[1]", "req_addr[2]", "req_addr[3]", "req_addr[4]", "req_addr[5]"]
reason = "requests address 64-byte lines, so the six offset bits are not used; dn_addr carries req_addr[39:6]"

# Clock-domain crossings
[[crossing]]
scheme = "other"
modes = ["capture"]
from = ["rst_n", "cfg_rst_n"]
reason = "in the scan modes test_mode bypasses both reset synchronizers, and the tester drives the resets as synchronous inputs in step with clk and cfg_clk"

[[crossing]]
scheme = "other"
from = ["u_cfg_port_*"]
to = ["scan_out"]
reason = "the last flop of top chain 11 is a register-port flop of cfg_clk that drives scan_out[11]; the path carries data only in shift, where clk and cfg_clk are pulsed in step"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_u_status_sync_request_*"]
to = ["u_tap_u_status_sync_u_request_sync_meta_*"]
reason = "request level of the TAP's copy of the BIST status, toggled by tap_tck once for each copy and synchronized into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_u_status_sync_acknowledge_*"]
to = ["u_tap_u_status_sync_u_acknowledge_sync_meta_*"]
reason = "acknowledge level of the BIST status copy, which follows the synchronized request in clk, synchronized into tap_tck"

[[crossing]]
scheme = "qualified"
from = ["u_tap_u_status_sync_held_*"]
to = ["u_tap_u_status_sync_dest_data_*"]
reason = "run, go and done of every bank, copied in clk at one edge with the acknowledge and held until the next request; the TAP loads the copy only after the synchronized acknowledge, so each capture shows the status of one clk edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_cfg_port_req_level_*", "u_cfg_port_ack_level_*"]
reason = "four-phase request and acknowledge levels of the register port, between cfg_clk and clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_tap_u_sib_net_seq_update__9____*"]
to = ["u_bist_seq_u_start_sync_meta__DFF_P_"]
reason = "the BIST start bit of the TAP's sequencer segment, synchronized into clk by the sequencer"

[[crossing]]
scheme = "qualified"
from = ["u_tap_u_sib_net_seq_update__*"]
to = ["u_bist_seq_tap_mask__*", "u_bist_seq_tap_serial__*"]
reason = "mask and serial bits of the sequencer segment, steady while the start bit is set; the sequencer loads them only on the synchronized start edge"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port_access_*"]
reason = "register address, data and write flag, held in cfg_clk flops while the request level is up; the core reads them only after the synchronized request level"

[[crossing]]
scheme = "qualified"
from = ["u_cfg_port_reply_*"]
to = ["u_cfg_port_cfg_rdata__*", "u_cfg_port_cfg_error__*"]
reason = "read data and error, held in clk flops while the acknowledge level is up; the front end takes them only after the synchronized acknowledge"

[[crossing]]
scheme = "reset"
from = ["cfg_rst_n"]
to = ["u_cfg_rst_sync_*"]
reason = "register-port reset, synchronized in cfg_clk by a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_rst_sync_*"]
reason = "core reset, synchronized in clk by a two-flop synchronizer"

# Own checks on their bad inputs from tests/cases/. The drop estimate's bad
# inputs stay in make own-checks-cases, because the estimate calibrates
# against this run's own report, which a copy taken during the run lacks.
[[fault]]
name = "steering_skid_without_reset"
patch = "tests/cases/reset_xcheck_bad/rob_req_steer.patch"
command = "make reset-xcheck"
says = "req_ready failed"

[[fault]]
name = "scan_enable_tied_low"
build = "python3 tests/cases/scan_shift_enable_low/plant.py build/rob_bank/flow/results/asap7/rob_bank/base/6_final.v"
command = "make scan-shift"
says = "SCAN FAIL: 1 of 12 chains"
needs = ["build/rob_bank/flow/results/asap7/rob_bank/base/6_final.v", "build/rob_top/flow/results/asap7/rob_top/base/6_final.v"]

[[fault]]
name = "register_file_stuck_bit"
patch = "tests/cases/bist_netlist_fault/macro_pkg.patch"
command = "make bist-netlist"
says = "BIST: mismatched fields: go0 go1 go2 go3 go4 go5 go6 go7"
needs = ["build/rob_bank/flow/results/asap7/rob_bank/base/6_final.v", "build/rob_top/flow/results/asap7/rob_top/base/6_final.v"]

[[fault]]
name = "bist_patterns_expect_go_low"
patch = "tests/cases/handoff_register_wrong_expected/bist_patterns.patch"
command = "make handoff-test"
says = "BIST: MISMATCH register table"
needs = ["build/rob_bank/flow/results/asap7/rob_bank/base/6_final.v", "build/rob_top/flow/results/asap7/rob_top/base/6_final.v"]

[[fault]]
name = "cell_in_keepout"
build = "python3 tests/cases/layout_figures_bad/plant_keepout.py build/rob_top/flow/results/asap7/rob_top/base/6_final.def flow/rob_top/config.mk"
command = "make layout-figures"
says = "FAIL  no cell inside the keep-out (1 found"
needs = ["build/rob_bank/flow/results/asap7/rob_bank/base/6_final.def", "build/rob_bank/flow/results/asap7/rob_bank/base/3_5_place_dp.def", "build/rob_top/flow/results/asap7/rob_top/base/6_final.def", "build/rob_top/flow/results/asap7/rob_top/base/3_5_place_dp.def"]

[[fault]]
name = "flat_setup_uncertainty"
patch = "tests/cases/flat_timing_bad/rob_top_sdc.patch"
command = "make flat-timing FLAT_MODES=func FLAT_CORNERS=SS"
says = "(setup in func at SS)"
needs = ["build/rob_bank/flow/results/asap7/rob_bank/base/6_final.v", "build/rob_bank/flow/results/asap7/rob_bank/base/6_final.spef", "build/rob_top/flow/results/asap7/rob_top/base/6_final.v", "build/rob_top/flow/results/asap7/rob_top/base/6_final.spef", "build/rob_top/flow/results/asap7/rob_top/base/3_5_place_dp.def", "build/rob_top/flow/results/asap7/rob_top/base/6_final.def", "build/rob_top/flow/bank/rob_bank_slow.lib"]

[[fault]]
name = "bist_status_bit_by_bit"
patch = "tests/cases/bist_status_bit_by_bit/rob_tap.patch"
command = "make bist-status"
says = "BIST STATUS FAIL"

[[fault]]
name = "tap_serial_one_stage_late"
patch = "tests/cases/invariant_tap_serial/rtl.patch"
command = "make bench-invariants-one BENCH_INVARIANTS_RUNS=tap"
says = "fired: tap_serial_loaded x"

[[fault]]
name = "bist_releases_before_drain"
patch = "tests/cases/invariant_bist_drain/rtl.patch"
command = "make bench-invariants-one BENCH_INVARIANTS_RUNS=bist"
says = "bist_drain_empty x"

[[fault]]
name = "bist_takes_macros_early"
patch = "tests/cases/invariant_bist_sel/rtl.patch"
command = "make bench-invariants-one BENCH_INVARIANTS_RUNS=bist"
says = "bist_sel_quiet x"
