// Retirement arbiter

module rob_retire_arb (
  input  logic            clk,
  input  logic            rst_n,

  // offers from the banks
  input  logic [7:0]      ret_valid,
  input  logic [7:0][4:0] ret_slot,
  input  logic [7:0][5:0] ret_id,
  input  logic [7:0]      ret_write,

  // grant being decided
  output logic [7:0]      pick,

  // grant broadcast, with the granted ID for the tail table
  output logic            grant_valid,
  output logic [2:0]      grant_bank,
  output logic [4:0]      grant_slot,
  output logic [7:0]      grant_own,
  output logic [5:0]      grant_id
);

  logic       grant_write;
  logic [7:0] grant_own_last;
  logic       port_busy;
  logic [7:0] request;
  logic [7:0] request_high;
  logic [7:0] candidate;
  logic [7:0] priority_above;
  logic       pick_valid;
  logic [5:0] pick_id;
  logic [2:0] pick_bank;
  logic [4:0] pick_slot;
  logic       pick_write;
  logic [7:0] pick_above;

  // mask recent grants and a line's second beat
  assign port_busy = grant_valid & ~grant_write;
  assign request   = ret_valid & ~grant_own & ~grant_own_last & {8{~port_busy}};

  // pick a bank round robin
  assign request_high = request & priority_above;
  assign candidate    = (request_high != '0) ? request_high : request;

  always_comb begin
    pick = '0;
    for (int b = 7; b >= 0; b--) begin
      if (candidate[b]) begin
        pick = 8'b1 << b;
      end
    end
  end

  // mark the banks above the pick for the next round
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pick_above[b] = |(pick & ((8'd1 << b) - 8'd1));
    end
  end

  // select the granted offer
  always_comb begin
    pick_valid = |pick;
    pick_id    = '0;
    pick_bank  = '0;
    pick_slot  = '0;
    pick_write = 1'b0;
    for (int b = 0; b < 8; b++) begin
      pick_id    = pick_id | ({6{pick[b]}} & ret_id[b]);
      pick_bank  = pick_bank | ({3{pick[b]}} & 3'(b));
      pick_slot  = pick_slot | ({5{pick[b]}} & ret_slot[b]);
      pick_write = pick_write | (pick[b] & ret_write[b]);
    end
  end

  // register the grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid    <= 1'b0;
      grant_write    <= 1'b0;
      grant_own      <= '0;
      grant_own_last <= '0;
      priority_above <= '1;
    end else begin
      grant_valid    <= pick_valid;
      grant_write    <= pick_write;
      grant_own      <= pick;
      grant_own_last <= grant_own;
      if (pick_valid) begin
        priority_above <= pick_above;
      end
    end
  end

  always_ff @(posedge clk) begin
    grant_bank <= pick_bank;
    grant_slot <= pick_slot;
    grant_id   <= pick_id;
  end

endmodule
