// 32x46 register file model

module fakeregfile_32x46 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [4:0]  raddr_in,
  output logic [45:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [4:0]  waddr_in,
  input  logic [45:0] wdata_in,
  input  logic [45:0] wmask_in
);

  import rob_macro_fault_pkg::*;

  logic [45:0] mem [32];

  // Force the selected bit when injection is on
  function automatic logic [45:0] observed(input logic [45:0] stored, input logic [4:0] address,
                                             input int unsigned read_number);
    logic [45:0] word;
    word = stored;
    if (fault_on_32x46 && (32'(address) == fault_word) && (fault_bit >= 0) && (fault_bit < 46) &&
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
      reads_32x46[instance_name] = reads_32x46.exists(instance_name) ? reads_32x46[instance_name] + 1 : 1;
      rdata_out <= observed(mem[raddr_in], raddr_in, reads_32x46[instance_name]);
    end else if (clock_check_on) begin
      clock_errors = clock_errors + 1;
      $error("rclk pulsed with ren_in low");
    end
  end

  always @(posedge wclk) begin
    if (wen_in) begin
      writes_32x46[instance_name] = writes_32x46.exists(instance_name) ? writes_32x46[instance_name] + 1 : 1;
    end else if (clock_check_on) begin
      clock_errors = clock_errors + 1;
      $error("wclk pulsed with wen_in low");
    end
  end

endmodule
