// BIST replay on the netlists

`timescale 1ps/1ps

module rob_bist_netlist_tb;

  import rob_macro_fault_pkg::*;

  // clock phases (ps)
  localparam int CLK_HIGH = 555;
  localparam int CLK_LOW = 556;
  localparam int CFG_HALF = 2500;
  localparam int TCK_HALF = 10000;
  localparam int INPUT_SKEW = 100;

  localparam int RESET_CYCLES = 40;
  localparam int ACCESS_LIMIT = 400;
  localparam int IDLE_CYCLES = 30;
  localparam int REPORT_LIMIT = 20;
  localparam int FAULT_BIT = 5;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         tap_tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         tap_trst_n;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_tdo;
  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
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
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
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

  // Bank status at the bank pins of the netlist
  wire [7:0] bank_run = {u_top.u_bank7.bist_run, u_top.u_bank6.bist_run, u_top.u_bank5.bist_run,
                         u_top.u_bank4.bist_run, u_top.u_bank3.bist_run, u_top.u_bank2.bist_run,
                         u_top.u_bank1.bist_run, u_top.u_bank0.bist_run};
  wire [7:0] bank_wait = {u_top.u_bank7.bist_wait, u_top.u_bank6.bist_wait, u_top.u_bank5.bist_wait,
                          u_top.u_bank4.bist_wait, u_top.u_bank3.bist_wait, u_top.u_bank2.bist_wait,
                          u_top.u_bank1.bist_wait, u_top.u_bank0.bist_wait};

  int register_mismatches = 0;
  int register_errors = 0;
  int register_operations = 0;
  int mismatch_count [string];
  int go_checked [8];
  int go_low [8];

  // Log each run seen at the bank pins: which banks ran, how many at once
  // and in what order. A run ends after IDLE_CYCLES with no bank active.
  int         runs_seen = 0;
  logic [7:0] ran = '0;
  int         most_running = 0;
  int         idle = IDLE_CYCLES;
  string      order = "";

  always @(negedge clk) begin
    logic [7:0] active;
    active = bank_run | bank_wait;
    if (rst_n && !$isunknown(active)) begin
      if (active != 0) begin
        if (idle >= IDLE_CYCLES) begin
          ran = '0;
          most_running = 0;
          order = "";
          clear_counts();
        end
        idle = 0;
        for (int bank = 0; bank < 8; bank++)
          if (bank_run[bank] && !ran[bank]) begin
            ran[bank] = 1'b1;
            order = {order, $sformatf(" %0d", bank)};
          end
        if ($countones(bank_run) > most_running)
          most_running = $countones(bank_run);
      end else if (idle < IDLE_CYCLES) begin
        idle++;
        if (idle == IDLE_CYCLES) begin
          runs_seen++;
          $display("BIST:   run %0d at the bank pins: banks %b ran, at most %0d at once, in the order%s, %0d data and %0d header macros read",
                   runs_seen, ran, most_running, order, reads_64x64.num(), reads_32x46.num());
        end
      end
    end
  end

  // Name the bits of a register for the mismatch summary
  function automatic string field_name(logic [15:0] address, int position);
    if (address == 16'h0010)
      return $sformatf("%s%0d", position >= 24 ? "wait" : position >= 16 ? "done" : position >= 8 ? "go" : "run",
                       position % 8);
    if (address == 16'h000C && position == 31)
      return "busy";
    return $sformatf("r%04h.%0d", address, position);
  endfunction

  function automatic void count_field(string name);
    mismatch_count[name] = mismatch_count.exists(name) ? mismatch_count[name] + 1 : 1;
  endfunction

  // Count the go bits that a status read checks against 1, and those read low
  function automatic void count_go(logic [15:0] address, logic [31:0] mask, logic [31:0] expected,
                                   logic [31:0] rdata);
    if (address != 16'h0010)
      return;
    for (int bank = 0; bank < 8; bank++)
      if (mask[8 + bank] && expected[8 + bank]) begin
        go_checked[bank]++;
        if (rdata[8 + bank] !== 1'b1)
          go_low[bank]++;
      end
  endfunction

  // One register access, a four-phase handshake
  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit failed);
    int waited;
    @(posedge cfg_clk);
    #(INPUT_SKEW);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    failed = 1'b0;
    do begin
      @(posedge cfg_clk);
      if (++waited > ACCESS_LIMIT) begin
        failed = 1'b1;
        break;
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    if (cfg_error !== 1'b0)
      failed = 1'b1;
    #(INPUT_SKEW);
    cfg_req = 1'b0;
    @(posedge cfg_clk);
  endtask

  function automatic void register_mismatch(int line_number, string text, logic [15:0] address,
                                            logic [31:0] difference);
    register_mismatches++;
    for (int position = 0; position < 32; position++)
      if (difference[position] !== 1'b0)
        count_field(field_name(address, position));
    if (register_mismatches <= REPORT_LIMIT)
      $display("BIST: MISMATCH register table line %0d: %s", line_number, text);
  endfunction

  // Replay the register table
  task automatic play_register(string path);
    int file, line_number, fields, limit, reads;
    string line, operation, address_text, data_text, mask_text, expected_text, limit_text;
    logic [31:0] address, data, mask, expected, rdata;
    bit failed;
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "BIST: cannot open register table %s", path);
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      if (line.len() == 0 || line.getc(0) == "\n")
        continue;
      if (line.getc(0) == "#") begin
        if (line.len() > 4 && line.substr(0, 2) == "## ")
          $display("BIST: register port: %s", line.substr(3, line.len() - 2));
        continue;
      end
      fields = $sscanf(line, "%s %s %s %s %s %s", operation, address_text, data_text, mask_text, expected_text,
                       limit_text);
      address = '0;
      data = '0;
      mask = '0;
      expected = '0;
      limit = 0;
      if (fields != 6
          || (address_text != "-" && $sscanf(address_text, "%h", address) != 1)
          || (data_text != "-" && $sscanf(data_text, "%h", data) != 1)
          || (mask_text != "-" && $sscanf(mask_text, "%h", mask) != 1)
          || (expected_text != "-" && $sscanf(expected_text, "%h", expected) != 1)
          || (limit_text != "-" && $sscanf(limit_text, "%d", limit) != 1)) begin
        register_errors++;
        $display("BIST: register table line %0d: cannot read '%s'", line_number, line.substr(0, line.len() - 2));
        continue;
      end
      register_operations++;
      case (operation)
        "reset": begin
          @(posedge cfg_clk);
          #(INPUT_SKEW);
          rst_n = 1'b0;
          repeat (limit) @(posedge cfg_clk);
          #(INPUT_SKEW);
          rst_n = 1'b1;
        end
        "write": begin
          cfg_access(1'b1, address[15:0], data, rdata, failed);
          if (failed) begin
            count_field("access");
            register_mismatch(line_number, $sformatf("write of %h to %h not acknowledged or refused", data,
                                                     address[15:0]), 16'hFFFF, '0);
          end
        end
        "read": begin
          cfg_access(1'b0, address[15:0], '0, rdata, failed);
          if (failed) begin
            count_field("access");
            register_mismatch(line_number, $sformatf("read of %h not acknowledged or refused", address[15:0]),
                              16'hFFFF, '0);
          end else begin
            count_go(address[15:0], mask, expected, rdata);
            if ((rdata & mask) !== (expected & mask))
              register_mismatch(line_number, $sformatf("%h reads %h, expected %h under mask %h", address[15:0],
                                                       rdata, expected, mask), address[15:0], (rdata ^ expected) & mask);
          end
        end
        "poll": begin
          reads = 0;
          do begin
            cfg_access(1'b0, address[15:0], '0, rdata, failed);
            reads++;
          end while (!failed && (rdata & mask) !== (expected & mask) && reads < limit);
          if (failed || (rdata & mask) !== (expected & mask)) begin
            count_field($sformatf("poll %04h", address[15:0]));
            register_mismatch(line_number, $sformatf("%h still reads %h after %0d reads, expected %h under mask %h",
                                                     address[15:0], rdata, reads, expected, mask), 16'hFFFF, '0);
          end else begin
            $display("BIST:   %h reads %h after %0d reads", address[15:0], rdata, reads);
          end
        end
        default: begin
          register_errors++;
          $display("BIST: register table line %0d: unknown operation '%s'", line_number, operation);
        end
      endcase
    end
    $fclose(file);
    $display("BIST: register port: %0d operations, %0d mismatches, %0d unreadable lines", register_operations,
             register_mismatches, register_errors);
  endtask

  // Macro fault from the plusargs, in every macro or in one bank's first data macro
  initial begin
    string macro;
    int value;
    int bank;
    if ($value$plusargs("fault_macro=%s", macro)) begin
      fault_on_64x64 = macro == "64x64";
      fault_on_32x46 = macro == "32x46";
      if (!fault_on_64x64 && !fault_on_32x46)
        $fatal(1, "BIST: +fault_macro must be 64x64 or 32x46");
      if ($value$plusargs("fault_word=%d", value))
        fault_word = value;
      if ($value$plusargs("fault_bit=%d", value))
        fault_bit = value;
      if ($value$plusargs("fault_value=%d", value))
        fault_value = value[0];
      $display("BIST: fault in every %s macro, word %0d bit %0d stuck at %0d", macro, fault_word, fault_bit,
               fault_value);
    end
    if ($value$plusargs("fault_bank=%d", bank)) begin
      if (!$value$plusargs("fault_value=%d", value))
        value = 1;
      $display("BIST: fault in bank %0d, read data bit %0d of u_data0 stuck at %0d", bank, FAULT_BIT, value[0]);
      case (bank)
        0: force u_top.u_bank0.u_data0_u_macro.rdata_out[FAULT_BIT] = value[0];
        1: force u_top.u_bank1.u_data0_u_macro.rdata_out[FAULT_BIT] = value[0];
        2: force u_top.u_bank2.u_data0_u_macro.rdata_out[FAULT_BIT] = value[0];
        3: force u_top.u_bank3.u_data0_u_macro.rdata_out[FAULT_BIT] = value[0];
        4: force u_top.u_bank4.u_data0_u_macro.rdata_out[FAULT_BIT] = value[0];
        5: force u_top.u_bank5.u_data0_u_macro.rdata_out[FAULT_BIT] = value[0];
        6: force u_top.u_bank6.u_data0_u_macro.rdata_out[FAULT_BIT] = value[0];
        7: force u_top.u_bank7.u_data0_u_macro.rdata_out[FAULT_BIT] = value[0];
        default: $fatal(1, "BIST: +fault_bank must be 0 to 7");
      endcase
    end
  end

  initial begin
    string register_path;
    string tap_path;
    string fields;
    int tap_errors;
    int total;
    if (!$value$plusargs("register=%s", register_path) || !$value$plusargs("tap=%s", tap_path))
      $fatal(1, "BIST: +register=FILE and +tap=FILE are needed");

    // Power-on reset of every domain; the TAP's own reset is in its file
    $display("BIST: reset");
    repeat (RESET_CYCLES) @(posedge clk);
    #(INPUT_SKEW);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
    clock_errors = 0;
    clock_check_on = 1'b1;

    play_register(register_path);
    u_player.play(tap_path, tap_errors);
    clock_check_on = 1'b0;

    // Sum up the mismatches by field, register bits and TAP labels together
    foreach (u_player.mismatch_count[label])
      mismatch_count[label] = (mismatch_count.exists(label) ? mismatch_count[label] : 0)
                              + u_player.mismatch_count[label];
    for (int bank = 0; bank < 8; bank++) begin
      string label;
      label = $sformatf("go%0d", bank);
      if (u_player.checked_count.exists(label))
        go_checked[bank] += u_player.checked_count[label];
      if (u_player.mismatch_count.exists(label))
        go_low[bank] += u_player.mismatch_count[label];
      $display("BIST: go of bank %0d checked %0d times, read low %0d times", bank, go_checked[bank], go_low[bank]);
    end
    fields = "";
    foreach (mismatch_count[name])
      fields = {fields, fields == "" ? "" : " ", name};
    if (fields != "")
      $display("BIST: mismatched fields: %s", fields);
    total = register_mismatches + register_errors + tap_errors + clock_errors;
    $display("BIST: %0d runs seen at the bank pins, %0d macro clock pulses with the enable low", runs_seen,
             clock_errors);
    if (total == 0 && register_operations > 0 && u_player.checked > 0) begin
      $display("BIST PASS: %0d register operations and %0d TCK cycles (%0d TDO bits) as the pattern files give them",
               register_operations, u_player.cycles, u_player.checked);
      $finish;
    end
    $display("BIST FAIL: %0d register mismatches, %0d unreadable register lines, %0d TAP errors, %0d clock errors",
             register_mismatches, register_errors, tap_errors, clock_errors);
    $fatal(1, "BIST: failed");
  end

  // Stop a run that hangs
  initial begin
    #(64'd2_000_000_000);
    $display("BIST FAIL: time-out");
    $fatal(1, "BIST: time-out");
  end

endmodule
