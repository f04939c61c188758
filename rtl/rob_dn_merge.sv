// Downstream merge

module rob_dn_merge (
  input  logic             clk,
  input  logic             rst_n,

  // downstream requests of the banks
  input  logic [7:0]       bank_valid,
  input  logic [7:0][33:0] bank_addr,
  input  logic [7:0][4:0]  bank_slot,
  input  logic [7:0]       bank_write,
  output logic [7:0]       bank_ready,

  // downstream port
  output logic             dn_valid,
  output logic [33:0]      dn_addr,
  output logic [7:0]       dn_tag,
  output logic             dn_write,
  input  logic             dn_ready
);

  // size an entry as write, tag and line
  localparam int ENTRY = 43;

  logic [7:0][1:0][ENTRY-1:0] buffer_entry;
  logic [7:0]                 buffer_read;
  logic [7:0]                 buffer_write;
  logic [7:0][1:0]            buffer_count;
  logic [7:0][ENTRY-1:0]      buffer_head;
  logic [7:0]                 buffer_push;
  logic [7:0]                 buffer_pop;
  logic [7:0][1:0]            buffer_count_next;

  logic [7:0]                 request;
  logic [7:0]                 request_high;
  logic [7:0]                 candidate;
  logic [7:0]                 pick;
  logic [7:0]                 priority_above;
  logic [7:0]                 pick_above;
  logic                       merge_take;
  logic [ENTRY-1:0]           merged;

  logic                       skid_valid;
  logic [ENTRY-1:0]           skid_entry;
  logic                       port_load;

  // buffer two requests per bank
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      buffer_head[b]       = buffer_entry[b][buffer_read[b]];
      buffer_push[b]       = bank_valid[b] & bank_ready[b];
      buffer_pop[b]        = pick[b] & merge_take;
      buffer_count_next[b] = buffer_count[b] + 2'(buffer_push[b]) - 2'(buffer_pop[b]);
    end
  end

  // advance the pointers and the ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_read  <= '0;
      buffer_write <= '0;
      buffer_count <= '0;
      bank_ready   <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (buffer_push[b]) begin
          buffer_write[b] <= ~buffer_write[b];
        end
        if (buffer_pop[b]) begin
          buffer_read[b] <= ~buffer_read[b];
        end
        buffer_count[b] <= buffer_count_next[b];
        bank_ready[b]   <= buffer_count_next[b] != 2'd2;
      end
    end
  end

  // write the pushed request
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (buffer_push[b]) begin
        buffer_entry[b][buffer_write[b]] <= {bank_write[b], 3'(b), bank_slot[b], bank_addr[b]};
      end
    end
  end

  // pick a bank round robin
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      request[b] = buffer_count[b] != 2'd0;
    end
  end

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

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      pick_above[b] = |(pick & ((8'd1 << b) - 8'd1));
    end
  end

  assign merge_take = (request != '0) & ~skid_valid;

  // select the picked entry
  always_comb begin
    merged = '0;
    for (int b = 0; b < 8; b++) begin
      merged = merged | ({ENTRY{pick[b]}} & buffer_head[b]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_above <= '1;
    end else if (merge_take) begin
      priority_above <= pick_above;
    end
  end

  // The port's ready enables the port register directly, because a transfer
  // must be known in its own cycle. The skid holds the merge output meanwhile.
  assign port_load = ~dn_valid | dn_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dn_valid   <= 1'b0;
      skid_valid <= 1'b0;
    end else if (port_load) begin
      dn_valid   <= skid_valid | merge_take;
      skid_valid <= 1'b0;
    end else if (merge_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_load) begin
      {dn_write, dn_tag, dn_addr} <= skid_valid ? skid_entry : merged;
    end
    if (~skid_valid) begin
      skid_entry <= merged;
    end
  end

endmodule
