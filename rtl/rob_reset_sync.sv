// Reset synchronizer with test bypass

module rob_reset_sync #(
  parameter bit ASSERT_EARLY = 1'b0
) (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_n
);

  logic synced;
  logic held;
  logic active_n;
  logic functional;

  // Synchronize the reset and register it once more
  rob_sync #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (synced)
  );

  always_ff @(posedge clk) begin
    held <= synced;
  end

  // Assert the reset from the second stage where the domain must see it one
  // edge earlier, and release it from the last. The gate is a library cell,
  // as the select below is.
  if (ASSERT_EARLY) begin : early
    AND2x2_ASAP7_75t_R u_active (
      .Y (active_n),
      .A (synced),
      .B (held)
    );
  end else begin : late
    assign active_n = held;
  end

  // Select the pin in test mode. The select is built from library cells, so
  // that synthesis can't fold the pin into the reset gates of the domain.
  INVx1_ASAP7_75t_R u_functional (
    .Y (functional),
    .A (test_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .Y  (rst_n),
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (functional),
    .B2 (active_n)
  );

endmodule
