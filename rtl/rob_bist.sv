// Bank memory BIST controller

module rob_bist (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         start,
  input  logic         idle,
  output logic         sel,
  output logic         data_ren,
  output logic [5:0]   data_raddr,
  output logic         data_wen,
  output logic [5:0]   data_waddr,
  output logic [63:0]  data_wdata,
  output logic         header_ren,
  output logic [4:0]   header_raddr,
  output logic         header_wen,
  output logic [4:0]   header_waddr,
  output logic [45:0]  header_wdata,
  input  logic [255:0] data_captured,
  input  logic [45:0]  header_captured,
  output logic         run,
  output logic         go,
  output logic         done,
  output logic         wait_drain
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_RUN,
    STATE_DRAIN
  } bist_state_t;

  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  bist_state_t state;
  logic [2:0]  element;
  logic [5:0]  address;
  logic        write_phase;

  logic        has_read;
  logic        has_write;
  logic        descending;
  logic        read_op;
  logic        write_op;
  logic        read_expect;
  logic        write_value;
  logic        header_active;
  logic        address_done;
  logic        last_address;
  logic        last_op;
  logic [2:0]  next_element;
  logic        running;

  logic        issued_expect;
  logic [1:0]  data_check;
  logic [1:0]  header_check;
  logic [1:0]  expect_pipe;
  logic [3:0]  data_fail;
  logic        header_fail;
  logic        pipe_empty;

  // Decode the March C- element
  // Element 0 only writes and element 5 only reads. Elements 3 to 5 walk down.
  assign has_read = (element != 3'd0);
  assign has_write = (element != LAST_ELEMENT);
  assign descending = (element >= 3'd3);
  assign read_expect = (element == 3'd2) || (element == 3'd4);
  assign write_value = (element == 3'd1) || (element == 3'd3);

  // Pick this cycle's operation
  assign read_op = has_read && !write_phase;
  assign write_op = has_write && (write_phase || !has_read);
  assign address_done = !(has_read && has_write && !write_phase);
  assign last_address = descending ? (address == 6'd0) : (address == 6'd63);
  assign last_op = address_done && last_address && (element == LAST_ELEMENT);
  assign next_element = element + 3'd1;

  // Walk the header in the first half of every element
  // Its 32 words pair with data words 0..31 going up and 63..32 going down.
  assign header_active = (address[5] == descending);

  assign running = (state == STATE_RUN);

  // Sequence the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      element <= 3'd0;
      address <= 6'd0;
      write_phase <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (idle) begin
            state <= STATE_RUN;
            element <= 3'd0;
            address <= 6'd0;
            write_phase <= 1'b0;
          end
        end
        STATE_RUN: begin
          write_phase <= !address_done;
          if (last_op) begin
            state <= STATE_DRAIN;
          end else if (address_done && last_address) begin
            element <= next_element;
            address <= (next_element >= 3'd3) ? 6'd63 : 6'd0;
          end else if (address_done) begin
            address <= descending ? (address - 6'd1) : (address + 6'd1);
          end
        end
        default: begin
          if (pipe_empty) begin
            state <= STATE_IDLE;
          end
        end
      endcase
    end
  end

  // Register the macro operation
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_ren <= 1'b0;
      data_wen <= 1'b0;
      data_raddr <= 6'd0;
      data_waddr <= 6'd0;
      data_wdata <= 64'd0;
      header_ren <= 1'b0;
      header_wen <= 1'b0;
      header_raddr <= 5'd0;
      header_waddr <= 5'd0;
      header_wdata <= 46'd0;
      issued_expect <= 1'b0;
    end else begin
      data_ren <= running && read_op;
      data_wen <= running && write_op;
      header_ren <= running && read_op && header_active;
      header_wen <= running && write_op && header_active;
      if (running) begin
        data_raddr <= address;
        data_waddr <= address;
        data_wdata <= {64{write_value}};
        header_raddr <= address[4:0];
        header_waddr <= address[4:0];
        header_wdata <= {46{write_value}};
        issued_expect <= read_expect;
      end
    end
  end

  // Track reads to their capture flops
  // The bank captures read data two edges after the enable flop loads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_check <= 2'b00;
      header_check <= 2'b00;
      expect_pipe <= 2'b00;
    end else begin
      data_check <= {data_check[0], data_ren};
      header_check <= {header_check[0], header_ren};
      expect_pipe <= {expect_pipe[0], issued_expect};
    end
  end

  // Compare each macro's captured word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_fail <= 4'd0;
      header_fail <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        data_fail[k] <= data_check[1] && (|(data_captured[64*k +: 64] ^ {64{expect_pipe[1]}}));
      end
      header_fail <= header_check[1] && (|(header_captured ^ {46{expect_pipe[1]}}));
    end
  end

  assign pipe_empty = !data_ren && !data_check[0] && !data_check[1];

  // Report run, go, done and wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sel <= 1'b0;
      run <= 1'b0;
      go <= 1'b0;
      done <= 1'b0;
      wait_drain <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (start) begin
            wait_drain <= 1'b1;
            go <= 1'b0;
            done <= 1'b0;
          end
        end
        STATE_WAIT: begin
          if (idle) begin
            wait_drain <= 1'b0;
            run <= 1'b1;
            go <= 1'b1;
            sel <= 1'b1;
          end
        end
        STATE_RUN: begin
          if ((|data_fail) || header_fail) begin
            go <= 1'b0;
          end
        end
        default: begin
          if ((|data_fail) || header_fail) begin
            go <= 1'b0;
          end
          if (pipe_empty) begin
            run <= 1'b0;
            done <= 1'b1;
            sel <= 1'b0;
          end
        end
      endcase
    end
  end

endmodule
