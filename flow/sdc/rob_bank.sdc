# Raven-ROB bank constraints

# Pick the mode, func unless MODE names another
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode func
}
if {[lsearch -exact {func bist shift capture} $mode] < 0} {
  error "rob_bank.sdc: unknown mode '$mode'"
}
set at_speed [expr {[lsearch -exact {func bist} $mode] >= 0}]

# Times in ps and loads in fF, the units of the ASAP7 libraries

# Core clock
if {$at_speed} {
  set period 1111
} else {
  set period 10000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Derate cells and nets for on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Derate the register files by 10% because their Liberty has a typical view only
set macro_cells [get_lib_cells {*/fakeregfile_64x64 */fakeregfile_32x46}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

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

# Put every register file on its BIST side. The select is the BIST controller's own
# flop (u_bist, output sel), found by name because the ports of flattened modules are gone.
if {$mode eq "bist"} {
  set select_flops [get_cells -hierarchical -filter "ref_name =~ *DF*" {*u_bist?sel?_*DFF*}]
  if {[llength $select_flops] == 0} {
    error "rob_bank.sdc: no BIST select flop found"
  }
  foreach flop $select_flops {
    set true_pins [get_pins -quiet -of_objects $flop -filter "direction == output && name == Q"]
    set inverted_pins [get_pins -quiet -of_objects $flop -filter "direction == output && name == QN"]
    # Hold the BIST select at 1, so the macro pins are timed from the BIST controller alone
    if {[llength $true_pins]} { set_case_analysis 1 $true_pins }
    # Hold the inverted output of the same select flop at 0, for the same reason
    if {[llength $inverted_pins]} { set_case_analysis 0 $inverted_pins }
  }
}

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Port budgets
#
# Every bank port meets a top register with at most buffers and wire between, or
# logic of the top on the far side of that register. The cycle is split 60/40:
# the top side of a crossing gets 60% of the period and the bank side 40%.
#
# In func and bist (1,111 ps, 30 ps setup uncertainty):
#   top register to bank register: the top launches and drives the bank pin within
#   the input delay of 667 ps (clock to output and a wire of up to 370 um from the
#   east port to the far bank). The bank has 1,111 - 667 - 30 = 414 ps from its pin
#   to the setup of its own register.
#   bank register to top register: the bank drives its pin within
#   1,111 - 667 - 30 = 414 ps of its clock (its outputs come from flops). The top
#   has the output delay of 667 ps for the response merge (about 500 ps), the
#   retirement arbiter and the downstream merge, and its own setup.
#   The two halves meet at the pin, so a path that meets both closes at 1,111 ps.
#   dn_ready is split 40/60 instead: the top side is a flop of the downstream
#   merge and its wire (about 360 ps to the far bank), while the bank side carries
#   the oldest-first issue pick with a fan-out of 64 (about 480 ps), so its input
#   delay is 444 ps and the bank has 1,111 - 444 - 30 = 637 ps.
#   Synthesis of the top times a black-box bank at the same split (inputs due at
#   60%, outputs from 40% of the period).
#
# In shift and capture (10,000 ps): the top's ports have 40% of the period, and
# scan_in and scan_out pass between those ports and the bank. Each side of the bank
# gets 45% (4,500 ps), which leaves the top 500 ps of wire and buffers behind its
# own port budget. A chain ends in a lockup latch that opens on the falling edge,
# so the bank has 10,000 - 4,500 - 30 - 5,000 = 470 ps from that edge to scan_out.
#
# scan_out is read by nothing outside shift. In func and bist the top's scan_out
# pins have an output delay of 100 ps, and the bank's scan_out gets 300 ps, which
# leaves 200 ps for the top's wire. Its lockup latch opens on the falling edge
# (555 ps), which leaves 1,111 - 300 - 30 - 555 = 226 ps from that edge to the pin.
#
# Hold: an input from a top register arrives no earlier than that register's
# clock to output at the fast corner (about 32 ps for DFFHQNx1, 30 ps with the
# early derate), so such inputs take -min 25. Ports that the top passes through
# from its own pins (rst_n, test_mode, scan_en, scan_in) take -min 0, as do all outputs.
set earliest 25
if {$at_speed} {
  set budget 667
  set ready_budget 444
  set scan_out_budget 300
} else {
  set budget 4500
  set ready_budget 4500
  set scan_out_budget 4500
}
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Allocation from steering
set allocation [get_ports {req_valid req_slot* req_line* req_id* req_write req_pred_valid req_pred_bank* req_pred_slot* bist_start}]
set_input_delay {*}$outside -max $budget $allocation
set_input_delay {*}$outside -min $earliest $allocation

# Slot tokens
set tokens [get_ports {tok_valid tok_slot*}]
set_output_delay {*}$outside -max $budget $tokens
set_output_delay {*}$outside -min 0 $tokens

# Downstream issue
set issue [get_ports {dn_valid dn_addr* dn_slot* dn_write}]
set_output_delay {*}$outside -max $budget $issue
set_output_delay {*}$outside -min 0 $issue
set_input_delay {*}$outside -max $ready_budget [get_ports dn_ready]
set_input_delay {*}$outside -min $earliest [get_ports dn_ready]

# Returns
set returns [get_ports {rtn_valid rtn_slot* rtn_beat rtn_data* rtn_source* rtn_code* rtn_write}]
set_input_delay {*}$outside -max $budget $returns
set_input_delay {*}$outside -min $earliest $returns

# Retirement offer and grant broadcast
set offer [get_ports {ret_valid ret_slot* ret_id* ret_write}]
set_output_delay {*}$outside -max $budget $offer
set_output_delay {*}$outside -min 0 $offer
set grant [get_ports {grant_valid grant_bank* grant_slot* grant_own}]
set_input_delay {*}$outside -max $budget $grant
set_input_delay {*}$outside -min $earliest $grant

# Response
set response [get_ports {rsp_valid rsp_data* rsp_id* rsp_source* rsp_code* rsp_write rsp_last}]
set_output_delay {*}$outside -max $budget $response
set_output_delay {*}$outside -min 0 $response

# Status
set status [get_ports {bist_run bist_go bist_done bist_wait rtn_stale}]
set_output_delay {*}$outside -max $budget $status
set_output_delay {*}$outside -min 0 $status

# Core reset, registered by the top in func and bist, passed from its pin in scan
set_input_delay {*}$outside -max $budget [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Scan
set scan_inputs [get_ports {test_mode scan_en scan_in*}]
set_input_delay {*}$outside -max $budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_out_budget [get_ports scan_out*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
