// Raven-ROB bank

module rob_bank #(
  parameter int SLOTS = 32
) (
  input  logic         clk,
  input  logic         rst_n,

  // allocation from steering
  input  logic         req_valid,
  input  logic [4:0]   req_slot,
  input  logic [33:0]  req_line,
  input  logic [5:0]   req_id,
  input  logic         req_write,
  input  logic         req_pred_valid,
  input  logic [2:0]   req_pred_bank,
  input  logic [4:0]   req_pred_slot,
  input  logic         bist_start,

  // slot tokens
  output logic         tok_valid,
  output logic [4:0]   tok_slot,

  // downstream issue
  output logic         dn_valid,
  output logic [33:0]  dn_addr,
  output logic [4:0]   dn_slot,
  output logic         dn_write,
  input  logic         dn_ready,

  // returns
  input  logic         rtn_valid,
  input  logic [4:0]   rtn_slot,
  input  logic         rtn_beat,
  input  logic [255:0] rtn_data,
  input  logic [11:0]  rtn_source,
  input  logic [2:0]   rtn_code,
  input  logic         rtn_write,

  // retirement offer
  output logic         ret_valid,
  output logic [4:0]   ret_slot,
  output logic [5:0]   ret_id,
  output logic         ret_write,

  // grant broadcast
  input  logic         grant_valid,
  input  logic [2:0]   grant_bank,
  input  logic [4:0]   grant_slot,
  input  logic         grant_own,

  // response
  output logic         rsp_valid,
  output logic [255:0] rsp_data,
  output logic [5:0]   rsp_id,
  output logic [11:0]  rsp_source,
  output logic [2:0]   rsp_code,
  output logic         rsp_write,
  output logic         rsp_last,

  // status
  output logic         bist_run,
  output logic         bist_go,
  output logic         bist_done,
  output logic         bist_wait,
  output logic         rtn_stale,

  // test
  // test_mode and scan_in have no load here until the chains are stitched in layout.
  // verilator lint_off UNUSEDSIGNAL
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [11:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [11:0]  scan_out
);

  logic                        reset_n;

  // allocation and lookup
  logic                        alloc_valid;
  logic [4:0]                  alloc_slot;
  logic [33:0]                 alloc_line;
  logic [5:0]                  alloc_id;
  logic                        alloc_write;
  logic                        alloc_head;
  logic [2:0]                  alloc_pred_bank;
  logic [4:0]                  alloc_pred_slot;
  logic                        bist_marker;
  logic                        lookup_valid;
  logic [4:0]                  lookup_slot;
  logic                        lookup_wait;
  logic [4:0]                  lookup_wait_slot;

  // slot state
  logic [SLOTS-1:0]            allocated;
  logic [SLOTS-1:0]            outstanding;
  logic [SLOTS-1:0]            issued;
  logic [SLOTS-1:0]            waiting;
  logic [SLOTS-1:0]            head;
  logic [SLOTS-1:0]            promoted;
  logic [SLOTS-1:0]            retiring;
  logic [SLOTS-1:0]            got_beat0;
  logic [SLOTS-1:0]            got_beat1;
  logic [SLOTS-1:0][5:0]       slot_id;
  logic [SLOTS-1:0]            slot_write;
  logic [SLOTS-1:0][33:0]      slot_line;
  logic [SLOTS-1:0][SLOTS-1:0] older;
  logic [SLOTS-1:0]            issue;

  // returns and grants
  logic                        return_valid;
  logic [4:0]                  return_slot;
  logic                        return_beat;
  logic                        granted_valid;
  logic [2:0]                  granted_bank;
  logic [4:0]                  granted_slot;
  logic                        granted_own;
  logic                        release_valid;
  logic [4:0]                  release_slot;

  // functional macro ports
  logic                        data_ren;
  logic [5:0]                  data_raddr;
  logic                        data_wen;
  logic [5:0]                  data_waddr;
  logic [255:0]                data_wdata;
  logic [255:0]                data_rdata;
  logic                        header_ren;
  logic [4:0]                  header_raddr;
  logic                        header_wen;
  logic [4:0]                  header_waddr;
  logic [45:0]                 header_wdata;
  logic [45:0]                 header_wmask;
  logic [45:0]                 header_rdata;
  logic [45:0]                 header_captured;

  // BIST macro ports
  logic                        bist_sel;
  logic                        bist_data_ren;
  logic [5:0]                  bist_data_raddr;
  logic                        bist_data_wen;
  logic [5:0]                  bist_data_waddr;
  logic [63:0]                 bist_data_wdata;
  logic                        bist_header_ren;
  logic [4:0]                  bist_header_raddr;
  logic                        bist_header_wen;
  logic [4:0]                  bist_header_waddr;
  logic [45:0]                 bist_header_wdata;
  logic                        idle;

  // Register the reset once more inside the bank
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // Tie off the scan outputs, stitched in layout
  assign scan_out = 12'd0;

  rob_slot_alloc #(
    .SLOTS(SLOTS)
  ) u_slot_alloc (
    .clk(clk),
    .rst_n(reset_n),
    .req_valid(req_valid),
    .req_slot(req_slot),
    .req_line(req_line),
    .req_id(req_id),
    .req_write(req_write),
    .req_pred_valid(req_pred_valid),
    .req_pred_bank(req_pred_bank),
    .req_pred_slot(req_pred_slot),
    .bist_start(bist_start),
    .grant_valid(granted_valid),
    .grant_bank(granted_bank),
    .grant_slot(granted_slot),
    .allocated(allocated),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_line(alloc_line),
    .alloc_id(alloc_id),
    .alloc_write(alloc_write),
    .alloc_head(alloc_head),
    .alloc_pred_bank(alloc_pred_bank),
    .alloc_pred_slot(alloc_pred_slot),
    .bist_marker(bist_marker),
    .tok_valid(tok_valid),
    .tok_slot(tok_slot)
  );

  rob_scoreboard #(
    .SLOTS(SLOTS)
  ) u_scoreboard (
    .clk(clk),
    .rst_n(reset_n),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_line(alloc_line),
    .outstanding(outstanding),
    .older(older),
    .slot_line(slot_line),
    .lookup_valid(lookup_valid),
    .lookup_slot(lookup_slot),
    .lookup_wait(lookup_wait),
    .lookup_wait_slot(lookup_wait_slot)
  );

  rob_slot_state #(
    .SLOTS(SLOTS)
  ) u_slot_state (
    .clk(clk),
    .rst_n(reset_n),
    .alloc_valid(alloc_valid),
    .alloc_slot(alloc_slot),
    .alloc_id(alloc_id),
    .alloc_write(alloc_write),
    .alloc_head(alloc_head),
    .alloc_pred_bank(alloc_pred_bank),
    .alloc_pred_slot(alloc_pred_slot),
    .lookup_valid(lookup_valid),
    .lookup_slot(lookup_slot),
    .lookup_wait(lookup_wait),
    .lookup_wait_slot(lookup_wait_slot),
    .issue(issue),
    .return_valid(return_valid),
    .return_slot(return_slot),
    .return_beat(return_beat),
    .grant_valid(granted_valid),
    .grant_bank(granted_bank),
    .grant_slot(granted_slot),
    .grant_own(granted_own),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .allocated(allocated),
    .outstanding(outstanding),
    .issued(issued),
    .waiting(waiting),
    .head(head),
    .promoted(promoted),
    .retiring(retiring),
    .got_beat0(got_beat0),
    .got_beat1(got_beat1),
    .slot_id(slot_id),
    .slot_write(slot_write),
    .older(older)
  );

  rob_dn_queue #(
    .SLOTS(SLOTS)
  ) u_dn_queue (
    .clk(clk),
    .rst_n(reset_n),
    .allocated(allocated),
    .issued(issued),
    .waiting(waiting),
    .older(older),
    .slot_line(slot_line),
    .slot_write(slot_write),
    .issue(issue),
    .dn_valid(dn_valid),
    .dn_addr(dn_addr),
    .dn_slot(dn_slot),
    .dn_write(dn_write),
    .dn_ready(dn_ready)
  );

  rob_rtn_write #(
    .SLOTS(SLOTS)
  ) u_rtn_write (
    .clk(clk),
    .rst_n(reset_n),
    .rtn_valid(rtn_valid),
    .rtn_slot(rtn_slot),
    .rtn_beat(rtn_beat),
    .rtn_data(rtn_data),
    .rtn_source(rtn_source),
    .rtn_code(rtn_code),
    .rtn_write(rtn_write),
    .allocated(allocated),
    .got_beat0(got_beat0),
    .got_beat1(got_beat1),
    .slot_id(slot_id),
    .slot_write(slot_write),
    .return_valid(return_valid),
    .return_slot(return_slot),
    .return_beat(return_beat),
    .data_wen(data_wen),
    .data_waddr(data_waddr),
    .data_wdata(data_wdata),
    .header_wen(header_wen),
    .header_waddr(header_waddr),
    .header_wdata(header_wdata),
    .header_wmask(header_wmask),
    .rtn_stale(rtn_stale)
  );

  rob_retire #(
    .SLOTS(SLOTS)
  ) u_retire (
    .clk(clk),
    .rst_n(reset_n),
    .grant_valid(grant_valid),
    .grant_bank(grant_bank),
    .grant_slot(grant_slot),
    .grant_own(grant_own),
    .granted_valid(granted_valid),
    .granted_bank(granted_bank),
    .granted_slot(granted_slot),
    .granted_own(granted_own),
    .allocated(allocated),
    .outstanding(outstanding),
    .head(head),
    .promoted(promoted),
    .retiring(retiring),
    .slot_id(slot_id),
    .slot_write(slot_write),
    .older(older),
    .ret_valid(ret_valid),
    .ret_slot(ret_slot),
    .ret_id(ret_id),
    .ret_write(ret_write),
    .data_ren(data_ren),
    .data_raddr(data_raddr),
    .header_ren(header_ren),
    .header_raddr(header_raddr),
    .release_valid(release_valid),
    .release_slot(release_slot),
    .bist_sel(bist_sel),
    .bist_data_ren(bist_data_ren),
    .bist_header_ren(bist_header_ren),
    .data_rdata(data_rdata),
    .header_rdata(header_rdata),
    .rsp_data(rsp_data),
    .header_captured(header_captured),
    .rsp_valid(rsp_valid),
    .rsp_id(rsp_id),
    .rsp_source(rsp_source),
    .rsp_code(rsp_code),
    .rsp_write(rsp_write),
    .rsp_last(rsp_last)
  );

  // Start BIST only once no slot is allocated
  assign idle = ~|allocated;

  rob_bist u_bist (
    .clk(clk),
    .rst_n(reset_n),
    .start(bist_marker),
    .idle(idle),
    .sel(bist_sel),
    .data_ren(bist_data_ren),
    .data_raddr(bist_data_raddr),
    .data_wen(bist_data_wen),
    .data_waddr(bist_data_waddr),
    .data_wdata(bist_data_wdata),
    .header_ren(bist_header_ren),
    .header_raddr(bist_header_raddr),
    .header_wen(bist_header_wen),
    .header_waddr(bist_header_waddr),
    .header_wdata(bist_header_wdata),
    .data_captured(rsp_data),
    .header_captured(header_captured),
    .run(bist_run),
    .go(bist_go),
    .done(bist_done),
    .wait_drain(bist_wait)
  );

  // Data macros, 64 bits of each beat apiece
  rob_sram_64x64 u_data0 (
    .clk(clk),
    .scan_en(scan_en),
    .bist_sel(bist_sel),
    .ren(data_ren),
    .raddr(data_raddr),
    .wen(data_wen),
    .waddr(data_waddr),
    .wdata(data_wdata[63:0]),
    .wmask(64'hFFFF_FFFF_FFFF_FFFF),
    .bist_ren(bist_data_ren),
    .bist_raddr(bist_data_raddr),
    .bist_wen(bist_data_wen),
    .bist_waddr(bist_data_waddr),
    .bist_wdata(bist_data_wdata),
    .rdata(data_rdata[63:0])
  );

  rob_sram_64x64 u_data1 (
    .clk(clk),
    .scan_en(scan_en),
    .bist_sel(bist_sel),
    .ren(data_ren),
    .raddr(data_raddr),
    .wen(data_wen),
    .waddr(data_waddr),
    .wdata(data_wdata[127:64]),
    .wmask(64'hFFFF_FFFF_FFFF_FFFF),
    .bist_ren(bist_data_ren),
    .bist_raddr(bist_data_raddr),
    .bist_wen(bist_data_wen),
    .bist_waddr(bist_data_waddr),
    .bist_wdata(bist_data_wdata),
    .rdata(data_rdata[127:64])
  );

  rob_sram_64x64 u_data2 (
    .clk(clk),
    .scan_en(scan_en),
    .bist_sel(bist_sel),
    .ren(data_ren),
    .raddr(data_raddr),
    .wen(data_wen),
    .waddr(data_waddr),
    .wdata(data_wdata[191:128]),
    .wmask(64'hFFFF_FFFF_FFFF_FFFF),
    .bist_ren(bist_data_ren),
    .bist_raddr(bist_data_raddr),
    .bist_wen(bist_data_wen),
    .bist_waddr(bist_data_waddr),
    .bist_wdata(bist_data_wdata),
    .rdata(data_rdata[191:128])
  );

  rob_sram_64x64 u_data3 (
    .clk(clk),
    .scan_en(scan_en),
    .bist_sel(bist_sel),
    .ren(data_ren),
    .raddr(data_raddr),
    .wen(data_wen),
    .waddr(data_waddr),
    .wdata(data_wdata[255:192]),
    .wmask(64'hFFFF_FFFF_FFFF_FFFF),
    .bist_ren(bist_data_ren),
    .bist_raddr(bist_data_raddr),
    .bist_wen(bist_data_wen),
    .bist_waddr(bist_data_waddr),
    .bist_wdata(bist_data_wdata),
    .rdata(data_rdata[255:192])
  );

  // Header macro, one word per slot
  rob_sram_32x46 u_header (
    .clk(clk),
    .scan_en(scan_en),
    .bist_sel(bist_sel),
    .ren(header_ren),
    .raddr(header_raddr),
    .wen(header_wen),
    .waddr(header_waddr),
    .wdata(header_wdata),
    .wmask(header_wmask),
    .bist_ren(bist_header_ren),
    .bist_raddr(bist_header_raddr),
    .bist_wen(bist_header_wen),
    .bist_waddr(bist_header_waddr),
    .bist_wdata(bist_header_wdata),
    .rdata(header_rdata)
  );

endmodule
