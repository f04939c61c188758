// Per-slot state

module rob_slot_state #(
  parameter int SLOTS = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // allocation stage
  input  logic                         alloc_valid,
  input  logic [4:0]                   alloc_slot,
  input  logic [5:0]                   alloc_id,
  input  logic                         alloc_write,
  input  logic                         alloc_head,
  input  logic [2:0]                   alloc_pred_bank,
  input  logic [4:0]                   alloc_pred_slot,

  // lookup stage
  input  logic                         lookup_valid,
  input  logic [4:0]                   lookup_slot,
  input  logic                         lookup_wait,
  input  logic [4:0]                   lookup_wait_slot,

  // downstream issue, one-hot
  input  logic [SLOTS-1:0]             issue,

  // returned beat of an allocated slot
  input  logic                         return_valid,
  input  logic [4:0]                   return_slot,
  input  logic                         return_beat,

  // grant register
  input  logic                         grant_valid,
  input  logic [2:0]                   grant_bank,
  input  logic [4:0]                   grant_slot,
  input  logic                         grant_own,

  // slot freed after its last macro read
  input  logic                         release_valid,
  input  logic [4:0]                   release_slot,

  output logic [SLOTS-1:0]             allocated,
  output logic [SLOTS-1:0]             outstanding,
  output logic [SLOTS-1:0]             issued,
  output logic [SLOTS-1:0]             waiting,
  output logic [SLOTS-1:0]             head,
  output logic [SLOTS-1:0]             promoted,
  output logic [SLOTS-1:0]             retiring,
  output logic [SLOTS-1:0]             got_beat0,
  output logic [SLOTS-1:0]             got_beat1,
  output logic [SLOTS-1:0][5:0]        slot_id,
  output logic [SLOTS-1:0]             slot_write,
  output logic [SLOTS-1:0][SLOTS-1:0]  older
);

  logic [SLOTS-1:0][4:0] wait_slot;
  logic [SLOTS-1:0][2:0] pred_bank;
  logic [SLOTS-1:0][4:0] pred_slot;
  logic [31:0]           outstanding_all;
  logic [SLOTS-1:0]      target_outstanding;

  // Mark the successor of the granted slot as head
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      promoted[i] = allocated[i] & ~head[i] & grant_valid & (pred_bank[i] == grant_bank) & (pred_slot[i] == grant_slot);
    end
  end

  // Look up the slot that each waiting slot names
  assign outstanding_all = 32'(outstanding);

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      target_outstanding[i] = outstanding_all[wait_slot[i]];
    end
  end

  // Update the control flags
  // A new slot waits on itself until its lookup resolves one cycle later.
  // Afterwards the wait bit only falls, in any cycle in which the named slot
  // is not outstanding, so a later reuse of that slot cannot hold it again.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated <= '0;
      outstanding <= '0;
      issued <= '0;
      waiting <= '0;
      head <= '0;
      retiring <= '0;
      got_beat0 <= '0;
      got_beat1 <= '0;
    end else begin
      for (int i = 0; i < SLOTS; i++) begin
        if (alloc_valid & (alloc_slot == 5'(i))) begin
          allocated[i] <= 1'b1;
          outstanding[i] <= 1'b1;
          issued[i] <= 1'b0;
          waiting[i] <= 1'b1;
          head[i] <= alloc_head;
          retiring[i] <= 1'b0;
          got_beat0[i] <= 1'b0;
          got_beat1[i] <= 1'b0;
        end else begin
          if (release_valid & (release_slot == 5'(i))) begin
            allocated[i] <= 1'b0;
          end
          if (return_valid & (return_slot == 5'(i))) begin
            if (return_beat) begin
              got_beat1[i] <= 1'b1;
            end else begin
              got_beat0[i] <= 1'b1;
            end
            if (slot_write[i] | (return_beat ? got_beat0[i] : got_beat1[i])) begin
              outstanding[i] <= 1'b0;
            end
          end
          if (issue[i]) begin
            issued[i] <= 1'b1;
          end
          if (lookup_valid & (lookup_slot == 5'(i))) begin
            waiting[i] <= lookup_wait;
          end else if (~target_outstanding[i]) begin
            waiting[i] <= 1'b0;
          end
          if (promoted[i]) begin
            head[i] <= 1'b1;
          end
          if (grant_valid & grant_own & (grant_slot == 5'(i))) begin
            retiring[i] <= 1'b1;
          end
        end
      end
    end
  end

  // Store the fields of a new slot
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (alloc_valid & (alloc_slot == 5'(i))) begin
        slot_id[i] <= alloc_id;
        slot_write[i] <= alloc_write;
        pred_bank[i] <= alloc_pred_bank;
        pred_slot[i] <= alloc_pred_slot;
        wait_slot[i] <= 5'(i);
      end else if (lookup_valid & (lookup_slot == 5'(i))) begin
        wait_slot[i] <= lookup_wait_slot;
      end
    end
  end

  // Keep the allocation order of every pair of slots
  // Only the pair bit with the lower index is stored, and the new slot is
  // younger than every other slot.
  for (genvar i = 0; i < SLOTS; i++) begin : g_row
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < SLOTS; j++) begin : g_pair
      logic first;

      always_ff @(posedge clk) begin
        if (alloc_valid & (alloc_slot == 5'(i))) begin
          first <= 1'b0;
        end else if (alloc_valid & (alloc_slot == 5'(j))) begin
          first <= 1'b1;
        end
      end

      assign older[i][j] = first;
      assign older[j][i] = ~first;
    end
  end

endmodule
