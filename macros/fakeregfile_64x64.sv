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
  function automatic logic [63:0] observed(input logic [63:0] stored, input logic [5:0] address,
                                             input int unsigned read_number);
    logic [63:0] word;
    word = stored;
    if (fault_on_64x64 && (32'(address) == fault_word) && (fault_bit >= 0) && (fault_bit < 64) &&
        ((fault_read == 0) || (read_number == fault_read))) begin
      word[fault_bit] = fault_value;
    end
    return word;
  endfunction

  // Write the bits whose mask is set
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Count accesses and check that each clock pulse has its enable
  // The wrapper gates rclk and wclk with ren_in and wen_in, so a pulse with the
  // enable low comes from a faulty gate.
  string instance_name;

  initial instance_name = $sformatf("%m");

  // Read the old word on a same-edge write, and count the read
  always @(posedge rclk) begin
    if (ren_in) begin
      reads_64x64[instance_name] = reads_64x64.exists(instance_name) ? reads_64x64[instance_name] + 1 : 1;
      rdata_out <= observed(mem[raddr_in], raddr_in, reads_64x64[instance_name]);
    end else if (clock_check_on) begin
      clock_errors = clock_errors + 1;
      $error("rclk pulsed with ren_in low");
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      writes_64x64[instance_name] = writes_64x64.exists(instance_name) ? writes_64x64[instance_name] + 1 : 1;
    end else if (clock_check_on) begin
      clock_errors = clock_errors + 1;
      $error("wclk pulsed with wen_in low");
    end
  end

endmodule
