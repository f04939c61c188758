// Scan shift testbench

`timescale 1ns/1ps

// Shift engine and chain checker
module rob_scan_shift #(
  parameter int WIDTH = 12,
  parameter int DEPTH = 512
) (
  output logic             clk,
  output logic             cfg_clk,
  output logic             test_mode,
  output logic             scan_en,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out,
  input  logic [DEPTH-1:0] state [WIDTH]
);

  localparam realtime HALF_PERIOD = 5.0ns;
  localparam realtime SAMPLE_LEAD = 1.0ns;
  localparam int MAX_CYCLES = 2048;
  localparam int MARGIN = 8;
  localparam int BANK_CHAINS = 12;

  // Chains as the chain files give them
  bit               chain_used [WIDTH];
  int               chain_length [WIDTH];
  int               chain_inversion [WIDTH];
  int               chain_cells [WIDTH];
  int               chain_segments [WIDTH];
  int               chain_lockups [WIDTH];
  logic [DEPTH-1:0] chain_parity [WIDTH];
  string            chain_name [WIDTH];
  int               chain_bank_chain [WIDTH];
  int               chain_entry [WIDTH];
  logic [DEPTH-1:0] bank_parity [BANK_CHAINS];
  int               bank_cells [BANK_CHAINS];
  int               format_errors = 0;

  // Stimulus and what was seen
  logic             drive [MAX_CYCLES];
  logic [WIDTH-1:0] seen [MAX_CYCLES];
  int               cycles;
  int               walk_start;
  int               cell_errors [WIDTH];
  string            cell_first_error [WIDTH];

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

  function automatic void format_error(string path, int line_number, string text);
    format_errors++;
    $display("SCAN: %s:%0d: %s", path, line_number, text);
  endfunction

  // Read a chain file, the level's own or the bank's for the chains through banks
  task automatic read_chain_file(string path, bit bank_file);
    int file, line_number, fields, number, length, lockups, buffers, inversion, position, parity, bank_chain;
    string line, kind, in_name, out_name, cell_name, pin, clock, clock_edge;
    int first, last, after;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "SCAN: cannot open chain file %s", path);
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if ($sscanf(line, "%s", kind) != 1 || kind.getc(0) == "#")
        continue;
      case (kind)
        "design": ;
        "chain": begin
          fields = $sscanf(line, "%s %d %s %s %d %d %d %d", kind, number, in_name, out_name, length, lockups,
                           buffers, inversion);
          if (fields != 8 || length < 1 || length >= DEPTH) begin
            format_error(path, line_number, "cannot read the chain line");
          end else if (bank_file) begin
            if (number < 0 || number >= BANK_CHAINS)
              format_error(path, line_number, $sformatf("bank chain %0d out of range", number));
          end else if (number < 0 || number >= WIDTH || chain_used[number]) begin
            format_error(path, line_number, $sformatf("chain %0d out of range or given twice", number));
          end else if (in_name != $sformatf("scan_in[%0d]", number) || out_name != $sformatf("scan_out[%0d]", number)) begin
            format_error(path, line_number, $sformatf("chain %0d names ports %s and %s", number, in_name, out_name));
          end else begin
            chain_used[number] = 1'b1;
            chain_length[number] = length;
            chain_inversion[number] = inversion;
            chain_bank_chain[number] = -1;
            chain_name[number] = $sformatf("%0d", number);
          end
        end
        "segment": begin
          if ($sscanf(line, "%s %d %d %d %s %s", kind, number, first, last, clock, clock_edge) != 6)
            format_error(path, line_number, "cannot read the segment line");
          else if (!bank_file && number >= 0 && number < WIDTH)
            chain_segments[number]++;
        end
        "lockup": begin
          if ($sscanf(line, "%s %d %d %s %s %s", kind, number, after, cell_name, clock, clock_edge) != 6)
            format_error(path, line_number, "cannot read the lockup line");
          else if (!bank_file && number >= 0 && number < WIDTH)
            chain_lockups[number]++;
        end
        "cell": begin
          fields = $sscanf(line, "%s %d %d %s %s %d", kind, number, position, cell_name, pin, parity);
          if (fields != 6 || position < 0 || position >= DEPTH) begin
            format_error(path, line_number, "cannot read the cell line");
          end else if (bank_file) begin
            if (number >= 0 && number < BANK_CHAINS && position == bank_cells[number]) begin
              bank_parity[number][position] = parity[0];
              bank_cells[number]++;
            end else begin
              format_error(path, line_number, "cell out of order");
            end
          end else if (number >= 0 && number < WIDTH && chain_used[number] && position == chain_cells[number]) begin
            chain_parity[number][position] = parity[0];
            chain_cells[number]++;
          end else begin
            format_error(path, line_number, "cell out of order or before its chain");
          end
        end
        "bank": begin
          if ($sscanf(line, "%s %d %s %d %d", kind, number, cell_name, bank_chain, parity) != 5 || bank_file
              || number < 0 || number >= WIDTH || !chain_used[number] || bank_chain < 0 || bank_chain >= BANK_CHAINS) begin
            format_error(path, line_number, "cannot read the bank line");
          end else begin
            chain_bank_chain[number] = bank_chain;
            chain_entry[number] = parity;
            chain_name[number] = $sformatf("%0d (%s chain %0d)", number, cell_name, bank_chain);
          end
        end
        default: format_error(path, line_number, $sformatf("unknown record '%s'", kind));
      endcase
    end
    $fclose(file);
    $display("SCAN: read %s (%0d lines)", path, line_number);
  endtask

  // Give the chains through banks the bank's cells, behind the top's entry parity
  task automatic complete_chains();
    for (int port = 0; port < WIDTH; port++) begin
      int bank_chain;
      if (!chain_used[port] || chain_bank_chain[port] < 0)
        continue;
      bank_chain = chain_bank_chain[port];
      if (bank_cells[bank_chain] != chain_length[port])
        $display("SCAN: chain %0d gives length %0d, and bank chain %0d holds %0d cells", port, chain_length[port],
                 bank_chain, bank_cells[bank_chain]);
      chain_cells[port] = bank_cells[bank_chain];
      chain_parity[port] = bank_parity[bank_chain] ^ {DEPTH{chain_entry[port][0]}};
    end
  endtask

  // Lay out the stimulus: the flush (0011 repeated) and then a one walking
  // through zeros, each as long as the longest chain and a few cycles more
  task automatic build_stimulus();
    int longest;
    longest = 0;
    for (int port = 0; port < WIDTH; port++)
      if (chain_used[port] && chain_length[port] > longest)
        longest = chain_length[port];
    walk_start = longest + MARGIN;
    cycles = 2 * walk_start;
    if (cycles > MAX_CYCLES)
      $fatal(1, "SCAN: %0d cycles exceed the testbench's %0d", cycles, MAX_CYCLES);
    for (int cycle = 0; cycle < walk_start; cycle++)
      drive[cycle] = cycle % 4 >= 2;
    for (int cycle = walk_start; cycle < cycles; cycle++)
      drive[cycle] = cycle == walk_start;
    $display("SCAN: %0d shift cycles, a flush of 0011 for %0d and then a walking one", cycles, walk_start);
  endtask

  // Compare every scan flop with the bit it should hold, given its position and parity
  function automatic void check_cells(int cycle, logic [DEPTH-1:0] history, logic [DEPTH-1:0] known);
    for (int port = 0; port < WIDTH; port++) begin
      logic [DEPTH-1:0] mask;
      logic [DEPTH-1:0] expected;
      if (!chain_used[port])
        continue;
      mask = known & ((DEPTH'(1) << chain_cells[port]) - 1);
      expected = (history ^ chain_parity[port]) & mask;
      if ((state[port] & mask) !== expected) begin
        if (cell_errors[port] == 0)
          for (int position = 0; position < chain_cells[port]; position++)
            if (mask[position] && state[port][position] !== expected[position]) begin
              cell_first_error[port] = $sformatf("cycle %0d: cell %0d holds %b, expected %b", cycle, position,
                                                 state[port][position], expected[position]);
              break;
            end
        cell_errors[port]++;
      end
    end
  endfunction

  // Find the delay and inversion that explain a chain's output, for the report
  function automatic string measure(int port);
    for (int delay = 1; delay < walk_start; delay++)
      for (int inversion = 0; inversion < 2; inversion++) begin
        bit fits = 1'b1;
        for (int cycle = delay; cycle < cycles && fits; cycle++)
          if (seen[cycle][port] !== (drive[cycle - delay] ^ inversion[0]))
            fits = 1'b0;
        if (fits)
          return $sformatf("measured %0d, inversion %0d", delay, inversion);
      end
    return "no length fits the output";
  endfunction

  // Check one chain at its scan_out port and through its cells
  function automatic bit check_chain(int port);
    string verdict;
    int length;
    verdict = "";
    length = chain_length[port];
    if (chain_cells[port] != length)
      verdict = $sformatf("file gives length %0d and %0d cells; ", length, chain_cells[port]);
    for (int cycle = length; cycle < cycles; cycle++)
      if (seen[cycle][port] !== (drive[cycle - length] ^ chain_inversion[port][0])) begin
        verdict = {verdict, $sformatf("scan_out reads %b at cycle %0d, expected %b for length %0d (%s); ",
                                      seen[cycle][port], cycle, drive[cycle - length] ^ chain_inversion[port][0],
                                      length, measure(port))};
        break;
      end
    if (cell_errors[port] != 0)
      verdict = {verdict, $sformatf("%0d cycles with a cell out of order, first at %s; ", cell_errors[port],
                                    cell_first_error[port])};
    $display("SCAN: chain %s  length %0d  inversion %0d  cells %0d  segments %0d  lockups %0d  %s", chain_name[port],
             length, chain_inversion[port], chain_cells[port], chain_segments[port], chain_lockups[port],
             verdict == "" ? "pass" : {"FAIL: ", verdict.substr(0, verdict.len() - 3)});
    return verdict == "";
  endfunction

  initial begin
    string chain_path;
    string bank_path;
    logic [DEPTH-1:0] history;
    logic [DEPTH-1:0] known;
    int failed;
    int checked;
    test_mode = 1'b1;
    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("chains=%s", chain_path))
      $fatal(1, "SCAN: +chains=FILE is needed");
    read_chain_file(chain_path, 1'b0);
    if ($value$plusargs("bank_chains=%s", bank_path))
      read_chain_file(bank_path, 1'b1);
    complete_chains();
    if (format_errors != 0)
      $fatal(1, "SCAN: %0d unreadable lines in the chain files", format_errors);
    build_stimulus();

    // Drive scan_in after the falling edge, then sample scan_out and every
    // scan flop just before the rising edge
    history = '0;
    known = '0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = {WIDTH{drive[cycle]}};
      #(HALF_PERIOD - SAMPLE_LEAD);
      seen[cycle] = scan_out;
      check_cells(cycle, history, known);
      history = {history[DEPTH-2:0], drive[cycle]};
      known = {known[DEPTH-2:0], 1'b1};
      if (cycle % 100 == 0)
        $display("SCAN: cycle %0d of %0d", cycle, cycles);
    end

    // Check every chain, and every scan port without one
    failed = 0;
    checked = 0;
    for (int port = 0; port < WIDTH; port++) begin
      if (!chain_used[port]) begin
        $display("SCAN: scan port %0d has no chain in the file", port);
        failed++;
        continue;
      end
      checked++;
      if (!check_chain(port))
        failed++;
    end
    if (failed == 0) begin
      $display("SCAN PASS: %0d chains, lengths, order and parity of every scan flop as the chain files give them",
               checked);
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
  logic [511:0] state [12];

  rob_scan_probe #(.WIDTH(12)) u_probe (.state(state));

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
  logic [511:0] state [108];

  rob_scan_probe #(.WIDTH(108)) u_probe (.state(state));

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
