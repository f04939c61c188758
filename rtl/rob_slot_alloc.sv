// Bank allocation input and slot tokens

module rob_slot_alloc #(
  parameter int SLOTS = 32
) (
  input  logic             clk,
  input  logic             rst_n,

  // allocation from steering
  input  logic             req_valid,
  input  logic [4:0]       req_slot,
  input  logic [33:0]      req_line,
  input  logic [5:0]       req_id,
  input  logic             req_write,
  input  logic             req_pred_valid,
  input  logic [2:0]       req_pred_bank,
  input  logic [4:0]       req_pred_slot,
  input  logic             bist_start,

  // grant register
  input  logic             grant_valid,
  input  logic [2:0]       grant_bank,
  input  logic [4:0]       grant_slot,

  input  logic [SLOTS-1:0] allocated,

  // allocation stage
  output logic             alloc_valid,
  output logic [4:0]       alloc_slot,
  output logic [33:0]      alloc_line,
  output logic [5:0]       alloc_id,
  output logic             alloc_write,
  output logic             alloc_head,
  output logic [2:0]       alloc_pred_bank,
  output logic [4:0]       alloc_pred_slot,

  // BIST start marker after the lookup stage
  output logic             bist_marker,

  // tokens to the top
  output logic             tok_valid,
  output logic [4:0]       tok_slot
);

  logic             alloc_pred_valid;
  logic             pred_granted;
  logic             marker_alloc;

  logic [SLOTS-1:0] tokened;
  logic [2:0]       tokens_out;
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] lowest_free;
  logic             free_below;
  logic             offer;
  logic [4:0]       offer_slot;

  // Compare the predecessor with the grant met in flight
  // A request steered in the cycle before its predecessor's grant is registered
  // reaches this stage together with that grant at the bank input. Earlier grants
  // have cleared the tail before steering, so no other stage needs the compare.
  assign pred_granted = grant_valid & (grant_bank == alloc_pred_bank) & (grant_slot == alloc_pred_slot);
  assign alloc_head = ~alloc_pred_valid | pred_granted;

  // Register the allocation at the bank edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid <= 1'b0;
      marker_alloc <= 1'b0;
      bist_marker <= 1'b0;
    end else begin
      alloc_valid <= req_valid;
      marker_alloc <= bist_start;
      bist_marker <= marker_alloc;
    end
  end

  always_ff @(posedge clk) begin
    alloc_slot <= req_slot;
    alloc_line <= req_line;
    alloc_id <= req_id;
    alloc_write <= req_write;
    alloc_pred_valid <= req_pred_valid;
    alloc_pred_bank <= req_pred_bank;
    alloc_pred_slot <= req_pred_slot;
  end

  // Pick the lowest slot that is neither allocated nor offered
  assign free = ~allocated & ~tokened;

  always_comb begin
    free_below = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      lowest_free[i] = free[i] & ~free_below;
      free_below = free_below | free[i];
    end
  end

  always_comb begin
    offer_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      offer_slot = offer_slot | ({5{lowest_free[i]}} & 5'(i));
    end
  end

  // Keep at most four tokens out
  // A token counts as out until its allocation reaches this stage.
  assign offer = (|free) & ((tokens_out != 3'd4) | alloc_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tokens_out <= 3'd0;
      tokened <= '0;
      tok_valid <= 1'b0;
      tok_slot <= 5'd0;
    end else begin
      tokens_out <= tokens_out + 3'(offer) - 3'(alloc_valid);
      for (int i = 0; i < SLOTS; i++) begin
        if (offer & lowest_free[i]) begin
          tokened[i] <= 1'b1;
        end else if (alloc_valid & (alloc_slot == 5'(i))) begin
          tokened[i] <= 1'b0;
        end
      end
      tok_valid <= offer;
      tok_slot <= offer_slot;
    end
  end

endmodule
