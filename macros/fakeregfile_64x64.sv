// 64x64 register file model

module fakeregfile_64x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [5:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  import rob_macro_fault_pkg::*;

  logic [63:0] mem [64];

  // Force the selected bit when injection is on
  function automatic logic [63:0] observed(input logic [63:0] stored, input logic [5:0] address);
    logic [63:0] word;
    word = stored;
    if (fault_on_64x64 && (32'(address) == fault_word) && (fault_bit >= 0) && (fault_bit < 64)) begin
      word[fault_bit] = fault_value;
    end
    return word;
  endfunction

  // Read the old word on a same-edge write
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= observed(mem[raddr_in], raddr_in);
    end
  end

  // Write the bits whose mask is set
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

endmodule
