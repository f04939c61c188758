// Raven-ROB top-level testbench
`timescale 1ns/1ps

module rob_tb;
  import rob_ref_pkg::*;

  // Ports of the block
  logic         clk = 0;
  logic         rst_n = 0;
  logic         cfg_clk = 0;
  logic         cfg_rst_n = 0;
  logic         tap_tck = 0;
  logic         tap_trst_n = 0;
  logic         req_valid = 0;
  logic         req_write = 0;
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
  logic         dn_ready = 0;
  logic [33:0]  dn_addr;
  logic [7:0]   dn_tag;
  logic         rtn_valid = 0;
  logic         rtn_beat = 0;
  logic         rtn_write = 0;
  logic [7:0]   rtn_tag = '0;
  logic [255:0] rtn_data = '0;
  logic [11:0]  rtn_source = '0;
  logic [2:0]   rtn_code = '0;
  logic         cfg_req = 0;
  logic         cfg_write = 0;
  logic [15:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_ack;
  logic         cfg_error;
  logic [31:0]  cfg_rdata;
  logic         tap_tms = 1;
  logic         tap_tdi = 0;
  logic         tap_tdo;
  logic         test_mode = 0;
  logic         scan_en = 0;
  logic [107:0] scan_in = '0;
  logic [107:0] scan_out;

  rob_top dut (
    .clk(clk), .rst_n(rst_n), .cfg_clk(cfg_clk), .cfg_rst_n(cfg_rst_n),
    .tap_tck(tap_tck), .tap_trst_n(tap_trst_n),
    .req_valid(req_valid), .req_write(req_write), .req_addr(req_addr), .req_id(req_id), .req_ready(req_ready),
    .rsp_valid(rsp_valid), .rsp_write(rsp_write), .rsp_last(rsp_last), .rsp_data(rsp_data),
    .rsp_id(rsp_id), .rsp_source(rsp_source), .rsp_code(rsp_code),
    .dn_valid(dn_valid), .dn_write(dn_write), .dn_ready(dn_ready), .dn_addr(dn_addr), .dn_tag(dn_tag),
    .rtn_valid(rtn_valid), .rtn_beat(rtn_beat), .rtn_write(rtn_write), .rtn_tag(rtn_tag),
    .rtn_data(rtn_data), .rtn_source(rtn_source), .rtn_code(rtn_code),
    .cfg_req(cfg_req), .cfg_write(cfg_write), .cfg_addr(cfg_addr), .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack), .cfg_error(cfg_error), .cfg_rdata(cfg_rdata),
    .tap_tms(tap_tms), .tap_tdi(tap_tdi), .tap_tdo(tap_tdo),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out));

  // Assertions on signals inside the design, behind the equivalent mutants
  // (tb/rob_invariants.sv). The sign-off bench may not reach inside dut, so
  // they are built only with ROB_INVARIANTS (tools/bench_invariants.sh).
`ifdef ROB_INVARIANTS
  rob_invariants u_invariants ();
`endif

  rob_reference reference = new();
  rob_registers registers = new();

  string       test_name = "workload";
  int unsigned seed = 1;
  longint      cyc = 0;
  bit          bench_started = 0;

  // Clocks
  real      clk_period_ns = 1.111;
  realtime  clk_high = 0.556ns;
  realtime  clk_low = 0.555ns;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period_ns));
    clk_high = ($floor(clk_period_ns * 500.0 + 0.5) / 1000.0) * 1ns;
    clk_low = clk_period_ns * 1ns - clk_high;
    clk_skew = clk_high / 4;
    #0.2ns;
    forever begin
      clk = 1;
      #(clk_high);
      clk = 0;
      #(clk_low);
    end
  end

  initial begin
    #0.37ns;
    forever begin
      cfg_clk = 1;
      #2.5ns;
      cfg_clk = 0;
      #2.5ns;
    end
  end

  initial begin
    #3.1ns;
    forever begin
      tap_tck = 1;
      #10ns;
      tap_tck = 0;
      #10ns;
    end
  end

  // Inputs change a quarter of the high phase after their clock edge, so a
  // netlist whose clock passes buffers still samples the previous values.
  realtime  clk_skew = 0.139ns;
  realtime  cfg_skew = 0.5ns;

  logic         next_rst_n = 0;
  logic         next_req_valid = 0;
  logic         next_req_write = 0;
  logic [39:0]  next_req_addr = '0;
  logic [5:0]   next_req_id = '0;
  logic         next_dn_ready = 0;
  logic         next_rtn_valid = 0;
  logic         next_rtn_beat = 0;
  logic         next_rtn_write = 0;
  logic [7:0]   next_rtn_tag = '0;
  logic [255:0] next_rtn_data = '0;
  logic [11:0]  next_rtn_source = '0;
  logic [2:0]   next_rtn_code = '0;

  always @(posedge clk) begin
    #(clk_skew);
    rst_n = next_rst_n;
    req_valid = next_req_valid;
    req_write = next_req_write;
    req_addr = next_req_addr;
    req_id = next_req_id;
    dn_ready = next_dn_ready;
    rtn_valid = next_rtn_valid;
    rtn_beat = next_rtn_beat;
    rtn_write = next_rtn_write;
    rtn_tag = next_rtn_tag;
    rtn_data = next_rtn_data;
    rtn_source = next_rtn_source;
    rtn_code = next_rtn_code;
  end

  function automatic void bench_error(string text);
    reference.fail(cyc, text);
  endfunction

  // Count the failure with the others, and raise it as an assertion too
  function automatic void check_failed(string text);
    bench_error(text);
    $error("%s", text);
  endfunction

  // Interconnect request side
  typedef struct {
    int          handle;
    logic [5:0]  id;
    logic [33:0] line;
    bit          write;
    longint      at_edge;
  } planned_t;

  planned_t    plan_q [$];
  planned_t    presented;
  bit          presenting = 0;
  bit          presented_planned = 0;
  int          next_handle = 1;
  longint      plan_accept_edge [int];
  int unsigned plan_serial [int];

  bit          gen_on = 0;
  int          gen_write_pct = 0;
  int          gen_bank = -1;
  logic [33:0] gen_pool [$];
  int          gen_id_low = 0;
  int          gen_id_high = 63;

  int          core_reset_left = 24;
  int          reset_age = 0;
  bit          hold_valid_in_reset = 0;

  // Edge times and the state of the request port after a core reset
  longint      clk_rise_ps = 0;
  longint      core_up_edges = 0;
  longint      core_low_edges = 0;
  longint      ready_after_reset = 0;
  longint      accept_after_reset = 0;
  int unsigned serial_after_reset = 0;

  // Tag pipeline model
  localparam longint HOLD = 64'h0FFF_FFFF_FFFF_FFFF;

  typedef struct {
    longint      ready;
    int unsigned serial;
    logic [7:0]  tag;
    bit          beat;
    bit          write;
  } pending_t;

  typedef struct {
    int d0;
    int d1;
  } delay_t;

  typedef struct {
    logic [7:0] tag;
    bit         beat;
    bit         write;
  } inject_t;

  pending_t    pending_q [$];
  delay_t      line_delay [logic [33:0]];
  inject_t     inject_q [$];
  int          dn_mode = 0;
  int          dn_pct = 80;
  int          latency_low = 20;
  int          latency_high = 60;
  bit          hold_returns = 0;
  int unsigned dn_count = 0;
  bit          booked [longint];
  int          latency_worst = 0;
  int unsigned late_beats = 0;
  logic [7:0]  tag_of [int unsigned];
  longint      issued_log [int unsigned];

  function automatic void release_held();
    foreach (pending_q[i])
      if (pending_q[i].ready == HOLD)
        pending_q[i].ready = cyc + 2;
  endfunction

  function automatic void release_request(int unsigned serial, int first_beat, int gap);
    foreach (pending_q[i])
      if (pending_q[i].serial == serial)
        pending_q[i].ready = cyc + 2 + ((pending_q[i].beat == first_beat[0]) ? 0 : gap);
  endfunction

  function automatic void schedule_beat(int unsigned serial, bit beat, longint at);
    foreach (pending_q[i])
      if (pending_q[i].serial == serial && pending_q[i].beat == beat)
        pending_q[i].ready = at;
  endfunction

  // Per-cycle port activity
  function automatic void watch_response();
    reference.response(cyc - 1, rsp_valid === 1'b1, rsp_id, rsp_write === 1'b1, rsp_last === 1'b1,
                       rsp_data, rsp_source, rsp_code);
  endfunction

  function automatic void watch_request();
    int unsigned serial;
    if (!(req_valid && req_ready === 1'b1))
      return;
    serial = reference.accept(cyc, req_id, req_addr[39:6], req_write);
    if (accept_after_reset == 0) begin
      accept_after_reset = cyc;
      serial_after_reset = serial;
    end
    if (presented_planned) begin
      plan_accept_edge[presented.handle] = cyc;
      plan_serial[presented.handle] = serial;
    end
    presenting = 0;
  endfunction

  // Book a return cycle near the target, filling earlier holes first
  function automatic longint book(longint low, longint high, longint target);
    for (longint slot = target; slot >= low; slot--)
      if (!booked.exists(slot)) begin
        booked[slot] = 1;
        return slot;
      end
    for (longint slot = target + 1; slot < high + 4096; slot++)
      if (!booked.exists(slot)) begin
        booked[slot] = 1;
        return slot;
      end
    return high;
  endfunction

  function automatic int free_return_cycles(longint low, longint high);
    int count;
    count = 0;
    for (longint slot = low; slot <= high; slot++)
      if (!booked.exists(slot))
        count++;
    return count;
  endfunction

  bit          dn_offered = 0;
  logic [42:0] dn_offer;

  function automatic void watch_downstream();
    int unsigned serial;
    delay_t delay;
    pending_t entry;
    if (dn_offered && (dn_valid !== 1'b1 || {dn_addr, dn_tag, dn_write} !== dn_offer))
      bench_error($sformatf("downstream request %h tag %h withdrawn or changed before its transfer", dn_offer[42:9], dn_offer[8:1]));
    dn_offered = dn_valid === 1'b1 && !dn_ready;
    dn_offer = {dn_addr, dn_tag, dn_write};
    if (!(dn_ready && dn_valid === 1'b1))
      return;
    dn_count++;
    serial = reference.issue(cyc, dn_addr, dn_tag, dn_write === 1'b1);
    if (serial == 0)
      return;
    tag_of[serial] = dn_tag;
    issued_log[serial] = cyc;
    if (line_delay.exists(dn_addr)) begin
      delay = line_delay[dn_addr];
      line_delay.delete(dn_addr);
      delay.d0 = int'(book(cyc + delay.d0, cyc + delay.d0, cyc + delay.d0) - cyc);
      if (!dn_write)
        delay.d1 = int'(book(cyc + delay.d1, cyc + delay.d1, cyc + delay.d1) - cyc);
    end else if (!hold_returns) begin
      delay.d0 = int'(book(cyc + latency_low, cyc + latency_high, cyc + random_range(latency_low, latency_high)) - cyc);
      if (!dn_write)
        delay.d1 = int'(book(cyc + latency_low, cyc + latency_high, cyc + random_range(latency_low, latency_high)) - cyc);
    end
    entry.serial = serial;
    entry.tag = dn_tag;
    entry.write = dn_write;
    entry.beat = 0;
    entry.ready = hold_returns ? HOLD : cyc + delay.d0;
    pending_q.push_back(entry);
    if (!dn_write) begin
      entry.beat = 1;
      entry.ready = hold_returns ? HOLD : cyc + delay.d1;
      pending_q.push_back(entry);
    end
  endfunction

  function automatic void quiet_in_reset();
    if (reset_age < 8)
      return;
    if (req_ready !== 1'b0)
      bench_error($sformatf("req_ready is %b during core reset", req_ready));
    if (dn_valid !== 1'b0)
      bench_error($sformatf("dn_valid is %b during core reset", dn_valid));
    if (rsp_valid !== 1'b0)
      bench_error($sformatf("rsp_valid is %b during core reset", rsp_valid));
  endfunction

  function automatic void drive_request(bit next_reset);
    if (next_reset && !hold_valid_in_reset) begin
      presenting = 0;
    end else if (!presenting) begin
      if (plan_q.size() > 0 && plan_q[0].at_edge <= cyc + 1) begin
        presented = plan_q.pop_front();
        presenting = 1;
        presented_planned = 1;
      end else if (gen_on) begin
        presented.handle = 0;
        presented.id = 6'(random_range(gen_id_low, gen_id_high));
        presented.line = gen_pool.size() > 0 ? gen_pool[random_range(0, gen_pool.size() - 1)] : random_line();
        if (gen_bank >= 0)
          presented.line = line_in_bank(presented.line, 3'(gen_bank));
        presented.write = random_percent(gen_write_pct);
        presenting = 1;
        presented_planned = 0;
      end
    end
    if (presenting) begin
      next_req_valid = 1;
      next_req_id = presented.id;
      next_req_write = presented.write;
      next_req_addr = {presented.line, 6'(random32())};
    end else begin
      next_req_valid = 0;
      next_req_id = 6'(random32());
      next_req_write = random32() % 2;
      next_req_addr = {random32(), random32()};
    end
  endfunction

  // The tag pipeline takes a request only while two return cycles are free in its window
  function automatic void drive_downstream(bit next_reset);
    bit room;
    room = hold_returns || free_return_cycles(cyc + 1 + latency_low, cyc + 1 + latency_high) >= 2;
    if (next_reset || dn_mode == 2)
      next_dn_ready = 0;
    else if (dn_mode == 1)
      next_dn_ready = room;
    else
      next_dn_ready = room && random_percent(dn_pct);
  endfunction

  function automatic void drive_return(bit next_reset);
    longint earliest;
    int chosen [$];
    int pick;
    pending_t entry;
    beat_t payload;
    inject_t stale;
    booked.delete(cyc - 2);
    if (inject_q.size() > 0) begin
      stale = inject_q.pop_front();
      next_rtn_valid = 1;
      next_rtn_tag = stale.tag;
      next_rtn_beat = stale.beat;
      next_rtn_write = stale.write;
      next_rtn_data = random256();
      next_rtn_source = 12'(random32());
      next_rtn_code = 3'(random32());
      return;
    end
    earliest = HOLD;
    if (!next_reset)
      foreach (pending_q[i])
        if (pending_q[i].ready < earliest)
          earliest = pending_q[i].ready;
    if (earliest > cyc + 1) begin
      next_rtn_valid = 0;
      next_rtn_tag = 8'(random32());
      next_rtn_beat = random32() % 2;
      next_rtn_write = random32() % 2;
      next_rtn_data = random256();
      next_rtn_source = 12'(random32());
      next_rtn_code = 3'(random32());
      return;
    end
    foreach (pending_q[i])
      if (pending_q[i].ready == earliest)
        chosen.push_back(i);
    pick = chosen[random_range(0, chosen.size() - 1)];
    entry = pending_q[pick];
    pending_q.delete(pick);
    if (entry.serial != 0 && issued_log.exists(entry.serial)) begin
      if (cyc + 1 - issued_log[entry.serial] > latency_worst)
        latency_worst = int'(cyc + 1 - issued_log[entry.serial]);
      if (!hold_returns && cyc + 1 - issued_log[entry.serial] > latency_high)
        late_beats++;
    end
    payload = make_beat(reference.requests.exists(entry.serial) ? reference.requests[entry.serial].nonce : 0,
                        entry.tag, entry.beat);
    next_rtn_valid = 1;
    next_rtn_tag = entry.tag;
    next_rtn_beat = entry.beat;
    next_rtn_write = entry.write;
    next_rtn_data = entry.write ? random256() : payload.data;
    next_rtn_source = payload.source;
    next_rtn_code = payload.code;
    reference.returned(cyc + 1, entry.serial, entry.beat);
  endfunction

  // Port events that the counters see, summed up to each clk edge
  longint response_total [$];
  longint stall_total [$];

  function automatic void count_port_events();
    if (response_total.size() == 0) begin
      response_total.push_back(0);
      stall_total.push_back(0);
    end
    response_total.push_back(response_total[$] + longint'(rsp_valid === 1'b1 && rsp_last === 1'b1));
    stall_total.push_back(stall_total[$] + longint'(req_valid === 1'b1 && req_ready === 1'b0));
  endfunction

  // Take $realtime into a variable first, because Verilator rounds it to the
  // time unit inside an expression
  function automatic longint now_ps();
    realtime at;
    at = $realtime;
    return longint'($rtoi(at * 1000.0 + 0.5));
  endfunction

  always @(posedge clk) begin
    bit next_reset;
    cyc = cyc + 1;
    clk_rise_ps = now_ps();
    count_port_events();

    // Follow the core reset
    if (rst_n === 1'b0) begin
      reset_age = reset_age + 1;
      core_up_edges = 0;
      core_low_edges++;
      ready_after_reset = 0;
      accept_after_reset = 0;
      serial_after_reset = 0;
      perf_core_reset();
      reference.flush();
      pending_q.delete();
      line_delay.delete();
      booked.delete();
      dn_offered = 0;
      if (bench_started)
        quiet_in_reset();
    end else begin
      reset_age = 0;
      core_up_edges++;
      if (ready_after_reset == 0 && req_ready === 1'b1)
        ready_after_reset = cyc;
      if (bench_started) begin
        if ($isunknown({req_ready, rsp_valid, dn_valid}))
          bench_error($sformatf("unknown control output: req_ready %b rsp_valid %b dn_valid %b", req_ready, rsp_valid, dn_valid));
        watch_response();
        watch_request();
        watch_downstream();
        if (reference.outstanding() > 0 && cyc - reference.last_progress > 30000) begin
          bench_error("no response for 30000 cycles while requests are outstanding");
          reference.last_progress = cyc;
        end
      end
    end

    // Drive the next cycle
    next_reset = core_reset_left > 0;
    if (next_reset)
      core_reset_left = core_reset_left - 1;
    next_rst_n = !next_reset;
    drive_request(next_reset);
    drive_downstream(next_reset);
    drive_return(next_reset);
  end

  // Sequencing in the clk domain
  task automatic cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic int plan_request(logic [5:0] id, logic [33:0] line, bit write, longint at_edge);
    planned_t entry;
    entry.handle = next_handle++;
    entry.id = id;
    entry.line = line;
    entry.write = write;
    entry.at_edge = at_edge;
    plan_q.push_back(entry);
    return entry.handle;
  endfunction

  task automatic wait_accepted(int handle, string what);
    int waited;
    waited = 0;
    while (!plan_accept_edge.exists(handle)) begin
      cycles(1);
      if (++waited > 20000) begin
        bench_error($sformatf("%s: request never accepted", what));
        return;
      end
    end
  endtask

  task automatic wait_issued(int unsigned serial, string what);
    int waited;
    waited = 0;
    while (!tag_of.exists(serial)) begin
      cycles(1);
      if (++waited > 20000) begin
        bench_error($sformatf("%s: request %0d never went downstream", what, serial));
        return;
      end
    end
  endtask

  // Cycles of a core reset of at least 20 ns, the shortest the block takes
  function automatic int reset_length(int extra);
    return int'($ceil(20.0 / clk_period_ns)) + 1 + extra;
  endfunction

  task automatic core_reset(int length);
    core_reset_left = length;
    cycles(length + 1);
  endtask

  task automatic drain(string what, int limit = 40000);
    int waited;
    gen_on = 0;
    waited = 0;
    while (plan_q.size() > 0 || presenting || reference.outstanding() > 0 || pending_q.size() > 0) begin
      cycles(1);
      if (++waited > limit) begin
        $display("%s: drain timed out after %0d cycles", what, limit);
        reference.report_open(cyc);
        return;
      end
    end
    cycles(12);
    if (reference.second_due)
      cycles(2);
  endtask

  function automatic void traffic_defaults();
    gen_write_pct = 0;
    gen_bank = -1;
    gen_pool.delete();
    gen_id_low = 0;
    gen_id_high = 63;
    dn_mode = 0;
    dn_pct = 80;
    latency_low = 20;
    latency_high = 60;
    hold_returns = 0;
  endfunction

  function automatic logic [33:0] fresh_line(int bank);
    return line_in_bank(random_line(), 3'(bank));
  endfunction

  typedef logic [5:0] id_list_t [$];

  // Distinct IDs in random order
  function automatic id_list_t distinct_ids(int count);
    id_list_t ids;
    for (int k = 0; k < IDS; k++)
      ids.push_back(6'(k));
    for (int k = IDS - 1; k > 0; k--) begin
      int other;
      logic [5:0] held;
      other = random_range(0, k);
      held = ids[k];
      ids[k] = ids[other];
      ids[other] = held;
    end
    while (ids.size() > count)
      void'(ids.pop_back());
    return ids;
  endfunction

  // Send held reads to the given banks back to back
  function automatic void plan_held(int banks [$], logic [5:0] ids [$], output int handles [$]);
    handles.delete();
    foreach (ids[k])
      handles.push_back(plan_request(ids[k], fresh_line(banks[k]), 0, cyc + 2 + k));
  endfunction

  // Wait until the planned held reads are taken and downstream
  task automatic collect_held(int handles [$], output int unsigned serials [$], output bit ok);
    int waited, taken;
    serials.delete();
    waited = 0;
    while (!plan_accept_edge.exists(handles[$]) && waited < handles.size() + 400) begin
      cycles(1);
      waited++;
    end
    taken = 0;
    foreach (handles[k])
      if (plan_accept_edge.exists(handles[k])) begin
        taken++;
        serials.push_back(plan_serial[handles[k]]);
      end
    ok = taken == handles.size();
    if (!ok) begin
      bench_error($sformatf("only %0d of %0d held requests were taken", taken, handles.size()));
      return;
    end
    waited = 0;
    foreach (serials[k])
      while (!tag_of.exists(serials[k]) && waited < 400) begin
        cycles(1);
        waited++;
      end
    foreach (serials[k])
      if (!tag_of.exists(serials[k])) begin
        bench_error($sformatf("held request %0d never went downstream", serials[k]));
        ok = 0;
        return;
      end
  endtask

  task automatic send_held(int banks [$], logic [5:0] ids [$], output int unsigned serials [$], output bit ok);
    int handles [$];
    hold_returns = 1;
    dn_mode = 1;
    plan_held(banks, ids, handles);
    collect_held(handles, serials, ok);
  endtask

  // Check that the held requests of one bank took every slot once
  function automatic bit took_every_slot(int bank, int unsigned serials [$]);
    int owner [int];
    foreach (serials[k]) begin
      logic [7:0] tag;
      tag = tag_of[serials[k]];
      if (tag[7:5] != 3'(bank) || int'(tag[4:0]) >= SLOTS || owner.exists(int'(tag[4:0]))) begin
        bench_error($sformatf("bank %0d: request %0d went out with tag %h", bank, serials[k], tag));
        return 0;
      end
      owner[int'(tag[4:0])] = k;
    end
    return owner.num() == SLOTS;
  endfunction

  // Register port host (cfg_clk)
  bit          cfg_waiting = 0;
  bit          cfg_abort = 0;
  int          cfg_reset_age = 0;
  int          cfg_accesses = 0;
  longint      cfg_first_edge = 0;
  longint      cfg_last_edge = 0;
  int unsigned side_state = 32'h2545_F491;

  // Edge E of the last access, when the interface's rule fixes it
  localparam longint CFG_PERIOD_PS = 5000;
  localparam longint EDGE_MARGIN_PS = 20;
  bit          cfg_timed = 0;
  longint      cfg_edge = 0;
  longint      cfg_c2_phase_ps = 0;
  longint      cfg_closest_ps = 0;
  bit          cfg_start_clear = 0;
  int          cfg_low_edges = 0;
  int          cfg_up_edges = 0;
  int          cfg_high_edges = 0;
  bit          cfg_idle_at_c1 = 0;
  longint      cfg_resets_at_c1 = 0;
  longint      cfg_c2_cycle = 0;

  function automatic longint clk_period_ps();
    return longint'($rtoi((clk_high + clk_low) * 1000.0 + 0.5));
  endfunction

  // Time since the last rising edge of clk at or before a time
  function automatic longint clk_phase_ps(longint at_ps);
    longint phase;
    phase = (at_ps - clk_rise_ps) % clk_period_ps();
    return phase < 0 ? phase + clk_period_ps() : phase;
  endfunction

  function automatic longint clk_distance_ps(longint at_ps);
    longint phase;
    phase = clk_phase_ps(at_ps);
    return phase < clk_period_ps() - phase ? phase : clk_period_ps() - phase;
  endfunction

  // Follow C1, C2 and the gaps to clk of every access
  always @(posedge cfg_clk) begin
    longint at_ps;
    at_ps = now_ps();
    if (cfg_req === 1'b1) begin
      cfg_high_edges++;
      if (cfg_high_edges == 1) begin
        cfg_idle_at_c1 = cfg_low_edges >= 4 && cfg_up_edges >= 8 && core_up_edges >= 16;
        cfg_resets_at_c1 = core_low_edges;
        cfg_closest_ps = CFG_PERIOD_PS;
      end
      if (cfg_high_edges == 2) begin
        cfg_c2_cycle = cyc;
        cfg_c2_phase_ps = clk_phase_ps(at_ps);
      end
      if (clk_distance_ps(at_ps) < cfg_closest_ps)
        cfg_closest_ps = clk_distance_ps(at_ps);
      cfg_low_edges = 0;
    end else begin
      cfg_high_edges = 0;
      cfg_low_edges++;
    end
    cfg_up_edges = cfg_rst_n === 1'b1 ? cfg_up_edges + 1 : 0;

    // An access raised after this edge would start idle, with its next twelve edges clear of clk
    cfg_start_clear = cfg_low_edges >= 4 && cfg_up_edges >= 8 && core_up_edges >= 16;
    for (int n = 1; n <= 12; n++)
      if (clk_distance_ps(at_ps + n * CFG_PERIOD_PS) < EDGE_MARGIN_PS)
        cfg_start_clear = 0;
  end

  task automatic cfg_wait_timed_start();
    do begin
      @(posedge cfg_clk);
      #(cfg_skew);
    end while (!cfg_start_clear);
  endtask

  // E is the third clk edge after C2 of an access started with the port idle
  function automatic void note_access_edge();
    cfg_edge = cfg_c2_cycle + 3;
    cfg_timed = cfg_idle_at_c1 && core_low_edges == cfg_resets_at_c1 && cfg_c2_phase_ps >= EDGE_MARGIN_PS &&
                cfg_c2_phase_ps <= clk_period_ps() - EDGE_MARGIN_PS;
  endfunction

  // Counter accesses draw their idle values from a stream of their own, so
  // that the traffic of the release 1.0 runs stays as it was
  function automatic int unsigned side_random();
    side_state ^= side_state << 13;
    side_state ^= side_state >> 17;
    side_state ^= side_state << 5;
    return side_state;
  endfunction

  task automatic cfg_access(input bit write, input logic [15:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata, output bit error, output bit aborted,
                            input bit at_once = 0, input bit side_stream = 0, input bit timed = 0);
    int waited;
    aborted = 0;
    rdata = '0;
    error = 1;
    cfg_timed = 0;
    if (timed && !at_once) begin
      cfg_wait_timed_start();
    end else if (!at_once) begin
      @(posedge cfg_clk);
      #(cfg_skew);
    end
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_waiting = 1;
    cfg_first_edge = cyc + 1;
    waited = 0;
    forever begin
      @(posedge cfg_clk);
      if (cfg_abort) begin
        cfg_waiting = 0;
        aborted = 1;
        return;
      end
      if (cfg_ack === 1'b1)
        break;
      if (++waited > 4000) begin
        bench_error($sformatf("register access to %h never acknowledged", address));
        cfg_waiting = 0;
        #(cfg_skew);
        cfg_req = 0;
        return;
      end
    end
    rdata = cfg_rdata;
    error = cfg_error === 1'b1;
    cfg_last_edge = cyc;
    cfg_waiting = 0;
    cfg_accesses++;
    #(cfg_skew);
    cfg_req = 0;
    note_access_edge();
    if (timed && !at_once && !cfg_timed)
      bench_error($sformatf("register access to %h was meant to start with the port idle and C2 clear of clk", address));
    cfg_write = (side_stream ? side_random() : random32()) % 2;
    cfg_addr = 16'(side_stream ? side_random() : random32());
    cfg_wdata = side_stream ? side_random() : random32();
    @(posedge cfg_clk);
  endtask

  task automatic cfg_write_reg(logic [15:0] address, logic [31:0] data, bit at_once = 0, bit side_stream = 0,
                               bit timed = 0);
    logic [31:0] rdata;
    bit error, aborted;
    cfg_access(1, address, data, rdata, error, aborted, at_once, side_stream, timed);
    if (error != !registers.mapped(address))
      bench_error($sformatf("write to %h: cfg_error %0d, expected %0d", address, error, !registers.mapped(address)));
    registers.write(address, data);
  endtask

  task automatic cfg_read_reg(logic [15:0] address, output logic [31:0] data, input bit at_once = 0,
                              input bit side_stream = 0);
    bit error, aborted;
    cfg_access(0, address, '0, data, error, aborted, at_once, side_stream);
    if (error != !registers.mapped(address))
      bench_error($sformatf("read of %h: cfg_error %0d, expected %0d", address, error, !registers.mapped(address)));
    if (error && data != '0)
      bench_error($sformatf("read of %h with error returned %h, expected 0", address, data));
  endtask

  task automatic cfg_check_reg(logic [15:0] address);
    logic [31:0] data, mask;
    cfg_read_reg(address, data);
    mask = registers.checked_bits(address);
    if ((data & mask) !== (registers.expected(address) & mask))
      bench_error($sformatf("register %h reads %h, expected %h (checked bits %h)", address, data, registers.expected(address), mask));
  endtask

  // Performance counters as the host expects them
  // A register write acts at one clk edge between the rise of cfg_req and
  // cfg_ack, so each count is known as a range. A write started with the port
  // idle acts at its edge E, and the range then closes to one value.
  localparam int RESPONSES = 0;
  localparam int STALLS = 1;
  localparam int CYCLES = 2;
  localparam longint COUNT_TOP = 64'h0000_0000_FFFF_FFFF;

  longint      perf_low [3] = '{0, 0, 0};
  longint      perf_high [3] = '{0, 0, 0};
  longint      perf_from_first [3] = '{0, 0, 0};
  longint      perf_from_last [3] = '{0, 0, 0};
  bit          perf_enable = 0;
  bit          perf_busy = 0;
  logic [31:0] perf_seen [3];
  string       count_name [3] = '{"RESPONSE_COUNT", "STALL_COUNT", "CYCLE_COUNT"};

  function automatic logic [15:0] count_address(int counter);
    return REG_RESPONSE_COUNT + 16'(4 * counter);
  endfunction

  // Events of the cycles that end at edges 1 to edge_number
  function automatic longint port_events(int counter, longint edge_number);
    if (edge_number <= 0)
      return 0;
    if (counter == CYCLES)
      return edge_number;
    if (edge_number >= response_total.size())
      edge_number = response_total.size() - 1;
    return counter == RESPONSES ? response_total[edge_number] : stall_total[edge_number];
  endfunction

  // Range of a count as it stands at some edge from first_edge to last_edge
  function automatic void count_range(int counter, longint first_edge, longint last_edge,
                                      output longint low, output longint high);
    longint gained;
    low = perf_low[counter];
    high = perf_high[counter];
    if (!perf_enable)
      return;
    gained = port_events(counter, first_edge - 1) - port_events(counter, perf_from_last[counter] - 1);
    low += gained > 0 ? gained : 0;
    high += port_events(counter, last_edge - 1) - port_events(counter, perf_from_first[counter] - 1);
  endfunction

  function automatic void perf_core_reset();
    perf_enable = 0;
    foreach (perf_low[k]) begin
      perf_low[k] = 0;
      perf_high[k] = 0;
    end
  endfunction

  // Edges at which the last write may have acted
  function automatic void write_edges(output longint first_edge, output longint last_edge);
    first_edge = cfg_timed ? cfg_edge : cfg_first_edge;
    last_edge = cfg_timed ? cfg_edge : cfg_last_edge;
  endfunction

  task automatic perf_control(bit clear, bit enable, logic [29:0] upper = '0, bit timed = 1);
    longint low, high, first_edge, last_edge;
    cfg_write_reg(REG_PERF_CTRL, {upper, clear, enable}, 0, 1, timed);
    write_edges(first_edge, last_edge);
    for (int k = 0; k < 3; k++) begin
      if (clear) begin
        perf_low[k] = 0;
        perf_high[k] = 0;
      end else if (perf_enable && !enable) begin
        count_range(k, first_edge, last_edge, low, high);
        perf_low[k] = low;
        perf_high[k] = high;
      end
      if (clear || !perf_enable) begin
        perf_from_first[k] = first_edge;
        perf_from_last[k] = last_edge;
      end
    end
    perf_enable = enable;
  endtask

  task automatic perf_load(int counter, logic [31:0] value, bit at_once = 0);
    cfg_write_reg(count_address(counter), value, at_once, 1, 1);
    perf_low[counter] = longint'(value);
    perf_high[counter] = longint'(value);
    write_edges(perf_from_first[counter], perf_from_last[counter]);
  endtask

  // Read a count and compare it with its range; exact asks for a single value
  task automatic perf_check(int counter, string what, bit exact = 0, bit at_once = 0);
    logic [31:0] value;
    longint low, high;
    cfg_read_reg(count_address(counter), value, at_once, 1);
    count_range(counter, cfg_first_edge - 1, cfg_last_edge, low, high);
    if (low > COUNT_TOP)
      low = COUNT_TOP;
    if (high > COUNT_TOP)
      high = COUNT_TOP;
    perf_seen[counter] = value;
    if (exact && counter != CYCLES && low != high)
      bench_error($sformatf("%s: ports busy near a counter access, so %s has no exact value (%0d to %0d)",
                            what, count_name[counter], low, high));
    if ($isunknown(value) || longint'(value) < low || longint'(value) > high)
      bench_error($sformatf("%s: %s reads %0d (%h), expected %0d to %0d", what, count_name[counter], value, value, low, high));
  endtask

  task automatic perf_check_control(string what, bit at_once = 0);
    logic [31:0] data;
    cfg_read_reg(REG_PERF_CTRL, data, at_once, 1);
    if (data !== {31'd0, perf_enable})
      bench_error($sformatf("%s: PERF_CTRL reads %h, expected %h", what, data, {31'd0, perf_enable}));
  endtask

  task automatic perf_check_all(string what, bit exact = 0);
    perf_check_control(what);
    for (int k = 0; k < 3; k++)
      perf_check(k, what, exact);
    $display("[%0d] %s: enable %0d, %0d responses, %0d stalls, %0d cycles counted", cyc, what, perf_enable,
             perf_seen[RESPONSES], perf_seen[STALLS], perf_seen[CYCLES]);
  endtask

  // Read the counters beside the main sequence, which keeps its timing
  task automatic perf_check_beside(string what);
    wait (!perf_busy);
    perf_busy = 1;
    fork
      begin
        perf_check_all(what);
        perf_busy = 0;
      end
    join_none
  endtask

  task automatic perf_expect_some(int counter, longint least, string what);
    if (longint'(perf_seen[counter]) < least)
      bench_error($sformatf("%s: %s is %0d, the test needs at least %0d", what, count_name[counter], perf_seen[counter], least));
  endtask

  // Acknowledge stays a single-cycle pulse, and quiet in reset
  always @(negedge cfg_clk) begin
    if (cfg_rst_n === 1'b0)
      cfg_reset_age = cfg_reset_age + 1;
    else
      cfg_reset_age = 0;
    if (bench_started) begin
      if (cfg_reset_age >= 5 && cfg_ack !== 1'b0)
        bench_error($sformatf("cfg_ack is %b during cfg_rst_n", cfg_ack));
      if (cfg_reset_age == 0 && $isunknown(cfg_ack))
        bench_error("cfg_ack is unknown");
      if (cfg_reset_age == 0 && cfg_ack === 1'b1 && !cfg_waiting)
        bench_error("cfg_ack without a request");
    end
  end

  task automatic cfg_reset(int length);
    @(posedge cfg_clk);
    cfg_abort = 1;
    #(cfg_skew);
    cfg_rst_n = 0;
    cfg_req = 0;

    // Keep the abort up to the rise, which a one-cycle reset would otherwise race
    repeat (length) @(posedge cfg_clk);
    #(cfg_skew);
    cfg_abort = 0;
    cfg_rst_n = 1;
  endtask

  // Run BIST from the registers and wait until busy falls
  task automatic bist_by_register(logic [7:0] mask, bit serial, output logic [31:0] status, input bit watch_order = 0);
    logic [31:0] control;
    int polls;
    int last_bank;
    cfg_write_reg(REG_BIST_CTRL, {15'd0, 1'b1, 7'd0, serial, mask});
    cfg_read_reg(REG_BIST_CTRL, control);
    if (!control[31] && mask != 0)
      bench_error($sformatf("BIST_CTRL busy not set after a start with mask %h (read %h)", mask, control));
    if (control[16])
      bench_error("BIST_CTRL start bit reads back as 1");
    polls = 0;
    last_bank = -1;
    while (control[31]) begin
      cfg_read_reg(REG_BIST_STATUS, status);
      if (watch_order) begin
        logic [7:0] active;
        active = status[7:0] | status[31:24];
        if ($countones(active) > 1)
          bench_error($sformatf("serial BIST has banks %b active together", active));
        for (int b = 0; b < 8; b++)
          if (active[b]) begin
            if (b < last_bank)
              bench_error($sformatf("serial BIST ran bank %0d after bank %0d", b, last_bank));
            last_bank = b;
          end
      end
      cfg_read_reg(REG_BIST_CTRL, control);
      if (++polls > 3000) begin
        bench_error($sformatf("BIST with mask %h never finished", mask));
        break;
      end
    end
    cfg_read_reg(REG_BIST_STATUS, status);
    $display("[%0d] BIST mask %h serial %0d finished: status %h", cyc, mask, serial, status);
  endtask

  function automatic void expect_bist_pass(logic [31:0] status, logic [7:0] mask, string what);
    if ((status[23:16] & mask) != mask || (status[15:8] & mask) != mask || status[7:0] != 0 || status[31:24] != 0)
      bench_error($sformatf("%s: BIST_STATUS %h, expected done and go for %h, no run or wait", what, status, mask));
  endfunction

  // TAP host (tap_tck)
  bit tap_abort = 0;
  bit sib_open [9];
  localparam logic [15:0] MARKER = 16'b1011_0011_1000_1101;

  task automatic tap_step(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo === 1'b1;
  endtask

  task automatic tap_idle(int count);
    bit tdo;
    repeat (count) tap_step(0, 0, tdo);
  endtask

  function automatic void sibs_closed();
    foreach (sib_open[k])
      sib_open[k] = 0;
  endfunction

  task automatic tap_reset_by_tms();
    bit tdo;
    repeat (5) tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    sibs_closed();
  endtask

  task automatic tap_reset_by_trst();
    @(negedge tap_tck);
    tap_trst_n = 0;
    tap_tms = 1;
    @(negedge tap_tck);
    @(negedge tap_tck);
    tap_trst_n = 1;
    tap_tms = 0;
    @(posedge tap_tck);
    sibs_closed();
  endtask

  // Shift a register of the given length, with a marker ahead of the new contents
  task automatic tap_shift(input bit instruction, input int length, input bit [127:0] contents,
                           output bit [127:0] captured, output bit ok);
    bit tdo;
    bit [127:0] stream;
    bit [127:0] seen;
    int total;
    total = length + 16;
    stream = '0;
    stream[15:0] = MARKER;
    for (int j = 0; j < length; j++)
      stream[16 + j] = contents[j];
    tap_step(1, 0, tdo);
    if (instruction)
      tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    seen = '0;
    for (int j = 0; j < total; j++) begin
      tap_step(j == total - 1, stream[j], tdo);
      seen[j] = tdo;
      if ($isunknown(tap_tdo))
        bench_error("tap_tdo is unknown while shifting");
      if (tap_abort) begin
        ok = 0;
        captured = '0;
        return;
      end
    end
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    captured = seen;
    ok = seen[length +: 16] == MARKER;
  endtask

  task automatic tap_instruction(logic [3:0] code);
    bit [127:0] captured;
    bit ok;
    tap_shift(1, 4, 128'(code), captured, ok);
    if (!ok)
      bench_error($sformatf("instruction register is not 4 bits long (code %b)", code));
    if (captured[3:0] != 4'b0001)
      bench_error($sformatf("Capture-IR loaded %b, expected 0001", captured[3:0]));
  endtask

  task automatic tap_check_idcode(string what);
    bit [127:0] captured;
    bit ok;
    tap_shift(0, 32, '0, captured, ok);
    if (tap_abort)
      return;
    if (!ok || captured[31:0] != IDCODE_VALUE)
      bench_error($sformatf("%s: IDCODE read %h (length ok %0d), expected %h", what, captured[31:0], ok, IDCODE_VALUE));
  endtask

  task automatic tap_check_bypass(logic [3:0] code);
    bit [127:0] captured;
    bit ok;
    tap_instruction(code);
    tap_shift(0, 1, '0, captured, ok);
    if (!ok || captured[0] != 0)
      bench_error($sformatf("instruction %b: register is not a one-bit bypass (captured %b, length ok %0d)", code, captured[0], ok));
  endtask

  // Pass Capture-IR straight to Exit1-IR and Update-IR, which loads IDCODE
  task automatic tap_empty_instruction_scan();
    bit tdo;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  // Read IDCODE with a pause in the middle of Shift-DR
  task automatic tap_idcode_with_pause();
    bit tdo;
    bit [31:0] seen;
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    for (int j = 0; j < 10; j++) begin
      tap_step(j == 9, 0, tdo);
      seen[j] = tdo;
    end
    repeat (3) tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    for (int j = 10; j < 32; j++) begin
      tap_step(j == 31, 0, tdo);
      seen[j] = tdo;
    end
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    if (seen != IDCODE_VALUE)
      bench_error($sformatf("IDCODE read across Pause-DR gave %h", seen));
  endtask

  // Load an instruction with a pause between its halves, then leave through Exit2-IR
  task automatic tap_instruction_with_pause(logic [3:0] code);
    bit tdo;
    bit [3:0] seen;
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, code[0], tdo);
    seen[0] = tdo;
    tap_step(1, code[1], tdo);
    seen[1] = tdo;
    repeat (2) tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(0, code[2], tdo);
    seen[2] = tdo;
    tap_step(1, code[3], tdo);
    seen[3] = tdo;
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    if (seen != 4'b0001)
      bench_error($sformatf("Capture-IR across Pause-IR shifted out %b", seen));
  endtask

  // Pass Capture-DR straight to Exit1-DR and Update-DR
  task automatic tap_empty_scan();
    bit tdo;
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(1, 0, tdo);
    tap_step(0, 0, tdo);
  endtask

  // One scan of the segment-insertion network under MBIST
  task automatic tap_mbist_scan(input bit [9:0] sequencer, input bit [8:0] sib_next,
                                output bit [9:0] sequencer_seen, output bit [2:0] bank_seen [8], output bit ok);
    int position;
    int segment_at [9];
    int sib_at [9];
    bit [127:0] contents;
    bit [127:0] captured;
    position = 0;
    for (int k = 8; k >= 0; k--) begin
      segment_at[k] = position;
      if (sib_open[k])
        position += (k == 0) ? 10 : 3;
      sib_at[k] = position;
      position++;
    end
    contents = '0;
    for (int k = 0; k <= 8; k++)
      contents[sib_at[k]] = sib_next[k];
    if (sib_open[0])
      for (int j = 0; j < 10; j++)
        contents[segment_at[0] + j] = sequencer[j];
    tap_shift(0, position, contents, captured, ok);
    sequencer_seen = '0;
    foreach (bank_seen[b])
      bank_seen[b] = '0;
    if (sib_open[0])
      for (int j = 0; j < 10; j++)
        sequencer_seen[j] = captured[segment_at[0] + j];
    for (int b = 0; b < 8; b++)
      if (sib_open[b + 1])
        for (int j = 0; j < 3; j++)
          bank_seen[b][j] = captured[segment_at[b + 1] + j];
    if (!ok)
      bench_error($sformatf("segment network is not %0d bits long with SIBs %b open", position,
                            {sib_open[8], sib_open[7], sib_open[6], sib_open[5], sib_open[4], sib_open[3], sib_open[2], sib_open[1], sib_open[0]}));
    for (int k = 0; k <= 8; k++)
      sib_open[k] = sib_next[k];
  endtask

  // Run BIST through the TAP; poll the bank segments, and busy until it falls
  // A bank of failing must never be captured with done and go both high.
  task automatic bist_by_tap(logic [7:0] mask, bit serial, output bit [2:0] bank_seen [8],
                             input logic [7:0] failing = '0);
    bit [9:0] sequencer_seen;
    bit ok, finished, busy_seen;
    int polls, last_bank;
    logic [31:0] control;
    tap_mbist_scan({1'b1, serial, mask}, 9'h1FF, sequencer_seen, bank_seen, ok);
    // Let the start reach the banks and their new status come back
    tap_idle(8);
    polls = 0;
    last_bank = -1;
    finished = 0;
    busy_seen = 0;
    while (!finished) begin
      tap_mbist_scan({1'b1, serial, mask}, 9'h1FF, sequencer_seen, bank_seen, ok);
      if (sequencer_seen != {1'b1, serial, mask})
        bench_error($sformatf("sequencer segment captured %b, expected %b", sequencer_seen, {1'b1, serial, mask}));
      for (int b = 0; b < 8; b++)
        if (failing[b] && bank_seen[b][0] && bank_seen[b][1])
          bench_error($sformatf("TAP captured done and go for bank %0d, whose BIST fails (segment %b)", b, bank_seen[b]));
      for (int b = 0; b < 8; b++)
        if (bank_seen[b][2]) begin
          if (serial && b < last_bank)
            bench_error($sformatf("serial BIST through the TAP ran bank %0d after bank %0d", b, last_bank));
          last_bank = b;
        end
      cfg_read_reg(REG_BIST_CTRL, control);
      busy_seen |= control[31];
      finished = !control[31];
      for (int b = 0; b < 8; b++)
        if (mask[b] && (!bank_seen[b][0] || bank_seen[b][2]))
          finished = 0;
      polls++;
      if (polls > 400) begin
        bench_error($sformatf("BIST through the TAP with mask %h never finished", mask));
        break;
      end
    end
    if (serial && !busy_seen)
      bench_error("serial BIST through the TAP never showed busy");
    tap_mbist_scan({1'b0, serial, mask}, 9'h1FF, sequencer_seen, bank_seen, ok);
    $display("[%0d] TAP BIST mask %h serial %0d finished after %0d polls", cyc, mask, serial, polls);
  endtask

  // Background activity of the other domains
  bit cfg_background_on = 0;
  bit cfg_background_busy = 0;
  bit tap_background_on = 0;
  bit tap_background_busy = 0;

  task automatic cfg_background(bit scratch);
    logic [31:0] value, data;
    cfg_background_busy = 1;
    while (cfg_background_on) begin
      if (scratch) begin
        value = random32();
        cfg_write_reg(REG_SCRATCH, value);
        cfg_check_reg(REG_SCRATCH);
      end else begin
        cfg_read_reg(REG_ID, data);
        if (data != ID_VALUE)
          bench_error($sformatf("ID reads %h", data));
      end
    end
    cfg_background_busy = 0;
  endtask

  task automatic tap_background();
    tap_background_busy = 1;
    while (tap_background_on) begin
      tap_check_idcode("background");
      tap_check_bypass(IR_BYPASS);
      tap_instruction(IR_IDCODE);
    end
    tap_background_busy = 0;
  endtask

  task automatic start_background(bit cfg_on, bit scratch, bit tap_on);
    if (cfg_on) begin
      cfg_background_on = 1;
      fork
        cfg_background(scratch);
      join_none
    end
    if (tap_on) begin
      tap_background_on = 1;
      fork
        tap_background();
      join_none
    end
  endtask

  task automatic stop_background();
    cfg_background_on = 0;
    tap_background_on = 0;
    wait (!cfg_background_busy && !tap_background_busy);
  endtask

  // Runs
  task automatic run_workload();
    int unsigned lines_start, lines_end;
    longint window_start, window_end;
    int warmup, window;
    real rate;
    warmup = 600;
    window = 10000;
    void'($value$plusargs("window=%d", window));
    traffic_defaults();
    dn_pct = 85;
    gen_on = 1;
    $display("[%0d] workload: reads every cycle over 64 IDs, warm-up %0d cycles", cyc, warmup);
    cycles(warmup);
    lines_start = reference.lines_done;
    window_start = cyc;
    fork
      for (int step = 0; step < window; step += 1000) begin
        cycles((window - step) < 1000 ? (window - step) : 1000);
        $display("[%0d] workload: %0d lines delivered, %0d outstanding", cyc, reference.lines_done, reference.outstanding());
      end

      // Read the counts while they run
      while (cyc + 3000 < window_start + window) begin
        cycles(2500);
        for (int k = 0; k < 3; k++)
          perf_check(k, "workload: read while counting");
      end
    join
    lines_end = reference.lines_done;
    window_end = cyc;
    drain("workload");

    // The counters ran from before the first request; stop them with the ports idle
    wait (perf_enable);
    perf_control(0, 0);
    perf_check_all("workload: counters", 1);
    if (perf_seen[RESPONSES] != reference.lines_done + reference.writes_done)
      bench_error($sformatf("workload: RESPONSE_COUNT %0d, the reference saw %0d responses", perf_seen[RESPONSES],
                            reference.lines_done + reference.writes_done));
    rate = 100.0 * 2.0 * real'(lines_end - lines_start) / real'(window_end - window_start);
    $display("[%0d] workload: %0d lines in %0d cycles of the window, %0d lines in all",
             cyc, lines_end - lines_start, window_end - window_start, reference.lines_done);
    $display("[%0d] workload: return latency at most %0d cycles, %0d beats later than %0d", cyc, latency_worst, late_beats, latency_high);
    $display("FIGURE line_rate_pct %0.1f", rate);
  endtask

  // Gap of a same-ID pair, both lines returned before the first one leaves
  task automatic same_id_pair(int bank_a, int bank_b, bit write_a, bit write_b, output int gap);
    logic [5:0] id;
    logic [33:0] line_a, line_b;
    int handle_a, handle_b;
    int unsigned serial_a, serial_b;
    id = 6'(random_range(0, 63));
    line_a = fresh_line(bank_a);
    line_b = fresh_line(bank_b);
    line_delay[line_a] = '{d0: 34, d1: 35};
    line_delay[line_b] = '{d0: 8, d1: 9};
    handle_a = plan_request(id, line_a, write_a, cyc + 2);
    handle_b = plan_request(id, line_b, write_b, cyc + 3);
    drain("same_id pair");
    serial_a = plan_serial[handle_a];
    serial_b = plan_serial[handle_b];
    gap = int'(reference.first_beat_at[serial_b] - reference.last_beat_at[serial_a]);
    $display("[%0d] same_id: ID %0d banks %0d->%0d writes %0d%0d gap %0d cycles", cyc, id, bank_a, bank_b, write_a, write_b, gap);
  endtask

  // A's first beat leaves at g+5; a request taken at edge g-1 is steered in the grant cycle
  task automatic same_id_steer(int bank_a, int bank_b, int offset, int latency, output int reached);
    logic [5:0] id;
    logic [33:0] line_a, line_b, line_c;
    int handle_a, handle_b, handle_c;
    int unsigned serial_a;
    longint grant, edge_b;
    id = 6'(random_range(0, 63));
    line_a = fresh_line(bank_a);
    line_b = fresh_line(bank_b);
    line_c = fresh_line((bank_a + 3) % 8);
    line_delay[line_a] = '{d0: 16, d1: 17};
    line_delay[line_b] = '{d0: 70, d1: 71};
    line_delay[line_c] = '{d0: 2, d1: 3};
    handle_a = plan_request(id, line_a, 0, cyc + 2);
    wait_accepted(handle_a, "same_id steer");
    serial_a = plan_serial[handle_a];
    wait_issued(serial_a, "same_id steer");
    grant = reference.requests[serial_a].issued_at + 17 + latency - 5;
    edge_b = grant - 1 + offset;
    if (edge_b <= cyc + 1)
      bench_error($sformatf("same_id steer: edge %0d for offset %0d is already past", edge_b, offset));
    handle_b = plan_request(id, line_b, 0, edge_b);
    handle_c = plan_request(id, line_c, 0, edge_b + 2);
    drain("same_id steer");
    reached = int'(plan_accept_edge[handle_b] - (reference.first_beat_at[serial_a] - 5) + 1);
    $display("[%0d] same_id: ID %0d banks %0d,%0d, successor steered at grant %0d (aimed %0d)",
             cyc, id, bank_a, bank_b, reached, offset);
  endtask

  // Same-ID pairs whose successors fill every slot of bank 0
  // Each successor has all its returns before its predecessor in another bank
  // is granted, so its offer is the promoted one. A third request of each ID
  // follows once the pair has left, and it starts as a head only if the
  // promoted offer carried the right ID to clear the tail. Rounds vary the ID
  // of each slot until every ID bit has been 0 and 1 there.
  task automatic same_id_every_slot();
    logic [5:0] low_seen [SLOTS];
    logic [5:0] high_seen [SLOTS];
    logic [5:0] id_at [SLOTS];
    int slot_of [SLOTS];
    bit covered;
    traffic_defaults();
    foreach (low_seen[s]) begin
      low_seen[s] = '0;
      high_seen[s] = '0;
      slot_of[s] = s;
      id_at[s] = ~6'(s);
    end
    covered = 0;
    for (int round = 0; round < 4 && !covered; round++) begin
      logic [5:0] ids [$];
      int banks [$];
      int unsigned serials [$];
      bit ok;
      int worst;
      $display("[%0d] same_id: round %0d of successors in every slot of bank 0", cyc, round);

      // Predecessors in banks 1 to 7, then their successors in bank 0
      // Round 1 inverts the ID that each slot had in round 0, expecting index k in
      // the same slot again, and later rounds draw distinct IDs.
      if (round < 2)
        for (int k = 0; k < SLOTS; k++)
          ids.push_back(~id_at[slot_of[k]]);
      else
        ids = distinct_ids(SLOTS);
      for (int k = 0; k < SLOTS; k++)
        banks.push_back(1 + k % 7);
      for (int k = 0; k < SLOTS; k++) begin
        ids.push_back(ids[k]);
        banks.push_back(0);
      end
      send_held(banks, ids, serials, ok);
      if (ok)
        ok = took_every_slot(0, serials[SLOTS:2*SLOTS-1]);
      if (!ok) begin
        bench_error($sformatf("bank 0 did not take one successor in each of its %0d slots", SLOTS));
        hold_returns = 0;
        release_held();
        drain("same_id every slot");
        return;
      end

      // Return every successor, then release the predecessors one at a time
      for (int k = 0; k < SLOTS; k++) begin
        schedule_beat(serials[SLOTS + k], 0, cyc + 2 + 2 * k);
        schedule_beat(serials[SLOTS + k], 1, cyc + 3 + 2 * k);
      end
      cycles(2 * SLOTS + 8);
      worst = 0;
      for (int k = 0; k < SLOTS; k++) begin
        int unsigned predecessor, successor;
        int waited, gap;
        predecessor = serials[k];
        successor = serials[SLOTS + k];
        schedule_beat(predecessor, 0, cyc + 2);
        schedule_beat(predecessor, 1, cyc + 3);
        waited = 0;
        while (!reference.first_beat_at.exists(successor) && waited < 200) begin
          cycles(1);
          waited++;
        end
        if (!reference.first_beat_at.exists(successor)) begin
          bench_error($sformatf("successor of ID %0d in bank 0 slot %0d never left", ids[k], tag_of[successor][4:0]));
          break;
        end
        gap = int'(reference.first_beat_at[successor] - reference.last_beat_at[predecessor]);
        if (gap > worst)
          worst = gap;
        if (gap > 5)
          bench_error($sformatf("ID %0d: successor in bank 0 slot %0d left %0d cycles after its predecessor, more than 5",
                                ids[k], tag_of[successor][4:0], gap));
        slot_of[k] = int'(tag_of[successor][4:0]);
        id_at[slot_of[k]] = ids[k];
        low_seen[slot_of[k]] |= ~ids[k];
        high_seen[slot_of[k]] |= ids[k];
      end
      hold_returns = 0;
      release_held();
      drain("same_id every slot", 3000);
      $display("[%0d] same_id: promoted successors left at most %0d cycles after their predecessors", cyc, worst);

      // A new request of each ID starts as a head
      for (int k = 0; k < SLOTS; k++)
        void'(plan_request(ids[k], fresh_line(1 + (k + 3) % 7), random_percent(25), cyc + 2 + k));
      drain("same_id tail clear", 3000);
      if (reference.errors > 0)
        return;
      covered = 1;
      foreach (low_seen[s])
        if (low_seen[s] != 6'h3F || high_seen[s] != 6'h3F)
          covered = 0;
    end
    if (!covered)
      bench_error("same_id: some slot of bank 0 never saw an ID bit at both values");
  endtask

  task automatic run_same_id();
    int gap, worst, latency, reached;
    int unsigned serial;
    longint issued;
    int handle;
    bit seen [int];
    logic [33:0] line;
    int pair_banks [7][2] = '{'{1, 6}, '{4, 4}, '{0, 7}, '{2, 5}, '{3, 3}, '{6, 6}, '{5, 2}};
    bit pair_writes [7][2] = '{'{0, 0}, '{0, 0}, '{0, 1}, '{1, 0}, '{1, 1}, '{0, 1}, '{0, 0}};
    traffic_defaults();
    dn_mode = 1;
    worst = 0;
    $display("[%0d] same_id: pairs with both lines returned", cyc);
    foreach (pair_banks[i]) begin
      same_id_pair(pair_banks[i][0], pair_banks[i][1], pair_writes[i][0], pair_writes[i][1], gap);
      if (gap > worst)
        worst = gap;
    end

    // Time the last return to first beat on an idle block
    line = fresh_line(1);
    line_delay[line] = '{d0: 16, d1: 17};
    handle = plan_request(6'd9, line, 0, cyc + 2);
    wait_accepted(handle, "same_id calibration");
    serial = plan_serial[handle];
    wait_issued(serial, "same_id calibration");
    issued = reference.requests[serial].issued_at;
    drain("same_id calibration");
    latency = int'(reference.first_beat_at[serial] - issued) - 17;
    $display("[%0d] same_id: first beat leaves %0d cycles after the last return", cyc, latency);
    if (latency > 9)
      bench_error($sformatf("uncontended line left %0d cycles after its last return, more than 9", latency));

    for (int relation = 0; relation < 2; relation++) begin
      seen.delete();
      for (int offset = -4; offset <= 4; offset++) begin
        same_id_steer(1, relation == 0 ? 5 : 1, offset, latency, reached);
        seen[reached] = 1;
      end
      for (int offset = -2; offset <= 2; offset++)
        if (!seen.exists(offset))
          bench_error($sformatf("same_id: no case steered the successor at grant %0d (%s bank)", offset,
                                relation == 0 ? "other" : "same"));
    end
    same_id_every_slot();
    $display("FIGURE same_id_gap_cycles %0d", worst);
  endtask

  task automatic run_same_line();
    logic [33:0] line;
    int handle_first;
    int unsigned serial_first;
    longint last_return;
    traffic_defaults();
    dn_mode = 1;
    for (int order = 0; order < 2; order++) begin
      $display("[%0d] same_line: second lookup against the last return, %s returned first", cyc, order == 0 ? "beat 1" : "beat 0");
      for (int offset = -8; offset <= 8; offset++) begin
        line = fresh_line(random_range(0, 7));
        line_delay[line] = order == 0 ? '{d0: 12, d1: 11} : '{d0: 11, d1: 12};
        handle_first = plan_request(6'(offset + 20), line, 0, cyc + 2);
        wait_accepted(handle_first, "same_line");
        serial_first = plan_serial[handle_first];
        wait_issued(serial_first, "same_line");
        line_delay[line] = '{d0: 5, d1: 4};
        last_return = reference.requests[serial_first].issued_at + 12;
        if (last_return + offset <= cyc + 1)
          bench_error($sformatf("same_line: edge for offset %0d is already past", offset));
        void'(plan_request(6'(offset + 40), line, 0, last_return + offset));
        drain("same_line");
      end
    end
    slot_reuse();
  endtask

  // Slot A holds an issued read of X, B a read of X waiting on A; A retires and a new read of X takes A
  task automatic slot_reuse();
    int bank, slots, stalled;
    int unsigned dn_before, accepted_before;
    logic [33:0] line;
    int handle_first, handle_third;
    int unsigned serial_first, serial_third;
    bank = 3;

    // Count the slots of the bank, all held
    $display("[%0d] same_line: counting the slots of bank %0d", cyc, bank);
    traffic_defaults();
    dn_mode = 1;
    hold_returns = 1;
    gen_bank = bank;
    dn_before = dn_count;
    gen_on = 1;
    stalled = 0;
    while (stalled < 60) begin
      accepted_before = reference.accepted_count;
      cycles(1);
      stalled = reference.accepted_count == accepted_before ? stalled + 1 : 0;
    end
    gen_on = 0;
    slots = int'(dn_count - dn_before);
    $display("[%0d] same_line: bank %0d took %0d requests with nothing returned", cyc, bank, slots);
    if (slots != SLOTS)
      bench_error($sformatf("bank took %0d requests, expected its %0d slots", slots, SLOTS));
    hold_returns = 0;
    release_held();
    drain("slot count");

    // Fill the bank around the two reads of X, with the downstream port stopped
    $display("[%0d] same_line: slot reuse with dn_ready held low", cyc);
    hold_returns = 1;
    line = fresh_line(bank);
    handle_first = plan_request(6'd1, line, 0, cyc + 2);
    wait_accepted(handle_first, "slot reuse");
    serial_first = plan_serial[handle_first];
    wait_issued(serial_first, "slot reuse");
    dn_mode = 2;
    cycles(2);
    void'(plan_request(6'd2, line, 0, cyc + 2));
    for (int i = 0; i < slots - 2; i++)
      void'(plan_request(6'(4 + i), fresh_line(bank), 0, cyc + 3 + i));
    handle_third = plan_request(6'd3, line, 0, cyc + 3 + slots);
    cycles(slots + 40);

    // Return A beat 1 first; A retires and its slot goes to the third read
    release_request(serial_first, 1, 3);
    wait_accepted(handle_third, "slot reuse");
    serial_third = plan_serial[handle_third];
    while (!reference.last_beat_at.exists(serial_first))
      cycles(1);
    cycles(40);
    dn_mode = 1;
    hold_returns = 0;
    release_held();
    drain("slot reuse");
    if (!tag_of.exists(serial_third) || tag_of[serial_third] != tag_of[serial_first])
      bench_error($sformatf("slot reuse: third read went out with tag %h, not slot A's tag %h",
                            tag_of.exists(serial_third) ? tag_of[serial_third] : 8'hxx, tag_of[serial_first]));
    else
      $display("[%0d] same_line: third read reused tag %h and completed", cyc, tag_of[serial_third]);
  endtask

  // Hold every return until the whole burst is downstream, then return it back to back
  task automatic single_bank_burst(int bank, int count, int write_pct, int id);
    int last;
    int waited;
    hold_returns = 1;
    dn_mode = 1;
    for (int i = 0; i < count; i++)
      last = plan_request(id == -2 ? 6'(i) : id == -1 ? 6'(random_range(0, 63)) : 6'(id),
                          fresh_line(bank), random_percent(write_pct), cyc + 2 + i);
    wait_accepted(last, "burst");
    waited = 0;
    while (reference.unissued() > 0 && waited < 2000) begin
      cycles(1);
      waited++;
    end
    cycles(10);
    hold_returns = 0;
    release_held();
    drain("burst");
  endtask

  // Oldest-first retirement in bank 0, over every pair of its slots
  // The pairs of one fill follow each other six cycles apart. Both lines of a
  // pair take their last beat while the line before them is being granted, so
  // they are ready together at the bank's next offer and the older must leave first.
  // A fill sent after the bank has drained takes the slots mostly in ascending
  // order. In the second pass each fill waits in the request port while the
  // previous one retires from the top slot down, so it takes the slots in that
  // order and the pairs meet with the higher slot older.
  task automatic oldest_first_pairs();
    int order_first [$], order_second [$];
    bit covered [SLOTS][SLOTS];
    int handles [$];
    int bank_zero [$];
    int orders;
    traffic_defaults();
    dn_mode = 1;
    hold_returns = 1;
    foreach (covered[a, b])
      covered[a][b] = 0;
    for (int k = 0; k < SLOTS; k++)
      bank_zero.push_back(0);

    // List the pairs round by round, each round a matching of all slots
    for (int round = 0; round < SLOTS - 1; round++)
      for (int k = 0; k < SLOTS / 2; k++) begin
        int a, b;
        a = (k == 0) ? 0 : 1 + (k - 1 + round) % (SLOTS - 1);
        b = 1 + (SLOTS - 2 - k + round) % (SLOTS - 1);
        order_first.push_back(a < b ? a : b);
        order_second.push_back(a < b ? b : a);
      end

    for (int pass = 0; pass < 2; pass++) begin
      bit paired [SLOTS][SLOTS];
      int left, fills;
      $display("[%0d] mixed: oldest-first retirement over every pair of slots in bank 0, pass %0d", cyc, pass);
      foreach (paired[a, b])
        paired[a][b] = 0;
      left = order_first.size();
      fills = 0;
      while (left > 0) begin
        int first [$], second [$], rest [$];
        bit used [SLOTS];
        int unsigned serials [$];
        int unsigned at_slot [SLOTS];
        bit last_beat [SLOTS];
        bit ok, overlap;
        longint start;
        int waited;

        // Take up to 15 disjoint pairs
        foreach (used[s])
          used[s] = 0;
        foreach (order_first[p])
          if (!paired[order_first[p]][order_second[p]] && !used[order_first[p]] && !used[order_second[p]] &&
              first.size() < SLOTS / 2 - 1) begin
            first.push_back(order_first[p]);
            second.push_back(order_second[p]);
            used[order_first[p]] = 1;
            used[order_second[p]] = 1;
          end
        for (int s = SLOTS - 1; s >= 0; s--)
          if (!used[s])
            rest.push_back(s);

        // Let the next fill wait behind this one when it belongs to the second
        // pass, and retire this one from the top slot down
        overlap = pass == 1 ? left > first.size() : left == first.size();
        if (overlap)
          for (int p = 0; p < first.size(); p++)
            for (int q = p + 1; q < first.size(); q++)
              if (second[q] > second[p]) begin
                int held;
                held = first[p];
                first[p] = first[q];
                first[q] = held;
                held = second[p];
                second[p] = second[q];
                second[q] = held;
              end

        // Fill the bank with reads of distinct IDs, so that every line is a head
        if (handles.size() == 0)
          plan_held(bank_zero, distinct_ids(SLOTS), handles);
        collect_held(handles, serials, ok);
        handles.delete();
        if (ok)
          ok = took_every_slot(0, serials);
        if (!ok) begin
          bench_error($sformatf("bank 0 did not take one held read in each of its %0d slots", SLOTS));
          hold_returns = 0;
          release_held();
          drain("oldest first");
          return;
        end
        foreach (serials[k])
          at_slot[tag_of[serials[k]][4:0]] = serials[k];

        // Return one beat of every line, then the last beats in the planned order
        start = cyc + 2;
        for (int s = 0; s < SLOTS; s++) begin
          last_beat[s] = random32() % 2;
          schedule_beat(at_slot[s], !last_beat[s], start + s);
        end
        start += SLOTS + 4;
        schedule_beat(at_slot[rest[0]], last_beat[rest[0]], start);
        foreach (first[p]) begin
          bit swap;
          swap = random32() % 2;
          schedule_beat(at_slot[swap ? second[p] : first[p]], last_beat[swap ? second[p] : first[p]], start + 6 * p + 2);
          schedule_beat(at_slot[swap ? first[p] : second[p]], last_beat[swap ? first[p] : second[p]], start + 6 * p + 3);
        end
        for (int r = 1; r < rest.size(); r++)
          schedule_beat(at_slot[rest[r]], last_beat[rest[r]], start + 6 * first.size() + 9 + 3 * r);
        if (overlap)
          plan_held(bank_zero, distinct_ids(SLOTS), handles);

        // Wait until the whole fill has left
        waited = 0;
        foreach (serials[k])
          while (!reference.last_beat_at.exists(serials[k]) && waited < 1000) begin
            cycles(1);
            waited++;
          end
        if (waited >= 1000) begin
          bench_error("oldest first: a fill of bank 0 never left");
          reference.report_open(cyc);
          return;
        end

        // The older line of each pair leaves first
        foreach (first[p]) begin
          int unsigned older, younger;
          older = at_slot[first[p]] < at_slot[second[p]] ? at_slot[first[p]] : at_slot[second[p]];
          younger = at_slot[first[p]] < at_slot[second[p]] ? at_slot[second[p]] : at_slot[first[p]];
          if (reference.first_beat_at[older] > reference.first_beat_at[younger])
            bench_error($sformatf("bank 0 retired slot %0d before the older slot %0d, both ready",
                                  tag_of[younger][4:0], tag_of[older][4:0]));
          covered[tag_of[older][4:0]][tag_of[younger][4:0]] = 1;
          paired[first[p]][second[p]] = 1;
          left--;
        end
        fills++;
        if (fills % 8 == 0 || left == 0)
          $display("[%0d] mixed: %0d fills of bank 0, %0d slot pairs left", cyc, fills, left);
        if (reference.errors > 0)
          return;
      end
    end
    hold_returns = 0;
    drain("oldest first");

    // Report how many ordered pairs met
    orders = 0;
    foreach (covered[a, b])
      orders += covered[a][b];
    $display("[%0d] mixed: %0d of %0d ordered slot pairs met with both lines ready", cyc, orders, SLOTS * (SLOTS - 1));
  endtask

  task automatic run_mixed();
    traffic_defaults();
    $display("[%0d] mixed: reads and writes over a pool of 40 lines", cyc);
    gen_write_pct = 30;
    dn_pct = 70;
    for (int i = 0; i < 40; i++)
      gen_pool.push_back(random_line());
    gen_on = 1;
    cycles(3000);
    drain("mixed pool");
    $display("[%0d] mixed: %0d lines and %0d writes so far", cyc, reference.lines_done, reference.writes_done);
    perf_check_beside("mixed: counters after the pool");

    $display("[%0d] mixed: bursts to bank 3 with back-to-back returns", cyc);
    traffic_defaults();
    for (int round = 0; round < 4; round++)
      single_bank_burst(3, 24, 40, -1);

    $display("[%0d] mixed: sustained traffic to bank 3 with fast returns", cyc);
    traffic_defaults();
    gen_bank = 3;
    gen_write_pct = 30;
    dn_mode = 1;
    latency_low = 2;
    latency_high = 6;
    gen_on = 1;
    cycles(2500);
    drain("mixed single bank");
    perf_check_beside("mixed: counters after bank 3");

    $display("[%0d] mixed: single ready bank, 24 IDs, then one ID", cyc);
    traffic_defaults();
    single_bank_burst(5, 24, 30, -2);
    single_bank_burst(5, 16, 30, 12);
    oldest_first_pairs();
    $display("[%0d] mixed: %0d lines and %0d writes in all", cyc, reference.lines_done, reference.writes_done);

    // The counters ran from before the first request; stop them with the ports idle
    wait (perf_enable && !perf_busy);
    perf_control(0, 0);
    perf_check_all("mixed: counters at the end", 1);
    if (perf_seen[RESPONSES] != reference.lines_done + reference.writes_done)
      bench_error($sformatf("mixed: RESPONSE_COUNT %0d, the reference saw %0d responses", perf_seen[RESPONSES],
                            reference.lines_done + reference.writes_done));
    perf_expect_some(STALLS, 1000, "mixed");
  endtask

  // Returns to in-flight tags sent in the middle of the reset must be ignored
  task automatic reset_with_returns(int length);
    logic [7:0] tags [$];
    foreach (reference.by_tag[tag])
      if (tags.size() < 6)
        tags.push_back(tag);
    core_reset_left = length;
    cycles(length / 2);
    foreach (tags[i])
      inject_q.push_back('{tag: tags[i], beat: i % 2, write: 0});
    cycles(length - length / 2 + 1);
  endtask

  task automatic run_reset_core();
    logic [31:0] data, value;
    bit error, aborted;
    bit [2:0] bank_seen [8];
    bit [9:0] sequencer_seen;
    bit ok;
    traffic_defaults();
    gen_write_pct = 20;
    gen_on = 1;
    start_background(1, 0, 1);
    for (int pulse = 0; pulse < 3; pulse++) begin
      cycles(700);
      $display("[%0d] reset_core: core reset %0d in mid-traffic, %0d outstanding", cyc, pulse, reference.outstanding());
      reset_with_returns(reset_length(4 * pulse));
    end
    cycles(500);
    stop_background();
    cfg_check_reg(REG_STATUS);

    // A register write during the core reset completes after it
    $display("[%0d] reset_core: register write held across a core reset", cyc);
    core_reset_left = reset_length(2);
    cycles(4);
    value = random32();
    cfg_access(1, REG_SCRATCH, value, data, error, aborted);
    if (error)
      bench_error("SCRATCH write across the core reset returned an error");
    if (core_reset_left > 0 || reset_age > 0)
      bench_error("SCRATCH write across the core reset was acknowledged during the reset");
    registers.reset();
    registers.write(REG_SCRATCH, value);
    cfg_check_reg(REG_SCRATCH);
    cycles(300);
    drain("reset_core traffic");

    // BIST start bit left set in the TAP across a core reset
    $display("[%0d] reset_core: BIST from the TAP, start bit left set across a core reset", cyc);
    tap_instruction(IR_MBIST);
    tap_mbist_scan('0, 9'h001, sequencer_seen, bank_seen, ok);
    tap_mbist_scan({1'b1, 1'b0, 8'hFF}, 9'h001, sequencer_seen, bank_seen, ok);
    do begin
      cycles(200);
      cfg_read_reg(REG_BIST_STATUS, data);
    end while (data[23:16] != 8'hFF);
    expect_bist_pass(data, 8'hFF, "TAP start before the core reset");
    core_reset(reset_length(0));
    registers.reset();
    cfg_read_reg(REG_BIST_STATUS, data);
    if (data != 0)
      bench_error($sformatf("BIST_STATUS %h right after the core reset, expected 0", data));
    gen_on = 1;
    cycles(1500);
    cfg_read_reg(REG_BIST_STATUS, data);
    if (data != 0)
      bench_error($sformatf("BIST restarted after the core reset with the TAP start bit set: BIST_STATUS %h", data));
    cfg_check_reg(REG_BIST_CTRL);
    drain("reset_core after BIST");
    tap_mbist_scan({1'b0, 1'b0, 8'hFF}, 9'h000, sequencer_seen, bank_seen, ok);

    // Returns to free slots set the sticky bits
    $display("[%0d] reset_core: returns to free slots", cyc);
    inject_q.push_back('{tag: {3'd1, 5'd3}, beat: 0, write: 0});
    inject_q.push_back('{tag: {3'd6, 5'd0}, beat: 0, write: 1});
    cycles(30);
    registers.stale = 8'h42;
    cfg_check_reg(REG_STATUS);
    cfg_write_reg(REG_STATUS, 32'h0000_0002);
    cfg_check_reg(REG_STATUS);
    inject_q.push_back('{tag: {3'd2, 5'd17}, beat: 1, write: 0});
    cycles(30);
    registers.stale |= 8'h04;
    cfg_check_reg(REG_STATUS);
    cfg_write_reg(REG_STATUS, 32'h0000_00FF);
    cfg_check_reg(REG_STATUS);

    // A core reset clears a sticky bit; the first request follows at once
    inject_q.push_back('{tag: {3'd4, 5'd9}, beat: 0, write: 0});
    cycles(30);
    core_reset_left = reset_length(0);
    gen_on = 1;
    cycles(200);
    registers.reset();
    cfg_check_reg(REG_STATUS);
    drain("reset_core end");

    // In test mode the core reset comes straight from the pin
    $display("[%0d] reset_core: core reset in test mode", cyc);
    test_mode = 1;
    cycles(2);
    core_reset_left = reset_length(0);
    cycles(3);
    if (req_ready !== 1'b0)
      bench_error("req_ready still high two cycles into a core reset in test mode");
    cycles(reset_length(0) + 8);
    test_mode = 0;
    cycles(10);
    gen_on = 1;
    cycles(100);
    drain("reset_core test mode");
    perf_core_resets();
  endtask

  // Core reset in mid-count, then counting enabled in the first cycle after a reset
  task automatic perf_core_resets();
    $display("[%0d] reset_core: core reset in mid-count", cyc);
    traffic_defaults();
    gen_write_pct = 20;
    perf_control(1, 1);
    gen_on = 1;
    cycles(500);
    perf_check_all("reset_core: counting before the core reset");
    perf_expect_some(RESPONSES, 50, "reset_core: before the core reset");
    perf_expect_some(CYCLES, 500, "reset_core: before the core reset");
    reset_with_returns(reset_length(2));
    perf_check_all("reset_core: right after the core reset", 1);
    cycles(300);
    perf_check_all("reset_core: traffic after the core reset", 1);
    drain("reset_core mid-count");

    $display("[%0d] reset_core: counters enabled in the first cycle after a core reset", cyc);
    core_reset_left = reset_length(1);
    wait (rst_n === 1'b0);
    @(posedge rst_n);
    perf_control(0, 1, '0, 0);
    perf_check_control("reset_core: first access after the core reset");
    gen_on = 1;
    cycles(600);
    drain("reset_core after the first access");
    perf_control(0, 0);
    perf_check_all("reset_core: counted after the first access", 1);
    perf_expect_some(RESPONSES, 50, "reset_core: after the first access");
    stall_across_reset();
    count_write_across_reset();
  endtask

  // req_valid held high through a core reset, with the counters enabled by a
  // write that the reset holds back until just after it ends
  // E is not fixed for such a write, so it is taken from CYCLE_COUNT, which
  // rises by D - E, and the other two counts must then match edges E to D.
  task automatic stall_across_reset();
    int starts [] = '{-4, -3, -2, -1, 0, 1, -4, -2, 0};
    logic [31:0] counts [3];
    longint rise_edge, raised_edge, acked_edge, enable_edge, disable_edge, stalls, responses, stalls_low;
    int length, waited, landed_low;
    $display("[%0d] reset_core: req_valid held high through a core reset", cyc);
    landed_low = 0;
    foreach (starts[i]) begin

      // Stall the port on a full bank 0 with the counters running
      traffic_defaults();
      dn_mode = 2;
      gen_bank = 0;
      gen_write_pct = 20;
      hold_valid_in_reset = 1;
      perf_control(1, 1);
      gen_on = 1;
      waited = 0;
      while (!(req_valid === 1'b1 && req_ready === 1'b0) && waited < 400) begin
        cycles(1);
        waited++;
      end
      cycles(8);
      if (!(req_valid === 1'b1 && req_ready === 1'b0))
        check_failed("reset_core: bank 0 never stalled the request port");

      // Reset, and raise the enable write around the rise of rst_n
      length = reset_length(i < 6 ? 0 : 6);
      core_reset_left = length;
      rise_edge = cyc + length + 1;
      cycles(length + 1 + (starts[i] * 9) / 2);
      raised_edge = cyc;
      cfg_write_reg(REG_PERF_CTRL, 32'h1, 0, 1);
      acked_edge = cfg_last_edge;
      dn_mode = 1;
      gen_bank = -1;
      cycles(150);
      gen_on = 0;
      drain("stall across reset");
      hold_valid_in_reset = 0;

      // Stop with the port idle, so that D is exact
      perf_control(0, 0);
      disable_edge = cfg_edge;
      if (!cfg_timed)
        check_failed("reset_core: the disable write did not start with the port idle");
      cfg_read_reg(REG_RESPONSE_COUNT, counts[RESPONSES], 0, 1);
      cfg_read_reg(REG_STALL_COUNT, counts[STALLS], 0, 1);
      cfg_read_reg(REG_CYCLE_COUNT, counts[CYCLES], 0, 1);
      enable_edge = disable_edge - longint'(counts[CYCLES]);
      stalls = port_events(STALLS, disable_edge - 1) - port_events(STALLS, enable_edge - 1);
      responses = port_events(RESPONSES, disable_edge - 1) - port_events(RESPONSES, enable_edge - 1);
      stalls_low = 0;
      if (enable_edge < ready_after_reset)
        stalls_low = port_events(STALLS, ready_after_reset - 1) - port_events(STALLS, enable_edge - 1);
      if (stalls_low > 0)
        landed_low++;
      $display("[%0d] reset_core: enable raised at edge %0d, rst_n up after edge %0d: E at %0d, req_ready up at %0d, first request taken at %0d; %0d stalls (%0d with req_ready low after the reset), %0d responses",
               cyc, raised_edge, rise_edge, enable_edge, ready_after_reset, accept_after_reset, counts[STALLS], stalls_low,
               counts[RESPONSES]);

      // Check the counts against edges E to D
      if (enable_edge <= rise_edge || enable_edge > acked_edge)
        check_failed($sformatf("reset_core: CYCLE_COUNT %0d puts the enable at edge %0d, outside edges %0d to %0d after the reset",
                               counts[CYCLES], enable_edge, rise_edge + 1, acked_edge));
      if (longint'(counts[STALLS]) != stalls)
        check_failed($sformatf("reset_core: STALL_COUNT %0d, expected %0d cycles with req_valid high and req_ready low from edge %0d to %0d",
                               counts[STALLS], stalls, enable_edge, disable_edge - 1));
      if (longint'(counts[RESPONSES]) != responses)
        check_failed($sformatf("reset_core: RESPONSE_COUNT %0d, expected %0d responses from edge %0d to %0d",
                               counts[RESPONSES], responses, enable_edge, disable_edge - 1));

      // The request held through the reset goes first and is answered
      if (ready_after_reset == 0 || accept_after_reset != ready_after_reset)
        check_failed($sformatf("reset_core: req_ready rose at edge %0d, the held request was taken at edge %0d",
                               ready_after_reset, accept_after_reset));
      else if (!reference.last_beat_at.exists(serial_after_reset))
        check_failed($sformatf("reset_core: the request held through the reset (request %0d) was never answered",
                               serial_after_reset));
      for (int k = 0; k < 3; k++) begin
        perf_low[k] = longint'(counts[k]);
        perf_high[k] = longint'(counts[k]);
      end
      registers.reset();
    end
    if (landed_low == 0)
      check_failed("reset_core: no enable write landed while req_ready was still low after the reset");
  endtask

  // Count writes in flight when rst_n falls, the fall swept over every clk cycle of the access
  // The reset clears a write that acted before it and enable with it, so the
  // count must read 0 or the written value, and the other counts 0.
  task automatic count_write_across_reset();
    logic [31:0] value, data;
    logic [31:0] counts [3];
    bit error, aborted;
    longint raised_edge, fall_edge, acked_edge;
    int counter, cleared, kept;
    string outcome;
    $display("[%0d] reset_core: count writes in flight when rst_n falls", cyc);
    traffic_defaults();
    gen_write_pct = 20;
    dn_pct = 50;
    gen_on = 1;
    cleared = 0;
    kept = 0;
    for (int offset = 0; offset <= 28; offset++) begin
      counter = offset % 3;
      value = random32() | 32'h8000_0000;
      perf_control(0, 1);
      cycles(20);
      raised_edge = 0;
      fall_edge = 0;
      fork
        cfg_access(1, count_address(counter), value, data, error, aborted, 0, 1);
        begin
          wait (cfg_waiting);
          raised_edge = cyc;
          while (cyc < raised_edge + offset)
            cycles(1);
          core_reset_left = reset_length(0);
          fall_edge = cyc + 1;
        end
      join
      acked_edge = cfg_last_edge;
      if (aborted || error)
        check_failed($sformatf("reset_core: write of %s across the reset ended with error %0d", count_name[counter], error));
      wait (core_reset_left == 0);
      cycles(20);
      registers.reset();
      perf_check_control("reset_core: PERF_CTRL after a count write across the reset");
      for (int k = 0; k < 3; k++)
        cfg_read_reg(count_address(k), counts[k], 0, 1);
      outcome = "cleared by the reset";
      if (counts[counter] === value) begin
        kept++;
        outcome = "written after the reset";
      end else if (counts[counter] === 0) begin
        cleared++;
      end else
        check_failed($sformatf("reset_core: %s reads %h after a write of %h that rst_n met %0d cycles after cfg_req rose, expected 0 or %h",
                               count_name[counter], counts[counter], value, fall_edge - raised_edge, value));
      for (int k = 0; k < 3; k++)
        if (k != counter && counts[k] !== 0)
          check_failed($sformatf("reset_core: %s reads %h after the core reset, expected 0", count_name[k], counts[k]));
      $display("[%0d] reset_core: rst_n fell %0d cycles after cfg_req rose, acknowledged after %0d: %s reads %h, %s",
               cyc, fall_edge - raised_edge, acked_edge - raised_edge, count_name[counter], counts[counter], outcome);
      perf_low[counter] = longint'(counts[counter]);
      perf_high[counter] = longint'(counts[counter]);
    end
    drain("count write across reset");
    $display("[%0d] reset_core: %0d count writes acted after the reset, %0d were cleared by it", cyc, kept, cleared);
    if (kept == 0 || cleared == 0)
      check_failed("reset_core: the sweep never reached both outcomes of a count write across the reset");
  endtask

  task automatic run_reset_cfg();
    logic [31:0] value, data;
    bit error, aborted;
    traffic_defaults();
    gen_write_pct = 20;
    gen_on = 1;
    start_background(0, 0, 1);
    value = random32();
    cfg_write_reg(REG_SCRATCH, value);
    for (int point = 0; point < 10; point++) begin
      $display("[%0d] reset_cfg: reset %0d cycles into an access", cyc, point);
      fork
        cfg_access(0, 16'h0040, '0, data, error, aborted);
        begin
          repeat (point) @(posedge cfg_clk);
          cfg_reset(1 + point % 4);
        end
      join
      cfg_access(0, REG_SCRATCH, '0, data, error, aborted, 1);
      if (error || data != value)
        bench_error($sformatf("first read after cfg_rst_n: SCRATCH %h error %0d, expected %h", data, error, value));
      value = random32();
      cfg_write_reg(REG_SCRATCH, value);
      cfg_check_reg(REG_SCRATCH);
      cfg_check_reg(REG_ID);
      repeat (point * 7) @(posedge cfg_clk);
    end

    // A write in the first cycle after the reset
    cfg_reset(4);
    value = random32();
    cfg_access(1, REG_SCRATCH, value, data, error, aborted, 1);
    registers.write(REG_SCRATCH, value);
    cfg_check_reg(REG_SCRATCH);
    stop_background();
    drain("reset_cfg");

    // In test mode the register port reset comes straight from the pin
    test_mode = 1;
    cfg_reset(3);
    test_mode = 0;
    cfg_check_reg(REG_SCRATCH);
    cfg_check_reg(REG_ID);
    perf_cfg_resets();
    cfg_short_resets();
  endtask

  // Register port resets in mid-count, each followed at once by a counter access
  task automatic perf_cfg_resets();
    logic [31:0] data;
    bit error, aborted;
    $display("[%0d] reset_cfg: register port resets in mid-count", cyc);
    traffic_defaults();
    gen_write_pct = 20;
    perf_control(1, 1);
    gen_on = 1;

    for (int point = 0; point < 6; point++) begin
      cycles(250);
      fork
        cfg_access(0, count_address(point % 3), '0, data, error, aborted, 0, 1);
        begin
          repeat (point) @(posedge cfg_clk);
          cfg_reset(1 + point % 4);
        end
      join
      if (point % 2 == 0)
        perf_check(point % 3, "reset_cfg: first read after cfg_rst_n", 0, 1);
      else
        perf_check_control("reset_cfg: first read after cfg_rst_n", 1);
      perf_check_all("reset_cfg: counting after cfg_rst_n");
    end
    drain("reset_cfg mid-count");
    perf_control(0, 0);
    perf_check_all("reset_cfg: counted across the register port resets", 1);
    perf_expect_some(RESPONSES, 500, "reset_cfg: mid-count");

    $display("[%0d] reset_cfg: count write in the first cycle after cfg_rst_n", cyc);
    cfg_reset(4);
    perf_load(STALLS, 32'h6D2B_79F5, 1);
    cfg_reset(5);
    perf_control(0, 1);
    cycles(50);
    perf_check_all("reset_cfg: written in the first cycle", 1);
    perf_control(0, 0);
  endtask

  // Register port host driven edge by edge, for resets placed on a given edge
  localparam logic [15:0] UNMAPPED [4] = '{16'h0024, 16'h0006, 16'h1018, 16'hFFFC};

  task automatic cfg_raise(bit write, logic [15:0] address, logic [31:0] wdata);
    cfg_req = 1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_waiting = 1;
  endtask

  // Wait for the acknowledge of a raised access, counting edges from C1
  task automatic cfg_collect(output bit acked, output logic [31:0] rdata, output bit error, output int edges);
    acked = 0;
    edges = 0;
    while (!acked && edges < 200) begin
      @(posedge cfg_clk);
      edges++;
      acked = cfg_ack === 1'b1;
    end
    rdata = cfg_rdata;
    error = cfg_error === 1'b1;
    cfg_waiting = 0;
    cfg_accesses++;
    #(cfg_skew);
    cfg_req = 0;
  endtask

  function automatic logic [31:0] new_scratch(logic [31:0] other);
    logic [31:0] value;
    do
      value = random32() | 32'h0000_0100;
    while (value == other || value == registers.scratch || value == ID_VALUE);
    return value;
  endfunction

  // One access cut by a cfg_rst_n pulse that falls just after edge fall of
  // the access (C1 is edge 1), then a first access raised as the pulse ends
  int cfg_fastest;

  task automatic cfg_short_reset(bit write, int fall, int length, int kind, output bit completed,
                                 output int acks_in_reset);
    logic [31:0] previous, dropped_data, value, rdata, seen;
    logic [15:0] dropped_address, address;
    bit acked, error, first_write, maybe_written;
    int edges;
    realtime fell_at;
    string access, label;
    access = "read";
    if (write)
      access = "write";
    previous = registers.scratch;
    dropped_data = new_scratch(previous);
    dropped_address = write ? REG_SCRATCH : (kind == 2 || fall % 2 == 0) ? REG_ID : UNMAPPED[fall % 4];

    // Start the access with the port idle
    repeat (4) @(posedge cfg_clk);
    #(cfg_skew);
    cfg_raise(write, dropped_address, dropped_data);
    completed = 0;
    for (int edge_number = 1; edge_number <= fall; edge_number++) begin
      @(posedge cfg_clk);
      if (cfg_ack === 1'b1 && cfg_waiting) begin
        completed = 1;
        cfg_waiting = 0;
        cfg_accesses++;
        if ((cfg_error === 1'b1) != !registers.mapped(dropped_address) ||
            (!write && cfg_rdata !== registers.expected(dropped_address)))
          check_failed($sformatf("reset_cfg: %s of %h acknowledged at edge %0d with rdata %h error %b", access,
                                 dropped_address, edge_number, cfg_rdata, cfg_error));
        if (edge_number < fall) begin
          #(cfg_skew);
          cfg_req = 0;
        end
      end
    end
    if (completed && write)
      previous = dropped_data;
    maybe_written = write && !completed;

    // Pulse cfg_rst_n from cfg_clk
    #(cfg_skew);
    fell_at = $realtime;
    label = $sformatf("reset_cfg: %0d-cycle cfg_rst_n at %0.3f ns, after edge %0d of a %s", length, fell_at, fall, access);
    cfg_rst_n = 0;
    cfg_req = 0;
    cfg_waiting = 0;
    acks_in_reset = 0;
    repeat (length) begin
      @(posedge cfg_clk);
      if (cfg_ack === 1'b1)
        acks_in_reset++;
    end
    #(cfg_skew);
    cfg_rst_n = 1;

    // Raise the first access with the rise of cfg_rst_n
    first_write = kind == 1 || (kind == 2 && fall % 2 == 1);
    address = kind == 2 ? UNMAPPED[(fall + length) % 4] : REG_SCRATCH;
    value = new_scratch(dropped_data);
    cfg_raise(first_write, address, value);
    cfg_collect(acked, rdata, error, edges);

    // The port's reset ends three edges after the pin is seen high, and the
    // port waits three more cycles, so the first access comes six cycles
    // later than an undisturbed one
    if (!acked)
      check_failed($sformatf("%s: first access after the reset never acknowledged", label));
    else if (edges < cfg_fastest + 6)
      check_failed($sformatf("%s: first access acknowledged at edge %0d from C1, before the port's reset and wait allow (edge %0d) (rdata %h error %0d)",
                             label, edges, cfg_fastest + 6, rdata, error));
    else if (kind == 2 && (!error || rdata !== '0))
      check_failed($sformatf("%s: first access, to unmapped %h, ended with error %0d rdata %h, expected error 1 rdata 0",
                             label, address, error, rdata));
    else if (kind != 2 && error)
      check_failed($sformatf("%s: first access, to SCRATCH, ended with error 1", label));
    else if (kind == 0 && rdata !== previous && !(maybe_written && rdata === dropped_data))
      check_failed($sformatf("%s: first read of SCRATCH returned %h, expected %h%s", label, rdata, previous,
                             maybe_written ? $sformatf(" or the dropped write's %h", dropped_data) : ""));

    // Read SCRATCH back
    cfg_read_reg(REG_SCRATCH, seen);
    if (kind == 1 && seen !== value)
      check_failed($sformatf("%s: SCRATCH reads %h after the first write of %h", label, seen, value));
    else if (kind == 0 && acked && seen !== rdata)
      check_failed($sformatf("%s: SCRATCH reads %h, the first read returned %h", label, seen, rdata));
    else if (kind == 2 && seen !== previous && !(maybe_written && seen === dropped_data))
      check_failed($sformatf("%s: SCRATCH reads %h after an unmapped access, expected %h%s", label, seen, previous,
                             maybe_written ? $sformatf(" or the dropped write's %h", dropped_data) : ""));
    registers.scratch = seen;
  endtask

  // Every reset length from one to four cycles, falling after each edge of an access
  task automatic cfg_short_resets();
    logic [31:0] rdata;
    bit acked, error, completed;
    int span, edges, kind, acks, completed_count, acks_total;
    string accesses;
    $display("[%0d] reset_cfg: cfg_rst_n of 1 to 4 cycles in every cycle of an access", cyc);
    cfg_write_reg(REG_SCRATCH, new_scratch(0));

    // Time an undisturbed access in both phases of cfg_clk against clk
    span = 0;
    cfg_fastest = 1000;
    for (int i = 0; i < 3; i++) begin
      repeat (4 + i) @(posedge cfg_clk);
      #(cfg_skew);
      cfg_raise(0, REG_ID, '0);
      cfg_collect(acked, rdata, error, edges);
      if (!acked || error || rdata !== ID_VALUE)
        check_failed($sformatf("reset_cfg: ID read ended with ack %0d error %0d rdata %h", acked, error, rdata));
      if (edges > span)
        span = edges;
      if (edges < cfg_fastest)
        cfg_fastest = edges;
    end
    $display("[%0d] reset_cfg: an access is acknowledged at cfg_clk edge %0d from C1 at the latest", cyc, span);

    for (int write = 0; write < 2; write++)
      for (int length = 1; length <= 4; length++) begin
        accesses = "reads";
        if (write)
          accesses = "writes";
        completed_count = 0;
        acks_total = 0;
        for (int fall = 1; fall <= span; fall++) begin
          kind = (fall + length + write) % 3;
          cfg_short_reset(write, fall, length, kind, completed, acks);
          completed_count += completed;
          acks_total += acks;
        end
        $display("[%0d] reset_cfg: %0d-cycle resets after edges 1 to %0d of %0d %s: %0d after the acknowledge, %0d acknowledges seen in the reset",
                 cyc, length, span, span, accesses, completed_count, acks_total);
      end
  endtask

  // A tap_trst_n pulse that starts and ends within one low phase of tap_tck
  // No falling edge of tap_tck meets Test-Logic-Reset, so only the reset itself
  // can clear the update bits.
  task automatic tap_trst_between_edges();
    bit [2:0] bank_seen [8];
    bit [9:0] sequencer_seen;
    bit ok;
    $display("[%0d] reset_tap: tap_trst_n pulse between two tap_tck edges", cyc);
    tap_instruction(IR_MBIST);
    tap_mbist_scan('0, 9'h001, sequencer_seen, bank_seen, ok);
    tap_mbist_scan({1'b0, 1'b1, 8'hA5}, 9'h001, sequencer_seen, bank_seen, ok);
    tap_mbist_scan({1'b0, 1'b1, 8'hA5}, 9'h001, sequencer_seen, bank_seen, ok);
    if (sequencer_seen != {1'b0, 1'b1, 8'hA5})
      bench_error($sformatf("sequencer segment captured %b before the short tap_trst_n", sequencer_seen));
    @(negedge tap_tck);
    #1ns;
    tap_trst_n = 0;
    tap_tms = 0;
    #3ns;
    if (tap_tdo !== 1'b0)
      bench_error($sformatf("tap_tdo is %b during a short tap_trst_n", tap_tdo));
    tap_trst_n = 1;
    sibs_closed();
    tap_instruction(IR_MBIST);
    tap_mbist_scan('0, 9'h001, sequencer_seen, bank_seen, ok);
    tap_mbist_scan('0, 9'h000, sequencer_seen, bank_seen, ok);
    if (sequencer_seen != 0)
      bench_error($sformatf("sequencer segment captured %b after a short tap_trst_n, expected 0", sequencer_seen));
    tap_instruction(IR_IDCODE);
  endtask

  task automatic run_reset_tap();
    logic [31:0] status;
    bit [2:0] bank_seen [8];
    bit [9:0] sequencer_seen;
    bit ok;
    traffic_defaults();
    gen_write_pct = 20;
    gen_on = 1;
    start_background(1, 1, 0);
    tap_reset_by_trst();

    // Start BIST on bank 2 through the TAP, then reset the TAP in the middle of a scan
    tap_instruction(IR_MBIST);
    tap_mbist_scan('0, 9'h001, sequencer_seen, bank_seen, ok);
    tap_mbist_scan({1'b1, 1'b0, 8'h04}, 9'h1FF, sequencer_seen, bank_seen, ok);
    for (int pulse = 0; pulse < 3; pulse++) begin
      $display("[%0d] reset_tap: tap_trst_n in the middle of a scan", cyc);
      fork
        begin
          bit [127:0] captured;
          bit shifted;
          tap_shift(0, 43, '0, captured, shifted);
        end
        begin
          #(200ns + 37ns * pulse);
          tap_abort = 1;
          tap_trst_n = 0;
        end
      join
      #(31ns);
      if (tap_tdo !== 1'b0)
        bench_error($sformatf("tap_tdo is %b while tap_trst_n is low", tap_tdo));
      @(negedge tap_tck);
      tap_trst_n = 1;
      tap_abort = 0;
      tap_tms = 0;
      @(posedge tap_tck);
      sibs_closed();
      tap_check_idcode("first scan after tap_trst_n");
      tap_instruction(IR_MBIST);
      tap_mbist_scan('0, 9'h000, sequencer_seen, bank_seen, ok);
      tap_instruction(IR_IDCODE);
      cycles(300);
    end
    stop_background();
    cfg_read_reg(REG_BIST_STATUS, status);
    if (status[18] != 1 || status[10] != 1)
      bench_error($sformatf("BIST of bank 2 started before tap_trst_n did not finish with go: BIST_STATUS %h", status));
    tap_trst_between_edges();
    drain("reset_tap");
    perf_tap_resets();
  endtask

  // TAP resets in mid-count, with a counter access in the first cycle after tap_trst_n
  task automatic perf_tap_resets();
    $display("[%0d] reset_tap: TAP resets in mid-count", cyc);
    traffic_defaults();
    gen_write_pct = 20;
    gen_bank = 2;
    perf_control(1, 1);
    gen_on = 1;
    for (int pulse = 0; pulse < 3; pulse++) begin
      cycles(200);
      fork
        tap_reset_by_trst();
        begin
          @(negedge tap_trst_n);
          @(posedge tap_trst_n);
          if (pulse == 0)
            perf_check_control("reset_tap: first access after tap_trst_n");
          else
            perf_check(pulse, "reset_tap: first access after tap_trst_n");
        end
      join
      perf_check_all("reset_tap: counting after tap_trst_n");
    end
    tap_reset_by_tms();
    perf_check_all("reset_tap: counting after a TMS reset");
    tap_check_idcode("after the TAP resets in mid-count");
    drain("reset_tap mid-count");
    perf_control(0, 0);
    perf_check_all("reset_tap: counted across the TAP resets", 1);
    perf_expect_some(RESPONSES, 200, "reset_tap: mid-count");
    perf_expect_some(STALLS, 200, "reset_tap: mid-count");
  endtask

  // PERF_CTRL and the count registers, with no traffic
  task automatic perf_fields();
    logic [31:0] patterns [] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_5A5A, 32'h0F0F_F0F0, random32()};
    $display("[%0d] regs: count registers written and read back", cyc);
    foreach (patterns[i]) begin
      perf_load(RESPONSES, patterns[i]);
      perf_load(STALLS, ~patterns[i]);
      perf_load(CYCLES, {patterns[i][15:0], patterns[i][31:16]} ^ 32'h0000_FFFF);
      perf_check_all("regs: counts written", 1);
    end

    $display("[%0d] regs: PERF_CTRL fields", cyc);
    perf_control(0, 0, '1);
    perf_check_all("regs: PERF_CTRL upper bits alone", 1);
    perf_control(0, 1, '1);
    cycles(40);
    perf_check_all("regs: enabled with the ports idle", 1);
    perf_control(0, 0);
    cycles(40);
    perf_check_all("regs: stopped", 1);
    perf_control(1, 0);
    perf_check_all("regs: clear alone", 1);
    perf_load(RESPONSES, 32'h0000_0123);
    perf_load(STALLS, 32'h4567_0000);
    perf_load(CYCLES, 32'h8000_0089);
    perf_control(1, 1, '1);
    cycles(30);
    perf_check_all("regs: clear and enable in one write", 1);
    perf_control(0, 0);
  endtask

  task automatic run_regs();
    logic [31:0] data, status;
    logic [15:0] unmapped [$] = '{16'h0024, 16'h0028, 16'h002C, 16'h0030, 16'h0034, 16'h0038, 16'h003C,
                                  16'h0040, 16'h0100, 16'h1000, 16'h1004, 16'h100C, 16'h1014, 16'h1020,
                                  16'h8000, 16'h8018, 16'hFFFC, 16'hFFF0};
    logic [15:0] misaligned [] = '{16'h0001, 16'h0002, 16'h0003, 16'h0005, 16'h0006, 16'h0007,
                                   16'h0009, 16'h000A, 16'h000D, 16'h000E, 16'h0011, 16'h0013,
                                   16'h0015, 16'h0016, 16'h0017, 16'h0019, 16'h001A, 16'h001B,
                                   16'h001D, 16'h001E, 16'h001F, 16'h0021, 16'h0022, 16'h0023};

    // Add each counter register with one upper address bit inverted
    for (logic [15:0] address = REG_PERF_CTRL; address <= REG_CYCLE_COUNT; address += 4)
      for (int b = 5; b < 16; b++)
        if ((address ^ (16'd1 << b)) > REG_CYCLE_COUNT)
          unmapped.push_back(address ^ (16'd1 << b));

    $display("[%0d] regs: reset values", cyc);
    for (logic [15:0] address = 0; address <= REG_CYCLE_COUNT; address += 4)
      cfg_check_reg(address);
    cfg_read_reg(REG_BIST_STATUS, data);
    if (data != 0)
      bench_error($sformatf("BIST_STATUS reset value %h", data));
    perf_check_all("regs: counter reset values", 1);

    $display("[%0d] regs: SCRATCH patterns", cyc);
    for (int i = 0; i < 6; i++) begin
      cfg_write_reg(REG_SCRATCH, i == 0 ? 32'hFFFF_FFFF : i == 1 ? 32'h0 : i == 2 ? 32'hA5A5_5A5A : random32());
      cfg_check_reg(REG_SCRATCH);
    end

    $display("[%0d] regs: read-only and write-one-to-clear fields", cyc);
    cfg_write_reg(REG_ID, 32'h0);
    cfg_check_reg(REG_ID);
    cfg_write_reg(REG_BIST_STATUS, 32'hFFFF_FFFF);
    cfg_read_reg(REG_BIST_STATUS, data);
    if (data != 0)
      bench_error($sformatf("BIST_STATUS took a write: %h", data));
    cfg_write_reg(REG_STATUS, 32'hFFFF_FFFF);
    cfg_check_reg(REG_STATUS);
    inject_q.push_back('{tag: {3'd5, 5'd7}, beat: 0, write: 0});
    inject_q.push_back('{tag: {3'd0, 5'd20}, beat: 1, write: 0});
    cycles(30);
    registers.stale = 8'h21;
    cfg_check_reg(REG_STATUS);
    cfg_write_reg(REG_STATUS, 32'hFFFF_FF00);
    cfg_check_reg(REG_STATUS);
    cfg_write_reg(REG_STATUS, 32'h0000_0020);
    cfg_check_reg(REG_STATUS);
    cfg_write_reg(REG_STATUS, 32'h0000_0001);
    cfg_check_reg(REG_STATUS);

    $display("[%0d] regs: BIST_CTRL fields", cyc);
    cfg_write_reg(REG_BIST_CTRL, 32'h7F7E_FE00);
    cfg_check_reg(REG_BIST_CTRL);
    cfg_write_reg(REG_BIST_CTRL, 32'h0000_015A);
    cfg_check_reg(REG_BIST_CTRL);
    cfg_write_reg(REG_BIST_CTRL, 32'h0001_0000);
    cfg_check_reg(REG_BIST_CTRL);
    cycles(100);
    cfg_read_reg(REG_BIST_STATUS, data);
    if (data != 0)
      bench_error($sformatf("a start with a zero mask changed BIST_STATUS to %h", data));
    bist_by_register(8'h10, 0, status);
    expect_bist_pass(status, 8'h10, "regs");
    if (status[23:16] != 8'h10)
      bench_error($sformatf("BIST of bank 4 alone left done %h", status[23:16]));
    cfg_check_reg(REG_BIST_CTRL);
    perf_fields();

    $display("[%0d] regs: unmapped and misaligned addresses", cyc);
    cfg_write_reg(REG_SCRATCH, 32'h1234_5678);
    perf_load(RESPONSES, 32'h1357_9BDF);
    perf_load(STALLS, 32'h2468_ACE0);
    perf_load(CYCLES, 32'h0000_0040);
    foreach (unmapped[i]) begin
      cfg_write_reg(unmapped[i], 32'hDEAD_BEEF);
      cfg_read_reg(unmapped[i], data);
    end
    foreach (misaligned[i]) begin
      cfg_write_reg(misaligned[i], 32'h0001_00FF);
      cfg_read_reg(misaligned[i], data);
    end
    cfg_check_reg(REG_SCRATCH);
    cfg_check_reg(REG_STATUS);
    cfg_check_reg(REG_BIST_CTRL);
    perf_check_all("regs: counters after unmapped and misaligned writes", 1);
    cycles(100);
    cfg_read_reg(REG_BIST_STATUS, data);
    if (data != 32'h0010_1000)
      bench_error($sformatf("a misaligned write changed BIST_STATUS to %h", data));
  endtask

  task automatic run_tap();
    bit [2:0] bank_seen [8];
    bit [9:0] sequencer_seen;
    bit ok;
    logic [31:0] status;
    $display("[%0d] tap: IDCODE after tap_trst_n and after a TMS reset", cyc);
    tap_idle(2);
    tap_check_idcode("after tap_trst_n");
    tap_check_bypass(IR_BYPASS);
    tap_reset_by_tms();
    tap_check_idcode("after TMS reset");
    tap_instruction(IR_IDCODE);
    tap_check_idcode("IDCODE instruction");

    $display("[%0d] tap: BYPASS and unused codes", cyc);
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b0101);
    tap_check_bypass(4'b0000);
    tap_check_bypass(4'b1110);
    tap_reset_by_trst();
    tap_check_idcode("after a second tap_trst_n");

    $display("[%0d] tap: pauses in Shift-IR and Shift-DR", cyc);
    tap_empty_scan();
    tap_check_bypass(IR_BYPASS);
    tap_empty_instruction_scan();
    tap_idcode_with_pause();
    tap_instruction_with_pause(IR_BYPASS);
    tap_check_bypass(IR_BYPASS);
    tap_instruction_with_pause(IR_IDCODE);
    tap_idcode_with_pause();

    $display("[%0d] tap: segment network", cyc);
    tap_instruction(IR_MBIST);
    tap_mbist_scan('0, 9'h000, sequencer_seen, bank_seen, ok);
    tap_mbist_scan('0, 9'h009, sequencer_seen, bank_seen, ok);
    tap_mbist_scan('0, 9'h009, sequencer_seen, bank_seen, ok);
    if (bank_seen[2] != 0)
      bench_error($sformatf("bank 2 segment captured %b before any BIST", bank_seen[2]));
    tap_mbist_scan({1'b0, 1'b1, 8'h3C}, 9'h1FF, sequencer_seen, bank_seen, ok);
    tap_mbist_scan({1'b0, 1'b1, 8'h3C}, 9'h1FF, sequencer_seen, bank_seen, ok);
    if (sequencer_seen != {1'b0, 1'b1, 8'h3C})
      bench_error($sformatf("sequencer segment captured %b after an update", sequencer_seen));
    tap_reset_by_tms();
    tap_instruction(IR_MBIST);
    tap_mbist_scan('0, 9'h001, sequencer_seen, bank_seen, ok);
    tap_mbist_scan({1'b0, 1'b1, 8'h5A}, 9'h001, sequencer_seen, bank_seen, ok);
    if (sequencer_seen != 0)
      bench_error($sformatf("sequencer segment captured %b after Test-Logic-Reset, expected 0", sequencer_seen));
    tap_reset_by_trst();
    tap_instruction(IR_MBIST);
    tap_mbist_scan('0, 9'h001, sequencer_seen, bank_seen, ok);
    tap_mbist_scan('0, 9'h001, sequencer_seen, bank_seen, ok);
    if (sequencer_seen != 0)
      bench_error($sformatf("sequencer segment captured %b after tap_trst_n, expected 0", sequencer_seen));

    $display("[%0d] tap: BIST of all banks together through the SIBs", cyc);
    tap_mbist_scan('0, 9'h1FF, sequencer_seen, bank_seen, ok);
    bist_by_tap(8'hFF, 0, bank_seen);
    for (int b = 0; b < 8; b++)
      if (bank_seen[b] != 3'b011)
        bench_error($sformatf("TAP: bank %0d segment %b after BIST, expected run 0 go 1 done 1", b, bank_seen[b]));
    cfg_read_reg(REG_BIST_STATUS, status);
    expect_bist_pass(status, 8'hFF, "TAP together");

    $display("[%0d] tap: BIST of banks 0, 5 and 7 one after another", cyc);
    bist_by_tap(8'hA1, 1, bank_seen);
    for (int b = 0; b < 8; b++)
      if (bank_seen[b] != 3'b011)
        bench_error($sformatf("TAP: bank %0d segment %b after serial BIST", b, bank_seen[b]));
    tap_mbist_scan('0, 9'h000, sequencer_seen, bank_seen, ok);
    tap_mbist_scan('0, 9'h000, sequencer_seen, bank_seen, ok);
    tap_instruction(IR_IDCODE);
    tap_check_idcode("after BIST");
  endtask

  // A request to an empty bank followed closely by a BIST start on that bank
  task automatic bist_after_request();
    logic [31:0] data, status;
    bit error, aborted;
    longint asked, planned;
    int span, bank, handle, blocked_run, prompt;
    asked = cyc;
    cfg_access(1, REG_SCRATCH, 32'h0, data, error, aborted);
    span = int'(cyc - asked);
    $display("[%0d] bist: a register write takes about %0d cycles", cyc, span);
    blocked_run = 0;
    prompt = 0;
    for (int offset = 2; offset <= span && blocked_run < 3; offset++) begin
      bank = offset % 8;
      traffic_defaults();
      dn_mode = 1;
      handle = 0;
      planned = 0;
      fork
        bist_by_register(8'(1 << bank), 0, status);
        begin
          @(posedge cfg_clk);
          @(negedge clk);
          planned = cyc + 2 + offset;
          handle = plan_request(6'(offset), fresh_line(bank), offset % 4 == 3, planned);
        end
      join
      drain("bist after request");
      expect_bist_pass(status, 8'(1 << bank), "start after a request");
      if (issued_log[plan_serial[handle]] < plan_accept_edge[handle] + 100) begin
        prompt++;
        blocked_run = 0;
      end else begin
        blocked_run++;
      end
      if (blocked_run == 0)
        $display("[%0d] bist: request %0d cycles after the register write went ahead of the start", cyc, offset);
      else
        $display("[%0d] bist: request %0d cycles after the register write was held until done", cyc, offset);
    end
    if (prompt == 0 || blocked_run == 0)
      bench_error($sformatf("bist: the requests never straddled the start (%0d taken ahead)", prompt));
  endtask

  task automatic run_bist();
    logic [31:0] status, control;
    $display("[%0d] bist: all eight controllers together, returns to banks under test", cyc);
    fork
      bist_by_register(8'hFF, 0, status);
      begin
        cycles(150);
        inject_q.push_back('{tag: {3'd2, 5'd5}, beat: 0, write: 0});
        inject_q.push_back('{tag: {3'd2, 5'd6}, beat: 1, write: 0});
        inject_q.push_back('{tag: {3'd5, 5'd0}, beat: 0, write: 1});
        cycles(150);
        inject_q.push_back('{tag: {3'd7, 5'd23}, beat: 1, write: 0});
      end
    join
    expect_bist_pass(status, 8'hFF, "together");
    registers.stale = 8'hA4;
    cfg_check_reg(REG_STATUS);
    cfg_write_reg(REG_STATUS, 32'hFF);

    $display("[%0d] bist: a start while busy is ignored", cyc);
    cfg_write_reg(REG_BIST_CTRL, 32'h0001_00FF);
    cfg_write_reg(REG_BIST_CTRL, 32'h0001_0101);
    cfg_check_reg(REG_BIST_CTRL);
    do
      cfg_read_reg(REG_BIST_CTRL, control);
    while (control[31]);
    cycles(200);
    cfg_read_reg(REG_BIST_CTRL, control);
    cfg_read_reg(REG_BIST_STATUS, status);
    if (control[31] || status != 32'h00FF_FF00)
      bench_error($sformatf("start while busy was not ignored: BIST_CTRL %h BIST_STATUS %h", control, status));
    $display("[%0d] bist: all eight one after another", cyc);
    bist_by_register(8'hFF, 1, status, 1);
    expect_bist_pass(status, 8'hFF, "serial");

    $display("[%0d] bist: start during the sustained workload", cyc);
    traffic_defaults();
    gen_write_pct = 10;
    gen_on = 1;
    cycles(600);
    bist_by_register(8'hFF, 0, status);
    expect_bist_pass(status, 8'hFF, "during workload");
    cycles(600);
    drain("bist workload");
    $display("[%0d] bist: %0d lines and %0d writes checked around BIST", cyc, reference.lines_done, reference.writes_done);

    $display("[%0d] bist: start right after a request to an empty bank", cyc);
    bist_after_request();
  endtask

  // Every macro of a bank under test sees exactly the March C- accesses
  function automatic void check_bist_accesses(int banks, string what);
    int data_macros, header_macros;
    data_macros = 0;
    header_macros = 0;
    foreach (rob_macro_fault_pkg::reads_64x64[name]) begin
      data_macros++;
      if (rob_macro_fault_pkg::reads_64x64[name] != MARCH_READS * DATA_WORDS)
        bench_error($sformatf("%s: %s made %0d reads in one BIST run, expected %0d", what, name,
                              rob_macro_fault_pkg::reads_64x64[name], MARCH_READS * DATA_WORDS));
    end
    foreach (rob_macro_fault_pkg::writes_64x64[name])
      if (rob_macro_fault_pkg::writes_64x64[name] != MARCH_WRITES * DATA_WORDS)
        bench_error($sformatf("%s: %s made %0d writes in one BIST run, expected %0d", what, name,
                              rob_macro_fault_pkg::writes_64x64[name], MARCH_WRITES * DATA_WORDS));
    foreach (rob_macro_fault_pkg::reads_32x46[name]) begin
      header_macros++;
      if (rob_macro_fault_pkg::reads_32x46[name] != MARCH_READS * HEADER_WORDS)
        bench_error($sformatf("%s: %s made %0d reads in one BIST run, expected %0d", what, name,
                              rob_macro_fault_pkg::reads_32x46[name], MARCH_READS * HEADER_WORDS));
    end
    foreach (rob_macro_fault_pkg::writes_32x46[name])
      if (rob_macro_fault_pkg::writes_32x46[name] != MARCH_WRITES * HEADER_WORDS)
        bench_error($sformatf("%s: %s made %0d writes in one BIST run, expected %0d", what, name,
                              rob_macro_fault_pkg::writes_32x46[name], MARCH_WRITES * HEADER_WORDS));
    if (data_macros != 4 * banks || header_macros != banks ||
        rob_macro_fault_pkg::writes_64x64.num() != 4 * banks || rob_macro_fault_pkg::writes_32x46.num() != banks)
      bench_error($sformatf("%s: %0d data and %0d header macros were read, expected %0d and %0d", what,
                            data_macros, header_macros, 4 * banks, banks));
    $display("[%0d] %s: %0d data and %0d header macros each made the March C- reads and writes", cyc, what,
             data_macros, header_macros);
  endfunction

  task automatic run_bist_fault();
    logic [31:0] status;
    bit [2:0] bank_seen [8];
    bit [9:0] sequencer_seen;
    bit ok;
    $display("[%0d] bist_fault: clean run, counting macro accesses", cyc);
    rob_macro_fault_pkg::clear_counts();
    bist_by_register(8'hFF, 0, status);
    expect_bist_pass(status, 8'hFF, "before the fault");
    check_bist_accesses(8, "bist_fault");

    $display("[%0d] bist_fault: data macro bit stuck at 1", cyc);
    rob_macro_fault_pkg::fault_word = 0;
    rob_macro_fault_pkg::fault_bit = 21;
    rob_macro_fault_pkg::fault_value = 1;
    rob_macro_fault_pkg::fault_on_64x64 = 1;
    bist_by_register(8'hFF, 0, status);
    if (status[23:16] != 8'hFF || status[15:8] != 8'h00 || status[7:0] != 0)
      bench_error($sformatf("stuck data bit: BIST_STATUS %h, expected done FF and go 00", status));
    tap_instruction(IR_MBIST);
    tap_mbist_scan('0, 9'h1FE, sequencer_seen, bank_seen, ok);
    tap_mbist_scan('0, 9'h1FE, sequencer_seen, bank_seen, ok);
    for (int b = 0; b < 8; b++)
      if (bank_seen[b] != 3'b001)
        bench_error($sformatf("stuck data bit: bank %0d segment %b, expected done without go", b, bank_seen[b]));
    rob_macro_fault_pkg::fault_on_64x64 = 0;
    bist_by_register(8'hFF, 0, status);
    expect_bist_pass(status, 8'hFF, "after the data fault");

    // The last read's compare falls in the cycle in which the run ends
    $display("[%0d] bist_fault: data macro bit flipped on the last March C- read alone, polled through the TAP", cyc);
    rob_macro_fault_pkg::fault_word = 0;
    rob_macro_fault_pkg::fault_bit = 9;
    rob_macro_fault_pkg::fault_value = 1;
    rob_macro_fault_pkg::fault_read = MARCH_READS * DATA_WORDS;
    rob_macro_fault_pkg::clear_counts();
    rob_macro_fault_pkg::fault_on_64x64 = 1;
    tap_mbist_scan('0, 9'h1FF, sequencer_seen, bank_seen, ok);
    bist_by_tap(8'hFF, 0, bank_seen, 8'hFF);
    for (int b = 0; b < 8; b++)
      if (bank_seen[b] != 3'b001)
        bench_error($sformatf("last-read fault: bank %0d segment %b, expected done without go", b, bank_seen[b]));
    cfg_read_reg(REG_BIST_STATUS, status);
    if (status != 32'h00FF_0000)
      bench_error($sformatf("last-read fault: BIST_STATUS %h, expected done FF and go 00", status));
    rob_macro_fault_pkg::fault_on_64x64 = 0;
    rob_macro_fault_pkg::fault_read = 0;
    bist_by_tap(8'hFF, 0, bank_seen);
    for (int b = 0; b < 8; b++)
      if (bank_seen[b] != 3'b011)
        bench_error($sformatf("after the last-read fault: bank %0d segment %b, expected go and done", b, bank_seen[b]));

    $display("[%0d] bist_fault: header macro bit stuck at 0", cyc);
    rob_macro_fault_pkg::fault_word = 30;
    rob_macro_fault_pkg::fault_bit = 40;
    rob_macro_fault_pkg::fault_value = 0;
    rob_macro_fault_pkg::fault_on_32x46 = 1;
    bist_by_register(8'h5A, 1, status);
    if (status[23:16] != 8'hFF || status[15:8] != 8'hA5 || status[7:0] != 0)
      bench_error($sformatf("stuck header bit: BIST_STATUS %h, expected done FF and go A5", status));
    rob_macro_fault_pkg::fault_on_32x46 = 0;

    $display("[%0d] bist_fault: fault removed, go returns", cyc);
    bist_by_register(8'hFF, 0, status);
    expect_bist_pass(status, 8'hFF, "after the fault");
    tap_mbist_scan('0, 9'h000, sequencer_seen, bank_seen, ok);
    tap_instruction(IR_IDCODE);
  endtask

  // Send reads to random lines and wait for their responses
  task automatic perf_reads(int count);
    for (int i = 0; i < count; i++)
      void'(plan_request(6'(random_range(0, 63)), random_line(), 0, cyc + 2 + i));
    drain("perf reads");
  endtask

  task automatic perf_top_of_count();
    logic [31:0] below;
    $display("[%0d] perf: every bit of the top value, with stalls and responses to bank 0", cyc);
    traffic_defaults();
    gen_bank = 0;
    gen_write_pct = 25;
    perf_control(1, 1);
    gen_on = 1;
    cycles(200);

    // Start one below a value that differs from the top in bit b
    for (int b = 0; b < 32; b++) begin
      below = 32'hFFFF_FFFF ^ (32'd1 << b);
      below = below - 1;
      for (int k = 0; k < 3; k++)
        perf_load(k, below);
      cycles(30);
      for (int k = 0; k < 3; k++)
        perf_check(k, $sformatf("perf: counting from %h", below));
    end

    $display("[%0d] perf: counts stop at the top", cyc);
    for (int k = 0; k < 3; k++)
      perf_load(k, 32'hFFFF_FFF0);
    cycles(300);
    perf_check_all("perf: counts at the top");
    for (int k = 0; k < 3; k++)
      if (perf_seen[k] != 32'hFFFF_FFFF)
        bench_error($sformatf("perf: %s is %h after more than 16 events from FFFFFFF0", count_name[k], perf_seen[k]));
    cycles(300);
    perf_check_all("perf: counts held at the top");
    drain("perf top");

    // Exact steps to the top with the ports idle between them
    $display("[%0d] perf: responses up to the top one by one", cyc);
    perf_load(RESPONSES, 32'hFFFF_FFFC);
    perf_reads(2);
    perf_check(RESPONSES, "perf: two below the top", 1);
    perf_reads(3);
    perf_check(RESPONSES, "perf: at the top", 1);
    perf_reads(2);
    perf_check(RESPONSES, "perf: held at the top", 1);
    perf_load(RESPONSES, 32'h0000_0005);
    perf_reads(3);
    perf_check(RESPONSES, "perf: count written below the top", 1);
    perf_control(1, 1);
    perf_check_all("perf: cleared from the top", 1);
    perf_control(0, 0);
  endtask

  // CYCLE_COUNT against edges E and D of the enable and disable writes
  // Both writes start with the port idle and with every cfg_clk edge of the
  // access clear of clk, so each edge is the third clk edge after its C2.
  // CYCLE_COUNT fixes only D - E, and the responses and stalls at the two
  // edges fix where E and D lie.
  task automatic perf_cycle_edges(string what);
    int gaps [] = '{0, 1, 2, 3, 6, 11, 25, 64};
    logic [31:0] counts [3];
    longint start_count [3];
    longint expected [3];
    longint enable_edge, disable_edge, enable_phase, closest;
    bit clear;
    string start;
    $display("[%0d] perf: CYCLE_COUNT against edges E and D, %s", cyc, what);
    foreach (gaps[i]) begin
      clear = i % 2 == 1;
      start = "enable alone";
      if (clear)
        start = "clear and enable in one write";
      if (!clear)
        perf_load(CYCLES, random32() >> 2);
      for (int k = 0; k < 3; k++)
        start_count[k] = clear ? 0 : perf_low[k];

      // Count from E to D
      perf_control(clear, 1);
      enable_edge = cfg_edge;
      enable_phase = cfg_c2_phase_ps;
      closest = cfg_closest_ps;
      repeat (gaps[i]) @(posedge cfg_clk);
      perf_control(0, 0);
      disable_edge = cfg_edge;
      if (cfg_closest_ps < closest)
        closest = cfg_closest_ps;
      if (closest < EDGE_MARGIN_PS)
        check_failed($sformatf("perf: a cfg_clk edge of the enable or disable write came %0d ps from a clk edge", closest));

      // Compare each count with the events of the cycles that end at edges E to D - 1
      for (int k = 0; k < 3; k++) begin
        cfg_read_reg(count_address(k), counts[k], 0, 1);
        expected[k] = start_count[k] + port_events(k, disable_edge - 1) - port_events(k, enable_edge - 1);
        if (longint'(counts[k]) != expected[k])
          check_failed($sformatf("perf: %s reads %0d, expected %0d + %0d from edge E %0d to D %0d (%s, %s)",
                                 count_name[k], counts[k], start_count[k], expected[k] - start_count[k], enable_edge,
                                 disable_edge, start, what));
        perf_seen[k] = counts[k];
      end
      $display("[%0d] perf: E at edge %0d (C2 %0d ps after clk), D at edge %0d (C2 %0d ps after clk): %0d cycles, %0d responses, %0d stalls counted",
               cyc, enable_edge, enable_phase, disable_edge, cfg_c2_phase_ps, counts[CYCLES] - start_count[CYCLES],
               counts[RESPONSES] - start_count[RESPONSES], counts[STALLS] - start_count[STALLS]);
    end
    perf_check_control($sformatf("perf: after the edge pairs, %s", what));
  endtask

  task automatic run_perf();
    perf_cycle_edges("ports idle");

    $display("[%0d] perf: clear and enable in one write, reads while counting", cyc);
    for (int k = 0; k < 3; k++)
      perf_load(k, random32());
    perf_control(1, 1);
    traffic_defaults();
    gen_write_pct = 30;
    gen_on = 1;
    for (int i = 0; i < 4; i++) begin
      cycles(400);
      perf_check_all("perf: read while counting");
    end
    drain("perf counting");
    perf_check_all("perf: counting with the ports idle", 1);
    perf_control(0, 0);
    perf_check_all("perf: stopped", 1);
    perf_expect_some(RESPONSES, 500, "perf: first traffic");

    $display("[%0d] perf: traffic with the counters stopped", cyc);
    gen_on = 1;
    cycles(300);
    perf_check_all("perf: stopped during traffic", 1);
    drain("perf stopped");
    perf_check_all("perf: still stopped", 1);

    $display("[%0d] perf: enable alone goes on from the counts", cyc);
    perf_control(0, 1);
    gen_on = 1;
    cycles(500);
    drain("perf enable alone");
    perf_control(0, 0);
    perf_check_all("perf: enabled again without a clear", 1);

    $display("[%0d] perf: dn_ready low for long stretches", cyc);
    perf_control(1, 1);
    traffic_defaults();
    gen_write_pct = 20;
    gen_on = 1;
    for (int stretch = 0; stretch < 5; stretch++) begin
      dn_mode = 2;
      cycles(500);
      perf_check(STALLS, "perf: read in a stretch of dn_ready low");
      dn_mode = 0;
      cycles(300);
    end
    drain("perf dn_ready low");
    perf_control(0, 0);
    perf_check_all("perf: counted with dn_ready low in stretches", 1);
    perf_expect_some(STALLS, 1000, "perf: dn_ready low in stretches");

    // Responses and stalls at the write edges count exactly too
    traffic_defaults();
    gen_write_pct = 20;
    dn_pct = 50;
    gen_on = 1;
    cycles(200);
    perf_cycle_edges("during traffic");
    drain("perf edges in traffic");

    $display("[%0d] perf: count writes while counting", cyc);
    perf_control(0, 1);
    perf_load(RESPONSES, 32'h7FFF_FFF0);
    perf_load(STALLS, 32'h0000_FFF0);
    perf_load(CYCLES, 32'h00FF_FF00);
    gen_on = 1;
    dn_mode = 2;
    cycles(400);
    dn_mode = 0;
    cycles(300);
    drain("perf count writes");
    perf_check_all("perf: counted from the written values", 1);
    perf_expect_some(RESPONSES, 32'h8000_0000, "perf: count written below bit 31");
    perf_expect_some(STALLS, 32'h0001_0000, "perf: count written below bit 16");
    perf_control(0, 0);

    perf_top_of_count();
  endtask

  // Main sequence
  task automatic finish_bench();
    if (rob_macro_fault_pkg::clock_errors > 0)
      bench_error($sformatf("%0d macro clock pulses without their enable", rob_macro_fault_pkg::clock_errors));
    if (reference.errors == 0) begin
      $display("[%0d] %s: %0d lines, %0d writes, %0d register accesses checked", cyc, test_name,
               reference.lines_done, reference.writes_done, cfg_accesses);
      $display("BENCH PASS");
    end else begin
      $display("[%0d] %s: %0d errors", cyc, test_name, reference.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  int watchdog_cycles = 200000;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    seed_random(seed);
    foreach (sib_open[k])
      sib_open[k] = 0;
    case (test_name)
      "workload": watchdog_cycles = 60000;
      "bist": watchdog_cycles = 150000;
      "tap", "bist_fault", "reset_tap": watchdog_cycles = 120000;
      default: watchdog_cycles = 80000;
    endcase
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    $display("[0] %s: seed %0d, clk period %0.3f ns, watchdog %0d cycles", test_name, seed, clk_period_ns, watchdog_cycles);

    // Reset every domain
    fork
      begin
        repeat (6) @(posedge cfg_clk);
        #(cfg_skew);
        cfg_rst_n = 1;
      end
      begin
        #1ns;
        tap_trst_n = 0;
        @(negedge tap_tck);
        @(negedge tap_tck);
        tap_trst_n = 1;
        tap_tms = 0;
      end
    join
    wait (core_reset_left == 0);
    bench_started = 1;
    rob_macro_fault_pkg::clock_check_on = 1;

    // Start the counters before the first request of the runs that count throughout
    if (test_name == "workload" || test_name == "mixed")
      fork
        perf_control(1, 1);
      join_none
    cycles(30);
    $display("[%0d] %s: out of reset", cyc, test_name);

    case (test_name)
      "workload": run_workload();
      "same_id": run_same_id();
      "same_line": run_same_line();
      "mixed": run_mixed();
      "reset_core": run_reset_core();
      "reset_cfg": run_reset_cfg();
      "reset_tap": run_reset_tap();
      "regs": run_regs();
      "tap": run_tap();
      "bist": run_bist();
      "bist_fault": run_bist_fault();
      "perf": run_perf();
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    // Stop soon after a failure, which often leaves requests hung
    drain("end of run", reference.errors > 0 ? 2000 : 40000);
    if (reference.outstanding() != 0 || pending_q.size() != 0)
      reference.report_open(cyc);
    finish_bench();
  end

  // Watchdog
  initial begin
    wait (bench_started);
    repeat (watchdog_cycles) @(posedge clk);
    bench_error($sformatf("watchdog: %s still running after %0d cycles", test_name, watchdog_cycles));
    reference.report_open(cyc);
    finish_bench();
  end

endmodule
