// Register port reset widths
`timescale 1ps/1ps

module cfg_reset_tb;
  logic        cfg_clk = 0;
  logic        clk = 0;
  logic        cfg_rst_pin = 0;
  logic        rst_n = 0;
  logic        cfg_req = 0;
  logic        cfg_write = 0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic        cfg_error;
  logic [31:0] cfg_rdata;
  logic        access_valid;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        port_rst_n;

  int          phase_ps;
  int          reset_at;
  int          start_gap;
  int          reset_length;
  logic [31:0] registers [16];
  int          writes [16];
  int          reads [16];
  int          failures = 0;

`ifdef LATE_RESET
  localparam bit EARLY = 1'b0;
`else
  localparam bit EARLY = 1'b1;
`endif

  rob_reset_sync #(
    .ASSERT_EARLY (EARLY)
  ) u_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_pin),
    .test_mode (1'b0),
    .rst_n     (port_rst_n)
  );

  rob_cfg_port u_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (port_rst_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_error    (cfg_error),
    .cfg_rdata    (cfg_rdata),
    .clk          (clk),
    .rst_n        (rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_addr[15:6] != '0 ? '0 : registers[access_addr[5:2]]),
    .access_error (access_addr[15:6] != '0)
  );

  // model the registers in the core
  always @(posedge clk) begin
    if (access_valid) begin
      if (access_write) begin
        registers[access_addr[5:2]] <= access_wdata;
        writes[access_addr[5:2]]++;
      end else begin
        reads[access_addr[5:2]]++;
      end
    end
  end

  // drive the clocks, clk at a chosen phase
  initial begin
    if (!$value$plusargs("phase=%d", phase_ps)) phase_ps = 300;
    #(phase_ps);
    forever #555.5 clk = ~clk;
  end

  initial begin
    forever #2500 cfg_clk = ~cfg_clk;
  end

  task automatic next_edge();
    @(posedge cfg_clk);
    #100;
  endtask

  task automatic check(bit condition, string text);
    if (!condition) begin
      failures++;
      $error("RESET WIDTH FAIL %s (length %0d, point %0d, gap %0d, phase %0d ps)",
             text, reset_length, reset_at, start_gap, phase_ps);
    end
  endtask

  // Make one access and wait for its acknowledge, sampling it at every edge
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output bit acked, output logic [31:0] read_data, output logic error);
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    acked = 0;
    for (int cycle = 0; cycle < 40 && !acked; cycle++) begin
      @(posedge cfg_clk);
      if (cfg_ack) begin
        acked = 1;
        read_data = cfg_rdata;
        error = cfg_error;
      end
      #100;
    end
    cfg_req = 0;
    next_edge();
  endtask

  initial begin
    bit          acked;
    logic [31:0] data;
    logic        error;

    if (!$value$plusargs("point=%d", reset_at)) reset_at = 2;
    if (!$value$plusargs("gap=%d", start_gap)) start_gap = 0;
    if (!$value$plusargs("length=%d", reset_length)) reset_length = 1;
    for (int index = 0; index < 16; index++) begin
      registers[index] = 32'h1000_0000 + index;
      writes[index] = 0;
      reads[index] = 0;
    end

    // leave both resets
    repeat (3) next_edge();
    cfg_rst_pin = 1;
    rst_n = 1;
    repeat (12) next_edge();

    // start a read of register 1 and reset the port at the chosen edge of it
    cfg_req = 1;
    cfg_write = 0;
    cfg_addr = 16'h0004;
    for (int cycle = 0; cycle < reset_at; cycle++) begin
      next_edge();
      if (cfg_ack) begin
        cfg_req = 0;
      end
    end
    cfg_rst_pin = 0;
    cfg_req = 0;
    repeat (reset_length) next_edge();
    cfg_rst_pin = 1;
    repeat (start_gap) next_edge();

    // write register 2 in the first cycle after the reset, then read it back
    access(1, 16'h0008, 32'h0000_BBBB, acked, data, error);
    check(acked, "the write after the reset was not acknowledged");
    check(!error, "the write after the reset gave cfg_error");
    repeat (2) next_edge();
    access(0, 16'h0008, '0, acked, data, error);
    check(acked, "the read back was not acknowledged");
    check(data === 32'h0000_BBBB, $sformatf("the read back gave %h", data));
    check(writes[2] == 1, $sformatf("register 2 was written %0d times", writes[2]));

    // an unmapped address must give cfg_error and no data
    repeat (2) next_edge();
    access(0, 16'h0040, '0, acked, data, error);
    check(acked && error === 1'b1 && data === '0, "the unmapped read did not end with cfg_error and zero data");

    $display("RESET WIDTH %s length %0d point %0d gap %0d phase %0d: register 1 read %0d times, register 2 written %0d times",
             failures ? "FAIL" : "PASS", reset_length, reset_at, start_gap, phase_ps, reads[1], writes[2]);
    $finish;
  end
endmodule
