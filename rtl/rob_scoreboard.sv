// Line address scoreboard

module rob_scoreboard #(
  parameter int SLOTS = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // allocation stage
  input  logic                         alloc_valid,
  input  logic [4:0]                   alloc_slot,
  input  logic [33:0]                  alloc_line,

  input  logic [SLOTS-1:0]             outstanding,
  input  logic [SLOTS-1:0][SLOTS-1:0]  older,

  output logic [SLOTS-1:0][33:0]       slot_line,

  // lookup stage result, written into the slot state at the next edge
  output logic                         lookup_valid,
  output logic [4:0]                   lookup_slot,
  output logic                         lookup_wait,
  output logic [4:0]                   lookup_wait_slot
);

  logic [SLOTS-1:0] same_line;
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] candidate;
  logic [SLOTS-1:0] youngest;
  logic             younger_seen;

  // Compare the new line with every outstanding slot
  // The entries written at the previous edges are already in the array,
  // so the earlier allocations of the pipeline need no separate bypass.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      same_line[i] = outstanding[i] & (slot_line[i] == alloc_line);
    end
  end

  // Write the line of the new slot
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (alloc_valid & (alloc_slot == 5'(i))) begin
        slot_line[i] <= alloc_line;
      end
    end
  end

  // Register the match vector
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= alloc_valid;
    end
  end

  always_ff @(posedge clk) begin
    lookup_slot <= alloc_slot;
    match <= same_line;
  end

  // Pick the youngest match still outstanding
  assign candidate = match & outstanding;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      younger_seen = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        younger_seen = younger_seen | (candidate[j] & older[i][j]);
      end
      youngest[i] = candidate[i] & ~younger_seen;
    end
  end

  assign lookup_wait = |candidate;

  always_comb begin
    lookup_wait_slot = '0;
    for (int i = 0; i < SLOTS; i++) begin
      lookup_wait_slot = lookup_wait_slot | ({5{youngest[i]}} & 5'(i));
    end
  end

endmodule
