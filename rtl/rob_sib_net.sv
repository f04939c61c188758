// BIST segment-insertion network

module rob_sib_net (
  input  logic       tck,
  input  logic       trst_n,
  input  logic       select,
  input  logic       reset_state,
  input  logic       capture_dr,
  input  logic       shift_dr,
  input  logic       update_dr,
  input  logic       tdi,
  output logic       tdo,
  input  logic [7:0] bist_run,
  input  logic [7:0] bist_go,
  input  logic [7:0] bist_done,
  output logic       bist_start,
  output logic [7:0] bist_mask,
  output logic       bist_serial
);

  localparam int BANKS = 8;
  localparam int SEQ_BITS = 10;
  localparam int STATUS_BITS = 3;

  logic [BANKS:0]               sib_shift;
  logic [BANKS:0]               sib_open;
  logic [BANKS:0]               sib_in;
  logic [BANKS:0]               sib_out;
  logic [SEQ_BITS-1:0]          seq_shift;
  logic [SEQ_BITS-1:0]          seq_update;
  logic [STATUS_BITS*BANKS-1:0] status_shift;

  // Chain each SIB, then its segment when open
  // SIB0 carries the sequencer segment and SIB k+1 the status of bank k.
  always_comb begin
    sib_out[0] = sib_open[0] ? seq_shift[0] : sib_shift[0];
    for (int k = 0; k < BANKS; k++) begin
      sib_out[k+1] = sib_open[k+1] ? status_shift[STATUS_BITS*k] : sib_shift[k+1];
    end
  end

  assign sib_in = {sib_out[BANKS-1:0], tdi};
  assign tdo = sib_out[BANKS];

  // Capture and shift the SIB bits
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      sib_shift <= '0;
    end else if (select && capture_dr) begin
      sib_shift <= sib_open;
    end else if (select && shift_dr) begin
      sib_shift <= sib_in;
    end
  end

  // Capture and shift the sequencer segment
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      seq_shift <= '0;
    end else if (select && sib_open[0] && capture_dr) begin
      seq_shift <= seq_update;
    end else if (select && sib_open[0] && shift_dr) begin
      seq_shift <= {sib_shift[0], seq_shift[SEQ_BITS-1:1]};
    end
  end

  // Capture and shift each bank's status segment
  // Bit 0 (done) leaves first, then go, then run.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      status_shift <= '0;
    end else begin
      for (int k = 0; k < BANKS; k++) begin
        if (select && sib_open[k+1] && capture_dr) begin
          status_shift[STATUS_BITS*k +: STATUS_BITS] <= {bist_run[k], bist_go[k], bist_done[k]};
        end else if (select && sib_open[k+1] && shift_dr) begin
          status_shift[STATUS_BITS*k +: STATUS_BITS] <= {sib_shift[k+1], status_shift[STATUS_BITS*k+1 +: STATUS_BITS-1]};
        end
      end
    end
  end

  // Update on the falling edge, as the TAP does
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      sib_open <= '0;
      seq_update <= '0;
    end else if (reset_state) begin
      sib_open <= '0;
      seq_update <= '0;
    end else if (select && update_dr) begin
      sib_open <= sib_shift;
      if (sib_open[0]) begin
        seq_update <= seq_shift;
      end
    end
  end

  assign bist_mask = seq_update[7:0];
  assign bist_serial = seq_update[8];
  assign bist_start = seq_update[9];

endmodule
