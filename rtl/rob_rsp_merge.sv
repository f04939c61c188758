// Response merge

module rob_rsp_merge (
  input  logic              clk,
  input  logic              rst_n,

  // response buses of the banks
  input  logic [7:0]        bank_valid,
  input  logic [7:0][255:0] bank_data,
  input  logic [7:0][5:0]   bank_id,
  input  logic [7:0][11:0]  bank_source,
  input  logic [7:0][2:0]   bank_code,
  input  logic [7:0]        bank_write,
  input  logic [7:0]        bank_last,

  // response port
  output logic              rsp_valid,
  output logic [255:0]      rsp_data,
  output logic [5:0]        rsp_id,
  output logic [11:0]       rsp_source,
  output logic [2:0]        rsp_code,
  output logic              rsp_write,
  output logic              rsp_last
);

  // size the bus without valid
  localparam int BUS = 279;

  logic [7:0][BUS-1:0] bank_bus;
  logic [7:0][BUS-1:0] gated;
  logic [3:0][BUS-1:0] column;
  logic [3:0][BUS-1:0] chain;
  logic [3:0]          column_valid;
  logic [3:0]          chain_valid;

  // gate each bank's bus with its valid
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      bank_bus[b] = {bank_data[b], bank_id[b], bank_source[b], bank_code[b], bank_write[b], bank_last[b]};
      gated[b]    = bank_bus[b] & {BUS{bank_valid[b]}};
    end
  end

  // merge each column's two banks
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      column[c]       = gated[c] | gated[c + 4];
      column_valid[c] = bank_valid[c] | bank_valid[c + 4];
    end
  end

  // chain the columns from east to west
  assign chain[3]       = column[3];
  assign chain_valid[3] = column_valid[3];

  for (genvar c = 0; c < 3; c++) begin : g_chain
    assign chain[c]       = column[c] | chain[c + 1];
    assign chain_valid[c] = column_valid[c] | chain_valid[c + 1];
  end

  // register the port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= chain_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    {rsp_data, rsp_id, rsp_source, rsp_code, rsp_write, rsp_last} <= chain[0];
  end

endmodule
