// Scan shift testbench

`timescale 1ns/1ps

// Shift engine and chain checker
module rob_scan_shift #(
  parameter int WIDTH = 12
) (
  output logic             clk,
  output logic             cfg_clk,
  output logic             test_mode,
  output logic             scan_en,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);

  localparam realtime HALF_PERIOD = 5.0ns;
  localparam realtime SAMPLE_LEAD = 1.0ns;
  localparam int MAX_CYCLES = 8192;

  logic [WIDTH-1:0] pattern [MAX_CYCLES];
  logic [WIDTH-1:0] seen [MAX_CYCLES];
  int    cycles;
  int    flush;
  bit    chain_used [WIDTH];
  int    chain_length [WIDTH];
  int    chain_inversion [WIDTH];
  string chain_name [WIDTH];

  // Run clk and cfg_clk in step, as in the shift mode
  initial begin
    clk = 1'b0;
    cfg_clk = 1'b0;
    forever begin
      #(HALF_PERIOD);
      clk = ~clk;
      cfg_clk = ~cfg_clk;
    end
  end

  // Read the chain table of scan port, flops, inversion and name
  task automatic read_chains(string path);
    int file, port, length, inversion, count;
    string name;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN: cannot open chain table %s", path);
    count = 0;
    while ($fscanf(file, "%d %d %d %s", port, length, inversion, name) == 4) begin
      if (port < 0 || port >= WIDTH || chain_used[port])
        $fatal(1, "SCAN: chain table line %0d names scan port %0d twice or out of range", count + 1, port);
      chain_used[port] = 1'b1;
      chain_length[port] = length;
      chain_inversion[port] = inversion;
      chain_name[port] = name;
      count++;
    end
    $fclose(file);
    if (count == 0)
      $fatal(1, "SCAN: no chains in %s", path);
    $display("SCAN: %0d chains read from %s", count, path);
  endtask

  // Read the shift pattern, one word of scan_in a cycle
  task automatic read_pattern(string path);
    int file;
    logic [WIDTH-1:0] word;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN: cannot open pattern %s", path);
    if ($fscanf(file, "%d %d", cycles, flush) != 2 || cycles > MAX_CYCLES || flush >= cycles)
      $fatal(1, "SCAN: bad pattern header in %s", path);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if ($fscanf(file, "%h", word) != 1)
        $fatal(1, "SCAN: pattern %s ends at cycle %0d of %0d", path, cycle, cycles);
      pattern[cycle] = word;
    end
    $fclose(file);
    $display("SCAN: %0d shift cycles, the first %0d a flush of zeros", cycles, flush);
  endtask

  // Measure a chain's length from the first one of the data and its
  // inversion from the flushed value
  function automatic bit check_chain(int port);
    logic flushed;
    int measured;
    string verdict;
    flushed = seen[flush][port];
    measured = -1;
    verdict = "";
    if ($isunknown(flushed)) begin
      verdict = "output unknown at the end of the flush";
    end else begin
      for (int cycle = flush; cycle < cycles; cycle++) begin
        if ($isunknown(seen[cycle][port])) begin
          verdict = $sformatf("output unknown at cycle %0d", cycle);
          break;
        end
        if (seen[cycle][port] !== flushed) begin
          measured = cycle - flush;
          break;
        end
      end
      if (verdict == "" && measured < 0)
        verdict = $sformatf("passes no data (output stays %b)", flushed);
    end

    // Compare every later bit with the input it should carry
    if (verdict == "") begin
      for (int cycle = flush; cycle < cycles; cycle++) begin
        logic expected;
        expected = pattern[cycle - measured][port] ^ flushed;
        if (seen[cycle][port] !== expected) begin
          verdict = $sformatf("cycle %0d reads %b, expected %b", cycle, seen[cycle][port], expected);
          break;
        end
      end
    end
    if (verdict == "" && measured != chain_length[port])
      verdict = $sformatf("length %0d, the chain file gives %0d", measured, chain_length[port]);
    if (verdict == "" && chain_inversion[port] > 1)
      verdict = "inversion unknown, the chain does not match the netlist";
    if (verdict == "" && flushed != chain_inversion[port][0])
      verdict = $sformatf("inversion %0d, expected %0d", flushed, chain_inversion[port]);

    $display("SCAN: chain %s  scan %0d  file %0d  measured %0d  inversion %0d/%0d  %s",
             chain_name[port], port, chain_length[port], measured, flushed, chain_inversion[port],
             verdict == "" ? "pass" : {"FAIL: ", verdict});
    return verdict == "";
  endfunction

  initial begin
    string chain_path;
    string pattern_path;
    int failed;
    int checked;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("chains=%s", chain_path) || !$value$plusargs("pattern=%s", pattern_path))
      $fatal(1, "SCAN: +chains=FILE and +pattern=FILE are needed");
    read_chains(chain_path);
    read_pattern(pattern_path);

    // Drive scan_in after the falling edge and sample scan_out just before the rising one
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = pattern[cycle];
      #(HALF_PERIOD - SAMPLE_LEAD);
      seen[cycle] = scan_out;
      if (cycle % 250 == 0)
        $display("SCAN: cycle %0d of %0d", cycle, cycles);
    end

    // Check every chain, and every scan port without one
    failed = 0;
    checked = 0;
    for (int port = 0; port < WIDTH; port++) begin
      if (!chain_used[port]) begin
        $display("SCAN: scan port %0d has no chain in the table", port);
        failed++;
        continue;
      end
      checked++;
      if (!check_chain(port))
        failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains", checked);
      $finish;
    end
    $display("SCAN FAIL: %0d of %0d chains", failed, WIDTH);
    $fatal(1, "SCAN: chains failed");
  end

endmodule

// Bank netlist alone
module rob_scan_shift_bank_tb;

  logic        clk;
  logic        cfg_clk;
  logic        test_mode;
  logic        scan_en;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  rob_scan_shift #(.WIDTH(12)) u_shift (.*);

  rob_bank u_bank (
    .clk(clk),
    .rst_n(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .bist_start(1'b0),
    .dn_ready(1'b0),
    .grant_own(1'b0),
    .grant_valid(1'b0),
    .grant_bank(3'd0),
    .grant_slot(5'd0),
    .req_valid(1'b0),
    .req_write(1'b0),
    .req_pred_valid(1'b0),
    .req_id(6'd0),
    .req_line(34'd0),
    .req_pred_bank(3'd0),
    .req_pred_slot(5'd0),
    .req_slot(5'd0),
    .rtn_valid(1'b0),
    .rtn_beat(1'b0),
    .rtn_write(1'b0),
    .rtn_code(3'd0),
    .rtn_data(256'd0),
    .rtn_slot(5'd0),
    .rtn_source(12'd0)
  );

endmodule

// Top netlist with the eight bank netlists
module rob_scan_shift_top_tb;

  logic         clk;
  logic         cfg_clk;
  logic         test_mode;
  logic         scan_en;
  logic [107:0] scan_in;
  logic [107:0] scan_out;

  rob_scan_shift #(.WIDTH(108)) u_shift (.*);

  // Hold the TAP in reset, because it stays off the chains
  rob_top u_top (
    .clk(clk),
    .rst_n(1'b0),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b0),
    .tap_tck(1'b0),
    .tap_trst_n(1'b0),
    .tap_tms(1'b1),
    .tap_tdi(1'b0),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .req_valid(1'b0),
    .req_write(1'b0),
    .req_addr(40'd0),
    .req_id(6'd0),
    .dn_ready(1'b0),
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
    .cfg_wdata(32'd0)
  );

endmodule
