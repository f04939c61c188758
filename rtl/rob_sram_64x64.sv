// 64x64 register file wrapper

module rob_sram_64x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        bist_sel,
  input  logic        ren,
  input  logic [5:0]  raddr,
  input  logic        wen,
  input  logic [5:0]  waddr,
  input  logic [63:0] wdata,
  input  logic [63:0] wmask,
  input  logic        bist_ren,
  input  logic [5:0]  bist_raddr,
  input  logic        bist_wen,
  input  logic [5:0]  bist_waddr,
  input  logic [63:0] bist_wdata,
  output logic [63:0] rdata
);

  logic        read_enable;
  logic [5:0]  read_address;
  logic        write_enable;
  logic [5:0]  write_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic        read_clk;
  logic        write_clk;

  // Select the BIST side while it owns the macro
  assign read_enable = bist_sel ? bist_ren : ren;
  assign read_address = bist_sel ? bist_raddr : raddr;
  assign write_enable = bist_sel ? bist_wen : wen;
  assign write_address = bist_sel ? bist_waddr : waddr;
  assign write_data = bist_sel ? bist_wdata : wdata;
  assign write_mask = bist_sel ? '1 : wmask;

  // Gate each port clock with its own enable
  rob_clock_gate u_read_gate (
    .clk(clk),
    .enable(read_enable),
    .test_enable(scan_en),
    .gclk(read_clk)
  );

  rob_clock_gate u_write_gate (
    .clk(clk),
    .enable(write_enable),
    .test_enable(scan_en),
    .gclk(write_clk)
  );

  fakeregfile_64x64 u_macro (
    .rclk(read_clk),
    .ren_in(read_enable),
    .raddr_in(read_address),
    .rdata_out(rdata),
    .wclk(write_clk),
    .wen_in(write_enable),
    .waddr_in(write_address),
    .wdata_in(write_data),
    .wmask_in(write_mask)
  );

endmodule
