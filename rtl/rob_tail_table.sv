// Per-ID tail table

module rob_tail_table (
  input  logic            clk,
  input  logic            rst_n,

  // lookup by the request being steered
  input  logic [5:0]      lookup_id,
  output logic            pred_valid,
  output logic [2:0]      pred_bank,
  output logic [4:0]      pred_slot,

  // grant being decided, for the head bypass
  input  logic [7:0]      grant_pick,
  input  logic [7:0][4:0] offer_slot,

  // new tail from the allocation registers
  input  logic            write_valid,
  input  logic [5:0]      write_id,
  input  logic [2:0]      write_bank,
  input  logic [4:0]      write_slot,

  // clear from the grant registers
  input  logic            clear_valid,
  input  logic [5:0]      clear_id,
  input  logic [2:0]      clear_bank,
  input  logic [4:0]      clear_slot
);

  logic [63:0]      tail_valid;
  logic [63:0][2:0] tail_bank;
  logic [63:0][4:0] tail_slot;

  logic             stored_valid;
  logic [2:0]       stored_bank;
  logic [4:0]       stored_slot;
  logic             write_match;
  logic             clear_match;
  logic [7:0]       offer_match;
  logic             granted_now;
  logic [63:0]      write_hit;
  logic [63:0]      clear_hit;

  // read the stored tail
  assign stored_valid = tail_valid[lookup_id];
  assign stored_bank  = tail_bank[lookup_id];
  assign stored_slot  = tail_slot[lookup_id];

  // Take a write or clear that is still in its register into the lookup,
  // because the table applies both one edge late. A pending write is the newer tail.
  assign write_match = write_valid & (write_id == lookup_id);
  assign clear_match = clear_valid & (clear_id == lookup_id) & (stored_bank == clear_bank) & (stored_slot == clear_slot);

  // start as head when the stored tail is granted in this cycle
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      offer_match[b] = (stored_bank == 3'(b)) & (stored_slot == offer_slot[b]);
    end
  end

  assign granted_now = |(offer_match & grant_pick);

  assign pred_valid = write_match | (stored_valid & ~clear_match & ~granted_now);
  assign pred_bank  = write_match ? write_bank : stored_bank;
  assign pred_slot  = write_match ? write_slot : stored_slot;

  // decode the write and the clear per entry
  always_comb begin
    for (int i = 0; i < 64; i++) begin
      write_hit[i] = write_valid & (write_id == 6'(i));
      clear_hit[i] = clear_valid & (clear_id == 6'(i)) & (tail_bank[i] == clear_bank) & (tail_slot[i] == clear_slot);
    end
  end

  // let a write win over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tail_valid <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (write_hit[i]) begin
          tail_valid[i] <= 1'b1;
        end else if (clear_hit[i]) begin
          tail_valid[i] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 64; i++) begin
      if (write_hit[i]) begin
        tail_bank[i] <= write_bank;
        tail_slot[i] <= write_slot;
      end
    end
  end

endmodule
