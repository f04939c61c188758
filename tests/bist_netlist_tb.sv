// BIST on the netlists

`timescale 1ps/1ps

module rob_bist_netlist_tb;

  import rob_macro_fault_pkg::*;

  // clock phases (ps)
  localparam int CLK_HIGH = 555;
  localparam int CLK_LOW = 556;
  localparam int CFG_HALF = 2500;
  localparam int TCK_HALF = 10000;
  localparam int INPUT_SKEW = 100;

  // registers and TAP codes
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_BIST_CTRL = 16'h000C;
  localparam logic [15:0] REG_BIST_STATUS = 16'h0010;
  localparam logic [31:0] ID_VALUE = 32'h524F_4201;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B0B_C0DF;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [15:0] MARKER = 16'b1011_0011_1000_1101;

  // limits, in clk cycles unless named
  localparam int RESET_CYCLES = 40;
  localparam int ACCESS_LIMIT = 400;
  localparam int TOGETHER_LIMIT = 6000;
  localparam int SERIAL_LIMIT = 30000;
  localparam int TAP_POLL_LIMIT = 200;

  logic         clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         tap_tck = 1'b0;
  logic         rst_n = 1'b0;
  logic         cfg_rst_n = 1'b0;
  logic         tap_trst_n = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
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

  // Bank status, read at the bank pins of the netlist
  wire [7:0] bank_run = {u_top.u_bank7.bist_run, u_top.u_bank6.bist_run, u_top.u_bank5.bist_run,
                         u_top.u_bank4.bist_run, u_top.u_bank3.bist_run, u_top.u_bank2.bist_run,
                         u_top.u_bank1.bist_run, u_top.u_bank0.bist_run};
  wire [7:0] bank_wait = {u_top.u_bank7.bist_wait, u_top.u_bank6.bist_wait, u_top.u_bank5.bist_wait,
                          u_top.u_bank4.bist_wait, u_top.u_bank3.bist_wait, u_top.u_bank2.bist_wait,
                          u_top.u_bank1.bist_wait, u_top.u_bank0.bist_wait};

  int errors = 0;
  string step = "reset";

  function automatic void error(string text);
    errors++;
    $display("BIST: ERROR in %s: %s", step, text);
  endfunction

  // Watch which banks run, how many at once and in what order
  bit        watching = 1'b0;
  bit        serial_watch = 1'b0;
  logic [7:0] ran;
  int        most_running;
  int        order [$];
  logic [7:0] active_before = '0;
  longint    cycle = 0;

  always @(negedge clk) begin
    logic [7:0] active;
    cycle++;
    active = bank_run | bank_wait;
    if (watching) begin
      if ($isunknown(active)) begin
        error($sformatf("bank run or wait unknown (run %b, wait %b)", bank_run, bank_wait));
      end else begin
        ran |= bank_run;
        if ($countones(bank_run) > most_running)
          most_running = $countones(bank_run);
        for (int bank = 0; bank < 8; bank++)
          if (active[bank] && !active_before[bank] && !(bank inside {order}))
            order.push_back(bank);
        if (serial_watch && $countones(active) > 1)
          error($sformatf("banks %b active together in serial BIST", active));
      end
    end
    active_before = active;
  end

  // Register port
  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output bit error_bit);
    int waited;
    @(posedge cfg_clk);
    #(INPUT_SKEW);
    cfg_req = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (++waited > ACCESS_LIMIT) begin
        error($sformatf("access to %h never acknowledged", address));
        break;
      end
    end while (cfg_ack !== 1'b1);
    rdata = cfg_rdata;
    error_bit = cfg_error !== 1'b0;
    #(INPUT_SKEW);
    cfg_req = 1'b0;
    @(posedge cfg_clk);
  endtask

  task automatic write_register(logic [15:0] address, logic [31:0] data);
    logic [31:0] rdata;
    bit failed;
    cfg_access(1'b1, address, data, rdata, failed);
    if (failed)
      error($sformatf("write of %h to %h ended with cfg_error", data, address));
  endtask

  task automatic read_register(logic [15:0] address, output logic [31:0] data);
    bit failed;
    cfg_access(1'b0, address, '0, data, failed);
    if (failed)
      error($sformatf("read of %h ended with cfg_error", address));
    if ($isunknown(data))
      error($sformatf("read of %h returned %h", address, data));
  endtask

  // Step the TAP, with TMS and TDI set after the falling edge and TDO taken at the rising one
  bit sib_open [9];
  logic [7:0] tap_mask = '0;
  bit tap_serial = 1'b0;
  bit tap_start = 1'b0;

  task automatic tap_step(input bit tms, input bit tdi, output logic tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  // Shift a register from Run-Test/Idle back to it, with a marker behind
  // the contents that shows the register's length
  task automatic tap_shift(input bit instruction, input int length, input bit contents [$],
                           output logic captured [$], output bit length_ok);
    logic tdo;
    bit stream [$];
    int total;
    for (int position = 0; position < 16; position++)
      stream.push_back(MARKER[position]);
    stream = {stream, contents};
    total = stream.size();
    captured = {};
    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int position = 0; position < total; position++) begin
      tap_step(position == total - 1, stream[position], tdo);
      captured.push_back(tdo);
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    length_ok = 1'b1;
    for (int position = 0; position < 16; position++)
      if (captured[length + position] !== MARKER[position])
        length_ok = 1'b0;
  endtask

  task automatic tap_reset();
    @(negedge tap_tck);
    tap_trst_n = 1'b0;
    tap_tms = 1'b1;
    repeat (2) @(negedge tap_tck);
    tap_trst_n = 1'b1;
    tap_tms = 1'b0;
    @(posedge tap_tck);
    foreach (sib_open[sib])
      sib_open[sib] = 1'b0;
  endtask

  task automatic tap_instruction(logic [3:0] code);
    bit contents [$];
    logic captured [$];
    bit length_ok;
    for (int position = 0; position < 4; position++)
      contents.push_back(code[position]);
    tap_shift(1'b1, 4, contents, captured, length_ok);
    if (!length_ok || {captured[3], captured[2], captured[1], captured[0]} !== 4'b0001)
      error($sformatf("Capture-IR read %b%b%b%b (length %s)", captured[3], captured[2], captured[1],
                      captured[0], length_ok ? "right" : "wrong"));
  endtask

  // Shift the segment-insertion network with the sequencer segment and
  // open_next in the SIBs, and return the open bank segments
  task automatic tap_network(input bit open_next [9], output logic [7:0] done, output logic [7:0] go,
                             output logic [7:0] run, output logic [7:0] seen);
    bit contents [$];
    logic captured [$];
    int position [9];
    bit length_ok;
    logic [9:0] sequencer;
    sequencer = {tap_start, tap_serial, tap_mask};

    // Lay out the register from tap_tdo back to tap_tdi
    for (int sib = 8; sib >= 0; sib--) begin
      position[sib] = contents.size();
      if (sib_open[sib]) begin
        if (sib == 0) begin
          for (int bit_index = 0; bit_index < 10; bit_index++)
            contents.push_back(sequencer[bit_index]);
        end else begin
          repeat (3) contents.push_back(1'b0);
        end
      end
      contents.push_back(open_next[sib]);
    end
    tap_shift(1'b0, contents.size(), contents, captured, length_ok);
    if (!length_ok)
      error($sformatf("network register is not %0d bits long", contents.size()));

    // Read the bank segments that were open
    done = '0;
    go = '0;
    run = '0;
    seen = '0;
    for (int bank = 0; bank < 8; bank++) begin
      if (sib_open[bank + 1]) begin
        done[bank] = captured[position[bank + 1]];
        go[bank] = captured[position[bank + 1] + 1];
        run[bank] = captured[position[bank + 1] + 2];
        seen[bank] = 1'b1;
      end
    end
    foreach (sib_open[sib])
      sib_open[sib] = open_next[sib];
  endtask

  // Core reset between runs, so that done and go start at zero
  task automatic core_reset();
    @(posedge clk);
    #(INPUT_SKEW);
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    #(INPUT_SKEW);
    rst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);
  endtask

  // Count macro accesses from the start, with the clock-gate check on
  task automatic watch_start(bit serial);
    clear_counts();
    clock_errors = 0;
    clock_check_on = 1'b1;
    ran = '0;
    most_running = 0;
    order = {};
    serial_watch = serial;
    watching = 1'b1;
  endtask

  // Check that March C- reached every word of every macro, with five reads
  // and five writes a word
  function automatic void judge_macros();
    int unsigned fewest_data = '1;
    int unsigned fewest_header = '1;
    clock_check_on = 1'b0;
    foreach (reads_64x64[name])
      fewest_data = reads_64x64[name] < fewest_data ? reads_64x64[name] : fewest_data;
    foreach (reads_32x46[name])
      fewest_header = reads_32x46[name] < fewest_header ? reads_32x46[name] : fewest_header;
    $display("BIST:   %0d data and %0d header macros read, at least %0d and %0d times", reads_64x64.num(),
             reads_32x46.num(), fewest_data, fewest_header);
    if (clock_errors != 0)
      error($sformatf("%0d macro clock pulses with the enable low", clock_errors));
    if (reads_64x64.num() != 32 || writes_64x64.num() != 32 || reads_32x46.num() != 8 || writes_32x46.num() != 8)
      error($sformatf("macros accessed: %0d and %0d of 32 data, %0d and %0d of 8 header (reads, writes)",
                      reads_64x64.num(), writes_64x64.num(), reads_32x46.num(), writes_32x46.num()));
    foreach (reads_64x64[name])
      if (reads_64x64[name] < 5 * 64)
        error($sformatf("%s read %0d times, expected at least %0d", name, reads_64x64[name], 5 * 64));
    foreach (writes_64x64[name])
      if (writes_64x64[name] < 5 * 64)
        error($sformatf("%s written %0d times, expected at least %0d", name, writes_64x64[name], 5 * 64));
    foreach (reads_32x46[name])
      if (reads_32x46[name] < 5 * 32)
        error($sformatf("%s read %0d times, expected at least %0d", name, reads_32x46[name], 5 * 32));
    foreach (writes_32x46[name])
      if (writes_32x46[name] < 5 * 32)
        error($sformatf("%s written %0d times, expected at least %0d", name, writes_32x46[name], 5 * 32));
  endfunction

  // Judge the run from the bank pins and from a status word
  task automatic judge(bit serial, logic [7:0] done, logic [7:0] go, logic [7:0] run, logic [7:0] waiting,
                       string source);
    if (watching)
      judge_macros();
    watching = 1'b0;
    if (ran !== 8'hFF)
      error($sformatf("banks %b never raised run", ~ran));
    if (!serial && most_running != 8)
      error($sformatf("at most %0d banks ran at once, expected all 8", most_running));
    if (serial) begin
      if (order.size() != 8)
        error($sformatf("%0d bank starts seen, expected 8", order.size()));
      for (int index = 0; index < order.size(); index++)
        if (order[index] != index)
          error($sformatf("start %0d went to bank %0d", index, order[index]));
    end
    for (int bank = 0; bank < 8; bank++)
      if (done[bank] !== 1'b1 || go[bank] !== 1'b1 || run[bank] !== 1'b0 || waiting[bank] !== 1'b0)
        error($sformatf("bank %0d by %s: done %b go %b run %b wait %b, expected done and go", bank, source,
                        done[bank], go[bank], run[bank], waiting[bank]));
  endtask

  // BIST started through BIST_CTRL, polled until busy falls
  task automatic run_by_register(bit serial);
    logic [31:0] control;
    logic [31:0] status;
    int limit;
    int polls;
    longint started;
    step = serial ? "register start, one bank after another" : "register start, all banks together";
    $display("BIST: %s", step);
    core_reset();
    read_register(REG_BIST_STATUS, status);
    if (status !== 32'd0)
      error($sformatf("BIST_STATUS %h after core reset", status));
    watch_start(serial);
    started = cycle;
    write_register(REG_BIST_CTRL, {15'd0, 1'b1, 7'd0, serial, 8'hFF});
    limit = serial ? SERIAL_LIMIT : TOGETHER_LIMIT;
    polls = 0;
    do begin
      read_register(REG_BIST_CTRL, control);
      if (++polls % 20 == 0) begin
        read_register(REG_BIST_STATUS, status);
        $display("BIST:   cycle %0d: status %h (wait, done, go, run)", cycle - started, status);
      end
      if (cycle - started > limit) begin
        error($sformatf("busy still set after %0d cycles", limit));
        break;
      end
    end while (control[31] !== 1'b0);
    read_register(REG_BIST_STATUS, status);
    $display("BIST:   finished after %0d cycles: BIST_STATUS %h", cycle - started, status);
    judge(serial, status[23:16], status[15:8], status[7:0], status[31:24], "BIST_STATUS");
  endtask

  // BIST started through the TAP, polled through the bank segments
  task automatic run_by_tap(bit serial);
    bit all_open [9];
    logic [7:0] done, go, run, seen;
    logic [31:0] status;
    int polls;
    longint started;
    step = serial ? "TAP start, one bank after another" : "TAP start, all banks together";
    $display("BIST: %s", step);
    core_reset();
    tap_reset();
    tap_instruction(IR_MBIST);
    foreach (all_open[sib])
      all_open[sib] = 1'b1;

    // Open every SIB, then load the sequencer segment with start low
    tap_mask = 8'hFF;
    tap_serial = serial;
    tap_start = 1'b0;
    tap_network(all_open, done, go, run, seen);
    tap_network(all_open, done, go, run, seen);
    if (seen !== 8'hFF)
      error($sformatf("bank segments %b not open", ~seen));
    if (done !== 8'h00 || go !== 8'h00 || run !== 8'h00)
      error($sformatf("segments read done %b go %b run %b after core reset", done, go, run));

    // Raise start, then poll until every bank is done
    watch_start(serial);
    started = cycle;
    tap_start = 1'b1;
    tap_network(all_open, done, go, run, seen);
    polls = 0;
    do begin
      tap_network(all_open, done, go, run, seen);
      $display("BIST:   cycle %0d: done %b go %b run %b", cycle - started, done, go, run);
      if (++polls > TAP_POLL_LIMIT) begin
        error($sformatf("banks not done after %0d scans", TAP_POLL_LIMIT));
        break;
      end
    end while (done !== 8'hFF || run !== 8'h00);

    // Read the same state through the registers
    read_register(REG_BIST_STATUS, status);
    $display("BIST:   finished after %0d cycles: BIST_STATUS %h", cycle - started, status);
    judge(serial, done, go, run, 8'h00, "TAP");
    judge(serial, status[23:16], status[15:8], status[7:0], status[31:24], "BIST_STATUS");
    tap_start = 1'b0;
  endtask

  // Macro fault from the plusargs, for the failing case
  initial begin
    string macro;
    int value;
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
  end

  initial begin
    logic [31:0] data;
    $display("BIST: reset");
    repeat (RESET_CYCLES) @(posedge clk);
    #(INPUT_SKEW);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;
    tap_trst_n = 1'b1;
    repeat (RESET_CYCLES) @(posedge clk);

    // Reach the registers and the TAP
    step = "access";
    read_register(REG_ID, data);
    if (data !== ID_VALUE)
      error($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    tap_reset();
    begin
      bit contents [$];
      logic captured [$];
      bit length_ok;
      logic [31:0] idcode;
      for (int position = 0; position < 32; position++)
        contents.push_back(1'b0);
      tap_shift(1'b0, 32, contents, captured, length_ok);
      for (int position = 0; position < 32; position++)
        idcode[position] = captured[position];
      if (!length_ok || idcode !== IDCODE_VALUE)
        error($sformatf("IDCODE reads %h, expected %h", idcode, IDCODE_VALUE));
    end
    $display("BIST: register port and TAP answer (errors so far %0d)", errors);

    run_by_register(1'b0);
    run_by_register(1'b1);
    run_by_tap(1'b0);
    run_by_tap(1'b1);

    if (errors == 0) begin
      $display("BIST PASS: eight banks together and one after another, by BIST_CTRL and by the TAP");
      $finish;
    end
    $display("BIST FAIL: %0d errors", errors);
    $fatal(1, "BIST: failed");
  end

  // Stop a run that hangs
  initial begin
    #(64'd2_000_000_000);
    $display("BIST FAIL: time-out in %s", step);
    $fatal(1, "BIST: time-out");
  end

endmodule
