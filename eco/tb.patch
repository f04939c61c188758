diff -ruN a/tb/rob_ref_pkg.sv b/tb/rob_ref_pkg.sv
--- a/tb/rob_ref_pkg.sv	2026-12-21 09:56:02.910849093 +0000
+++ b/tb/rob_ref_pkg.sv	2026-12-21 09:56:05.657080563 +0000
@@ -18,8 +18,12 @@
   localparam logic [15:0] REG_STATUS = 16'h0008;
   localparam logic [15:0] REG_BIST_CTRL = 16'h000C;
   localparam logic [15:0] REG_BIST_STATUS = 16'h0010;
+  localparam logic [15:0] REG_PERF_CTRL = 16'h0014;
+  localparam logic [15:0] REG_RESPONSE_COUNT = 16'h0018;
+  localparam logic [15:0] REG_STALL_COUNT = 16'h001C;
+  localparam logic [15:0] REG_CYCLE_COUNT = 16'h0020;
 
-  localparam logic [31:0] ID_VALUE = 32'h524F_4201;
+  localparam logic [31:0] ID_VALUE = 32'h524F_4202;
   localparam logic [31:0] IDCODE_VALUE = 32'h1B0B_C0DF;
 
   localparam logic [3:0] IR_IDCODE = 4'b0001;
@@ -349,7 +353,7 @@
     endfunction
 
     function bit mapped(logic [15:0] address);
-      return address[1:0] == 2'b00 && address <= REG_BIST_STATUS;
+      return address[1:0] == 2'b00 && address <= REG_CYCLE_COUNT;
     endfunction
 
     function void write(logic [15:0] address, logic [31:0] data);
@@ -366,7 +370,7 @@
       endcase
     endfunction
 
-    // Expected value of the bits that do not follow BIST
+    // Expected value of the bits that follow neither BIST nor the counters
     function logic [31:0] expected(logic [15:0] address);
       if (!mapped(address))
         return '0;
@@ -384,6 +388,10 @@
         return '0;
       if (address == REG_BIST_CTRL)
         return 32'h7FFF_FFFF;
+      if (address == REG_PERF_CTRL)
+        return 32'hFFFF_FFFE;
+      if (address >= REG_RESPONSE_COUNT && address <= REG_CYCLE_COUNT)
+        return '0;
       return '1;
     endfunction
   endclass
diff -ruN a/tb/rob_tb.sv b/tb/rob_tb.sv
--- a/tb/rob_tb.sv	2026-12-21 09:56:02.910904130 +0000
+++ b/tb/rob_tb.sv	2026-12-21 11:47:23.608863876 +0000
@@ -438,13 +438,28 @@
     reference.returned(cyc + 1, entry.serial, entry.beat);
   endfunction
 
+  // Port events that the counters see, summed up to each clk edge
+  longint response_total [$];
+  longint stall_total [$];
+
+  function automatic void count_port_events();
+    if (response_total.size() == 0) begin
+      response_total.push_back(0);
+      stall_total.push_back(0);
+    end
+    response_total.push_back(response_total[$] + longint'(rsp_valid === 1'b1 && rsp_last === 1'b1));
+    stall_total.push_back(stall_total[$] + longint'(req_valid === 1'b1 && req_ready === 1'b0));
+  endfunction
+
   always @(posedge clk) begin
     bit next_reset;
     cyc = cyc + 1;
+    count_port_events();
 
     // Follow the core reset
     if (rst_n === 1'b0) begin
       reset_age = reset_age + 1;
+      perf_core_reset();
       reference.flush();
       pending_q.delete();
       line_delay.delete();
@@ -646,14 +661,26 @@
   endfunction
 
   // Register port host (cfg_clk)
-  bit     cfg_waiting = 0;
-  bit     cfg_abort = 0;
-  int     cfg_reset_age = 0;
-  int     cfg_accesses = 0;
+  bit          cfg_waiting = 0;
+  bit          cfg_abort = 0;
+  int          cfg_reset_age = 0;
+  int          cfg_accesses = 0;
+  longint      cfg_first_edge = 0;
+  longint      cfg_last_edge = 0;
+  int unsigned side_state = 32'h2545_F491;
+
+  // Counter accesses draw their idle values from a stream of their own, so
+  // that the traffic of the release 1.0 runs stays as it was
+  function automatic int unsigned side_random();
+    side_state ^= side_state << 13;
+    side_state ^= side_state >> 17;
+    side_state ^= side_state << 5;
+    return side_state;
+  endfunction
 
   task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                             output logic [31:0] rdata, output bit error, output bit aborted,
-                            input bit at_once = 0);
+                            input bit at_once = 0, input bit side_stream = 0);
     int waited;
     aborted = 0;
     rdata = '0;
@@ -667,6 +694,7 @@
     cfg_addr = address;
     cfg_wdata = wdata;
     cfg_waiting = 1;
+    cfg_first_edge = cyc + 1;
     waited = 0;
     forever begin
       @(posedge cfg_clk);
@@ -687,28 +715,30 @@
     end
     rdata = cfg_rdata;
     error = cfg_error === 1'b1;
+    cfg_last_edge = cyc;
     cfg_waiting = 0;
     cfg_accesses++;
     #(cfg_skew);
     cfg_req = 0;
-    cfg_write = random32() % 2;
-    cfg_addr = 16'(random32());
-    cfg_wdata = random32();
+    cfg_write = (side_stream ? side_random() : random32()) % 2;
+    cfg_addr = 16'(side_stream ? side_random() : random32());
+    cfg_wdata = side_stream ? side_random() : random32();
     @(posedge cfg_clk);
   endtask
 
-  task automatic cfg_write_reg(logic [15:0] address, logic [31:0] data);
+  task automatic cfg_write_reg(logic [15:0] address, logic [31:0] data, bit at_once = 0, bit side_stream = 0);
     logic [31:0] rdata;
     bit error, aborted;
-    cfg_access(1, address, data, rdata, error, aborted);
+    cfg_access(1, address, data, rdata, error, aborted, at_once, side_stream);
     if (error != !registers.mapped(address))
       bench_error($sformatf("write to %h: cfg_error %0d, expected %0d", address, error, !registers.mapped(address)));
     registers.write(address, data);
   endtask
 
-  task automatic cfg_read_reg(logic [15:0] address, output logic [31:0] data);
+  task automatic cfg_read_reg(logic [15:0] address, output logic [31:0] data, input bit at_once = 0,
+                              input bit side_stream = 0);
     bit error, aborted;
-    cfg_access(0, address, '0, data, error, aborted);
+    cfg_access(0, address, '0, data, error, aborted, at_once, side_stream);
     if (error != !registers.mapped(address))
       bench_error($sformatf("read of %h: cfg_error %0d, expected %0d", address, error, !registers.mapped(address)));
     if (error && data != '0)
@@ -723,6 +753,138 @@
       bench_error($sformatf("register %h reads %h, expected %h (checked bits %h)", address, data, registers.expected(address), mask));
   endtask
 
+  // Performance counters as the host expects them
+  // A register write acts at one clk edge between the rise of cfg_req and
+  // cfg_ack, so each count is known as a range. The range closes to one value
+  // when no event falls near the edges of the accesses.
+  localparam int RESPONSES = 0;
+  localparam int STALLS = 1;
+  localparam int CYCLES = 2;
+  localparam longint COUNT_TOP = 64'h0000_0000_FFFF_FFFF;
+
+  longint      perf_low [3] = '{0, 0, 0};
+  longint      perf_high [3] = '{0, 0, 0};
+  longint      perf_from_first [3] = '{0, 0, 0};
+  longint      perf_from_last [3] = '{0, 0, 0};
+  bit          perf_enable = 0;
+  bit          perf_busy = 0;
+  logic [31:0] perf_seen [3];
+  string       count_name [3] = '{"RESPONSE_COUNT", "STALL_COUNT", "CYCLE_COUNT"};
+
+  function automatic logic [15:0] count_address(int counter);
+    return REG_RESPONSE_COUNT + 16'(4 * counter);
+  endfunction
+
+  // Events of the cycles that end at edges 1 to edge_number
+  function automatic longint port_events(int counter, longint edge_number);
+    if (edge_number <= 0)
+      return 0;
+    if (counter == CYCLES)
+      return edge_number;
+    if (edge_number >= response_total.size())
+      edge_number = response_total.size() - 1;
+    return counter == RESPONSES ? response_total[edge_number] : stall_total[edge_number];
+  endfunction
+
+  // Range of a count as it stands at some edge from first_edge to last_edge
+  function automatic void count_range(int counter, longint first_edge, longint last_edge,
+                                      output longint low, output longint high);
+    longint gained;
+    low = perf_low[counter];
+    high = perf_high[counter];
+    if (!perf_enable)
+      return;
+    gained = port_events(counter, first_edge - 1) - port_events(counter, perf_from_last[counter] - 1);
+    low += gained > 0 ? gained : 0;
+    high += port_events(counter, last_edge - 1) - port_events(counter, perf_from_first[counter] - 1);
+  endfunction
+
+  function automatic void perf_core_reset();
+    perf_enable = 0;
+    foreach (perf_low[k]) begin
+      perf_low[k] = 0;
+      perf_high[k] = 0;
+    end
+  endfunction
+
+  task automatic perf_control(bit clear, bit enable, logic [29:0] upper = '0);
+    longint low, high;
+    cfg_write_reg(REG_PERF_CTRL, {upper, clear, enable}, 0, 1);
+    for (int k = 0; k < 3; k++) begin
+      if (clear) begin
+        perf_low[k] = 0;
+        perf_high[k] = 0;
+      end else if (perf_enable && !enable) begin
+        count_range(k, cfg_first_edge, cfg_last_edge, low, high);
+        perf_low[k] = low;
+        perf_high[k] = high;
+      end
+      if (clear || !perf_enable) begin
+        perf_from_first[k] = cfg_first_edge;
+        perf_from_last[k] = cfg_last_edge;
+      end
+    end
+    perf_enable = enable;
+  endtask
+
+  task automatic perf_load(int counter, logic [31:0] value, bit at_once = 0);
+    cfg_write_reg(count_address(counter), value, at_once, 1);
+    perf_low[counter] = longint'(value);
+    perf_high[counter] = longint'(value);
+    perf_from_first[counter] = cfg_first_edge;
+    perf_from_last[counter] = cfg_last_edge;
+  endtask
+
+  // Read a count and compare it with its range; exact asks for a single value
+  task automatic perf_check(int counter, string what, bit exact = 0, bit at_once = 0);
+    logic [31:0] value;
+    longint low, high;
+    cfg_read_reg(count_address(counter), value, at_once, 1);
+    count_range(counter, cfg_first_edge - 1, cfg_last_edge, low, high);
+    if (low > COUNT_TOP)
+      low = COUNT_TOP;
+    if (high > COUNT_TOP)
+      high = COUNT_TOP;
+    perf_seen[counter] = value;
+    if (exact && counter != CYCLES && low != high)
+      bench_error($sformatf("%s: ports busy near a counter access, so %s has no exact value (%0d to %0d)",
+                            what, count_name[counter], low, high));
+    if ($isunknown(value) || longint'(value) < low || longint'(value) > high)
+      bench_error($sformatf("%s: %s reads %0d (%h), expected %0d to %0d", what, count_name[counter], value, value, low, high));
+  endtask
+
+  task automatic perf_check_control(string what, bit at_once = 0);
+    logic [31:0] data;
+    cfg_read_reg(REG_PERF_CTRL, data, at_once, 1);
+    if (data !== {31'd0, perf_enable})
+      bench_error($sformatf("%s: PERF_CTRL reads %h, expected %h", what, data, {31'd0, perf_enable}));
+  endtask
+
+  task automatic perf_check_all(string what, bit exact = 0);
+    perf_check_control(what);
+    for (int k = 0; k < 3; k++)
+      perf_check(k, what, exact);
+    $display("[%0d] %s: enable %0d, %0d responses, %0d stalls, %0d cycles counted", cyc, what, perf_enable,
+             perf_seen[RESPONSES], perf_seen[STALLS], perf_seen[CYCLES]);
+  endtask
+
+  // Read the counters beside the main sequence, which keeps its timing
+  task automatic perf_check_beside(string what);
+    wait (!perf_busy);
+    perf_busy = 1;
+    fork
+      begin
+        perf_check_all(what);
+        perf_busy = 0;
+      end
+    join_none
+  endtask
+
+  task automatic perf_expect_some(int counter, longint least, string what);
+    if (longint'(perf_seen[counter]) < least)
+      bench_error($sformatf("%s: %s is %0d, the test needs at least %0d", what, count_name[counter], perf_seen[counter], least));
+  endtask
+
   // Acknowledge stays a single-cycle pulse, and quiet in reset
   always @(negedge cfg_clk) begin
     if (cfg_rst_n === 1'b0)
@@ -1122,13 +1284,30 @@
     cycles(warmup);
     lines_start = reference.lines_done;
     window_start = cyc;
-    for (int step = 0; step < window; step += 1000) begin
-      cycles((window - step) < 1000 ? (window - step) : 1000);
-      $display("[%0d] workload: %0d lines delivered, %0d outstanding", cyc, reference.lines_done, reference.outstanding());
-    end
+    fork
+      for (int step = 0; step < window; step += 1000) begin
+        cycles((window - step) < 1000 ? (window - step) : 1000);
+        $display("[%0d] workload: %0d lines delivered, %0d outstanding", cyc, reference.lines_done, reference.outstanding());
+      end
+
+      // Read the counts while they run
+      while (cyc + 3000 < window_start + window) begin
+        cycles(2500);
+        for (int k = 0; k < 3; k++)
+          perf_check(k, "workload: read while counting");
+      end
+    join
     lines_end = reference.lines_done;
     window_end = cyc;
     drain("workload");
+
+    // The counters ran from before the first request; stop them with the ports idle
+    wait (perf_enable);
+    perf_control(0, 0);
+    perf_check_all("workload: counters", 1);
+    if (perf_seen[RESPONSES] != reference.lines_done + reference.writes_done)
+      bench_error($sformatf("workload: RESPONSE_COUNT %0d, the reference saw %0d responses", perf_seen[RESPONSES],
+                            reference.lines_done + reference.writes_done));
     rate = 100.0 * 2.0 * real'(lines_end - lines_start) / real'(window_end - window_start);
     $display("[%0d] workload: %0d lines in %0d cycles of the window, %0d lines in all",
              cyc, lines_end - lines_start, window_end - window_start, reference.lines_done);
@@ -1625,6 +1804,7 @@
     cycles(3000);
     drain("mixed pool");
     $display("[%0d] mixed: %0d lines and %0d writes so far", cyc, reference.lines_done, reference.writes_done);
+    perf_check_beside("mixed: counters after the pool");
 
     $display("[%0d] mixed: bursts to bank 3 with back-to-back returns", cyc);
     traffic_defaults();
@@ -1641,6 +1821,7 @@
     gen_on = 1;
     cycles(2500);
     drain("mixed single bank");
+    perf_check_beside("mixed: counters after bank 3");
 
     $display("[%0d] mixed: single ready bank, 24 IDs, then one ID", cyc);
     traffic_defaults();
@@ -1648,6 +1829,15 @@
     single_bank_burst(5, 16, 30, 12);
     oldest_first_pairs();
     $display("[%0d] mixed: %0d lines and %0d writes in all", cyc, reference.lines_done, reference.writes_done);
+
+    // The counters ran from before the first request; stop them with the ports idle
+    wait (perf_enable && !perf_busy);
+    perf_control(0, 0);
+    perf_check_all("mixed: counters at the end", 1);
+    if (perf_seen[RESPONSES] != reference.lines_done + reference.writes_done)
+      bench_error($sformatf("mixed: RESPONSE_COUNT %0d, the reference saw %0d responses", perf_seen[RESPONSES],
+                            reference.lines_done + reference.writes_done));
+    perf_expect_some(STALLS, 1000, "mixed");
   endtask
 
   // Returns to in-flight tags sent in the middle of the reset must be ignored
@@ -1762,6 +1952,38 @@
     gen_on = 1;
     cycles(100);
     drain("reset_core test mode");
+    perf_core_resets();
+  endtask
+
+  // Core reset in mid-count, then counting enabled in the first cycle after a reset
+  task automatic perf_core_resets();
+    $display("[%0d] reset_core: core reset in mid-count", cyc);
+    traffic_defaults();
+    gen_write_pct = 20;
+    perf_control(1, 1);
+    gen_on = 1;
+    cycles(500);
+    perf_check_all("reset_core: counting before the core reset");
+    perf_expect_some(RESPONSES, 50, "reset_core: before the core reset");
+    perf_expect_some(CYCLES, 500, "reset_core: before the core reset");
+    reset_with_returns(reset_length(2));
+    perf_check_all("reset_core: right after the core reset", 1);
+    cycles(300);
+    perf_check_all("reset_core: traffic after the core reset", 1);
+    drain("reset_core mid-count");
+
+    $display("[%0d] reset_core: counters enabled in the first cycle after a core reset", cyc);
+    core_reset_left = reset_length(1);
+    wait (rst_n === 1'b0);
+    @(posedge rst_n);
+    perf_control(0, 1);
+    perf_check_control("reset_core: first access after the core reset");
+    gen_on = 1;
+    cycles(600);
+    drain("reset_core after the first access");
+    perf_control(0, 0);
+    perf_check_all("reset_core: counted after the first access", 1);
+    perf_expect_some(RESPONSES, 50, "reset_core: after the first access");
   endtask
 
   task automatic run_reset_cfg();
@@ -1807,6 +2029,49 @@
     test_mode = 0;
     cfg_check_reg(REG_SCRATCH);
     cfg_check_reg(REG_ID);
+    perf_cfg_resets();
+  endtask
+
+  // Register port resets in mid-count, each followed at once by a counter access
+  task automatic perf_cfg_resets();
+    logic [31:0] data;
+    bit error, aborted;
+    $display("[%0d] reset_cfg: register port resets in mid-count", cyc);
+    traffic_defaults();
+    gen_write_pct = 20;
+    perf_control(1, 1);
+    gen_on = 1;
+
+    // Hold each reset four cycles or more. A reset of two or three cycles that
+    // falls two or three cycles into an access loses the next access.
+    for (int point = 0; point < 6; point++) begin
+      cycles(250);
+      fork
+        cfg_access(0, count_address(point % 3), '0, data, error, aborted, 0, 1);
+        begin
+          repeat (point) @(posedge cfg_clk);
+          cfg_reset(4 + point % 2);
+        end
+      join
+      if (point % 2 == 0)
+        perf_check(point % 3, "reset_cfg: first read after cfg_rst_n", 0, 1);
+      else
+        perf_check_control("reset_cfg: first read after cfg_rst_n", 1);
+      perf_check_all("reset_cfg: counting after cfg_rst_n");
+    end
+    drain("reset_cfg mid-count");
+    perf_control(0, 0);
+    perf_check_all("reset_cfg: counted across the register port resets", 1);
+    perf_expect_some(RESPONSES, 500, "reset_cfg: mid-count");
+
+    $display("[%0d] reset_cfg: count write in the first cycle after cfg_rst_n", cyc);
+    cfg_reset(4);
+    perf_load(STALLS, 32'h6D2B_79F5, 1);
+    cfg_reset(5);
+    perf_control(0, 1);
+    cycles(50);
+    perf_check_all("reset_cfg: written in the first cycle", 1);
+    perf_control(0, 0);
   endtask
 
   // A tap_trst_n pulse that starts and ends within one low phase of tap_tck
@@ -1890,20 +2155,96 @@
       bench_error($sformatf("BIST of bank 2 started before tap_trst_n did not finish with go: BIST_STATUS %h", status));
     tap_trst_between_edges();
     drain("reset_tap");
+    perf_tap_resets();
+  endtask
+
+  // TAP resets in mid-count, with a counter access in the first cycle after tap_trst_n
+  task automatic perf_tap_resets();
+    $display("[%0d] reset_tap: TAP resets in mid-count", cyc);
+    traffic_defaults();
+    gen_write_pct = 20;
+    gen_bank = 2;
+    perf_control(1, 1);
+    gen_on = 1;
+    for (int pulse = 0; pulse < 3; pulse++) begin
+      cycles(200);
+      fork
+        tap_reset_by_trst();
+        begin
+          @(negedge tap_trst_n);
+          @(posedge tap_trst_n);
+          if (pulse == 0)
+            perf_check_control("reset_tap: first access after tap_trst_n");
+          else
+            perf_check(pulse, "reset_tap: first access after tap_trst_n");
+        end
+      join
+      perf_check_all("reset_tap: counting after tap_trst_n");
+    end
+    tap_reset_by_tms();
+    perf_check_all("reset_tap: counting after a TMS reset");
+    tap_check_idcode("after the TAP resets in mid-count");
+    drain("reset_tap mid-count");
+    perf_control(0, 0);
+    perf_check_all("reset_tap: counted across the TAP resets", 1);
+    perf_expect_some(RESPONSES, 200, "reset_tap: mid-count");
+    perf_expect_some(STALLS, 200, "reset_tap: mid-count");
+  endtask
+
+  // PERF_CTRL and the count registers, with no traffic
+  task automatic perf_fields();
+    logic [31:0] patterns [] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h0F0F_F0F0, random32()};
+    $display("[%0d] regs: count registers written and read back", cyc);
+    foreach (patterns[i]) begin
+      perf_load(RESPONSES, patterns[i]);
+      perf_load(STALLS, ~patterns[i]);
+      perf_load(CYCLES, {patterns[i][15:0], patterns[i][31:16]} ^ 32'h0000_FFFF);
+      perf_check_all("regs: counts written", 1);
+    end
+
+    $display("[%0d] regs: PERF_CTRL fields", cyc);
+    perf_control(0, 0, '1);
+    perf_check_all("regs: PERF_CTRL upper bits alone", 1);
+    perf_control(0, 1, '1);
+    cycles(40);
+    perf_check_all("regs: enabled with the ports idle", 1);
+    perf_control(0, 0);
+    cycles(40);
+    perf_check_all("regs: stopped", 1);
+    perf_control(1, 0);
+    perf_check_all("regs: clear alone", 1);
+    perf_load(RESPONSES, 32'h0000_0123);
+    perf_load(STALLS, 32'h4567_0000);
+    perf_load(CYCLES, 32'h8000_0089);
+    perf_control(1, 1, '1);
+    cycles(30);
+    perf_check_all("regs: clear and enable in one write", 1);
+    perf_control(0, 0);
   endtask
 
   task automatic run_regs();
     logic [31:0] data, status;
-    logic [15:0] unmapped [] = '{16'h0014, 16'h0018, 16'h001C, 16'h0020, 16'h0040, 16'h0100, 16'h1000,
-                                 16'h1004, 16'h100C, 16'h8000, 16'hFFFC, 16'hFFF0};
+    logic [15:0] unmapped [$] = '{16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0034, 16'h0038, 16'h003C,
+                                  16'h0040, 16'h0100, 16'h1000, 16'h1004, 16'h100C, 16'h1014, 16'h1020,
+                                  16'h8000, 16'h8018, 16'hFFFC, 16'hFFF0};
     logic [15:0] misaligned [] = '{16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0006, 16'h0007,
-                                   16'h0009, 16'h000A, 16'h000D, 16'h000E, 16'h0011, 16'h0013};
+                                   16'h0009, 16'h000A, 16'h000D, 16'h000E, 16'h0011, 16'h0013,
+                                   16'h0015, 16'h0016, 16'h0017, 16'h0019, 16'h001A, 16'h001B,
+                                   16'h001D, 16'h001E, 16'h001F, 16'h0021, 16'h0022, 16'h0023};
+
+    // Add each counter register with one upper address bit inverted
+    for (logic [15:0] address = REG_PERF_CTRL; address <= REG_CYCLE_COUNT; address += 4)
+      for (int b = 5; b < 16; b++)
+        if ((address ^ (16'd1 << b)) > REG_CYCLE_COUNT)
+          unmapped.push_back(address ^ (16'd1 << b));
+
     $display("[%0d] regs: reset values", cyc);
-    for (logic [15:0] address = 0; address <= REG_BIST_STATUS; address += 4)
+    for (logic [15:0] address = 0; address <= REG_CYCLE_COUNT; address += 4)
       cfg_check_reg(address);
     cfg_read_reg(REG_BIST_STATUS, data);
     if (data != 0)
       bench_error($sformatf("BIST_STATUS reset value %h", data));
+    perf_check_all("regs: counter reset values", 1);
 
     $display("[%0d] regs: SCRATCH patterns", cyc);
     for (int i = 0; i < 6; i++) begin
@@ -1948,9 +2289,13 @@
     if (status[23:16] != 8'h10)
       bench_error($sformatf("BIST of bank 4 alone left done %h", status[23:16]));
     cfg_check_reg(REG_BIST_CTRL);
+    perf_fields();
 
     $display("[%0d] regs: unmapped and misaligned addresses", cyc);
     cfg_write_reg(REG_SCRATCH, 32'h1234_5678);
+    perf_load(RESPONSES, 32'h1357_9BDF);
+    perf_load(STALLS, 32'h2468_ACE0);
+    perf_load(CYCLES, 32'h0000_0040);
     foreach (unmapped[i]) begin
       cfg_write_reg(unmapped[i], 32'hDEAD_BEEF);
       cfg_read_reg(unmapped[i], data);
@@ -1962,6 +2307,7 @@
     cfg_check_reg(REG_SCRATCH);
     cfg_check_reg(REG_STATUS);
     cfg_check_reg(REG_BIST_CTRL);
+    perf_check_all("regs: counters after unmapped and misaligned writes", 1);
     cycles(100);
     cfg_read_reg(REG_BIST_STATUS, data);
     if (data != 32'h0010_1000)
@@ -2217,6 +2563,132 @@
     tap_instruction(IR_IDCODE);
   endtask
 
+  // Send reads to random lines and wait for their responses
+  task automatic perf_reads(int count);
+    for (int i = 0; i < count; i++)
+      void'(plan_request(6'(random_range(0, 63)), random_line(), 0, cyc + 2 + i));
+    drain("perf reads");
+  endtask
+
+  task automatic perf_top_of_count();
+    logic [31:0] below;
+    $display("[%0d] perf: every bit of the top value, with stalls and responses to bank 0", cyc);
+    traffic_defaults();
+    gen_bank = 0;
+    gen_write_pct = 25;
+    perf_control(1, 1);
+    gen_on = 1;
+    cycles(200);
+
+    // Start one below a value that differs from the top in bit b
+    for (int b = 0; b < 32; b++) begin
+      below = 32'hFFFF_FFFF ^ (32'd1 << b);
+      below = below - 1;
+      for (int k = 0; k < 3; k++)
+        perf_load(k, below);
+      cycles(30);
+      for (int k = 0; k < 3; k++)
+        perf_check(k, $sformatf("perf: counting from %h", below));
+    end
+
+    $display("[%0d] perf: counts stop at the top", cyc);
+    for (int k = 0; k < 3; k++)
+      perf_load(k, 32'hFFFF_FFF0);
+    cycles(300);
+    perf_check_all("perf: counts at the top");
+    for (int k = 0; k < 3; k++)
+      if (perf_seen[k] != 32'hFFFF_FFFF)
+        bench_error($sformatf("perf: %s is %h after more than 16 events from FFFFFFF0", count_name[k], perf_seen[k]));
+    cycles(300);
+    perf_check_all("perf: counts held at the top");
+    drain("perf top");
+
+    // Exact steps to the top with the ports idle between them
+    $display("[%0d] perf: responses up to the top one by one", cyc);
+    perf_load(RESPONSES, 32'hFFFF_FFFC);
+    perf_reads(2);
+    perf_check(RESPONSES, "perf: two below the top", 1);
+    perf_reads(3);
+    perf_check(RESPONSES, "perf: at the top", 1);
+    perf_reads(2);
+    perf_check(RESPONSES, "perf: held at the top", 1);
+    perf_load(RESPONSES, 32'h0000_0005);
+    perf_reads(3);
+    perf_check(RESPONSES, "perf: count written below the top", 1);
+    perf_control(1, 1);
+    perf_check_all("perf: cleared from the top", 1);
+    perf_control(0, 0);
+  endtask
+
+  task automatic run_perf();
+    $display("[%0d] perf: clear and enable in one write, reads while counting", cyc);
+    for (int k = 0; k < 3; k++)
+      perf_load(k, random32());
+    perf_control(1, 1);
+    traffic_defaults();
+    gen_write_pct = 30;
+    gen_on = 1;
+    for (int i = 0; i < 4; i++) begin
+      cycles(400);
+      perf_check_all("perf: read while counting");
+    end
+    drain("perf counting");
+    perf_check_all("perf: counting with the ports idle", 1);
+    perf_control(0, 0);
+    perf_check_all("perf: stopped", 1);
+    perf_expect_some(RESPONSES, 500, "perf: first traffic");
+
+    $display("[%0d] perf: traffic with the counters stopped", cyc);
+    gen_on = 1;
+    cycles(300);
+    perf_check_all("perf: stopped during traffic", 1);
+    drain("perf stopped");
+    perf_check_all("perf: still stopped", 1);
+
+    $display("[%0d] perf: enable alone goes on from the counts", cyc);
+    perf_control(0, 1);
+    gen_on = 1;
+    cycles(500);
+    drain("perf enable alone");
+    perf_control(0, 0);
+    perf_check_all("perf: enabled again without a clear", 1);
+
+    $display("[%0d] perf: dn_ready low for long stretches", cyc);
+    perf_control(1, 1);
+    traffic_defaults();
+    gen_write_pct = 20;
+    gen_on = 1;
+    for (int stretch = 0; stretch < 5; stretch++) begin
+      dn_mode = 2;
+      cycles(500);
+      perf_check(STALLS, "perf: read in a stretch of dn_ready low");
+      dn_mode = 0;
+      cycles(300);
+    end
+    drain("perf dn_ready low");
+    perf_control(0, 0);
+    perf_check_all("perf: counted with dn_ready low in stretches", 1);
+    perf_expect_some(STALLS, 1000, "perf: dn_ready low in stretches");
+
+    $display("[%0d] perf: count writes while counting", cyc);
+    perf_control(0, 1);
+    perf_load(RESPONSES, 32'h7FFF_FFF0);
+    perf_load(STALLS, 32'h0000_FFF0);
+    perf_load(CYCLES, 32'h00FF_FF00);
+    gen_on = 1;
+    dn_mode = 2;
+    cycles(400);
+    dn_mode = 0;
+    cycles(300);
+    drain("perf count writes");
+    perf_check_all("perf: counted from the written values", 1);
+    perf_expect_some(RESPONSES, 32'h8000_0000, "perf: count written below bit 31");
+    perf_expect_some(STALLS, 32'h0001_0000, "perf: count written below bit 16");
+    perf_control(0, 0);
+
+    perf_top_of_count();
+  endtask
+
   // Main sequence
   task automatic finish_bench();
     if (rob_macro_fault_pkg::clock_errors > 0)
@@ -2268,6 +2740,12 @@
     wait (core_reset_left == 0);
     bench_started = 1;
     rob_macro_fault_pkg::clock_check_on = 1;
+
+    // Start the counters before the first request of the runs that count throughout
+    if (test_name == "workload" || test_name == "mixed")
+      fork
+        perf_control(1, 1);
+      join_none
     cycles(30);
     $display("[%0d] %s: out of reset", cyc, test_name);
 
@@ -2283,6 +2761,7 @@
       "tap": run_tap();
       "bist": run_bist();
       "bist_fault": run_bist_fault();
+      "perf": run_perf();
       default: bench_error($sformatf("unknown test %s", test_name));
     endcase
     // Stop soon after a failure, which often leaves requests hung
