// Return distribution

module rob_rtn_dist (
  input  logic         clk,
  input  logic         rst_n,

  // return port
  input  logic         rtn_valid,
  input  logic         rtn_beat,
  input  logic         rtn_write,
  input  logic [7:0]   rtn_tag,
  input  logic [255:0] rtn_data,
  input  logic [11:0]  rtn_source,
  input  logic [2:0]   rtn_code,

  // fan-out to the banks
  output logic [7:0]   bank_valid,
  output logic [4:0]   bank_slot,
  output logic         bank_beat,
  output logic         bank_write,
  output logic [255:0] bank_data,
  output logic [11:0]  bank_source,
  output logic [2:0]   bank_code
);

  logic       port_valid;
  logic [2:0] port_bank;

  // register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= rtn_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_bank   <= rtn_tag[7:5];
    bank_slot   <= rtn_tag[4:0];
    bank_beat   <= rtn_beat;
    bank_write  <= rtn_write;
    bank_data   <= rtn_data;
    bank_source <= rtn_source;
    bank_code   <= rtn_code;
  end

  // decode the bank from the tag
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_valid[b] = port_valid & (port_bank == 3'(b));
    end
  end

endmodule
