// Request steering

module rob_req_steer (
  input  logic            clk,
  input  logic            rst_n,

  // request port
  input  logic            req_valid,
  input  logic            req_write,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [39:0]     req_addr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [5:0]      req_id,
  output logic            req_ready,

  // slot tokens from the banks
  input  logic [7:0]      tok_valid,
  input  logic [7:0][4:0] tok_slot,

  // BIST hold per bank
  input  logic [7:0]      bist_start,
  input  logic [7:0]      bist_active,

  // tail table
  output logic [5:0]      lookup_id,
  output logic            tail_write,
  output logic [5:0]      tail_id,
  output logic [2:0]      tail_bank,
  output logic [4:0]      tail_slot,
  input  logic            pred_valid,
  input  logic [2:0]      pred_bank,
  input  logic [4:0]      pred_slot,

  // allocation to the banks
  output logic [7:0]      alloc_valid,
  output logic [4:0]      alloc_slot,
  output logic [33:0]     alloc_line,
  output logic [5:0]      alloc_id,
  output logic            alloc_write,
  output logic            alloc_pred_valid,
  output logic [2:0]      alloc_pred_bank,
  output logic [4:0]      alloc_pred_slot,
  output logic [7:0]      alloc_bist_start
);

  // head and spare registers
  logic        head_valid;
  logic        head_write;
  logic [39:6] head_line;
  logic [5:0]  head_id;
  logic [2:0]  head_bank;
  logic        spare_valid;
  logic        spare_write;
  logic [39:6] spare_line;
  logic [5:0]  spare_id;
  logic        spare_valid_next;
  logic        push;
  logic [7:0]  take_bank;
  logic        take;

  // token FIFOs
  logic [7:0][3:0][4:0] token_entry;
  logic [7:0][1:0]      token_read;
  logic [7:0][1:0]      token_write;
  logic [7:0][2:0]      token_count;
  logic [7:0]           token_ready;
  logic [7:0]           token_ready_kept;
  logic [7:0]           token_ready_popped;
  logic [7:0][4:0]      token_head;
  logic [7:0]           token_pop;

  // BIST hold
  logic [7:0] bist_hold;
  logic [7:0] bist_seen;
  logic [7:0] bank_open;

  // fold the line address to a bank
  always_comb begin
    head_bank = '0;
    for (int bit_index = 6; bit_index < 40; bit_index++) begin
      head_bank[(bit_index - 6) % 3] = head_bank[(bit_index - 6) % 3] ^ head_line[bit_index];
    end
  end

  // steer when the bank has a token and is not held for BIST
  assign bank_open = token_ready & ~bist_hold & ~bist_start;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      take_bank[b] = head_valid & (head_bank == 3'(b)) & bank_open[b];
    end
  end

  assign take = |take_bank;

  // track the head, the spare and ready
  assign push             = req_ready & req_valid;
  assign spare_valid_next = spare_valid ? ~take : (head_valid & ~take & push);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
      req_ready   <= 1'b0;
    end else begin
      if (take) begin
        head_valid <= spare_valid | push;
      end else if (~head_valid) begin
        head_valid <= push;
      end
      spare_valid <= spare_valid_next;
      req_ready   <= ~spare_valid_next;
    end
  end

  // Load the spare from the port whenever it is empty, valid or not, so that
  // its enable does not wait for the steering decision.
  always_ff @(posedge clk) begin
    if (take & spare_valid) begin
      head_write <= spare_write;
      head_line  <= spare_line;
      head_id    <= spare_id;
    end else if (take | ~head_valid) begin
      head_write <= req_write;
      head_line  <= req_addr[39:6];
      head_id    <= req_id;
    end
    if (~spare_valid) begin
      spare_write <= req_write;
      spare_line  <= req_addr[39:6];
      spare_id    <= req_id;
    end
  end

  // pop the steered bank's token
  assign token_pop = take_bank;

  // Choose the next token flag by the pop last, because the pop is late.
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      token_head[b]         = token_entry[b][token_read[b]];
      token_ready_kept[b]   = (token_count[b] != 3'd0) | tok_valid[b];
      token_ready_popped[b] = (token_count[b] > 3'd1) | tok_valid[b];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      token_read  <= '0;
      token_write <= '0;
      token_count <= '0;
      token_ready <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (tok_valid[b]) begin
          token_write[b] <= token_write[b] + 2'd1;
        end
        if (token_pop[b]) begin
          token_read[b] <= token_read[b] + 2'd1;
        end
        token_count[b] <= token_count[b] + 3'(tok_valid[b]) - 3'(token_pop[b]);
        token_ready[b] <= token_pop[b] ? token_ready_popped[b] : token_ready_kept[b];
      end
    end
  end

  // push the banks' tokens
  always_ff @(posedge clk) begin
    for (int b = 0; b < 8; b++) begin
      if (tok_valid[b]) begin
        token_entry[b][token_write[b]] <= tok_slot[b];
      end
    end
  end

  // hold a bank from its BIST start until its wait or run has risen and fallen
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_hold <= '0;
      bist_seen <= '0;
    end else begin
      for (int b = 0; b < 8; b++) begin
        if (bist_start[b]) begin
          bist_hold[b] <= 1'b1;
          bist_seen[b] <= 1'b0;
        end else if (bist_hold[b] & bist_active[b]) begin
          bist_seen[b] <= 1'b1;
        end else if (bist_hold[b] & bist_seen[b]) begin
          bist_hold[b] <= 1'b0;
          bist_seen[b] <= 1'b0;
        end
      end
    end
  end

  // look up the tail of the steered ID
  assign lookup_id = head_id;

  // register the allocation and the new tail
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_valid      <= '0;
      alloc_bist_start <= '0;
      tail_write       <= 1'b0;
    end else begin
      alloc_valid      <= token_pop;
      alloc_bist_start <= bist_start;
      tail_write       <= take;
    end
  end

  assign tail_id   = alloc_id;
  assign tail_slot = alloc_slot;

  always_ff @(posedge clk) begin
    tail_bank        <= head_bank;
    alloc_slot       <= token_head[head_bank];
    alloc_line       <= head_line;
    alloc_id         <= head_id;
    alloc_write      <= head_write;
    alloc_pred_valid <= pred_valid;
    alloc_pred_bank  <= pred_bank;
    alloc_pred_slot  <= pred_slot;
  end

endmodule
