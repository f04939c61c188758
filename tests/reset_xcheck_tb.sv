// Reset X-check testbench

`timescale 1ps/1ps

module rob_reset_xcheck_tb;

  // clock periods and phases (ps)
  localparam int CLK_HIGH = 555;
  localparam int CLK_LOW = 556;
  localparam int CFG_HALF = 2500;
  localparam int TCK_HALF = 10000;

  // reset hold times (ps)
  localparam int CORE_RESET_TIME = 20000;
  localparam int CFG_RESET_TIME = 10000;
  localparam int TAP_RESET_TIME = 20000;

  // cycles to wait after a release, then to watch
  localparam int CORE_SETTLE = 8;
  localparam int CFG_SETTLE = 8;
  localparam int TAP_SETTLE = 4;
  localparam int CORE_WATCH = 200;
  localparam int CFG_WATCH = 40;
  localparam int TAP_WATCH = 16;

  // BIST register addresses
  localparam logic [15:0] BIST_CTRL = 16'h000C;
  localparam logic [15:0] BIST_STATUS = 16'h0010;

  // a report line per signal and cause, at most
  localparam int REPORT_LIMIT = 4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         cfg_clk = 1'b0;
  logic         cfg_rst_n = 1'b1;
  logic         tap_tck = 1'b0;
  logic         tap_trst_n = 1'b1;

  logic         req_valid = 1'b0;
  logic         req_write = 1'b0;
  logic [39:0]  req_addr = '0;
  logic [5:0]   req_id = '0;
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
  logic         dn_ready = 1'b1;
  logic [33:0]  dn_addr;
  logic [7:0]   dn_tag;

  logic         rtn_valid = 1'b0;
  logic         rtn_beat = 1'b0;
  logic         rtn_write = 1'b0;
  logic [7:0]   rtn_tag = '0;
  logic [255:0] rtn_data = '0;
  logic [11:0]  rtn_source = '0;
  logic [2:0]   rtn_code = '0;

  logic         cfg_req = 1'b0;
  logic         cfg_write = 1'b0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic         cfg_error;
  logic [31:0]  cfg_rdata;

  logic         tap_tms = 1'b0;
  logic         tap_tdi = 1'b0;
  logic         tap_tdo;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [107:0] scan_in = '0;
  logic [107:0] scan_out;

  string        case_name;
  int           failures = 0;

  // run the three clocks
  initial begin
    #300;
    forever begin
      clk = 1'b1;
      #CLK_HIGH;
      clk = 1'b0;
      #CLK_LOW;
    end
  end

  initial begin
    #1300;
    forever begin
      cfg_clk = 1'b1;
      #CFG_HALF;
      cfg_clk = 1'b0;
      #CFG_HALF;
    end
  end

  initial begin
    #3700;
    forever begin
      tap_tck = 1'b1;
      #TCK_HALF;
      tap_tck = 1'b0;
      #TCK_HALF;
    end
  end

  rob_top dut (.*);

  // count cycles of each clock
  longint core_cycle = 0;
  longint cfg_cycle = 0;
  longint tap_cycle = 0;

  always @(posedge clk) core_cycle++;
  always @(posedge cfg_clk) cfg_cycle++;
  always @(posedge tap_tck) tap_cycle++;

  // watch windows and the cycle of each release
  bit     watch_core = 1'b0;
  bit     watch_cfg = 1'b0;
  bit     watch_tap = 1'b0;
  bit     watch_ready = 1'b0;
  longint core_release = 0;
  longint cfg_release = 0;
  longint tap_release = 0;
  int     reports [string];
  longint core_samples = 0;
  longint cfg_samples = 0;
  longint tap_samples = 0;

  // record a finding, printing the first few of each signal
  function automatic void report_finding(string signal, string domain, longint cycle, longint release_cycle, logic value);
    string key;
    key = {signal, ":finding"};
    failures++;
    if (!reports.exists(key)) begin
      reports[key] = 0;
    end
    reports[key]++;
    if (reports[key] <= REPORT_LIMIT) begin
      $display("XCHECK %s: %s is %b at %s cycle %0d after release (%0t ps)",
               case_name, signal, value, domain, cycle - release_cycle, $time);
    end
  endfunction

  // note a field that is unknown while its valid is low
  function automatic void note_unknown(string signal, string qualifier, longint cycle, longint release_cycle);
    string key;
    key = {signal, ":note"};
    if (!reports.exists(key)) begin
      reports[key] = 0;
      $display("XCHECK %s: note %s is unknown while %s is 0 (cycle %0d after release), allowed by the interface",
               case_name, signal, qualifier, cycle - release_cycle);
    end
  endfunction

  // check the core outputs at every clk edge
  always @(posedge clk) begin
    if (watch_core) begin
      core_samples++;
      if ($isunknown(req_ready)) report_finding("req_ready", "clk", core_cycle, core_release, req_ready);
      if ($isunknown(rsp_valid)) report_finding("rsp_valid", "clk", core_cycle, core_release, rsp_valid);
      if ($isunknown(dn_valid)) report_finding("dn_valid", "clk", core_cycle, core_release, dn_valid);
      if (rsp_valid === 1'b1 && $isunknown({rsp_write, rsp_last})) begin
        report_finding("rsp_write/rsp_last", "clk", core_cycle, core_release, 1'bx);
      end
      if (dn_valid === 1'b1 && $isunknown(dn_write)) begin
        report_finding("dn_write", "clk", core_cycle, core_release, dn_write);
      end
      if (rsp_valid === 1'b0 && $isunknown({rsp_write, rsp_last})) begin
        note_unknown("rsp_write/rsp_last", "rsp_valid", core_cycle, core_release);
      end
      if (dn_valid === 1'b0 && $isunknown(dn_write)) begin
        note_unknown("dn_write", "dn_valid", core_cycle, core_release);
      end
      if (watch_ready && req_ready !== 1'b1) begin
        report_finding("req_ready (expected 1)", "clk", core_cycle, core_release, req_ready);
      end
    end
  end

  // check the register port at every cfg_clk edge
  always @(posedge cfg_clk) begin
    if (watch_cfg) begin
      cfg_samples++;
      if ($isunknown(cfg_ack)) report_finding("cfg_ack", "cfg_clk", cfg_cycle, cfg_release, cfg_ack);
      if (cfg_ack === 1'b1 && $isunknown(cfg_error)) begin
        report_finding("cfg_error", "cfg_clk", cfg_cycle, cfg_release, cfg_error);
      end
      if (cfg_ack === 1'b0 && $isunknown(cfg_error)) begin
        note_unknown("cfg_error", "cfg_ack", cfg_cycle, cfg_release);
      end
    end
  end

  // check TDO at every rising TCK edge, half a cycle after it changed
  always @(posedge tap_tck) begin
    if (watch_tap) begin
      tap_samples++;
      if ($isunknown(tap_tdo)) report_finding("tap_tdo", "tap_tck", tap_cycle, tap_release, tap_tdo);
    end
  end

  // pulse a reset and open its watch window after the settle time
  task automatic pulse_core_reset();
    rst_n = 1'b0;
    $display("XCHECK %s: rst_n low for %0d ps", case_name, CORE_RESET_TIME);
    #CORE_RESET_TIME;
    rst_n = 1'b1;
    core_release = core_cycle;
    repeat (CORE_SETTLE) @(posedge clk);
    watch_core = 1'b1;
    $display("XCHECK %s: rst_n released, watching req_ready, rsp_valid and dn_valid from clk cycle %0d",
             case_name, CORE_SETTLE);
  endtask

  task automatic pulse_cfg_reset();
    cfg_rst_n = 1'b0;
    $display("XCHECK %s: cfg_rst_n low for %0d ps", case_name, CFG_RESET_TIME);
    #CFG_RESET_TIME;
    cfg_rst_n = 1'b1;
    cfg_release = cfg_cycle;
    repeat (CFG_SETTLE) @(posedge cfg_clk);
    watch_cfg = 1'b1;
    $display("XCHECK %s: cfg_rst_n released, watching cfg_ack from cfg_clk cycle %0d", case_name, CFG_SETTLE);
  endtask

  // Release tap_trst_n 2 ns after a falling TCK edge, which leaves 8 ns
  // before the next rising edge (at least 5 ns are required).
  task automatic pulse_tap_reset();
    tap_trst_n = 1'b0;
    $display("XCHECK %s: tap_trst_n low for at least %0d ps", case_name, TAP_RESET_TIME);
    #TAP_RESET_TIME;
    @(negedge tap_tck);
    #2000;
    tap_trst_n = 1'b1;
    tap_release = tap_cycle;
    repeat (TAP_SETTLE) @(posedge tap_tck);
    watch_tap = 1'b1;
    $display("XCHECK %s: tap_trst_n released, watching tap_tdo from tap_tck cycle %0d", case_name, TAP_SETTLE);
  endtask

  // read one register through the port
  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    int waited;
    @(posedge cfg_clk);
    cfg_addr <= address;
    cfg_write <= 1'b0;
    cfg_wdata <= '0;
    cfg_req <= 1'b1;
    waited = 0;
    do begin
      @(posedge cfg_clk);
      waited++;
    end while (cfg_ack !== 1'b1 && waited < 200);
    data = cfg_rdata;
    cfg_req <= 1'b0;
    if (cfg_ack !== 1'b1) begin
      failures++;
      data = 'x;
      $display("XCHECK %s: no cfg_ack for a read of 0x%04h within 200 cfg_clk cycles", case_name, address);
    end else if (cfg_error !== 1'b0) begin
      failures++;
      $display("XCHECK %s: read of 0x%04h ended with cfg_error %b", case_name, address, cfg_error);
    end
    repeat (2) @(posedge cfg_clk);
  endtask

  // read BIST_CTRL and BIST_STATUS and require both idle
  task automatic check_bist_idle(string moment);
    logic [31:0] control;
    logic [31:0] status;
    read_register(BIST_CTRL, control);
    read_register(BIST_STATUS, status);
    $display("XCHECK %s: %s BIST_CTRL 0x%08h BIST_STATUS 0x%08h (wait %02h done %02h go %02h run %02h)",
             case_name, moment, control, status, status[31:24], status[23:16], status[15:8], status[7:0]);
    if (control[31] !== 1'b0) begin
      failures++;
      $display("XCHECK %s: BIST busy is %b %s, a run was started", case_name, control[31], moment);
    end
    if (status !== 32'd0) begin
      failures++;
      $display("XCHECK %s: BIST_STATUS is not zero %s, a run was started", case_name, moment);
    end
  endtask

  // Power up with the TAP start bit unknown or set, release the core and
  // register port, then reset the TAP. No BIST run may start.
  task automatic bist_after_tap_reset(bit start_set);
    if (start_set) begin
      force dut.u_tap.u_sib_net.seq_update = 10'h3FF;
      #1;
      release dut.u_tap.u_sib_net.seq_update;
      $display("XCHECK %s: TAP start bit set, mask 0xFF, serial 1", case_name);
    end
    #1;
    $display("XCHECK %s: TAP sequencer bits at power-up %b (start, serial, mask)", case_name,
             dut.u_tap.u_sib_net.seq_update);
    fork
      pulse_core_reset();
      pulse_cfg_reset();
    join
    repeat (20) @(posedge clk);
    while (req_ready !== 1'b1 && core_cycle - core_release < 200) begin
      @(posedge clk);
    end
    if (req_ready !== 1'b1) begin
      failures++;
      $display("XCHECK %s: req_ready did not rise within 200 clk cycles of the release", case_name);
      return;
    end
    watch_ready = 1'b1;
    $display("XCHECK %s: req_ready up at clk cycle %0d, required to stay up", case_name, core_cycle - core_release);
    check_bist_idle("before the TAP reset");
    pulse_tap_reset();
    repeat (100) @(posedge clk);
    check_bist_idle("100 clk cycles after the TAP reset");
    repeat (1500) @(posedge clk);
    check_bist_idle("1600 clk cycles after the TAP reset");
  endtask

  // run the case named on the command line
  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "missing";
    end
    $display("XCHECK %s: start from an all-X state", case_name);
    case (case_name)
      "core": begin
        pulse_core_reset();
        repeat (CORE_WATCH) @(posedge clk);
      end
      "cfg": begin
        pulse_cfg_reset();
        repeat (CFG_WATCH) @(posedge cfg_clk);
      end
      "tap": begin
        pulse_tap_reset();
        repeat (TAP_WATCH) @(posedge tap_tck);
      end
      "power_up": begin
        fork
          pulse_core_reset();
          pulse_cfg_reset();
          pulse_tap_reset();
        join
        fork
          repeat (CORE_WATCH) @(posedge clk);
          repeat (CFG_WATCH) @(posedge cfg_clk);
          repeat (TAP_WATCH) @(posedge tap_tck);
        join
      end
      "bist_unknown": bist_after_tap_reset(1'b0);
      "bist_random": bist_after_tap_reset(1'b0);
      "bist_set": bist_after_tap_reset(1'b1);
      default: begin
        failures++;
        $display("XCHECK %s: unknown case; give +case=core, cfg, tap, power_up, bist_unknown, bist_random or bist_set", case_name);
      end
    endcase
    $display("XCHECK %s: edges checked, clk %0d, cfg_clk %0d, tap_tck %0d", case_name, core_samples, cfg_samples, tap_samples);
    foreach (reports[key]) begin
      if (key.substr(key.len() - 8, key.len() - 1) == ":finding") begin
        $display("XCHECK %s: %s failed at %0d edges", case_name, key.substr(0, key.len() - 9), reports[key]);
      end
    end
    if (failures == 0) begin
      $display("XCHECK %s PASS", case_name);
    end else begin
      $display("XCHECK %s FAIL (%0d findings)", case_name, failures);
      $error("reset X-check failed");
    end
    $finish;
  end

endmodule
