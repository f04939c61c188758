diff -ruN a/rtl/rob_csr.sv b/rtl/rob_csr.sv
--- a/rtl/rob_csr.sv	2026-12-21 09:49:29.945866405 +0000
+++ b/rtl/rob_csr.sv	2026-12-21 09:49:41.176581698 +0000
@@ -23,10 +23,18 @@
   input  logic        bist_busy,
   output logic        bist_start,
   output logic [7:0]  bist_mask,
-  output logic        bist_serial
+  output logic        bist_serial,
+
+  // performance counters
+  input  logic [31:0] response_count,
+  input  logic [31:0] stall_count,
+  input  logic [31:0] cycle_count,
+  output logic        perf_enable,
+  output logic        perf_clear,
+  output logic [2:0]  perf_load
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h524F_4201;
+  localparam logic [31:0] ID_VALUE = 32'h524F_4202;
 
   logic [31:0] scratch;
   logic [7:0]  stale;
@@ -35,6 +43,10 @@
   logic        select_status;
   logic        select_bist_ctrl;
   logic        select_bist_status;
+  logic        select_perf_ctrl;
+  logic        select_response_count;
+  logic        select_stall_count;
+  logic        select_cycle_count;
   logic        write_enable;
 
   // decode the word address
@@ -43,8 +55,13 @@
   assign select_status      = access_addr == 16'h0008;
   assign select_bist_ctrl   = access_addr == 16'h000C;
   assign select_bist_status = access_addr == 16'h0010;
+  assign select_perf_ctrl      = access_addr == 16'h0014;
+  assign select_response_count = access_addr == 16'h0018;
+  assign select_stall_count    = access_addr == 16'h001C;
+  assign select_cycle_count    = access_addr == 16'h0020;
 
-  assign access_error = ~(select_id | select_scratch | select_status | select_bist_ctrl | select_bist_status);
+  assign access_error = ~(select_id | select_scratch | select_status | select_bist_ctrl | select_bist_status
+                          | select_perf_ctrl | select_response_count | select_stall_count | select_cycle_count);
   assign write_enable = access_valid & access_write;
 
   // select the read data
@@ -65,6 +82,18 @@
     if (select_bist_status) begin
       access_rdata = {bist_wait, bist_done, bist_go, bist_run};
     end
+    if (select_perf_ctrl) begin
+      access_rdata = {31'd0, perf_enable};
+    end
+    if (select_response_count) begin
+      access_rdata = response_count;
+    end
+    if (select_stall_count) begin
+      access_rdata = stall_count;
+    end
+    if (select_cycle_count) begin
+      access_rdata = cycle_count;
+    end
   end
 
   // write the scratch register
@@ -102,4 +131,18 @@
     end
   end
 
+  // write the counter control, clear and loads
+  assign perf_clear = write_enable & select_perf_ctrl & access_wdata[1];
+  assign perf_load  = {write_enable & select_cycle_count,
+                       write_enable & select_stall_count,
+                       write_enable & select_response_count};
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      perf_enable <= 1'b0;
+    end else if (write_enable & select_perf_ctrl) begin
+      perf_enable <= access_wdata[0];
+    end
+  end
+
 endmodule
diff -ruN a/rtl/rob_perf.sv b/rtl/rob_perf.sv
--- a/rtl/rob_perf.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/rob_perf.sv	2026-12-21 09:49:33.573330869 +0000
@@ -0,0 +1,77 @@
+// Performance counters
+
+module rob_perf (
+  input  logic        clk,
+  input  logic        rst_n,
+
+  // port events
+  input  logic        req_valid,
+  input  logic        req_ready,
+  input  logic        rsp_valid,
+  input  logic        rsp_last,
+
+  // control from the registers
+  input  logic        enable,
+  input  logic        clear,
+  input  logic [2:0]  load,
+  input  logic [31:0] load_value,
+
+  // counts
+  output logic [31:0] response_count,
+  output logic [31:0] stall_count,
+  output logic [31:0] cycle_count
+);
+
+  logic response_seen;
+  logic stall_seen;
+
+  // register the port events
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      response_seen <= 1'b0;
+      stall_seen    <= 1'b0;
+    end else begin
+      response_seen <= rsp_valid & rsp_last;
+      stall_seen    <= req_valid & ~req_ready;
+    end
+  end
+
+  // Count up to the top and hold there. A clear or a load wins over a count
+  // in the same cycle.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      response_count <= '0;
+    end else if (clear) begin
+      response_count <= '0;
+    end else if (load[0]) begin
+      response_count <= load_value;
+    end else if (enable & response_seen & ~&response_count) begin
+      response_count <= response_count + 32'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      stall_count <= '0;
+    end else if (clear) begin
+      stall_count <= '0;
+    end else if (load[1]) begin
+      stall_count <= load_value;
+    end else if (enable & stall_seen & ~&stall_count) begin
+      stall_count <= stall_count + 32'd1;
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cycle_count <= '0;
+    end else if (clear) begin
+      cycle_count <= '0;
+    end else if (load[2]) begin
+      cycle_count <= load_value;
+    end else if (enable & ~&cycle_count) begin
+      cycle_count <= cycle_count + 32'd1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/rob_top.sv b/rtl/rob_top.sv
--- a/rtl/rob_top.sv	2026-12-21 09:49:29.946799983 +0000
+++ b/rtl/rob_top.sv	2026-12-21 09:49:44.307336395 +0000
@@ -151,6 +151,14 @@
   logic [7:0]        tap_bist_mask;
   logic              tap_bist_serial;
 
+  // performance counters
+  logic              perf_enable;
+  logic              perf_clear;
+  logic [2:0]        perf_load;
+  logic [31:0]       response_count;
+  logic [31:0]       stall_count;
+  logic [31:0]       cycle_count;
+
   // Synchronize the core reset. In test mode the tester drives it directly.
   rob_reset_sync u_core_rst_sync (
     .clk       (clk),
@@ -316,23 +324,46 @@
   );
 
   rob_csr u_csr (
-    .clk          (clk),
-    .rst_n        (core_rst_n),
-    .access_valid (access_valid),
-    .access_write (access_write),
-    .access_addr  (access_addr),
-    .access_wdata (access_wdata),
-    .access_rdata (access_rdata),
-    .access_error (access_error),
-    .rtn_stale    (bank_rtn_stale),
-    .bist_run     (bank_bist_run),
-    .bist_go      (bank_bist_go),
-    .bist_done    (bank_bist_done),
-    .bist_wait    (bank_bist_wait),
-    .bist_busy    (bist_busy),
-    .bist_start   (csr_bist_start),
-    .bist_mask    (csr_bist_mask),
-    .bist_serial  (csr_bist_serial)
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .access_valid   (access_valid),
+    .access_write   (access_write),
+    .access_addr    (access_addr),
+    .access_wdata   (access_wdata),
+    .access_rdata   (access_rdata),
+    .access_error   (access_error),
+    .rtn_stale      (bank_rtn_stale),
+    .bist_run       (bank_bist_run),
+    .bist_go        (bank_bist_go),
+    .bist_done      (bank_bist_done),
+    .bist_wait      (bank_bist_wait),
+    .bist_busy      (bist_busy),
+    .bist_start     (csr_bist_start),
+    .bist_mask      (csr_bist_mask),
+    .bist_serial    (csr_bist_serial),
+    .response_count (response_count),
+    .stall_count    (stall_count),
+    .cycle_count    (cycle_count),
+    .perf_enable    (perf_enable),
+    .perf_clear     (perf_clear),
+    .perf_load      (perf_load)
+  );
+
+  // performance counters
+  rob_perf u_perf (
+    .clk            (clk),
+    .rst_n          (core_rst_n),
+    .req_valid      (req_valid),
+    .req_ready      (req_ready),
+    .rsp_valid      (rsp_valid),
+    .rsp_last       (rsp_last),
+    .enable         (perf_enable),
+    .clear          (perf_clear),
+    .load           (perf_load),
+    .load_value     (access_wdata),
+    .response_count (response_count),
+    .stall_count    (stall_count),
+    .cycle_count    (cycle_count)
   );
 
   // BIST sequencer
