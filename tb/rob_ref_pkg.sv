// Raven-ROB reference model
`timescale 1ns/1ps

package rob_ref_pkg;

  localparam int IDS = 64;
  localparam int BANKS = 8;
  localparam int SLOTS = 32;

  // March C- writes in five elements and reads in five, on every word
  localparam int DATA_WORDS = 64;
  localparam int HEADER_WORDS = 32;
  localparam int MARCH_WRITES = 5;
  localparam int MARCH_READS = 5;

  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_SCRATCH = 16'h0004;
  localparam logic [15:0] REG_STATUS = 16'h0008;
  localparam logic [15:0] REG_BIST_CTRL = 16'h000C;
  localparam logic [15:0] REG_BIST_STATUS = 16'h0010;
  localparam logic [15:0] REG_PERF_CTRL = 16'h0014;
  localparam logic [15:0] REG_RESPONSE_COUNT = 16'h0018;
  localparam logic [15:0] REG_STALL_COUNT = 16'h001C;
  localparam logic [15:0] REG_CYCLE_COUNT = 16'h0020;

  localparam logic [31:0] ID_VALUE = 32'h524F_4204;
  localparam logic [31:0] IDCODE_VALUE = 32'h1B0B_C0DF;

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b1000;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  typedef struct packed {
    logic [255:0] data;
    logic [11:0]  source;
    logic [2:0]   code;
  } beat_t;

  typedef struct {
    int unsigned serial;
    logic [5:0]  id;
    logic [33:0] line;
    bit          write;
    longint      accepted;
    bit          issued;
    longint      issued_at;
    logic [7:0]  tag;
    int unsigned nonce;
    bit [1:0]    returned;
    longint      returned_at;
    beat_t       beat0;
    beat_t       beat1;
  } request_t;

  // Random source
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int unsigned seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return random_range(0, 99) < percent;
  endfunction

  function automatic logic [255:0] random256();
    logic [255:0] value;
    for (int k = 0; k < 8; k++)
      value[32*k +: 32] = random32();
    return value;
  endfunction

  function automatic logic [33:0] random_line();
    return {random32(), random32()} & 34'h3_FFFF_FFFF;
  endfunction

  // Bank hash of a line address
  function automatic logic [2:0] bank_of(logic [33:0] line);
    logic [2:0] bank;
    bank = '0;
    for (int i = 0; i < 34; i++)
      bank[i % 3] ^= line[i];
    return bank;
  endfunction

  // Flip the low line bits so the line hashes to the bank
  function automatic logic [33:0] line_in_bank(logic [33:0] line, logic [2:0] bank);
    logic [33:0] moved;
    moved = line;
    moved[2:0] = line[2:0] ^ bank_of(line) ^ bank;
    return moved;
  endfunction

  // Return payload of one beat, from the tag and the request's nonce
  function automatic logic [31:0] mix32(logic [63:0] value);
    logic [63:0] x;
    x = value;
    x ^= x >> 33;
    x *= 64'hFF51_AFD7_ED55_8CCD;
    x ^= x >> 33;
    x *= 64'hC4CE_B9FE_1A85_EC53;
    x ^= x >> 33;
    return x[31:0];
  endfunction

  function automatic beat_t make_beat(int unsigned nonce, logic [7:0] tag, bit beat);
    beat_t payload;
    logic [63:0] base;
    logic [31:0] side;
    base = {nonce, 15'd0, beat, tag, 8'd0};
    for (int k = 0; k < 8; k++)
      payload.data[32*k +: 32] = mix32(base | 64'(k));
    side = mix32(base | 64'hFF);
    payload.source = side[11:0];
    payload.code = side[14:12];
    return payload;
  endfunction

  // Expected responses, per-ID order and downstream bookkeeping
  class rob_reference;
    request_t    requests [int unsigned];
    int unsigned by_id [IDS][$];
    int unsigned waiting_by_line [logic [33:0]][$];
    int unsigned by_tag [logic [7:0]];
    int          busy_lines [logic [33:0]];
    longint      first_beat_at [int unsigned];
    longint      last_beat_at [int unsigned];

    int unsigned next_serial = 1;
    int unsigned next_nonce = 1;
    int          errors = 0;
    int unsigned lines_done = 0;
    int unsigned writes_done = 0;
    int unsigned accepted_count = 0;
    longint      last_progress = 0;

    bit          second_due = 0;
    int unsigned second_serial = 0;

    function void fail(longint cycle, string text);
      errors++;
      if (errors <= 25)
        $display("ERROR cycle %0d: %s", cycle, text);
    endfunction

    // Drop every request, as the block does on a core reset
    function void flush();
      requests.delete();
      for (int i = 0; i < IDS; i++)
        by_id[i].delete();
      waiting_by_line.delete();
      by_tag.delete();
      busy_lines.delete();
      second_due = 0;
    endfunction

    function int unsigned outstanding();
      return requests.num();
    endfunction

    function int unsigned unissued();
      int unsigned count;
      count = 0;
      foreach (waiting_by_line[line])
        count += waiting_by_line[line].size();
      return count;
    endfunction

    function int unsigned accept(longint cycle, logic [5:0] id, logic [33:0] line, bit write);
      request_t entry;
      entry = '{default: 0};
      entry.serial = next_serial++;
      entry.id = id;
      entry.line = line;
      entry.write = write;
      entry.accepted = cycle;
      requests[entry.serial] = entry;
      by_id[id].push_back(entry.serial);
      waiting_by_line[line].push_back(entry.serial);
      accepted_count++;
      last_progress = cycle;
      return entry.serial;
    endfunction

    // A downstream transfer; returns the request's serial, or 0 on a mismatch
    function int unsigned issue(longint cycle, logic [33:0] line, logic [7:0] tag, bit write);
      int unsigned serial;
      if (!waiting_by_line.exists(line) || waiting_by_line[line].size() == 0) begin
        fail(cycle, $sformatf("downstream request for line %h that no waiting request holds", line));
        return 0;
      end
      serial = waiting_by_line[line].pop_front();
      if (waiting_by_line[line].size() == 0)
        waiting_by_line.delete(line);
      if (requests[serial].write != write)
        fail(cycle, $sformatf("downstream write flag %0d for line %h, request %0d has %0d", write, line, serial, requests[serial].write));
      if (tag[7:5] != bank_of(line))
        fail(cycle, $sformatf("downstream tag %h names bank %0d, line %h hashes to bank %0d", tag, tag[7:5], line, bank_of(line)));
      if (by_tag.exists(tag))
        fail(cycle, $sformatf("downstream tag %h reused while request %0d still waits for its return", tag, by_tag[tag]));
      if (busy_lines.exists(line) && busy_lines[line] > 0)
        fail(cycle, $sformatf("line %h issued while an earlier request to it is still outstanding", line));
      requests[serial].issued = 1;
      requests[serial].issued_at = cycle;
      requests[serial].tag = tag;
      requests[serial].nonce = next_nonce++;
      requests[serial].beat0 = make_beat(requests[serial].nonce, tag, 0);
      requests[serial].beat1 = make_beat(requests[serial].nonce, tag, 1);
      by_tag[tag] = serial;
      if (busy_lines.exists(line))
        busy_lines[line]++;
      else
        busy_lines[line] = 1;
      return serial;
    endfunction

    // A return beat or write completion taken by the block at this cycle
    function void returned(longint cycle, int unsigned serial, bit beat);
      if (!requests.exists(serial))
        return;
      requests[serial].returned[beat] = 1;
      if (requests[serial].write || requests[serial].returned == 2'b11) begin
        requests[serial].returned_at = cycle;
        by_tag.delete(requests[serial].tag);
        busy_lines[requests[serial].line]--;
        if (busy_lines[requests[serial].line] == 0)
          busy_lines.delete(requests[serial].line);
      end
    endfunction

    function bit fully_returned(int unsigned serial);
      return requests[serial].write ? requests[serial].returned[0] : requests[serial].returned == 2'b11;
    endfunction

    function void complete(longint cycle, int unsigned serial);
      last_beat_at[serial] = cycle;
      if (requests[serial].write)
        writes_done++;
      else
        lines_done++;
      void'(by_id[requests[serial].id].pop_front());
      requests.delete(serial);
      last_progress = cycle;
    endfunction

    // One cycle of the response port
    function void response(longint cycle, bit valid, logic [5:0] id, bit write, bit last,
                           logic [255:0] data, logic [11:0] source, logic [2:0] code);
      int unsigned serial;
      if (second_due) begin
        second_due = 0;
        serial = second_serial;
        if (!valid) begin
          fail(cycle, $sformatf("second beat of ID %0d (request %0d) missing", requests[serial].id, serial));
          return;
        end
        if (id != requests[serial].id || write || !last)
          fail(cycle, $sformatf("second beat carries ID %0d write %0d last %0d, expected ID %0d write 0 last 1",
                                id, write, last, requests[serial].id));
        if (data != requests[serial].beat1.data)
          fail(cycle, $sformatf("beat 1 data of ID %0d (request %0d, tag %h) mismatch: %h, expected %h",
                                requests[serial].id, serial, requests[serial].tag, data[63:0], requests[serial].beat1.data[63:0]));
        if (source != requests[serial].beat1.source || code != requests[serial].beat1.code)
          fail(cycle, $sformatf("beat 1 of ID %0d carries source %h code %0d, expected %h %0d",
                                requests[serial].id, source, code, requests[serial].beat1.source, requests[serial].beat1.code));
        complete(cycle, serial);
        return;
      end
      if (!valid)
        return;
      if (by_id[id].size() == 0) begin
        fail(cycle, $sformatf("response for ID %0d, which has nothing outstanding (write %0d last %0d)", id, write, last));
        return;
      end
      serial = by_id[id][0];
      if (!requests[serial].issued) begin
        fail(cycle, $sformatf("response for ID %0d before request %0d went downstream", id, serial));
        void'(by_id[id].pop_front());
        requests.delete(serial);
        return;
      end
      if (!fully_returned(serial) || requests[serial].returned_at >= cycle)
        fail(cycle, $sformatf("response for ID %0d (request %0d) before its return", id, serial));
      first_beat_at[serial] = cycle;
      if (write != requests[serial].write) begin
        fail(cycle, $sformatf("response for ID %0d has write flag %0d, the request in order (line %h) has %0d",
                              id, write, requests[serial].line, requests[serial].write));
        complete(cycle, serial);
        return;
      end
      if (write) begin
        if (!last || data != '0)
          fail(cycle, $sformatf("write completion of ID %0d with last %0d and data %h", id, last, data[63:0]));
        if (source != requests[serial].beat0.source || code != requests[serial].beat0.code)
          fail(cycle, $sformatf("write completion of ID %0d carries source %h code %0d, expected %h %0d",
                                id, source, code, requests[serial].beat0.source, requests[serial].beat0.code));
        complete(cycle, serial);
        return;
      end
      if (last)
        fail(cycle, $sformatf("first beat of ID %0d has last set", id));
      if (data != requests[serial].beat0.data)
        fail(cycle, $sformatf("beat 0 data of ID %0d (request %0d, tag %h) mismatch: %h, expected %h",
                              id, serial, requests[serial].tag, data[63:0], requests[serial].beat0.data[63:0]));
      if (source != requests[serial].beat0.source || code != requests[serial].beat0.code)
        fail(cycle, $sformatf("beat 0 of ID %0d carries source %h code %0d, expected %h %0d",
                              id, source, code, requests[serial].beat0.source, requests[serial].beat0.code));
      second_due = 1;
      second_serial = serial;
    endfunction

    // List what is still open at the end of a run
    function void report_open(longint cycle);
      int shown;
      shown = 0;
      foreach (requests[serial]) begin
        if (shown < 8)
          $display("  open request %0d: ID %0d line %h write %0d issued %0d tag %h returned %b accepted at %0d",
                   serial, requests[serial].id, requests[serial].line, requests[serial].write,
                   requests[serial].issued, requests[serial].tag, requests[serial].returned, requests[serial].accepted);
        shown++;
      end
      if (shown > 0)
        fail(cycle, $sformatf("%0d requests never completed", shown));
    endfunction
  endclass

  // Register file as the host sees it
  class rob_registers;
    logic [31:0] scratch = '0;
    logic [7:0]  stale = '0;
    logic [7:0]  mask = '0;
    bit          serial = 0;

    function void reset();
      scratch = '0;
      stale = '0;
      mask = '0;
      serial = 0;
    endfunction

    function bit mapped(logic [15:0] address);
      return address[1:0] == 2'b00 && address <= REG_CYCLE_COUNT;
    endfunction

    function void write(logic [15:0] address, logic [31:0] data);
      if (!mapped(address))
        return;
      case (address)
        REG_SCRATCH: scratch = data;
        REG_STATUS: stale = stale & ~data[7:0];
        REG_BIST_CTRL: begin
          mask = data[7:0];
          serial = data[8];
        end
        default: ;
      endcase
    endfunction

    // Expected value of the bits that follow neither BIST nor the counters
    function logic [31:0] expected(logic [15:0] address);
      if (!mapped(address))
        return '0;
      case (address)
        REG_ID: return ID_VALUE;
        REG_SCRATCH: return scratch;
        REG_STATUS: return {24'd0, stale};
        REG_BIST_CTRL: return {23'd0, serial, mask};
        default: return '0;
      endcase
    endfunction

    function logic [31:0] checked_bits(logic [15:0] address);
      if (address == REG_BIST_STATUS)
        return '0;
      if (address == REG_BIST_CTRL)
        return 32'h7FFF_FFFF;
      if (address == REG_PERF_CTRL)
        return 32'hFFFF_FFFE;
      if (address >= REG_RESPONSE_COUNT && address <= REG_CYCLE_COUNT)
        return '0;
      return '1;
    endfunction
  endclass

endpackage
