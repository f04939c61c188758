// Invariants behind equivalent mutants

// Checks start once the domain's reset has been seen low, because the reset
// synchronizers start from unknown values.

// Invariant tap_serial_loaded, behind the survivor at rob_bist_seq.sv:61
// (reset value of tap_serial stuck at 1).
// The sequencer reads tap_serial only when it accepts a start that the
// register port does not give (accept && !csr_start), where it takes
// accept_serial into serial. Such a read must come in the cycle right after a
// synchronized TAP start edge seen out of reset, and tap_serial must then hold
// the value of tap_bist_serial that this edge presented, so it was loaded by
// it. The reset value of tap_serial is then never read.
module rob_inv_tap_serial (
  input logic clk,
  input logic rst_n,
  input logic accept,
  input logic csr_start,
  input logic tap_start_edge,
  input logic tap_bist_serial,
  input logic tap_serial
);

  bit reset_seen = 0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1;

  tap_serial_loaded: assert property (
    @(posedge clk) disable iff (!(reset_seen && rst_n === 1'b1))
      (accept && !csr_start) |-> ($past(rst_n && tap_start_edge) && tap_serial == $past(tap_bist_serial)))
  else
    $error("INVARIANT tap_serial_loaded: the BIST sequencer read tap_serial = %b for a TAP start; the cycle before had start edge out of reset %b, tap_bist_serial %b",
           $sampled(tap_serial), $past(rst_n && tap_start_edge), $past(tap_bist_serial));

  // Count the reads, so that a run shows the check was not vacuous
  int reads = 0;

  always @(posedge clk)
    if (reset_seen && rst_n === 1'b1 && accept === 1'b1 && csr_start === 1'b0)
      reads++;

  final
    $display("INVARIANT-COUNT tap_serial_loaded: %0d reads of tap_serial", reads);

endmodule

// Invariants bist_drain_empty and bist_sel_quiet, one checker for each bank.
//
// bist_drain_empty, behind the survivor at rob_bist.sv:100 (the case match of
// STATE_WAIT inverted in the logic of element, which moves the clear of
// element from the run entry to the IDLE and DRAIN states while the bank
// holds no slot): no slot is allocated in any cycle in which the bank's BIST
// controller is in STATE_DRAIN. Every run ends in at least one DRAIN cycle
// and element is reset to 0, so with this invariant element is already 0
// when the controller next enters its run, even without the clear there.
//
// bist_sel_quiet, behind the survivor at rob_retire.sv:218 (~bist_sel stuck
// at 1 in second_edge, which differs only when bist_sel, data_ren and
// data_raddr[0] are high together): in a cycle in which bist_sel is high, the
// bank has no slot allocated, no registered grant (granted_own) and no
// functional macro read (data_ren, header_ren) in flight.
module rob_inv_bank #(
  parameter int BANK = 0
) (
  input logic        clk,
  input logic        rst_n,
  input logic [1:0]  bist_state,
  input logic        bist_sel,
  input logic [31:0] allocated,
  input logic        granted_own,
  input logic        data_ren,
  input logic        header_ren
);

  // STATE_DRAIN of rob_bist's bist_state_t
  localparam logic [1:0] STATE_DRAIN = 2'd3;

  bit reset_seen = 0;

  always @(posedge clk)
    if (rst_n === 1'b0)
      reset_seen <= 1;

  bist_drain_empty: assert property (
    @(posedge clk) disable iff (!(reset_seen && rst_n === 1'b1))
      (bist_state == STATE_DRAIN) |-> (allocated == '0))
  else
    $error("INVARIANT bist_drain_empty: bank %0d holds slots %h while its BIST controller is in DRAIN",
           BANK, $sampled(allocated));

  bist_sel_quiet: assert property (
    @(posedge clk) disable iff (!(reset_seen && rst_n === 1'b1))
      bist_sel |-> (allocated == '0 && !granted_own && !data_ren && !header_ren))
  else
    $error("INVARIANT bist_sel_quiet: bank %0d has bist_sel high with slots %h allocated, granted_own %b, data_ren %b, header_ren %b",
           BANK, $sampled(allocated), $sampled(granted_own), $sampled(data_ren), $sampled(header_ren));

  // Count the cycles that each check judged, so that a run shows it was not vacuous
  int drain_cycles = 0;
  int sel_cycles = 0;

  always @(posedge clk)
    if (reset_seen && rst_n === 1'b1) begin
      if (bist_state === STATE_DRAIN)
        drain_cycles++;
      if (bist_sel === 1'b1)
        sel_cycles++;
    end

  final
    $display("INVARIANT-COUNT bank %0d: %0d DRAIN cycles (bist_drain_empty), %0d bist_sel cycles (bist_sel_quiet)",
             BANK, drain_cycles, sel_cycles);

endmodule

// The checkers, connected to the design under rob_tb
module rob_invariants;

  rob_inv_tap_serial u_tap_serial (
    .clk             (rob_tb.dut.u_bist_seq.clk),
    .rst_n           (rob_tb.dut.u_bist_seq.rst_n),
    .accept          (rob_tb.dut.u_bist_seq.accept),
    .csr_start       (rob_tb.dut.u_bist_seq.csr_start),
    .tap_start_edge  (rob_tb.dut.u_bist_seq.tap_start_edge),
    .tap_bist_serial (rob_tb.dut.u_bist_seq.tap_bist_serial),
    .tap_serial      (rob_tb.dut.u_bist_seq.tap_serial)
  );

  rob_inv_bank #(.BANK(0)) u_bank0 (
    .clk         (rob_tb.dut.u_bank0.clk),
    .rst_n       (rob_tb.dut.u_bank0.reset_n),
    .bist_state  (rob_tb.dut.u_bank0.u_bist.state),
    .bist_sel    (rob_tb.dut.u_bank0.bist_sel),
    .allocated   (rob_tb.dut.u_bank0.allocated),
    .granted_own (rob_tb.dut.u_bank0.u_retire.granted_own),
    .data_ren    (rob_tb.dut.u_bank0.u_retire.data_ren),
    .header_ren  (rob_tb.dut.u_bank0.u_retire.header_ren)
  );

  rob_inv_bank #(.BANK(1)) u_bank1 (
    .clk         (rob_tb.dut.u_bank1.clk),
    .rst_n       (rob_tb.dut.u_bank1.reset_n),
    .bist_state  (rob_tb.dut.u_bank1.u_bist.state),
    .bist_sel    (rob_tb.dut.u_bank1.bist_sel),
    .allocated   (rob_tb.dut.u_bank1.allocated),
    .granted_own (rob_tb.dut.u_bank1.u_retire.granted_own),
    .data_ren    (rob_tb.dut.u_bank1.u_retire.data_ren),
    .header_ren  (rob_tb.dut.u_bank1.u_retire.header_ren)
  );

  rob_inv_bank #(.BANK(2)) u_bank2 (
    .clk         (rob_tb.dut.u_bank2.clk),
    .rst_n       (rob_tb.dut.u_bank2.reset_n),
    .bist_state  (rob_tb.dut.u_bank2.u_bist.state),
    .bist_sel    (rob_tb.dut.u_bank2.bist_sel),
    .allocated   (rob_tb.dut.u_bank2.allocated),
    .granted_own (rob_tb.dut.u_bank2.u_retire.granted_own),
    .data_ren    (rob_tb.dut.u_bank2.u_retire.data_ren),
    .header_ren  (rob_tb.dut.u_bank2.u_retire.header_ren)
  );

  rob_inv_bank #(.BANK(3)) u_bank3 (
    .clk         (rob_tb.dut.u_bank3.clk),
    .rst_n       (rob_tb.dut.u_bank3.reset_n),
    .bist_state  (rob_tb.dut.u_bank3.u_bist.state),
    .bist_sel    (rob_tb.dut.u_bank3.bist_sel),
    .allocated   (rob_tb.dut.u_bank3.allocated),
    .granted_own (rob_tb.dut.u_bank3.u_retire.granted_own),
    .data_ren    (rob_tb.dut.u_bank3.u_retire.data_ren),
    .header_ren  (rob_tb.dut.u_bank3.u_retire.header_ren)
  );

  rob_inv_bank #(.BANK(4)) u_bank4 (
    .clk         (rob_tb.dut.u_bank4.clk),
    .rst_n       (rob_tb.dut.u_bank4.reset_n),
    .bist_state  (rob_tb.dut.u_bank4.u_bist.state),
    .bist_sel    (rob_tb.dut.u_bank4.bist_sel),
    .allocated   (rob_tb.dut.u_bank4.allocated),
    .granted_own (rob_tb.dut.u_bank4.u_retire.granted_own),
    .data_ren    (rob_tb.dut.u_bank4.u_retire.data_ren),
    .header_ren  (rob_tb.dut.u_bank4.u_retire.header_ren)
  );

  rob_inv_bank #(.BANK(5)) u_bank5 (
    .clk         (rob_tb.dut.u_bank5.clk),
    .rst_n       (rob_tb.dut.u_bank5.reset_n),
    .bist_state  (rob_tb.dut.u_bank5.u_bist.state),
    .bist_sel    (rob_tb.dut.u_bank5.bist_sel),
    .allocated   (rob_tb.dut.u_bank5.allocated),
    .granted_own (rob_tb.dut.u_bank5.u_retire.granted_own),
    .data_ren    (rob_tb.dut.u_bank5.u_retire.data_ren),
    .header_ren  (rob_tb.dut.u_bank5.u_retire.header_ren)
  );

  rob_inv_bank #(.BANK(6)) u_bank6 (
    .clk         (rob_tb.dut.u_bank6.clk),
    .rst_n       (rob_tb.dut.u_bank6.reset_n),
    .bist_state  (rob_tb.dut.u_bank6.u_bist.state),
    .bist_sel    (rob_tb.dut.u_bank6.bist_sel),
    .allocated   (rob_tb.dut.u_bank6.allocated),
    .granted_own (rob_tb.dut.u_bank6.u_retire.granted_own),
    .data_ren    (rob_tb.dut.u_bank6.u_retire.data_ren),
    .header_ren  (rob_tb.dut.u_bank6.u_retire.header_ren)
  );

  rob_inv_bank #(.BANK(7)) u_bank7 (
    .clk         (rob_tb.dut.u_bank7.clk),
    .rst_n       (rob_tb.dut.u_bank7.reset_n),
    .bist_state  (rob_tb.dut.u_bank7.u_bist.state),
    .bist_sel    (rob_tb.dut.u_bank7.bist_sel),
    .allocated   (rob_tb.dut.u_bank7.allocated),
    .granted_own (rob_tb.dut.u_bank7.u_retire.granted_own),
    .data_ren    (rob_tb.dut.u_bank7.u_retire.data_ren),
    .header_ren  (rob_tb.dut.u_bank7.u_retire.header_ren)
  );

endmodule
