// BIST sequencer

module rob_bist_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       csr_start,
  input  logic [7:0] csr_mask,
  input  logic       csr_serial,
  input  logic       tap_bist_start,
  input  logic [7:0] tap_bist_mask,
  input  logic       tap_bist_serial,
  input  logic [7:0] bank_wait,
  input  logic [7:0] bank_run,
  output logic [7:0] bank_start,
  output logic       busy
);

  logic       tap_start_synced;
  logic       tap_start_previous;
  logic       tap_start_edge;
  logic       tap_request;
  logic [7:0] tap_mask;
  logic       tap_serial;
  logic       accept;
  logic [7:0] accept_mask;
  logic       accept_serial;

  logic       serial;
  logic [7:0] pending;
  logic [7:0] started;
  logic [7:0] seen_active;
  logic [7:0] bank_active;
  logic [7:0] finished;
  logic [7:0] lowest_pending;
  logic [7:0] launch;
  logic [7:0] pending_next;
  logic [7:0] started_next;

  // Synchronize the TAP start bit
  rob_sync u_start_sync (
    .clk(clk),
    .d(tap_bist_start),
    .q(tap_start_synced)
  );

  // Detect a rising edge seen after reset
  // The previous value resets to 1, so a start bit left set in the TAP gives no edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_start_previous <= 1'b1;
    end else begin
      tap_start_previous <= tap_start_synced;
    end
  end

  assign tap_start_edge = tap_start_synced && !tap_start_previous;

  // Hold the TAP mask and serial bits at the start edge
  // They are static while their start bit rises, so the synchronized edge alone qualifies them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tap_request <= 1'b0;
      tap_mask <= 8'd0;
      tap_serial <= 1'b0;
    end else begin
      tap_request <= tap_start_edge;
      if (tap_start_edge) begin
        tap_mask <= tap_bist_mask;
        tap_serial <= tap_bist_serial;
      end
    end
  end

  // Take a start from the register port first
  assign accept_mask = csr_start ? csr_mask : tap_mask;
  assign accept_serial = csr_start ? csr_serial : tap_serial;
  assign accept = (csr_start || tap_request) && !busy && (accept_mask != 8'd0);

  // Find banks that rose and fell again
  assign bank_active = bank_wait | bank_run;
  assign finished = started & seen_active & ~bank_active;

  // Launch all banks, or the lowest one when none is running
  assign lowest_pending = pending & (~pending + 8'd1);
  assign launch = serial ? ((started == 8'd0) ? lowest_pending : 8'd0) : pending;

  assign pending_next = accept ? accept_mask : (pending & ~launch);
  assign started_next = (started & ~finished) | launch;

  // Track banks through their runs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      serial <= 1'b0;
      pending <= 8'd0;
      started <= 8'd0;
      seen_active <= 8'd0;
      bank_start <= 8'd0;
      busy <= 1'b0;
    end else begin
      if (accept) begin
        serial <= accept_serial;
      end
      pending <= pending_next;
      started <= started_next;
      seen_active <= (seen_active | (started & bank_active)) & ~finished;
      bank_start <= launch;
      busy <= (pending_next != 8'd0) || (started_next != 8'd0);
    end
  end

endmodule
