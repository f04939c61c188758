// TAP vector replay on the top netlist

`timescale 1ps/1ps

// Vector player, one line of the vector file per TCK cycle
module rob_tap_player (
  input  logic tap_tck,
  output logic tap_trst_n,
  output logic tap_tms,
  output logic tap_tdi,
  input  logic tap_tdo
);

  localparam int REPORT_LIMIT = 20;

  int cycles = 0;
  int checked = 0;
  int mismatches = 0;
  int format_errors = 0;
  int mismatch_count [string];
  int checked_count [string];

  initial begin
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
  end

  // Replay one file; the returned count is its mismatches and unreadable lines
  task automatic play(input string path, output int errors);
    int file, line_number, trst_n, tms, tdi, tdo, mask, errors_before;
    string line, label;
    logic seen;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "TAP: cannot open vector file %s", path);
    errors_before = mismatches + format_errors;
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() == 0 || line.getc(0) == "\n")
        continue;
      if (line.getc(0) == "#") begin
        if (line.len() > 4 && line.substr(0, 2) == "## ")
          $display("TAP: %s", line.substr(3, line.len() - 2));
        continue;
      end
      if ($sscanf(line, "%d %d %d %d %d %s", trst_n, tms, tdi, tdo, mask, label) != 6
          || trst_n > 1 || tms > 1 || tdi > 1 || tdo > 1 || mask > 1 || trst_n < 0 || tms < 0 || tdi < 0
          || tdo < 0 || mask < 0) begin
        format_errors++;
        $display("TAP: %s:%0d: cannot read '%s'", path, line_number, line.substr(0, line.len() - 2));
        continue;
      end

      // Drive while TCK is low and compare TDO at the rising edge
      @(negedge tap_tck);
      tap_trst_n = trst_n[0];
      tap_tms = tms[0];
      tap_tdi = tdi[0];
      @(posedge tap_tck);
      seen = tap_tdo;
      cycles++;
      if (mask == 1) begin
        checked++;
        checked_count[label] = checked_count.exists(label) ? checked_count[label] + 1 : 1;
        if (seen !== tdo[0]) begin
          mismatches++;
          mismatch_count[label] = mismatch_count.exists(label) ? mismatch_count[label] + 1 : 1;
          if (mismatches <= REPORT_LIMIT)
            $display("TAP: MISMATCH %s:%0d (%s): tap_tdo %b, expected %0d", path, line_number, label, seen, tdo);
        end
      end
    end
    $fclose(file);
    errors = mismatches + format_errors - errors_before;
    $display("TAP: %s: %0d lines, %0d TCK cycles so far, %0d TDO bits checked so far, %0d errors in this file",
             path, line_number, cycles, checked, errors);
  endtask

endmodule

// TAP test on the top netlist with the eight bank netlists
module rob_tap_netlist_tb;

  localparam int CLK_HIGH = 555;
  localparam int CLK_LOW = 556;
  localparam int CFG_HALF = 2500;
  localparam int TCK_HALF = 10000;
  localparam int RESET_CYCLES = 40;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         tap_tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         tap_trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         cfg_ack;
  logic         cfg_error;
  logic [31:0]  cfg_rdata;
  logic         req_ready;
  logic         rsp_valid;
  logic         rsp_write;
  logic         rsp_last;
  logic [255:0] rsp_data;
  logic [5:0]   rsp_id;
  logic [11:0]  rsp_source;
  logic [2:0]   rsp_code;
  logic         dn_valid;
  logic         dn_write;
  logic [33:0]  dn_addr;
  logic [7:0]   dn_tag;
  logic [107:0] scan_out;

  always begin
    #(CLK_LOW) clk = 1'b1;
    #(CLK_HIGH) clk = 1'b0;
  end

  always #(CFG_HALF) cfg_clk = ~cfg_clk;
  always #(TCK_HALF) tap_tck = ~tap_tck;

  rob_tap_player u_player (.*);

  rob_top u_top (
    .clk(clk),
    .rst_n(rst_n),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .tap_tck(tap_tck),
    .tap_trst_n(tap_trst_n),
    .req_valid(1'b0),
    .req_write(1'b0),
    .req_addr(40'd0),
    .req_id(6'd0),
    .req_ready(req_ready),
    .rsp_valid(rsp_valid),
    .rsp_write(rsp_write),
    .rsp_last(rsp_last),
    .rsp_data(rsp_data),
    .rsp_id(rsp_id),
    .rsp_source(rsp_source),
    .rsp_code(rsp_code),
    .dn_valid(dn_valid),
    .dn_write(dn_write),
    .dn_ready(1'b1),
    .dn_addr(dn_addr),
    .dn_tag(dn_tag),
    .rtn_valid(1'b0),
    .rtn_beat(1'b0),
    .rtn_write(1'b0),
    .rtn_tag(8'd0),
    .rtn_data(256'd0),
    .rtn_source(12'd0),
    .rtn_code(3'd0),
    .cfg_req(1'b0),
    .cfg_write(1'b0),
    .cfg_addr(16'd0),
    .cfg_wdata(32'd0),
    .cfg_ack(cfg_ack),
    .cfg_error(cfg_error),
    .cfg_rdata(cfg_rdata),
    .tap_tms(tap_tms),
    .tap_tdi(tap_tdi),
    .tap_tdo(tap_tdo),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(108'd0),
    .scan_out(scan_out)
  );

  initial begin
    string path;
    int errors;
    if (!$value$plusargs("tap=%s", path))
      $fatal(1, "TAP: +tap=FILE is needed");

    // Take the core and the register port out of reset, so that the bank
    // status reads zero
    $display("TAP: reset");
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    u_player.play(path, errors);
    foreach (u_player.mismatch_count[label])
      $display("TAP: %0d mismatches on %s", u_player.mismatch_count[label], label);
    if (errors == 0 && u_player.checked > 0) begin
      $display("TAP PASS: %0d TCK cycles, %0d TDO bits as the vector file gives them", u_player.cycles,
               u_player.checked);
      $finish;
    end
    $display("TAP FAIL: %0d errors in %0d TCK cycles", errors, u_player.cycles);
    $fatal(1, "TAP: failed");
  end

  // Stop a run that hangs
  initial begin
    #(64'd1_000_000_000);
    $display("TAP FAIL: time-out");
    $fatal(1, "TAP: time-out");
  end

endmodule
