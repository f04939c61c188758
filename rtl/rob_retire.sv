// Retirement offer, macro reads and response

module rob_retire #(
  parameter int SLOTS = 32
) (
  input  logic                         clk,
  input  logic                         rst_n,

  // grant broadcast from the top
  input  logic                         grant_valid,
  input  logic [2:0]                   grant_bank,
  input  logic [4:0]                   grant_slot,
  input  logic                         grant_own,

  // grant register, shared with the slot state
  output logic                         granted_valid,
  output logic [2:0]                   granted_bank,
  output logic [4:0]                   granted_slot,
  output logic                         granted_own,

  input  logic [SLOTS-1:0]             allocated,
  input  logic [SLOTS-1:0]             outstanding,
  input  logic [SLOTS-1:0]             head,
  input  logic [SLOTS-1:0]             promoted,
  input  logic [SLOTS-1:0]             retiring,
  input  logic [SLOTS-1:0][5:0]        slot_id,
  input  logic [SLOTS-1:0]             slot_write,
  input  logic [SLOTS-1:0][SLOTS-1:0]  older,

  // retirement offer
  output logic                         ret_valid,
  output logic [4:0]                   ret_slot,
  output logic [5:0]                   ret_id,
  output logic                         ret_write,

  // macro read ports
  output logic                         data_ren,
  output logic [5:0]                   data_raddr,
  output logic                         header_ren,
  output logic [4:0]                   header_raddr,

  // slot freed at its last read edge
  output logic                         release_valid,
  output logic [4:0]                   release_slot,

  // BIST side of the read ports
  input  logic                         bist_sel,
  input  logic                         bist_data_ren,
  input  logic                         bist_header_ren,

  // macro outputs
  input  logic [255:0]                 data_rdata,
  input  logic [45:0]                  header_rdata,

  // capture flops
  output logic [255:0]                 rsp_data,
  output logic [45:0]                  header_captured,

  output logic                         rsp_valid,
  output logic [5:0]                   rsp_id,
  output logic [11:0]                  rsp_source,
  output logic [2:0]                   rsp_code,
  output logic                         rsp_write,
  output logic                         rsp_last
);

  logic [SLOTS-1:0] granted_now;
  logic [SLOTS-1:0] fresh;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] oldest;
  logic             older_seen;
  logic             any_fresh;
  logic [4:0]       fresh_slot;
  logic [5:0]       fresh_id;
  logic             fresh_write;
  logic [4:0]       oldest_slot;
  logic [5:0]       oldest_id;
  logic             oldest_write;

  logic             start;
  logic             start_write;
  logic             second_beat;
  logic [4:0]       read_slot;

  logic             data_edge;
  logic             header_edge;
  logic             first_edge;
  logic             second_edge;
  logic             completion_edge;

  // Register the grant broadcast
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      granted_valid <= 1'b0;
      granted_own <= 1'b0;
    end else begin
      granted_valid <= grant_valid;
      granted_own <= grant_valid & grant_own;
    end
  end

  always_ff @(posedge clk) begin
    granted_bank <= grant_bank;
    granted_slot <= grant_slot;
  end

  // Find the slots that may retire
  // A slot promoted by this cycle's grant goes first, so that the next line of
  // the ID is offered two cycles after its predecessor's grant. The slot just
  // granted is masked here because its retiring flag is set only at the next edge.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      granted_now[i] = granted_own & (granted_slot == 5'(i));
    end
  end

  assign fresh = promoted & ~outstanding;
  assign ready = allocated & head & ~outstanding & ~retiring & ~granted_now;

  // Pick the oldest ready head
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      older_seen = 1'b0;
      for (int j = 0; j < SLOTS; j++) begin
        older_seen = older_seen | (ready[j] & older[j][i]);
      end
      oldest[i] = ready[i] & ~older_seen;
    end
  end

  // Select the fields of both candidates
  // Both selections run side by side and the promoted slot wins at the end,
  // to keep the grant compare off the long select path.
  always_comb begin
    fresh_slot = '0;
    fresh_id = '0;
    fresh_write = 1'b0;
    oldest_slot = '0;
    oldest_id = '0;
    oldest_write = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      fresh_slot = fresh_slot | ({5{fresh[i]}} & 5'(i));
      fresh_id = fresh_id | ({6{fresh[i]}} & slot_id[i]);
      fresh_write = fresh_write | (fresh[i] & slot_write[i]);
      oldest_slot = oldest_slot | ({5{oldest[i]}} & 5'(i));
      oldest_id = oldest_id | ({6{oldest[i]}} & slot_id[i]);
      oldest_write = oldest_write | (oldest[i] & slot_write[i]);
    end
  end

  assign any_fresh = |fresh;

  // Register the offer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
      ret_slot <= 5'd0;
      ret_id <= 6'd0;
      ret_write <= 1'b0;
    end else begin
      ret_valid <= any_fresh | (|ready);
      ret_slot <= any_fresh ? fresh_slot : oldest_slot;
      ret_id <= any_fresh ? fresh_id : oldest_id;
      ret_write <= any_fresh ? fresh_write : oldest_write;
    end
  end

  // Start the macro reads of a granted slot
  // Beat 0 and the header are read first, beat 1 one cycle later. A write
  // completion reads only the header.
  assign start = granted_own;

  always_comb begin
    start_write = 1'b0;
    for (int i = 0; i < SLOTS; i++) begin
      start_write = start_write | ((granted_slot == 5'(i)) & slot_write[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ren <= 1'b0;
      header_ren <= 1'b0;
      second_beat <= 1'b0;
    end else begin
      data_ren <= (start & ~start_write) | second_beat;
      header_ren <= start;
      second_beat <= start & ~start_write;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      read_slot <= granted_slot;
      header_raddr <= granted_slot;
      data_raddr <= {granted_slot, 1'b0};
    end else begin
      data_raddr <= {read_slot, 1'b1};
    end
  end

  // Free the slot at the edge of its last read
  assign release_valid = (header_ren & ~data_ren) | (data_ren & data_raddr[0]);
  assign release_slot = read_slot;

  // Follow each read edge to the capture flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_edge <= 1'b0;
      header_edge <= 1'b0;
      first_edge <= 1'b0;
      second_edge <= 1'b0;
      completion_edge <= 1'b0;
    end else begin
      data_edge <= bist_sel ? bist_data_ren : data_ren;
      header_edge <= bist_sel ? bist_header_ren : header_ren;
      first_edge <= ~bist_sel & header_ren;
      second_edge <= ~bist_sel & data_ren & data_raddr[0];
      completion_edge <= ~bist_sel & header_ren & ~data_ren;
    end
  end

  // Capture the macro outputs
  // The data flops are cleared for a write completion, whose response carries
  // no data.
  always_ff @(posedge clk) begin
    if (data_edge) begin
      rsp_data <= data_rdata;
    end else if (completion_edge) begin
      rsp_data <= '0;
    end
    if (header_edge) begin
      header_captured <= header_rdata;
    end
  end

  // Drive the response beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_last <= 1'b0;
    end else begin
      rsp_valid <= first_edge | second_edge;
      rsp_last <= completion_edge | second_edge;
    end
  end

  always_ff @(posedge clk) begin
    if (first_edge) begin
      rsp_source <= header_rdata[18:7];
      rsp_code <= header_rdata[21:19];
    end else if (second_edge) begin
      rsp_source <= header_captured[33:22];
      rsp_code <= header_captured[36:34];
    end
  end

  assign rsp_id = header_captured[5:0];
  assign rsp_write = header_captured[6];

endmodule
