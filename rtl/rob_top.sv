// Raven-ROB top level

module rob_top (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         tap_tck,
  input  logic         tap_trst_n,

  // request port
  input  logic         req_valid,
  input  logic         req_write,
  input  logic [39:0]  req_addr,
  input  logic [5:0]   req_id,
  output logic         req_ready,

  // response port
  output logic         rsp_valid,
  output logic         rsp_write,
  output logic         rsp_last,
  output logic [255:0] rsp_data,
  output logic [5:0]   rsp_id,
  output logic [11:0]  rsp_source,
  output logic [2:0]   rsp_code,

  // downstream port
  output logic         dn_valid,
  output logic         dn_write,
  input  logic         dn_ready,
  output logic [33:0]  dn_addr,
  output logic [7:0]   dn_tag,

  // return port
  input  logic         rtn_valid,
  input  logic         rtn_beat,
  input  logic         rtn_write,
  input  logic [7:0]   rtn_tag,
  input  logic [255:0] rtn_data,
  input  logic [11:0]  rtn_source,
  input  logic [2:0]   rtn_code,

  // register port
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic         cfg_error,
  output logic [31:0]  cfg_rdata,

  // test access
  input  logic         tap_tms,
  input  logic         tap_tdi,
  output logic         tap_tdo,
  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [107:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [107:0] scan_out
);

  // resets
  logic              core_rst_n;
  logic              cfg_port_rst_n;

  // allocation
  logic [7:0]        alloc_valid;
  logic [4:0]        alloc_slot;
  logic [33:0]       alloc_line;
  logic [5:0]        alloc_id;
  logic              alloc_write;
  logic              alloc_pred_valid;
  logic [2:0]        alloc_pred_bank;
  logic [4:0]        alloc_pred_slot;
  logic [7:0]        alloc_bist_start;

  // tokens
  logic [7:0]        bank_tok_valid;
  logic [7:0][4:0]   bank_tok_slot;

  // tail table
  logic [5:0]        lookup_id;
  logic              tail_write;
  logic [5:0]        tail_id;
  logic [2:0]        tail_bank;
  logic [4:0]        tail_slot;
  logic              pred_valid;
  logic [2:0]        pred_bank;
  logic [4:0]        pred_slot;

  // retirement
  logic [7:0]        bank_ret_valid;
  logic [7:0][4:0]   bank_ret_slot;
  logic [7:0][5:0]   bank_ret_id;
  logic [7:0]        bank_ret_write;
  logic [7:0]        grant_pick;
  logic              grant_valid;
  logic [2:0]        grant_bank;
  logic [4:0]        grant_slot;
  logic [7:0]        grant_own;
  logic [5:0]        grant_id;

  // responses
  logic [7:0]        bank_rsp_valid;
  logic [7:0][255:0] bank_rsp_data;
  logic [7:0][5:0]   bank_rsp_id;
  logic [7:0][11:0]  bank_rsp_source;
  logic [7:0][2:0]   bank_rsp_code;
  logic [7:0]        bank_rsp_write;
  logic [7:0]        bank_rsp_last;

  // downstream
  logic [7:0]        bank_dn_valid;
  logic [7:0][33:0]  bank_dn_addr;
  logic [7:0][4:0]   bank_dn_slot;
  logic [7:0]        bank_dn_write;
  logic [7:0]        bank_dn_ready;

  // returns
  logic [7:0]        bank_rtn_valid;
  logic [4:0]        rtn_slot_out;
  logic              rtn_beat_out;
  logic              rtn_write_out;
  logic [255:0]      rtn_data_out;
  logic [11:0]       rtn_source_out;
  logic [2:0]        rtn_code_out;

  // register access
  logic              access_valid;
  logic              access_write;
  logic [15:0]       access_addr;
  logic [31:0]       access_wdata;
  logic [31:0]       access_rdata;
  logic              access_error;

  // BIST
  logic [7:0]        bank_bist_run;
  logic [7:0]        bank_bist_go;
  logic [7:0]        bank_bist_done;
  logic [7:0]        bank_bist_wait;
  logic [7:0]        bank_rtn_stale;
  logic [7:0]        bank_bist_start;
  logic [7:0]        bist_active;
  logic              bist_busy;
  logic              csr_bist_start;
  logic [7:0]        csr_bist_mask;
  logic              csr_bist_serial;
  logic              tap_bist_start;
  logic [7:0]        tap_bist_mask;
  logic              tap_bist_serial;

  // performance counters
  logic              perf_enable;
  logic              perf_clear;
  logic [2:0]        perf_load;
  logic [31:0]       response_count;
  logic [31:0]       stall_count;
  logic [31:0]       cycle_count;

  // Synchronize the core reset. In test mode the tester drives it directly.
  rob_reset_sync u_core_rst_sync (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  // Synchronize the register port reset likewise. The port must stop at the
  // second edge after cfg_rst_n is sampled low, before it can act on a request
  // that the host raises as the reset ends.
  rob_reset_sync #(
    .ASSERT_EARLY (1'b1)
  ) u_cfg_rst_sync (
    .clk       (cfg_clk),
    .rst_in_n  (cfg_rst_n),
    .test_mode (test_mode),
    .rst_n     (cfg_port_rst_n)
  );

  // request steering
  rob_req_steer u_req_steer (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .req_valid        (req_valid),
    .req_write        (req_write),
    .req_addr         (req_addr),
    .req_id           (req_id),
    .req_ready        (req_ready),
    .tok_valid        (bank_tok_valid),
    .tok_slot         (bank_tok_slot),
    .bist_start       (bank_bist_start),
    .bist_active      (bist_active),
    .lookup_id        (lookup_id),
    .tail_write       (tail_write),
    .tail_id          (tail_id),
    .tail_bank        (tail_bank),
    .tail_slot        (tail_slot),
    .pred_valid       (pred_valid),
    .pred_bank        (pred_bank),
    .pred_slot        (pred_slot),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_line       (alloc_line),
    .alloc_id         (alloc_id),
    .alloc_write      (alloc_write),
    .alloc_pred_valid (alloc_pred_valid),
    .alloc_pred_bank  (alloc_pred_bank),
    .alloc_pred_slot  (alloc_pred_slot),
    .alloc_bist_start (alloc_bist_start)
  );

  // report each bank busy with BIST
  assign bist_active = bank_bist_wait | bank_bist_run;

  // tail table
  rob_tail_table u_tail_table (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .lookup_id   (lookup_id),
    .pred_valid  (pred_valid),
    .pred_bank   (pred_bank),
    .pred_slot   (pred_slot),
    .grant_pick  (grant_pick),
    .offer_slot  (bank_ret_slot),
    .write_valid (tail_write),
    .write_id    (tail_id),
    .write_bank  (tail_bank),
    .write_slot  (tail_slot),
    .clear_valid (grant_valid),
    .clear_id    (grant_id),
    .clear_bank  (grant_bank),
    .clear_slot  (grant_slot)
  );

  // retirement arbiter
  rob_retire_arb u_retire_arb (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .ret_valid   (bank_ret_valid),
    .ret_slot    (bank_ret_slot),
    .ret_id      (bank_ret_id),
    .ret_write   (bank_ret_write),
    .pick        (grant_pick),
    .grant_valid (grant_valid),
    .grant_bank  (grant_bank),
    .grant_slot  (grant_slot),
    .grant_own   (grant_own),
    .grant_id    (grant_id)
  );

  // response merge
  rob_rsp_merge u_rsp_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .bank_valid  (bank_rsp_valid),
    .bank_data   (bank_rsp_data),
    .bank_id     (bank_rsp_id),
    .bank_source (bank_rsp_source),
    .bank_code   (bank_rsp_code),
    .bank_write  (bank_rsp_write),
    .bank_last   (bank_rsp_last),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .rsp_id      (rsp_id),
    .rsp_source  (rsp_source),
    .rsp_code    (rsp_code),
    .rsp_write   (rsp_write),
    .rsp_last    (rsp_last)
  );

  // downstream merge
  rob_dn_merge u_dn_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bank_valid (bank_dn_valid),
    .bank_addr  (bank_dn_addr),
    .bank_slot  (bank_dn_slot),
    .bank_write (bank_dn_write),
    .bank_ready (bank_dn_ready),
    .dn_valid   (dn_valid),
    .dn_addr    (dn_addr),
    .dn_tag     (dn_tag),
    .dn_write   (dn_write),
    .dn_ready   (dn_ready)
  );

  // return distribution
  rob_rtn_dist u_rtn_dist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .rtn_valid   (rtn_valid),
    .rtn_beat    (rtn_beat),
    .rtn_write   (rtn_write),
    .rtn_tag     (rtn_tag),
    .rtn_data    (rtn_data),
    .rtn_source  (rtn_source),
    .rtn_code    (rtn_code),
    .bank_valid  (bank_rtn_valid),
    .bank_slot   (rtn_slot_out),
    .bank_beat   (rtn_beat_out),
    .bank_write  (rtn_write_out),
    .bank_data   (rtn_data_out),
    .bank_source (rtn_source_out),
    .bank_code   (rtn_code_out)
  );

  // register port and registers
  rob_cfg_port u_cfg_port (
    .cfg_clk      (cfg_clk),
    .cfg_rst_n    (cfg_port_rst_n),
    .cfg_req      (cfg_req),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_error    (cfg_error),
    .cfg_rdata    (cfg_rdata),
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .access_error (access_error)
  );

  rob_csr u_csr (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_rdata   (access_rdata),
    .access_error   (access_error),
    .rtn_stale      (bank_rtn_stale),
    .bist_run       (bank_bist_run),
    .bist_go        (bank_bist_go),
    .bist_done      (bank_bist_done),
    .bist_wait      (bank_bist_wait),
    .bist_busy      (bist_busy),
    .bist_start     (csr_bist_start),
    .bist_mask      (csr_bist_mask),
    .bist_serial    (csr_bist_serial),
    .response_count (response_count),
    .stall_count    (stall_count),
    .cycle_count    (cycle_count),
    .perf_enable    (perf_enable),
    .perf_clear     (perf_clear),
    .perf_load      (perf_load)
  );

  // performance counters
  rob_perf u_perf (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (req_valid),
    .req_ready      (req_ready),
    .rsp_valid      (rsp_valid),
    .rsp_last       (rsp_last),
    .enable         (perf_enable),
    .clear          (perf_clear),
    .load           (perf_load),
    .load_value     (access_wdata),
    .response_count (response_count),
    .stall_count    (stall_count),
    .cycle_count    (cycle_count)
  );

  // BIST sequencer
  rob_bist_seq u_bist_seq (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .csr_start       (csr_bist_start),
    .csr_mask        (csr_bist_mask),
    .csr_serial      (csr_bist_serial),
    .tap_bist_start  (tap_bist_start),
    .tap_bist_mask   (tap_bist_mask),
    .tap_bist_serial (tap_bist_serial),
    .bank_wait       (bank_bist_wait),
    .bank_run        (bank_bist_run),
    .bank_start      (bank_bist_start),
    .busy            (bist_busy)
  );

  // test access port
  rob_tap u_tap (
    .clk             (clk),
    .tap_tck         (tap_tck),
    .tap_trst_n      (tap_trst_n),
    .tap_tms         (tap_tms),
    .tap_tdi         (tap_tdi),
    .tap_tdo         (tap_tdo),
    .tap_bist_start  (tap_bist_start),
    .tap_bist_mask   (tap_bist_mask),
    .tap_bist_serial (tap_bist_serial),
    .bist_run        (bank_bist_run),
    .bist_go         (bank_bist_go),
    .bist_done       (bank_bist_done)
  );

  // tie the top's own chains, which are stitched in layout
  assign scan_out[11:0] = '0;

  // bank 0, north row
  rob_bank u_bank0 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (alloc_valid[0]),
    .req_slot       (alloc_slot),
    .req_line       (alloc_line),
    .req_id         (alloc_id),
    .req_write      (alloc_write),
    .req_pred_valid (alloc_pred_valid),
    .req_pred_bank  (alloc_pred_bank),
    .req_pred_slot  (alloc_pred_slot),
    .bist_start     (alloc_bist_start[0]),
    .tok_valid      (bank_tok_valid[0]),
    .tok_slot       (bank_tok_slot[0]),
    .dn_valid       (bank_dn_valid[0]),
    .dn_addr        (bank_dn_addr[0]),
    .dn_slot        (bank_dn_slot[0]),
    .dn_write       (bank_dn_write[0]),
    .dn_ready       (bank_dn_ready[0]),
    .rtn_valid      (bank_rtn_valid[0]),
    .rtn_slot       (rtn_slot_out),
    .rtn_beat       (rtn_beat_out),
    .rtn_data       (rtn_data_out),
    .rtn_source     (rtn_source_out),
    .rtn_code       (rtn_code_out),
    .rtn_write      (rtn_write_out),
    .ret_valid      (bank_ret_valid[0]),
    .ret_slot       (bank_ret_slot[0]),
    .ret_id         (bank_ret_id[0]),
    .ret_write      (bank_ret_write[0]),
    .grant_valid    (grant_valid),
    .grant_bank     (grant_bank),
    .grant_slot     (grant_slot),
    .grant_own      (grant_own[0]),
    .rsp_valid      (bank_rsp_valid[0]),
    .rsp_data       (bank_rsp_data[0]),
    .rsp_id         (bank_rsp_id[0]),
    .rsp_source     (bank_rsp_source[0]),
    .rsp_code       (bank_rsp_code[0]),
    .rsp_write      (bank_rsp_write[0]),
    .rsp_last       (bank_rsp_last[0]),
    .bist_run       (bank_bist_run[0]),
    .bist_go        (bank_bist_go[0]),
    .bist_done      (bank_bist_done[0]),
    .bist_wait      (bank_bist_wait[0]),
    .rtn_stale      (bank_rtn_stale[0]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[12 +: 12]),
    .scan_out       (scan_out[12 +: 12])
  );

  // bank 1, north row
  rob_bank u_bank1 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (alloc_valid[1]),
    .req_slot       (alloc_slot),
    .req_line       (alloc_line),
    .req_id         (alloc_id),
    .req_write      (alloc_write),
    .req_pred_valid (alloc_pred_valid),
    .req_pred_bank  (alloc_pred_bank),
    .req_pred_slot  (alloc_pred_slot),
    .bist_start     (alloc_bist_start[1]),
    .tok_valid      (bank_tok_valid[1]),
    .tok_slot       (bank_tok_slot[1]),
    .dn_valid       (bank_dn_valid[1]),
    .dn_addr        (bank_dn_addr[1]),
    .dn_slot        (bank_dn_slot[1]),
    .dn_write       (bank_dn_write[1]),
    .dn_ready       (bank_dn_ready[1]),
    .rtn_valid      (bank_rtn_valid[1]),
    .rtn_slot       (rtn_slot_out),
    .rtn_beat       (rtn_beat_out),
    .rtn_data       (rtn_data_out),
    .rtn_source     (rtn_source_out),
    .rtn_code       (rtn_code_out),
    .rtn_write      (rtn_write_out),
    .ret_valid      (bank_ret_valid[1]),
    .ret_slot       (bank_ret_slot[1]),
    .ret_id         (bank_ret_id[1]),
    .ret_write      (bank_ret_write[1]),
    .grant_valid    (grant_valid),
    .grant_bank     (grant_bank),
    .grant_slot     (grant_slot),
    .grant_own      (grant_own[1]),
    .rsp_valid      (bank_rsp_valid[1]),
    .rsp_data       (bank_rsp_data[1]),
    .rsp_id         (bank_rsp_id[1]),
    .rsp_source     (bank_rsp_source[1]),
    .rsp_code       (bank_rsp_code[1]),
    .rsp_write      (bank_rsp_write[1]),
    .rsp_last       (bank_rsp_last[1]),
    .bist_run       (bank_bist_run[1]),
    .bist_go        (bank_bist_go[1]),
    .bist_done      (bank_bist_done[1]),
    .bist_wait      (bank_bist_wait[1]),
    .rtn_stale      (bank_rtn_stale[1]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[24 +: 12]),
    .scan_out       (scan_out[24 +: 12])
  );

  // bank 2, north row
  rob_bank u_bank2 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (alloc_valid[2]),
    .req_slot       (alloc_slot),
    .req_line       (alloc_line),
    .req_id         (alloc_id),
    .req_write      (alloc_write),
    .req_pred_valid (alloc_pred_valid),
    .req_pred_bank  (alloc_pred_bank),
    .req_pred_slot  (alloc_pred_slot),
    .bist_start     (alloc_bist_start[2]),
    .tok_valid      (bank_tok_valid[2]),
    .tok_slot       (bank_tok_slot[2]),
    .dn_valid       (bank_dn_valid[2]),
    .dn_addr        (bank_dn_addr[2]),
    .dn_slot        (bank_dn_slot[2]),
    .dn_write       (bank_dn_write[2]),
    .dn_ready       (bank_dn_ready[2]),
    .rtn_valid      (bank_rtn_valid[2]),
    .rtn_slot       (rtn_slot_out),
    .rtn_beat       (rtn_beat_out),
    .rtn_data       (rtn_data_out),
    .rtn_source     (rtn_source_out),
    .rtn_code       (rtn_code_out),
    .rtn_write      (rtn_write_out),
    .ret_valid      (bank_ret_valid[2]),
    .ret_slot       (bank_ret_slot[2]),
    .ret_id         (bank_ret_id[2]),
    .ret_write      (bank_ret_write[2]),
    .grant_valid    (grant_valid),
    .grant_bank     (grant_bank),
    .grant_slot     (grant_slot),
    .grant_own      (grant_own[2]),
    .rsp_valid      (bank_rsp_valid[2]),
    .rsp_data       (bank_rsp_data[2]),
    .rsp_id         (bank_rsp_id[2]),
    .rsp_source     (bank_rsp_source[2]),
    .rsp_code       (bank_rsp_code[2]),
    .rsp_write      (bank_rsp_write[2]),
    .rsp_last       (bank_rsp_last[2]),
    .bist_run       (bank_bist_run[2]),
    .bist_go        (bank_bist_go[2]),
    .bist_done      (bank_bist_done[2]),
    .bist_wait      (bank_bist_wait[2]),
    .rtn_stale      (bank_rtn_stale[2]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[36 +: 12]),
    .scan_out       (scan_out[36 +: 12])
  );

  // bank 3, north row
  rob_bank u_bank3 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (alloc_valid[3]),
    .req_slot       (alloc_slot),
    .req_line       (alloc_line),
    .req_id         (alloc_id),
    .req_write      (alloc_write),
    .req_pred_valid (alloc_pred_valid),
    .req_pred_bank  (alloc_pred_bank),
    .req_pred_slot  (alloc_pred_slot),
    .bist_start     (alloc_bist_start[3]),
    .tok_valid      (bank_tok_valid[3]),
    .tok_slot       (bank_tok_slot[3]),
    .dn_valid       (bank_dn_valid[3]),
    .dn_addr        (bank_dn_addr[3]),
    .dn_slot        (bank_dn_slot[3]),
    .dn_write       (bank_dn_write[3]),
    .dn_ready       (bank_dn_ready[3]),
    .rtn_valid      (bank_rtn_valid[3]),
    .rtn_slot       (rtn_slot_out),
    .rtn_beat       (rtn_beat_out),
    .rtn_data       (rtn_data_out),
    .rtn_source     (rtn_source_out),
    .rtn_code       (rtn_code_out),
    .rtn_write      (rtn_write_out),
    .ret_valid      (bank_ret_valid[3]),
    .ret_slot       (bank_ret_slot[3]),
    .ret_id         (bank_ret_id[3]),
    .ret_write      (bank_ret_write[3]),
    .grant_valid    (grant_valid),
    .grant_bank     (grant_bank),
    .grant_slot     (grant_slot),
    .grant_own      (grant_own[3]),
    .rsp_valid      (bank_rsp_valid[3]),
    .rsp_data       (bank_rsp_data[3]),
    .rsp_id         (bank_rsp_id[3]),
    .rsp_source     (bank_rsp_source[3]),
    .rsp_code       (bank_rsp_code[3]),
    .rsp_write      (bank_rsp_write[3]),
    .rsp_last       (bank_rsp_last[3]),
    .bist_run       (bank_bist_run[3]),
    .bist_go        (bank_bist_go[3]),
    .bist_done      (bank_bist_done[3]),
    .bist_wait      (bank_bist_wait[3]),
    .rtn_stale      (bank_rtn_stale[3]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[48 +: 12]),
    .scan_out       (scan_out[48 +: 12])
  );

  // bank 4, south row
  rob_bank u_bank4 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (alloc_valid[4]),
    .req_slot       (alloc_slot),
    .req_line       (alloc_line),
    .req_id         (alloc_id),
    .req_write      (alloc_write),
    .req_pred_valid (alloc_pred_valid),
    .req_pred_bank  (alloc_pred_bank),
    .req_pred_slot  (alloc_pred_slot),
    .bist_start     (alloc_bist_start[4]),
    .tok_valid      (bank_tok_valid[4]),
    .tok_slot       (bank_tok_slot[4]),
    .dn_valid       (bank_dn_valid[4]),
    .dn_addr        (bank_dn_addr[4]),
    .dn_slot        (bank_dn_slot[4]),
    .dn_write       (bank_dn_write[4]),
    .dn_ready       (bank_dn_ready[4]),
    .rtn_valid      (bank_rtn_valid[4]),
    .rtn_slot       (rtn_slot_out),
    .rtn_beat       (rtn_beat_out),
    .rtn_data       (rtn_data_out),
    .rtn_source     (rtn_source_out),
    .rtn_code       (rtn_code_out),
    .rtn_write      (rtn_write_out),
    .ret_valid      (bank_ret_valid[4]),
    .ret_slot       (bank_ret_slot[4]),
    .ret_id         (bank_ret_id[4]),
    .ret_write      (bank_ret_write[4]),
    .grant_valid    (grant_valid),
    .grant_bank     (grant_bank),
    .grant_slot     (grant_slot),
    .grant_own      (grant_own[4]),
    .rsp_valid      (bank_rsp_valid[4]),
    .rsp_data       (bank_rsp_data[4]),
    .rsp_id         (bank_rsp_id[4]),
    .rsp_source     (bank_rsp_source[4]),
    .rsp_code       (bank_rsp_code[4]),
    .rsp_write      (bank_rsp_write[4]),
    .rsp_last       (bank_rsp_last[4]),
    .bist_run       (bank_bist_run[4]),
    .bist_go        (bank_bist_go[4]),
    .bist_done      (bank_bist_done[4]),
    .bist_wait      (bank_bist_wait[4]),
    .rtn_stale      (bank_rtn_stale[4]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[60 +: 12]),
    .scan_out       (scan_out[60 +: 12])
  );

  // bank 5, south row
  rob_bank u_bank5 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (alloc_valid[5]),
    .req_slot       (alloc_slot),
    .req_line       (alloc_line),
    .req_id         (alloc_id),
    .req_write      (alloc_write),
    .req_pred_valid (alloc_pred_valid),
    .req_pred_bank  (alloc_pred_bank),
    .req_pred_slot  (alloc_pred_slot),
    .bist_start     (alloc_bist_start[5]),
    .tok_valid      (bank_tok_valid[5]),
    .tok_slot       (bank_tok_slot[5]),
    .dn_valid       (bank_dn_valid[5]),
    .dn_addr        (bank_dn_addr[5]),
    .dn_slot        (bank_dn_slot[5]),
    .dn_write       (bank_dn_write[5]),
    .dn_ready       (bank_dn_ready[5]),
    .rtn_valid      (bank_rtn_valid[5]),
    .rtn_slot       (rtn_slot_out),
    .rtn_beat       (rtn_beat_out),
    .rtn_data       (rtn_data_out),
    .rtn_source     (rtn_source_out),
    .rtn_code       (rtn_code_out),
    .rtn_write      (rtn_write_out),
    .ret_valid      (bank_ret_valid[5]),
    .ret_slot       (bank_ret_slot[5]),
    .ret_id         (bank_ret_id[5]),
    .ret_write      (bank_ret_write[5]),
    .grant_valid    (grant_valid),
    .grant_bank     (grant_bank),
    .grant_slot     (grant_slot),
    .grant_own      (grant_own[5]),
    .rsp_valid      (bank_rsp_valid[5]),
    .rsp_data       (bank_rsp_data[5]),
    .rsp_id         (bank_rsp_id[5]),
    .rsp_source     (bank_rsp_source[5]),
    .rsp_code       (bank_rsp_code[5]),
    .rsp_write      (bank_rsp_write[5]),
    .rsp_last       (bank_rsp_last[5]),
    .bist_run       (bank_bist_run[5]),
    .bist_go        (bank_bist_go[5]),
    .bist_done      (bank_bist_done[5]),
    .bist_wait      (bank_bist_wait[5]),
    .rtn_stale      (bank_rtn_stale[5]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[72 +: 12]),
    .scan_out       (scan_out[72 +: 12])
  );

  // bank 6, south row
  rob_bank u_bank6 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (alloc_valid[6]),
    .req_slot       (alloc_slot),
    .req_line       (alloc_line),
    .req_id         (alloc_id),
    .req_write      (alloc_write),
    .req_pred_valid (alloc_pred_valid),
    .req_pred_bank  (alloc_pred_bank),
    .req_pred_slot  (alloc_pred_slot),
    .bist_start     (alloc_bist_start[6]),
    .tok_valid      (bank_tok_valid[6]),
    .tok_slot       (bank_tok_slot[6]),
    .dn_valid       (bank_dn_valid[6]),
    .dn_addr        (bank_dn_addr[6]),
    .dn_slot        (bank_dn_slot[6]),
    .dn_write       (bank_dn_write[6]),
    .dn_ready       (bank_dn_ready[6]),
    .rtn_valid      (bank_rtn_valid[6]),
    .rtn_slot       (rtn_slot_out),
    .rtn_beat       (rtn_beat_out),
    .rtn_data       (rtn_data_out),
    .rtn_source     (rtn_source_out),
    .rtn_code       (rtn_code_out),
    .rtn_write      (rtn_write_out),
    .ret_valid      (bank_ret_valid[6]),
    .ret_slot       (bank_ret_slot[6]),
    .ret_id         (bank_ret_id[6]),
    .ret_write      (bank_ret_write[6]),
    .grant_valid    (grant_valid),
    .grant_bank     (grant_bank),
    .grant_slot     (grant_slot),
    .grant_own      (grant_own[6]),
    .rsp_valid      (bank_rsp_valid[6]),
    .rsp_data       (bank_rsp_data[6]),
    .rsp_id         (bank_rsp_id[6]),
    .rsp_source     (bank_rsp_source[6]),
    .rsp_code       (bank_rsp_code[6]),
    .rsp_write      (bank_rsp_write[6]),
    .rsp_last       (bank_rsp_last[6]),
    .bist_run       (bank_bist_run[6]),
    .bist_go        (bank_bist_go[6]),
    .bist_done      (bank_bist_done[6]),
    .bist_wait      (bank_bist_wait[6]),
    .rtn_stale      (bank_rtn_stale[6]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[84 +: 12]),
    .scan_out       (scan_out[84 +: 12])
  );

  // bank 7, south row
  rob_bank u_bank7 (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .req_valid      (alloc_valid[7]),
    .req_slot       (alloc_slot),
    .req_line       (alloc_line),
    .req_id         (alloc_id),
    .req_write      (alloc_write),
    .req_pred_valid (alloc_pred_valid),
    .req_pred_bank  (alloc_pred_bank),
    .req_pred_slot  (alloc_pred_slot),
    .bist_start     (alloc_bist_start[7]),
    .tok_valid      (bank_tok_valid[7]),
    .tok_slot       (bank_tok_slot[7]),
    .dn_valid       (bank_dn_valid[7]),
    .dn_addr        (bank_dn_addr[7]),
    .dn_slot        (bank_dn_slot[7]),
    .dn_write       (bank_dn_write[7]),
    .dn_ready       (bank_dn_ready[7]),
    .rtn_valid      (bank_rtn_valid[7]),
    .rtn_slot       (rtn_slot_out),
    .rtn_beat       (rtn_beat_out),
    .rtn_data       (rtn_data_out),
    .rtn_source     (rtn_source_out),
    .rtn_code       (rtn_code_out),
    .rtn_write      (rtn_write_out),
    .ret_valid      (bank_ret_valid[7]),
    .ret_slot       (bank_ret_slot[7]),
    .ret_id         (bank_ret_id[7]),
    .ret_write      (bank_ret_write[7]),
    .grant_valid    (grant_valid),
    .grant_bank     (grant_bank),
    .grant_slot     (grant_slot),
    .grant_own      (grant_own[7]),
    .rsp_valid      (bank_rsp_valid[7]),
    .rsp_data       (bank_rsp_data[7]),
    .rsp_id         (bank_rsp_id[7]),
    .rsp_source     (bank_rsp_source[7]),
    .rsp_code       (bank_rsp_code[7]),
    .rsp_write      (bank_rsp_write[7]),
    .rsp_last       (bank_rsp_last[7]),
    .bist_run       (bank_bist_run[7]),
    .bist_go        (bank_bist_go[7]),
    .bist_done      (bank_bist_done[7]),
    .bist_wait      (bank_bist_wait[7]),
    .rtn_stale      (bank_rtn_stale[7]),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[96 +: 12]),
    .scan_out       (scan_out[96 +: 12])
  );

endmodule
