// Status copy timing monitor

// The status bench delays only the banks' bits, so inside the word
// synchronizer the copy and its load are zero-delay. This monitor measures
// how long the copy had been steady at every edge that loads it, against the
// 1,111 ps that the constraints allow its path.
module bist_status_monitor;

  localparam longint CROSSING_BOUND_PS = 1111;

  longint changed_at = -1000000;
  longint smallest_gap = -1;
  int     loads = 0;
  int     early_loads = 0;

  // Note when the copy changes
  always @(bist_status_tb.u_tap.u_status_sync.held) begin
    changed_at = longint'($time);
  end

  // Check the copy's age at every loading edge
  always @(posedge bist_status_tb.u_tap.u_status_sync.dest_clk) begin
    if (bist_status_tb.u_tap.u_status_sync.dest_rst_n === 1'b1 &&
        bist_status_tb.u_tap.u_status_sync.dest_clear === 1'b0 &&
        bist_status_tb.u_tap.u_status_sync.primed === 1'b1 &&
        bist_status_tb.u_tap.u_status_sync.acknowledge_seen === bist_status_tb.u_tap.u_status_sync.request) begin
      loads++;
      if (smallest_gap < 0 || longint'($time) - changed_at < smallest_gap) begin
        smallest_gap = longint'($time) - changed_at;
      end
      if (longint'($time) - changed_at < CROSSING_BOUND_PS) begin
        early_loads++;
        $error("copy monitor: the copy was loaded at %0t ps, %0d ps after it changed, within the %0d ps crossing bound",
               $time, longint'($time) - changed_at, CROSSING_BOUND_PS);
      end
    end
  end

  final begin
    $display("copy monitor: %0d loads, the copy steady for at least %0d ps before each, %0d within the crossing bound",
             loads, smallest_gap, early_loads);
  end

endmodule
