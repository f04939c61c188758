// Word synchronizer by handshake

module rob_sync_bus #(
  parameter int WIDTH = 1
) (
  input  logic             source_clk,
  input  logic [WIDTH-1:0] source_data,
  input  logic             dest_clk,
  input  logic             dest_rst_n,
  input  logic             dest_clear,
  output logic [WIDTH-1:0] dest_data
);

  logic             request;
  logic             primed;
  logic             request_seen;
  logic             acknowledge;
  logic             acknowledge_seen;
  logic [WIDTH-1:0] held;

  // Take a copy of the word at each new request
  // The copy changes only with the acknowledge, so the destination never
  // loads it while it changes. These flops have no reset, like the
  // synchronizer's own.
  rob_sync u_request_sync (
    .clk(source_clk),
    .d(request),
    .q(request_seen)
  );

  always_ff @(posedge source_clk) begin
    acknowledge <= request_seen;
    if (request_seen != acknowledge) begin
      held <= source_data;
    end
  end

  // Load the acknowledged copy and request the next
  // The first answer after a reset or a clear may belong to a request that
  // was cut short, while the copy is still changing, so it is dropped.
  rob_sync u_acknowledge_sync (
    .clk(dest_clk),
    .d(acknowledge),
    .q(acknowledge_seen)
  );

  always_ff @(posedge dest_clk or negedge dest_rst_n) begin
    if (!dest_rst_n) begin
      request <= 1'b0;
      primed <= 1'b0;
      dest_data <= '0;
    end else if (dest_clear) begin
      request <= 1'b0;
      primed <= 1'b0;
    end else if (acknowledge_seen == request) begin
      request <= !request;
      primed <= 1'b1;
      if (primed) begin
        dest_data <= held;
      end
    end
  end

endmodule
