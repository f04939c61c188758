// BIST status across clk and tap_tck

`timescale 1ps/1ps

module bist_status_tb;

  localparam int BANKS = 8;
  localparam int ARRIVAL_MAX_PS = 1000;
  localparam int TRST_PULSES = 3;
  localparam int PROGRESS_EVERY = 50;

  typedef struct {
    longint     at;
    logic [2:0] state;
  } held_t;

  // Bank states, {run, go, done}
  localparam logic [2:0] IDLE = 3'b000;
  localparam logic [2:0] RUNNING = 3'b110;
  localparam logic [2:0] MISMATCH = 3'b100;
  localparam logic [2:0] PASSED = 3'b011;
  localparam logic [2:0] FAILED = 3'b001;

  logic       clk;
  logic       tap_tck;
  logic       tap_trst_n;
  logic       tap_tms;
  logic       tap_tdi;
  logic       tap_tdo;
  logic       tap_bist_start;
  logic [7:0] tap_bist_mask;
  logic       tap_bist_serial;
  logic [7:0] bist_run;
  logic [7:0] bist_go;
  logic [7:0] bist_done;

  int     seed;
  int     scans;
  int     window_tck;
  longint tck_period;
  longint clk_period;
  longint tck_low;
  longint window_ps;
  longint keep_ps;

  logic [2:0] bank_state [BANKS];
  int         arrival_ps [BANKS][3];
  held_t      history [BANKS][$];

  int     captures;
  int     words;
  int     incoherent;
  int     scan_errors;
  int     bank_changes;
  int     multi_bit_changes;
  int     trst_pulses;
  int     tms_resets;
  longint oldest_ps;
  logic [7:0] mask;
  logic       serial;

  // Connect by name
  // The old rob_tap has no clk port, and .* then leaves the bench's clk
  // unconnected, so one instance serves both designs.
  rob_tap u_tap (.*);

  // Time the copy inside the word synchronizer, where the design has one
`ifdef COPY_MONITOR
  bist_status_monitor u_monitor ();
`endif

  // Core clock, 900 MHz unless a run asks for a slower one
  initial begin
    clk = 1'b0;
    if (!$value$plusargs("clk_ps=%d", clk_period)) clk_period = 1111;
    forever begin
      #(clk_period - clk_period / 2) clk = 1'b1;
      #(clk_period / 2) clk = 1'b0;
    end
  end

  // Deliver each status bit after its own delay
  // Every change draws a new delay below one clk period, so the three bits of
  // a bank arrive in any order, as the unconstrained paths allow.
  for (genvar k = 0; k < BANKS; k++) begin : g_arrival
    always @(bank_state[k][0]) bist_done[k] <= #(arrival_ps[k][0]) bank_state[k][0];
    always @(bank_state[k][1]) bist_go[k] <= #(arrival_ps[k][1]) bank_state[k][1];
    always @(bank_state[k][2]) bist_run[k] <= #(arrival_ps[k][2]) bank_state[k][2];
  end

  // Draw a dwell of a few to a few hundred cycles
  function automatic int draw_dwell();
    case ($urandom_range(0, 2))
      0: return $urandom_range(2, 8);
      1: return $urandom_range(9, 60);
      default: return $urandom_range(61, 300);
    endcase
  endfunction

  // Walk one BIST sequence step
  function automatic logic [2:0] next_state(logic [2:0] state);
    case (state)
      IDLE: return RUNNING;
      RUNNING: begin
        case ($urandom_range(0, 7))
          0, 1, 2, 3: return PASSED;
          4, 5: return MISMATCH;
          default: return FAILED;
        endcase
      end
      MISMATCH: return FAILED;
      default: return IDLE;
    endcase
  endfunction

  function automatic longint now();
    return longint'($time);
  endfunction

  // Record a bank state and drop what no check can reach
  function automatic void record(int bank, logic [2:0] state);
    history[bank].push_back('{at: now(), state: state});
    while (history[bank].size() > 1 && history[bank][1].at < now() - keep_ps) begin
      void'(history[bank].pop_front());
    end
  endfunction

  // Bank model
  task automatic run_banks();
    int dwell [BANKS];
    logic [2:0] state;
    void'($urandom(seed * 7 + 1));
    for (int k = 0; k < BANKS; k++) begin
      case ($urandom_range(0, 2))
        0: state = IDLE;
        1: state = PASSED;
        default: state = FAILED;
      endcase
      arrival_ps[k] = '{default: 0};
      bank_state[k] = state;
      {bist_run[k], bist_go[k], bist_done[k]} = state;
      record(k, state);
      dwell[k] = draw_dwell();
    end

    forever begin
      @(posedge clk);
      for (int k = 0; k < BANKS; k++) begin
        dwell[k]--;
        if (dwell[k] > 0) continue;
        state = next_state(bank_state[k]);
        for (int b = 0; b < 3; b++) begin
          arrival_ps[k][b] = $urandom_range(0, ARRIVAL_MAX_PS);
        end
        bank_changes++;
        if ($countones(state ^ bank_state[k]) > 1) multi_bit_changes++;
        bank_state[k] = state;
        record(k, state);
        dwell[k] = draw_dwell();
      end
    end
  endtask

  // Test clock, drifting against clk
  task automatic run_tck(longint start_ps);
    tap_tck = 1'b0;
    #(start_ps);
    forever begin
      #(tck_low) tap_tck = 1'b1;
      #(tck_period - tck_low) tap_tck = 1'b0;
    end
  endtask

  // Reset pulses on tap_trst_n
  // Each release falls in a low phase of tap_tck, at least 5 ns before the
  // rising edge. The pulse starts wherever its width puts it.
  task automatic drive_trst();
    longint release_at;
    longint width;
    void'($urandom(seed * 7 + 2));
    tap_trst_n = 1'b0;
    repeat (3) @(negedge tap_tck);
    #($urandom_range(0, tck_low - 5000));
    tap_trst_n = 1'b1;

    for (int pulse = 0; pulse < TRST_PULSES; pulse++) begin
      repeat ($urandom_range(300, 4000)) @(negedge tap_tck);
      release_at = now() + 2 * tck_period + $urandom_range(0, tck_low - 5000);
      width = $urandom_range(1000, 2 * tck_period);
      #(release_at - width - now());
      tap_trst_n = 1'b0;
      trst_pulses++;
      $display("bist status: tap_trst_n pulse of %0d ps at %0t ps", width, $time);
      #(width);
      tap_trst_n = 1'b1;
    end
  endtask

  // One TCK cycle: drive while low, sample at the rising edge
  task automatic step(input logic tms, input logic tdi, output logic tdo, output longint edge_at);
    @(negedge tap_tck);
    tap_tms <= tms;
    tap_tdi <= tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
    edge_at = now();
  endtask

  task automatic idle(int cycles);
    logic tdo;
    longint at;
    repeat (cycles) step(1'b0, 1'b0, tdo, at);
  endtask

  task automatic scan_error(string message);
    scan_errors++;
    $error("%s", message);
  endtask

  // Shift an instruction from Run-Test/Idle and back
  task automatic scan_ir(logic [3:0] code);
    logic [3:0] out;
    logic tdo;
    longint at;
    step(1'b1, 1'b0, tdo, at);
    step(1'b1, 1'b0, tdo, at);
    step(1'b0, 1'b0, tdo, at);
    step(1'b0, 1'b0, tdo, at);
    for (int i = 0; i < 4; i++) begin
      step(i == 3, code[i], out[i], at);
    end
    step(1'b1, 1'b0, tdo, at);
    step(1'b0, 1'b0, tdo, at);
    if (out !== 4'b0001) scan_error($sformatf("Capture-IR gave %b, not 0001", out));
  endtask

  // Shift a data register from Run-Test/Idle and back
  // Bit i of shift_in is the i-th bit in, and bit i of shift_out the i-th
  // out. With fill_banks set, the bank bits are replaced at the capture edge
  // by the states that the banks hold then.
  task automatic scan_dr(int length, logic [63:0] shift_in, bit fill_banks,
                         output logic [63:0] shift_out, output longint captured_at);
    logic tdo;
    longint at;
    shift_out = '0;
    step(1'b1, 1'b0, tdo, at);
    step(1'b0, 1'b0, tdo, at);
    step(1'b0, 1'b0, tdo, captured_at);
    if (fill_banks) begin
      for (int j = 0; j < BANKS; j++) begin
        shift_in[4*j +: 3] = bank_state[BANKS-1-j];
      end
    end
    for (int i = 0; i < length; i++) begin
      step(i == length - 1, shift_in[i], shift_out[i], at);
    end
    step(1'b1, 1'b0, tdo, at);
    step(1'b0, 1'b0, tdo, at);
  endtask

  // Load MBIST and open every SIB
  task automatic open_network();
    logic [63:0] out;
    logic [63:0] in;
    longint at;
    scan_ir(4'b1000);

    scan_dr(9, 64'h100, 1'b0, out, at);
    if (out[8:0] !== 9'b0) scan_error($sformatf("closed network gave %b, not all SIBs closed", out[8:0]));

    mask = $urandom_range(0, 255);
    serial = $urandom_range(0, 1);
    in = '0;
    in[7:0] = 8'hFF;
    in[17:8] = {1'b0, serial, mask};
    in[18] = 1'b1;
    scan_dr(19, in, 1'b0, out, at);
    if (out[18:0] !== {1'b1, 18'b0}) scan_error($sformatf("opening scan gave %b", out[18:0]));
    if (tap_bist_mask !== mask || tap_bist_serial !== serial || tap_bist_start !== 1'b0) begin
      scan_error($sformatf("sequencer outputs mask %h serial %b start %b after loading mask %h serial %b",
                           tap_bist_mask, tap_bist_serial, tap_bist_start, mask, serial));
    end
  endtask

  // Judge one captured bank word against the bank's history
  // The word must be a state that the bank held within window_ps before the
  // capture. The age is how long before the capture the bank last held it.
  // The window is 6 TCK. A copy is taken every 3 TCK and is still captured at
  // the edge that loads the next one, so a word can be 6 TCK old less the
  // request's two clk cycles of crossing.
  task automatic check_word(int bank, logic [2:0] word, longint captured_at);
    longint age = -1;
    longint start;
    longint stop;
    string held = "";
    for (int i = history[bank].size() - 1; i >= 0; i--) begin
      start = history[bank][i].at;
      stop = (i + 1 < history[bank].size()) ? history[bank][i+1].at : captured_at;
      if (start > captured_at) continue;
      if (stop > captured_at) stop = captured_at;
      if (history[bank][i].state === word) begin
        age = captured_at - stop;
        break;
      end
    end
    words++;
    if (age >= 0 && age <= window_ps) begin
      if (age > oldest_ps) oldest_ps = age;
      return;
    end

    for (int i = 0; i < history[bank].size(); i++) begin
      start = history[bank][i].at;
      stop = (i + 1 < history[bank].size()) ? history[bank][i+1].at : captured_at;
      if (start <= captured_at && stop >= captured_at - window_ps) begin
        held = {held, (held == "") ? "" : ", ", $sformatf("%b from %0d ps", history[bank][i].state, start)};
      end
    end
    incoherent++;
    $error("bank %0d: run/go/done %b captured at %0t ps, but the bank held only %s in the %0d ps before",
           bank, word, captured_at, held, window_ps);
  endtask

  // Capture every bank and shift the same bits back
  task automatic status_scan();
    logic [63:0] in;
    logic [63:0] out;
    longint captured_at;
    in = '0;
    for (int j = 0; j < BANKS; j++) begin
      in[4*j + 3] = 1'b1;
    end
    in[41:32] = {1'b0, serial, mask};
    in[42] = 1'b1;
    scan_dr(43, in, 1'b1, out, captured_at);

    for (int j = 0; j < BANKS; j++) begin
      check_word(BANKS - 1 - j, out[4*j +: 3], captured_at);
      if (out[4*j + 3] !== 1'b1) scan_error($sformatf("SIB%0d read closed at %0t ps", BANKS - j, captured_at));
    end
    if (out[42:32] !== {1'b1, 1'b0, serial, mask}) begin
      scan_error($sformatf("sequencer and SIB0 read %b at %0t ps, loaded %b", out[42:32], captured_at,
                           {1'b1, 1'b0, serial, mask}));
    end
    captures++;
    if (captures % PROGRESS_EVERY == 0) begin
      $display("bist status: %0d captures by %0t ps, %0d incoherent words", captures, $time, incoherent);
    end
  endtask

  // Scan until done, starting in Test-Logic-Reset
  task automatic session(int tms_reset_at);
    logic tdo;
    longint at;
    idle(1);
    open_network();
    while (captures < scans) begin
      if (tms_resets == 0 && captures >= tms_reset_at) begin
        repeat (5) step(1'b1, 1'b0, tdo, at);
        tms_resets++;
        $display("bist status: TMS reset at %0t ps", $time);
        idle(1);
        open_network();
      end
      idle($urandom_range(0, 3));
      status_scan();
    end
  endtask

  // TAP host
  // A tap_trst_n pulse ends the session at once. TMS is held high until the
  // release, so the TAP stays in Test-Logic-Reset whatever edge follows it.
  task automatic run_host();
    int tms_reset_at;
    void'($urandom(seed * 7 + 3));
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    wait (tap_trst_n === 1'b1);
    tms_reset_at = $urandom_range(scans / 4, 3 * scans / 4);
    while (captures < scans) begin
      fork
        begin
          fork
            session(tms_reset_at);
            @(negedge tap_trst_n);
          join_any
          disable fork;
        end
      join
      if (tap_trst_n !== 1'b1) begin
        tap_tms = 1'b1;
        wait (tap_trst_n === 1'b1);
      end
    end
  endtask

  task automatic report();
    $display("bist status: %0d bank changes, %0d of them multi-bit, %0d tap_trst_n pulses, %0d TMS resets",
             bank_changes, multi_bit_changes, trst_pulses, tms_resets);
    $display("bist status: oldest coherent word %0d ps (%.2f TCK) at its capture, window %0d ps (%0d TCK)",
             oldest_ps, real'(oldest_ps) / tck_period, window_ps, window_tck);
    if (incoherent == 0 && scan_errors == 0 && captures >= scans) begin
      $display("BIST STATUS PASS %0d captures, %0d bank words", captures, words);
    end else if (scan_errors == 0) begin
      $display("BIST STATUS FAIL %0d incoherent words", incoherent);
    end else begin
      $display("BIST STATUS FAIL %0d incoherent words, %0d scan errors", incoherent, scan_errors);
    end
  endtask

  initial begin
    longint start_ps;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("scans=%d", scans)) scans = 300;
    if (!$value$plusargs("window_tck=%d", window_tck)) window_tck = 6;
    if (!$value$plusargs("tck_ps=%d", tck_period)) tck_period = 20037;
    if (!$value$plusargs("clk_ps=%d", clk_period)) clk_period = 1111;
    void'($urandom(seed));
    tck_low = tck_period - tck_period / 2;
    window_ps = window_tck * tck_period;
    keep_ps = 100 * tck_period;
    start_ps = $urandom_range(0, tck_period - 1);
    $display("bist status: seed %0d, %0d scans, tap_tck period %0d ps from %0d ps, clk period %0d ps, window %0d TCK",
             seed, scans, tck_period, start_ps, clk_period, window_tck);

    fork
      run_tck(start_ps);
      run_banks();
      drive_trst();
    join_none
    run_host();
    report();
    $finish;
  end

  // Watchdog
  initial begin
    #1;
    #(longint'(scans) * 200 * tck_period + 20000 * tck_period);
    scan_error($sformatf("watchdog: %0d of %0d captures after %0t ps", captures, scans, $time));
    report();
    $finish;
  end

endmodule
