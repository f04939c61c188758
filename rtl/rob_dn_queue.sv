// Downstream issue

module rob_dn_queue #(
  parameter int SLOTS = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,

  input  logic [SLOTS-1:0]             allocated,
  input  logic [SLOTS-1:0]             issued,
  input  logic [SLOTS-1:0]             waiting,
  input  logic [SLOTS-1:0][SLOTS-1:0]  older,
  input  logic [SLOTS-1:0][33:0]       slot_line,
  input  logic [SLOTS-1:0]             slot_write,

  // slot taken into the issue register, one-hot
  output logic [SLOTS-1:0]             issue,

  output logic                         dn_valid,
  output logic [33:0]                  dn_addr,
  output logic [4:0]                   dn_slot,
  output logic                         dn_write,
  input  logic                         dn_ready
);

  logic [SLOTS-1:0] eligible;
  logic [SLOTS-1:0] oldest;
  logic             older_seen;
  logic             load;
  logic [33:0]      pick_line;
  logic [4:0]       pick_slot;
  logic             pick_write;

  // Pick the oldest slot that may issue
  assign eligible = allocated & ~issued & ~waiting;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      older_seen = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        older_seen = older_seen | (eligible[j] & older[j][i]);
      end
      oldest[i] = eligible[i] & ~older_seen;
    end
  end

  // Select its line, number and kind
  always_comb begin
    pick_line = '0;
    pick_slot = '0;
    pick_write = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      pick_line = pick_line | ({34{oldest[i]}} & slot_line[i]);
      pick_slot = pick_slot | ({5{oldest[i]}} & 5'(i));
      pick_write = pick_write | (oldest[i] & slot_write[i]);
    end
  end

  // Load the issue register when it is empty or being taken
  // dn_ready comes from a top register and guarantees room in that cycle.
  assign load = ~dn_valid | dn_ready;
  assign issue = oldest & {SLOTS{load}};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid <= 1'b0;
      dn_slot <= 5'd0;
      dn_write <= 1'b0;
    end else if (load) begin
      dn_valid <= |eligible;
      dn_slot <= pick_slot;
      dn_write <= pick_write;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      dn_addr <= pick_line;
    end
  end

endmodule
