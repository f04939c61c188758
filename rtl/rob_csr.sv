// Control and status registers

module rob_csr (
  input  logic        clk,
  input  logic        rst_n,

  // register access
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic [31:0] access_rdata,
  output logic        access_error,

  // bank status
  input  logic [7:0]  rtn_stale,
  input  logic [7:0]  bist_run,
  input  logic [7:0]  bist_go,
  input  logic [7:0]  bist_done,
  input  logic [7:0]  bist_wait,

  // BIST sequencer
  input  logic        bist_busy,
  output logic        bist_start,
  output logic [7:0]  bist_mask,
  output logic        bist_serial,

  // performance counters
  input  logic [31:0] response_count,
  input  logic [31:0] stall_count,
  input  logic [31:0] cycle_count,
  output logic        perf_enable,
  output logic        perf_clear,
  output logic [2:0]  perf_load
);

  localparam logic [31:0] ID_VALUE = 32'h524F_4204;

  logic [31:0] scratch;
  logic [7:0]  stale;
  logic        select_id;
  logic        select_scratch;
  logic        select_status;
  logic        select_bist_ctrl;
  logic        select_bist_status;
  logic        select_perf_ctrl;
  logic        select_response_count;
  logic        select_stall_count;
  logic        select_cycle_count;
  logic        write_enable;

  // decode the word address
  assign select_id          = access_addr == 16'h0000;
  assign select_scratch     = access_addr == 16'h0004;
  assign select_status      = access_addr == 16'h0008;
  assign select_bist_ctrl   = access_addr == 16'h000C;
  assign select_bist_status = access_addr == 16'h0010;
  assign select_perf_ctrl      = access_addr == 16'h0014;
  assign select_response_count = access_addr == 16'h0018;
  assign select_stall_count    = access_addr == 16'h001C;
  assign select_cycle_count    = access_addr == 16'h0020;

  assign access_error = ~(select_id | select_scratch | select_status | select_bist_ctrl | select_bist_status
                          | select_perf_ctrl | select_response_count | select_stall_count | select_cycle_count);
  assign write_enable = access_valid & access_write;

  // select the read data
  always_comb begin
    access_rdata = '0;
    if (select_id) begin
      access_rdata = ID_VALUE;
    end
    if (select_scratch) begin
      access_rdata = scratch;
    end
    if (select_status) begin
      access_rdata = {24'd0, stale};
    end
    if (select_bist_ctrl) begin
      access_rdata = {bist_busy, 14'd0, 1'b0, 7'd0, bist_serial, bist_mask};
    end
    if (select_bist_status) begin
      access_rdata = {bist_wait, bist_done, bist_go, bist_run};
    end
    if (select_perf_ctrl) begin
      access_rdata = {31'd0, perf_enable};
    end
    if (select_response_count) begin
      access_rdata = response_count;
    end
    if (select_stall_count) begin
      access_rdata = stall_count;
    end
    if (select_cycle_count) begin
      access_rdata = cycle_count;
    end
  end

  // write the scratch register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch <= '0;
    end else if (write_enable & select_scratch) begin
      scratch <= access_wdata;
    end
  end

  // collect stale returns, new pulses first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale <= '0;
    end else if (write_enable & select_status) begin
      stale <= (stale & ~access_wdata[7:0]) | rtn_stale;
    end else begin
      stale <= stale | rtn_stale;
    end
  end

  // write the BIST control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_mask   <= '0;
      bist_serial <= 1'b0;
      bist_start  <= 1'b0;
    end else begin
      bist_start <= write_enable & select_bist_ctrl & access_wdata[16];
      if (write_enable & select_bist_ctrl) begin
        bist_mask   <= access_wdata[7:0];
        bist_serial <= access_wdata[8];
      end
    end
  end

  // write the counter control, clear and loads
  assign perf_clear = write_enable & select_perf_ctrl & access_wdata[1];
  assign perf_load  = {write_enable & select_cycle_count,
                       write_enable & select_stall_count,
                       write_enable & select_response_count};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perf_enable <= 1'b0;
    end else if (write_enable & select_perf_ctrl) begin
      perf_enable <= access_wdata[0];
    end
  end

endmodule
