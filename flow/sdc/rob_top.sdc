# Raven-ROB top constraints

# Pick the mode, func unless MODE names another
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode func
}
if {[lsearch -exact {func bist shift capture} $mode] < 0} {
  error "rob_top.sdc: unknown mode '$mode'"
}
set at_speed [expr {[lsearch -exact {func bist} $mode] >= 0}]

# bist is timed as func here. The BIST select that moves the register files to
# their BIST side lives in the banks, and their timing views carry it.

# Times in ps and loads in fF, the units of the ASAP7 libraries

# Clocks
if {$at_speed} {
  set clk_period 1111
  set cfg_period 5000
} else {
  set clk_period 10000
  set cfg_period 10000
}
set tck_period 20000
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name cfg_clk -period $cfg_period [get_ports cfg_clk]
create_clock -name tap_tck -period $tck_period [get_ports tap_tck]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files by 10% where a flat netlist of the banks brings them in,
# because their Liberty has a typical view only
set macro_cells [get_lib_cells -quiet {*/fakeregfile_64x64 */fakeregfile_32x46}]
if {[llength $macro_cells]} {
  set_timing_derate -early 0.90 -cell_delay $macro_cells
  set_timing_derate -late 1.10 -cell_delay $macro_cells
}

# Test controls
if {$at_speed} {
  # Hold test_mode low: the reset bypass and scan muxes are off in mission and BIST runs
  set_case_analysis 0 [get_ports test_mode]
  # Hold scan_en low: the chains do not shift in mission and BIST runs
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Hold test_mode high: the tester owns the resets in scan
  set_case_analysis 1 [get_ports test_mode]
  # Hold scan_en high: only the chain paths are timed while shifting
  set_case_analysis 1 [get_ports scan_en]
} else {
  # Hold test_mode high: the tester owns the resets in scan; scan_en stays free so capture times its tree
  set_case_analysis 1 [get_ports test_mode]
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Clock domain crossings in func and bist. Every crossing passes a two-flop
# synchronizer, or carries data that a synchronized handshake qualifies, so each
# direction is bounded to one core clock period and has no hold check. In shift
# and capture the tester pulses the clocks in step, and all paths are timed whole.
if {$at_speed} {
  set crossing_bound 1111

  # Bound the register port handshake and its data from cfg_clk to clk
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
  # Drop hold from cfg_clk to clk, since the two clocks have no phase relation
  set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

  # Bound the acknowledge and read data from clk to cfg_clk
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
  # Drop hold from clk to cfg_clk, since the two clocks have no phase relation
  set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]

  # Bound the BIST start, mask and serial bits and the status copy's request from tap_tck to clk
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks tap_tck] -to [get_clocks clk]
  # Drop hold from tap_tck to clk, since the two clocks have no phase relation
  set_false_path -hold -from [get_clocks tap_tck] -to [get_clocks clk]

  # Bound the BIST status copy and its acknowledge from clk to tap_tck
  set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tap_tck]
  # Drop hold from clk to tap_tck, since the two clocks have no phase relation
  set_false_path -hold -from [get_clocks clk] -to [get_clocks tap_tck]

  # Bound the core reset to its synchronizer within one core period, as it is asynchronous at the pin
  set_max_delay $clk_period -ignore_clock_latency -from [get_ports rst_n]
  # Drop hold on the core reset, which the synchronizer resolves
  set_false_path -hold -from [get_ports rst_n]

  # Bound the register port reset to its synchronizer within one cfg_clk period, as it is asynchronous at the pin
  set_max_delay $cfg_period -ignore_clock_latency -from [get_ports cfg_rst_n]
  # Drop hold on the register port reset, which the synchronizer resolves
  set_false_path -hold -from [get_ports cfg_rst_n]
}

# Port budgets, counted from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set front [at_mean_arrival cfg_clk]
set tap [at_mean_arrival tap_tck]

# Budgets by mode: the specification's figures in func and bist, and 40% of the
# 10 ns scan period at every port in shift and capture
if {$at_speed} {
  set request_in 500
  set response_out 610
  set downstream_in 555
  set downstream_out 445
  set register_in 2000
  set register_out 2000
} else {
  set request_in 4000
  set response_out 4000
  set downstream_in 4000
  set downstream_out 4000
  set register_in 4000
  set register_out 4000
}
set tap_budget 8000
set scan_budget [expr {$clk_period * 2 / 5}]

# scan_out comes from lockup latches that open on the falling edge, and nothing
# samples it outside shift, so in func and bist it only has to settle 100 ps
# before the end of the cycle
if {$at_speed} {
  set scan_out_budget 100
} else {
  set scan_out_budget $scan_budget
}

# Request, west
set request [get_ports {req_valid req_write req_addr* req_id*}]
set_input_delay {*}$core -max $request_in $request
set_input_delay {*}$core -min 0 $request
set_output_delay {*}$core -max $response_out [get_ports req_ready]
set_output_delay {*}$core -min 0 [get_ports req_ready]

# Response, west
set response [get_ports {rsp_valid rsp_write rsp_last rsp_data* rsp_id* rsp_source* rsp_code*}]
set_output_delay {*}$core -max $response_out $response
set_output_delay {*}$core -min 0 $response

# Downstream request, east
set downstream [get_ports {dn_valid dn_write dn_addr* dn_tag*}]
set_output_delay {*}$core -max $downstream_out $downstream
set_output_delay {*}$core -min 0 $downstream
set_input_delay {*}$core -max $downstream_in [get_ports dn_ready]
set_input_delay {*}$core -min 0 [get_ports dn_ready]

# Memory return, east
set returns [get_ports {rtn_valid rtn_beat rtn_write rtn_tag* rtn_data* rtn_source* rtn_code*}]
set_input_delay {*}$core -max $downstream_in $returns
set_input_delay {*}$core -min 0 $returns

# Register port, north
set register_inputs [get_ports {cfg_req cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$front -max $register_in $register_inputs
set_input_delay {*}$front -min 0 $register_inputs
set register_outputs [get_ports {cfg_ack cfg_error cfg_rdata*}]
set_output_delay {*}$front -max $register_out $register_outputs
set_output_delay {*}$front -min 0 $register_outputs

# Test access port, north. tap_trst_n is released in step with TCK, so its
# recovery and removal are timed like the other TAP inputs.
set tap_inputs [get_ports {tap_tms tap_tdi tap_trst_n}]
set_input_delay {*}$tap -max $tap_budget $tap_inputs
set_input_delay {*}$tap -min 0 $tap_inputs
set_output_delay {*}$tap -max $tap_budget [get_ports tap_tdo]
set_output_delay {*}$tap -min 0 [get_ports tap_tdo]

# Resets. In func and bist they are asynchronous at the pin, so they count from
# the edge and only the bounds above apply. In shift and capture test_mode passes
# them straight to the registers, and they take the scan budget.
if {$at_speed} {
  set reset_in 0
} else {
  set reset_in $scan_budget
}
set_input_delay {*}$core -max $reset_in [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$front -max $reset_in [get_ports cfg_rst_n]
set_input_delay {*}$front -min 0 [get_ports cfg_rst_n]

# Scan, north
set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$core -max $scan_budget $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
