// Performance counters

module rob_perf (
  input  logic        clk,
  input  logic        rst_n,

  // port events
  input  logic        req_valid,
  input  logic        req_ready,
  input  logic        rsp_valid,
  input  logic        rsp_last,

  // control from the registers
  input  logic        enable,
  input  logic        clear,
  input  logic [2:0]  load,
  input  logic [31:0] load_value,

  // counts
  output logic [31:0] response_count,
  output logic [31:0] stall_count,
  output logic [31:0] cycle_count
);

  logic response_seen;
  logic stall_seen;

  // register the port events
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_seen <= 1'b0;
      stall_seen    <= 1'b0;
    end else begin
      response_seen <= rsp_valid & rsp_last;
      stall_seen    <= req_valid & ~req_ready;
    end
  end

  // Count up to the top and hold there. A clear or a load wins over a count
  // in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_count <= '0;
    end else if (clear) begin
      response_count <= '0;
    end else if (load[0]) begin
      response_count <= load_value;
    end else if (enable & response_seen & ~&response_count) begin
      response_count <= response_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stall_count <= '0;
    end else if (clear) begin
      stall_count <= '0;
    end else if (load[1]) begin
      stall_count <= load_value;
    end else if (enable & stall_seen & ~&stall_count) begin
      stall_count <= stall_count + 32'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_count <= '0;
    end else if (clear) begin
      cycle_count <= '0;
    end else if (load[2]) begin
      cycle_count <= load_value;
    end else if (enable & ~&cycle_count) begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

endmodule
