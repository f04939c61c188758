-- Raven-ROB ordering pipeline, cycle by cycle

const
  BANKS: 2;
  SLOTS: 2;
  IDS: 1;
  WRITES: true;
  SAME_LINE: true;

  -- bank registers from the allocation port to slot state
  STAGES: 2;

  -- cycles from a grant to its isolated same-ID successor's grant
  GAP: 3;

  -- rules under test
  RELEASE: 0;
  COMPARE: true;
  BYPASS: true;
  SET_WINS: true;
  MASK: true;

type
  bank_t: 0..BANKS-1;
  slot_t: 0..SLOTS-1;
  id_t: 0..IDS-1;
  beat_t: 0..1;
  depth_t: 1..STAGES;
  fill_t: 0..SLOTS;
  rank_t: 0..BANKS*SLOTS-1;

  phase_t: enum { FREE, TOKEN, BUSY, READ };

  request_choice_t: 0..IDS*BANKS*2;
  slot_choice_t: 0..BANKS*SLOTS;
  return_choice_t: 0..BANKS*SLOTS*2;

  link_t: record
    valid: boolean;
    bank: bank_t;
    slot: slot_t;
  end;

  request_t: record
    valid: boolean;
    slot: slot_t;
    id: id_t;
    write: boolean;
    pred: link_t;
    head: boolean;
    hold: boolean;
    hold_slot: slot_t;
  end;

  slot_rec: record
    phase: phase_t;
    id: id_t;
    write: boolean;
    pred: link_t;
    head: boolean;
    hold: boolean;
    hold_slot: slot_t;
    issued: boolean;
    beat: array [beat_t] of boolean;
    left: 0..1;
  end;

  token_t: record
    valid: boolean;
    slot: slot_t;
  end;

  grant_t: record
    valid: boolean;
    bank: bank_t;
    slot: slot_t;
    write: boolean;
  end;

  watch_t: record
    active: boolean;
    bank: bank_t;
    slot: slot_t;
    timer: 0..GAP-1;
  end;

  regs_t: record
    tail: array [id_t] of link_t;
    fifo: array [bank_t] of array [slot_t] of slot_t;
    fill: array [bank_t] of fill_t;
    tok: array [bank_t] of token_t;
    alloc: array [bank_t] of request_t;
    stage: array [bank_t] of array [depth_t] of request_t;
    slot: array [bank_t] of array [slot_t] of slot_rec;
    offer: array [bank_t] of grant_t;
    grant: grant_t;
    grant_in: grant_t;
    mask: array [bank_t] of 0..2;
    line_busy: boolean;

    -- ghost order and deadlines
    rank: array [bank_t] of array [slot_t] of rank_t;
    due: array [bank_t] of array [slot_t] of 0..2;
    watch: array [id_t] of watch_t;
  end;

var
  r: regs_t;

-- decode inputs, 0 is none

function request_id(c: request_choice_t): id_t;
begin
  return c = 0 ? 0 : (c - 1) % IDS;
end;

function request_bank(c: request_choice_t): bank_t;
begin
  return c = 0 ? 0 : ((c - 1) / IDS) % BANKS;
end;

function request_write(c: request_choice_t): boolean;
begin
  return c > IDS * BANKS;
end;

function choice_bank(c: slot_choice_t): bank_t;
begin
  return c = 0 ? 0 : (c - 1) / SLOTS;
end;

function choice_slot(c: slot_choice_t): slot_t;
begin
  return c = 0 ? 0 : (c - 1) % SLOTS;
end;

function return_bank(c: return_choice_t): bank_t;
begin
  return c = 0 ? 0 : (c - 1) / (2 * SLOTS);
end;

function return_slot(c: return_choice_t): slot_t;
begin
  return c = 0 ? 0 : ((c - 1) / 2) % SLOTS;
end;

function return_beat(c: return_choice_t): beat_t;
begin
  return c = 0 ? 0 : (c - 1) % 2;
end;

-- build idle registers

function no_link(): link_t;
var l: link_t;
begin
  l.valid := false;
  undefine l.bank;
  undefine l.slot;
  return l;
end;

function no_request(): request_t;
var x: request_t;
begin
  undefine x;
  x.valid := false;
  return x;
end;

function no_grant(): grant_t;
var g: grant_t;
begin
  undefine g;
  g.valid := false;
  return g;
end;

function empty_slot(): slot_rec;
var x: slot_rec;
begin
  undefine x;
  x.phase := FREE;
  return x;
end;

function no_watch(): watch_t;
var w: watch_t;
begin
  undefine w;
  w.active := false;
  return w;
end;

-- query the registers

function names(l: link_t; b: bank_t; s: slot_t): boolean;
begin
  return l.valid & l.bank = b & l.slot = s;
end;

function granting(g: grant_t; b: bank_t; s: slot_t): boolean;
begin
  return g.valid & g.bank = b & g.slot = s;
end;

function returned(x: slot_rec): boolean;
begin
  return x.issued & x.beat[0] & (x.write | x.beat[1]);
end;

function outstanding(x: slot_rec): boolean;
begin
  return x.phase = BUSY & !returned(x);
end;

function blocked(b: bank_t; s: slot_t): boolean;
begin
  if !r.slot[b][s].hold then
    return false;
  end;
  if RELEASE = 2 then
    return outstanding(r.slot[b][r.slot[b][s].hold_slot]);
  end;
  return true;
end;

function grant_match(p: link_t): boolean;
begin
  return r.grant_in.valid & names(p, r.grant_in.bank, r.grant_in.slot);
end;

function ready(b: bank_t; s: slot_t): boolean;
begin
  return r.slot[b][s].phase = BUSY &
         (r.slot[b][s].head | grant_match(r.slot[b][s].pred)) &
         returned(r.slot[b][s]) &
         !granting(r.grant_in, b, s);
end;

function eligible(b: bank_t): boolean;
begin
  return r.offer[b].valid & !r.line_busy & (!MASK | r.mask[b] = 0);
end;

-- Return 0 for no request, 1 for the allocation register, 2 for the bank
-- pipeline and 3 for slot state.
function place(b: bank_t; s: slot_t): 0..3;
begin
  if r.slot[b][s].phase = BUSY then
    return 3;
  end;
  if r.alloc[b].valid & r.alloc[b].slot = s then
    return 1;
  end;
  for k: depth_t do
    if r.stage[b][k].valid & r.stage[b][k].slot = s then
      return 2;
    end;
  end;
  return 0;
end;

function pipe(b: bank_t; s: slot_t): request_t;
begin
  if r.alloc[b].valid & r.alloc[b].slot = s then
    return r.alloc[b];
  end;
  for k: depth_t do
    if r.stage[b][k].valid & r.stage[b][k].slot = s then
      return r.stage[b][k];
    end;
  end;
  return no_request();
end;

-- A granted request counts as gone from the edge of its grant.
function live(b: bank_t; s: slot_t): boolean;
begin
  return place(b, s) != 0 & !granting(r.grant, b, s) & !granting(r.grant_in, b, s);
end;

function live_id(b: bank_t; s: slot_t): id_t;
var x: request_t;
begin
  if r.slot[b][s].phase = BUSY then
    return r.slot[b][s].id;
  end;
  x := pipe(b, s);
  return x.id;
end;

function live_head(b: bank_t; s: slot_t): boolean;
var x: request_t;
begin
  if r.slot[b][s].phase = BUSY then
    return r.slot[b][s].head;
  end;
  x := pipe(b, s);
  return x.head;
end;

function live_pred(b: bank_t; s: slot_t): link_t;
var x: request_t;
begin
  if r.slot[b][s].phase = BUSY then
    return r.slot[b][s].pred;
  end;
  x := pipe(b, s);
  return x.pred;
end;

function count_id(i: id_t): 0..BANKS*SLOTS;
var n: 0..BANKS*SLOTS;
begin
  n := 0;
  for b: bank_t do
    for s: slot_t do
      if live(b, s) then
        if live_id(b, s) = i then
          n := n + 1;
        end;
      end;
    end;
  end;
  return n;
end;

-- look up the line
function lookup(b: bank_t): link_t;
var found: link_t;
begin
  found := no_link();
  if !SAME_LINE then
    return found;
  end;

  -- Entries still in the pipeline are younger than any in slot state, so they
  -- are taken first.
  for k: depth_t do
    if k > 1 & !found.valid & r.stage[b][k].valid then
      found.valid := true;
      found.bank := b;
      found.slot := r.stage[b][k].slot;
    end;
  end;
  if found.valid then
    return found;
  end;

  -- Two slots a bank leave at most one candidate, so no age order is kept.
  for s: slot_t do
    if outstanding(r.slot[b][s]) then
      if found.valid then
        error "lookup found two candidates";
      end;
      found.valid := true;
      found.bank := b;
      found.slot := s;
    end;
  end;
  return found;
end;

-- run one clock cycle

procedure cycle(steer: boolean; i: id_t; rb: bank_t; rw: boolean;
                issue: boolean; ib: bank_t; is: slot_t;
                back: boolean; tb: bank_t; ts: slot_t; tk: beat_t;
                pb: bank_t);
var n: regs_t;
    d: grant_t;
    di: id_t;
    t: link_t;
    s: slot_t;
    x: request_t;
    wait: link_t;
    matches: 0..BANKS*SLOTS;
    contention: boolean;
begin
  n := r;

  -- pick the grant
  d := no_grant();
  if exists b: bank_t do eligible(b) endexists then
    d.valid := true;
    d.bank := pb;
    d.slot := r.offer[pb].slot;
    d.write := r.offer[pb].write;
    if granting(r.grant, d.bank, d.slot) | granting(r.grant_in, d.bank, d.slot) |
       r.slot[d.bank][d.slot].phase != BUSY then
      error "slot granted twice";
    end;
    if !r.slot[d.bank][d.slot].head | !returned(r.slot[d.bank][d.slot]) then
      error "grant of a slot that is not ready";
    end;
    di := r.slot[d.bank][d.slot].id;
    if r.rank[d.bank][d.slot] != 0 then
      error "response overtakes an older request of its ID";
    end;
  end;
  n.grant := d;
  n.grant_in := r.grant;
  for b: bank_t do
    if d.valid & d.bank = b then
      n.mask[b] := 2;
    elsif r.mask[b] > 0 then
      n.mask[b] := r.mask[b] - 1;
    end;
  end;
  n.line_busy := d.valid & !d.write;

  -- age the ghost order
  for b: bank_t do
    for s2: slot_t do
      if r.due[b][s2] > 0 then
        n.due[b][s2] := r.due[b][s2] - 1;
      end;
    end;
  end;
  if d.valid then
    for b: bank_t do
      for s2: slot_t do
        if live(b, s2) & !(b = d.bank & s2 = d.slot) then
          if live_id(b, s2) = di then
            if r.rank[b][s2] = 0 then
              error "two oldest requests of one ID";
            end;
            n.rank[b][s2] := r.rank[b][s2] - 1;
            if r.rank[b][s2] = 1 then
              n.due[b][s2] := 2;
            end;
          end;
        end;
      end;
    end;
    undefine n.rank[d.bank][d.slot];
    n.due[d.bank][d.slot] := 0;
  end;

  -- clear the granted tail
  if d.valid then
    if names(r.tail[di], d.bank, d.slot) then
      n.tail[di] := no_link();
    end;
  end;

  -- steer the request
  for b: bank_t do
    n.alloc[b] := no_request();
  end;
  if steer then
    s := r.fifo[rb][0];
    if r.slot[rb][s].phase != TOKEN then
      error "token for a slot that is not free";
    end;
    t := r.tail[i];
    x := no_request();
    x.valid := true;
    x.slot := s;
    x.id := i;
    x.write := rw;
    if t.valid & !(BYPASS & d.valid & names(t, d.bank, d.slot)) then
      x.pred := t;
      x.head := false;
    else
      x.pred := no_link();
      x.head := true;
    end;
    x.hold := false;
    n.alloc[rb] := x;

    n.tail[i].valid := true;
    n.tail[i].bank := rb;
    n.tail[i].slot := s;

    n.rank[rb][s] := count_id(i);
    n.due[rb][s] := 0;
    if d.valid then
      if di = i then
        n.rank[rb][s] := n.rank[rb][s] - 1;
      end;
      if names(x.pred, d.bank, d.slot) then
        n.due[rb][s] := 2;
      end;
    end;
  end;

  -- let the clear win
  if d.valid & !SET_WINS then
    if names(r.tail[di], d.bank, d.slot) then
      n.tail[di] := no_link();
    end;
  end;

  -- update the token FIFOs
  for b: bank_t do
    n.fifo[b] := r.fifo[b];
    n.fill[b] := r.fill[b];
    if steer & b = rb then
      for k: slot_t do
        if k + 1 < r.fill[b] then
          n.fifo[b][k] := r.fifo[b][k + 1];
        end;
      end;
      undefine n.fifo[b][r.fill[b] - 1];
      n.fill[b] := r.fill[b] - 1;
    end;
    if r.tok[b].valid then
      if n.fill[b] = SLOTS then
        error "token FIFO overflow";
      end;
      n.fifo[b][n.fill[b]] := r.tok[b].slot;
      n.fill[b] := n.fill[b] + 1;
    end;
  end;

  for b: bank_t do

    -- offer the lowest free slot as a token
    n.tok[b].valid := false;
    undefine n.tok[b].slot;
    for s2: slot_t do
      if !n.tok[b].valid & r.slot[b][s2].phase = FREE then
        n.tok[b].valid := true;
        n.tok[b].slot := s2;
        n.slot[b][s2].phase := TOKEN;
      end;
    end;

    -- advance the allocation pipeline
    matches := 0;
    for k: depth_t do
      if k = 1 then
        x := r.alloc[b];
      else
        x := r.stage[b][k - 1];
      end;
      if x.valid & k > 1 then
        if COMPARE & !x.head & grant_match(x.pred) then
          x.head := true;
          matches := matches + 1;
        end;
      end;
      if x.valid & k = 2 then
        wait := lookup(b);
        x.hold := wait.valid;
        if wait.valid then
          x.hold_slot := wait.slot;
        end;
      end;
      n.stage[b][k] := x;
    end;

    -- write slot state
    x := r.stage[b][STAGES];
    if x.valid then
      if COMPARE & !x.head & grant_match(x.pred) then
        x.head := true;
        matches := matches + 1;
      end;
      if STAGES = 1 then
        wait := lookup(b);
        x.hold := wait.valid;
        if wait.valid then
          x.hold_slot := wait.slot;
        end;
      end;
      if r.slot[b][x.slot].phase != TOKEN then
        error "allocation to a slot in use";
      end;
      n.slot[b][x.slot].phase := BUSY;
      n.slot[b][x.slot].id := x.id;
      n.slot[b][x.slot].write := x.write;
      n.slot[b][x.slot].pred := x.pred;
      n.slot[b][x.slot].head := x.head;
      n.slot[b][x.slot].hold := x.hold;
      if x.hold then
        n.slot[b][x.slot].hold_slot := x.hold_slot;
      else
        undefine n.slot[b][x.slot].hold_slot;
      end;
      n.slot[b][x.slot].issued := false;
      n.slot[b][x.slot].beat[0] := false;
      n.slot[b][x.slot].beat[1] := false;
    end;

    -- update slot state
    for s2: slot_t do
      if r.slot[b][s2].phase = BUSY then

        -- take head on the predecessor's grant
        if !r.slot[b][s2].head & grant_match(r.slot[b][s2].pred) then
          n.slot[b][s2].head := true;
          matches := matches + 1;
        end;

        -- release the line hold
        if r.slot[b][s2].hold then
          if RELEASE = 0 & !outstanding(r.slot[b][r.slot[b][s2].hold_slot]) then
            n.slot[b][s2].hold := false;
            undefine n.slot[b][s2].hold_slot;
          end;
        end;

        -- issue downstream
        if issue & b = ib & s2 = is then
          n.slot[b][s2].issued := true;
          n.slot[b][s2].hold := false;
          undefine n.slot[b][s2].hold_slot;
        end;

        -- take a return
        if back & b = tb & s2 = ts then
          n.slot[b][s2].beat[tk] := true;
          if RELEASE = 1 & !outstanding(n.slot[b][s2]) then
            for s3: slot_t do
              if r.slot[b][s3].phase = BUSY & r.slot[b][s3].hold then
                if r.slot[b][s3].hold_slot = s2 then
                  n.slot[b][s3].hold := false;
                  undefine n.slot[b][s3].hold_slot;
                end;
              end;
            end;
          end;
        end;

        -- start the response reads
        if granting(r.grant_in, b, s2) then
          n.slot[b][s2].phase := READ;
          n.slot[b][s2].left := r.slot[b][s2].write ? 0 : 1;
        end;
      end;

      -- free after the last read
      if r.slot[b][s2].phase = READ then
        if r.slot[b][s2].left > 0 then
          n.slot[b][s2].left := r.slot[b][s2].left - 1;
        else
          n.slot[b][s2] := empty_slot();
        end;
      end;
    end;

    if matches > 1 then
      error "grant names the predecessor of two slots";
    end;

    -- check the line release
    for s2: slot_t do
      if r.slot[b][s2].phase = BUSY & n.slot[b][s2].phase = BUSY then
        if blocked(b, s2) & n.slot[b][s2].hold then
          if !outstanding(r.slot[b][r.slot[b][s2].hold_slot]) then
            if RELEASE != 2 | outstanding(n.slot[b][n.slot[b][s2].hold_slot]) then
              error "same-line release lost";
            end;
          end;
        end;
      end;
    end;

    -- offer the lowest ready slot
    n.offer[b] := no_grant();
    for s2: slot_t do
      if !n.offer[b].valid & ready(b, s2) then
        n.offer[b].valid := true;
        n.offer[b].bank := b;
        n.offer[b].slot := s2;
        n.offer[b].write := r.slot[b][s2].write;
      end;
    end;
  end;

  -- watch the same-ID gap
  for j: id_t do
    if r.watch[j].active then
      contention := exists b: bank_t do exists s2: slot_t do
        !(b = r.watch[j].bank & s2 = r.watch[j].slot) &
        r.slot[b][s2].phase = BUSY & r.slot[b][s2].head & returned(r.slot[b][s2]) &
        !granting(r.grant, b, s2) & !granting(r.grant_in, b, s2)
      endexists endexists;
      if granting(d, r.watch[j].bank, r.watch[j].slot) then
        n.watch[j] := no_watch();
      elsif contention | d.valid then
        n.watch[j] := no_watch();
      elsif r.watch[j].timer = GAP - 1 then
        error "same-ID successor granted too late";
      else
        n.watch[j].timer := r.watch[j].timer + 1;
      end;
    end;
  end;
  if d.valid then
    for b: bank_t do
      for s2: slot_t do
        if live(b, s2) & r.slot[b][s2].phase = BUSY then
          if r.slot[b][s2].id = di & r.rank[b][s2] = 1 & returned(r.slot[b][s2]) then
            n.watch[di].active := true;
            n.watch[di].bank := b;
            n.watch[di].slot := s2;
            n.watch[di].timer := 0;
          end;
        end;
      end;
    end;
  end;

  r := n;
end;

-- reset every register

startstate
begin
  for i: id_t do
    r.tail[i] := no_link();
    r.watch[i] := no_watch();
  end;
  for b: bank_t do
    undefine r.fifo[b];
    r.fill[b] := 0;
    r.tok[b].valid := false;
    undefine r.tok[b].slot;
    r.alloc[b] := no_request();
    for k: depth_t do
      r.stage[b][k] := no_request();
    end;
    for s: slot_t do
      r.slot[b][s] := empty_slot();
      undefine r.rank[b][s];
      r.due[b][s] := 0;
    end;
    r.offer[b] := no_grant();
    r.mask[b] := 0;
  end;
  r.grant := no_grant();
  r.grant_in := no_grant();
  r.line_busy := false;
end;

-- check the inputs of one cycle
-- Each input is a number with 0 for none, which keeps the rule count down.

function request_ok(c: request_choice_t): boolean;
begin
  if c = 0 then
    return true;
  end;
  return r.fill[request_bank(c)] > 0 & (WRITES | !request_write(c));
end;

function issue_ok(c: slot_choice_t): boolean;
begin
  if c = 0 then
    return true;
  end;
  return r.slot[choice_bank(c)][choice_slot(c)].phase = BUSY &
         !r.slot[choice_bank(c)][choice_slot(c)].issued &
         !blocked(choice_bank(c), choice_slot(c));
end;

function return_ok(c: return_choice_t): boolean;
var b: bank_t;
    s: slot_t;
    k: beat_t;
begin
  if c = 0 then
    return true;
  end;
  b := return_bank(c);
  s := return_slot(c);
  k := return_beat(c);
  return r.slot[b][s].phase = BUSY & r.slot[b][s].issued & !r.slot[b][s].beat[k] &
         (k = 0 | !r.slot[b][s].write);
end;

function pick_ok(pb: bank_t): boolean;
begin
  if exists b: bank_t do eligible(b) endexists then
    return eligible(pb);
  end;
  return pb = 0;
end;

ruleset rq: request_choice_t; iq: slot_choice_t; tq: return_choice_t; pb: bank_t do
  rule "cycle"
    request_ok(rq) & issue_ok(iq) & return_ok(tq) & pick_ok(pb)
  ==>
  begin
    cycle(rq != 0, request_id(rq), request_bank(rq), request_write(rq),
          iq != 0, choice_bank(iq), choice_slot(iq),
          tq != 0, return_bank(tq), return_slot(tq), return_beat(tq),
          pb);
  end;
end;

-- checks

invariant "one owner per slot"
  forall b: bank_t do forall s: slot_t do
    (r.slot[b][s].phase = TOKEN) =
      ((r.tok[b].valid & r.tok[b].slot = s) |
       (exists k: slot_t do k < r.fill[b] & r.fifo[b][k] = s endexists) |
       (r.alloc[b].valid & r.alloc[b].slot = s) |
       (exists k: depth_t do r.stage[b][k].valid & r.stage[b][k].slot = s endexists))
  endforall endforall;

invariant "a slot is handed out once"
  forall b: bank_t do forall s: slot_t do
    ((r.tok[b].valid & r.tok[b].slot = s) ? 1 : 0) +
    ((r.alloc[b].valid & r.alloc[b].slot = s) ? 1 : 0) +
    ((exists k: depth_t do r.stage[b][k].valid & r.stage[b][k].slot = s endexists) ? 1 : 0) +
    ((exists k: slot_t do k < r.fill[b] & r.fifo[b][k] = s endexists) ? 1 : 0) <= 1
  endforall endforall;

invariant "only the oldest request of an ID is head"
  forall b: bank_t do forall s: slot_t do
    (live(b, s) & live_head(b, s)) -> r.rank[b][s] = 0
  endforall endforall;

invariant "no missed grant"
  forall b: bank_t do forall s: slot_t do
    (live(b, s) & !live_head(b, s) & r.rank[b][s] = 0) -> r.due[b][s] > 0
  endforall endforall;

invariant "tail names the youngest request of its ID"
  forall i: id_t do
    r.tail[i].valid ->
      (live(r.tail[i].bank, r.tail[i].slot) &
       live_id(r.tail[i].bank, r.tail[i].slot) = i &
       r.rank[r.tail[i].bank][r.tail[i].slot] + 1 = count_id(i))
  endforall;

invariant "no circular same-line hold"
  forall b: bank_t do forall s: slot_t do
    (r.slot[b][s].phase = BUSY & blocked(b, s)) ->
      !(r.slot[b][r.slot[b][s].hold_slot].phase = BUSY &
        blocked(b, r.slot[b][s].hold_slot) &
        r.slot[b][r.slot[b][s].hold_slot].hold_slot = s)
  endforall endforall;

invariant "one request of a line downstream"
  forall b: bank_t do forall s: slot_t do forall s2: slot_t do
    (SAME_LINE & s != s2 & outstanding(r.slot[b][s]) & outstanding(r.slot[b][s2])) ->
      !(r.slot[b][s].issued & r.slot[b][s2].issued)
  endforall endforall endforall;
