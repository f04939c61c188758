-- Raven-ROB ID chains and same-line hold

const
  BANKS: 2;
  SLOTS: 2;
  IDS: 2;
  LINES: 2;
  WRITES: true;

  -- same-line release, 0 for the design (a level, cleared for good),
  -- 1 for an event at the last return, 2 for a level that only gates the issue
  RELEASE: 0;

type
  bank_t: 0..BANKS-1;
  slot_t: scalarset(SLOTS);
  id_t: scalarset(IDS);
  line_t: 0..LINES-1;
  beat_t: 0..1;
  rank_t: 0..BANKS*SLOTS-1;
  order_t: 0..SLOTS-1;

  phase_t: enum { FREE, ALLOCATED, ISSUED, RETURNED };

  link_t: record
    valid: boolean;
    bank: bank_t;
    slot: slot_t;
  end;

  request_t: record
    valid: boolean;
    id: id_t;
    line: line_t;
    write: boolean;
    pred: link_t;
    head: boolean;
  end;

  slot_rec: record
    phase: phase_t;
    id: id_t;
    line: line_t;
    write: boolean;
    pred: link_t;
    head: boolean;
    hold: boolean;
    hold_slot: slot_t;
    beat: array [beat_t] of boolean;
  end;

  return_t: record
    pending: array [beat_t] of boolean;
    line: line_t;
  end;

var
  tail: array [id_t] of link_t;
  token: array [bank_t] of array [slot_t] of boolean;
  flight: array [bank_t] of array [slot_t] of request_t;
  slot: array [bank_t] of array [slot_t] of slot_rec;
  downstream: array [bank_t] of array [slot_t] of return_t;
  quiet: boolean;

  -- ghost rank within an ID and order within a bank
  rank: array [bank_t] of array [slot_t] of rank_t;
  order: array [bank_t] of array [slot_t] of order_t;

-- query the state

function bank_of(l: line_t): bank_t;
begin
  return l % BANKS;
end;

function live(b: bank_t; s: slot_t): boolean;
begin
  return flight[b][s].valid | slot[b][s].phase != FREE;
end;

function live_id(b: bank_t; s: slot_t): id_t;
begin
  if flight[b][s].valid then
    return flight[b][s].id;
  end;
  return slot[b][s].id;
end;

function outstanding(b: bank_t; s: slot_t): boolean;
begin
  return slot[b][s].phase = ALLOCATED | slot[b][s].phase = ISSUED;
end;

function blocked(b: bank_t; s: slot_t): boolean;
begin
  if !slot[b][s].hold then
    return false;
  end;
  if RELEASE = 2 then
    return outstanding(b, slot[b][s].hold_slot);
  end;
  return true;
end;

function names(l: link_t; b: bank_t; s: slot_t): boolean;
begin
  return l.valid & l.bank = b & l.slot = s;
end;

function count_id(i: id_t): 0..BANKS*SLOTS;
var n: 0..BANKS*SLOTS;
begin
  n := 0;
  for b: bank_t do
    for s: slot_t do
      if live(b, s) & live_id(b, s) = i then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function count_bank(b: bank_t): 0..SLOTS;
var n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if live(b, s) then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_slot(b: bank_t; s: slot_t);
begin
  slot[b][s].phase := FREE;
  undefine slot[b][s].id;
  undefine slot[b][s].line;
  undefine slot[b][s].write;
  slot[b][s].pred.valid := false;
  undefine slot[b][s].pred.bank;
  undefine slot[b][s].pred.slot;
  undefine slot[b][s].head;
  slot[b][s].hold := false;
  undefine slot[b][s].hold_slot;
  undefine slot[b][s].beat;
end;

procedure clear_flight(b: bank_t; s: slot_t);
begin
  undefine flight[b][s];
  flight[b][s].valid := false;
end;

procedure clear_return(b: bank_t; s: slot_t);
begin
  downstream[b][s].pending[0] := false;
  downstream[b][s].pending[1] := false;
  undefine downstream[b][s].line;
end;

-- apply the level release
procedure settle();
begin
  if RELEASE = 0 then
    for b: bank_t do
      for s: slot_t do
        if slot[b][s].hold then
          if !outstanding(b, slot[b][s].hold_slot) then
            slot[b][s].hold := false;
            undefine slot[b][s].hold_slot;
          end;
        end;
      end;
    end;
  end;
end;

-- find the youngest outstanding slot of a line
function lookup(b: bank_t; l: line_t): link_t;
var found: link_t;
begin
  found.valid := false;
  undefine found.bank;
  undefine found.slot;
  for s: slot_t do
    if outstanding(b, s) then
      if slot[b][s].line = l then
        if !found.valid then
          found.valid := true;
          found.bank := b;
          found.slot := s;
        elsif order[b][s] > order[b][found.slot] then
          found.slot := s;
        end;
      end;
    end;
  end;
  return found;
end;

-- find the oldest allocation on its way
function oldest_flight(b: bank_t): slot_t;
var found: slot_t;
    seen: boolean;
begin
  seen := false;
  undefine found;
  for s: slot_t do
    if flight[b][s].valid then
      if !seen then
        seen := true;
        found := s;
      elsif order[b][s] < order[b][found] then
        found := s;
      end;
    end;
  end;
  return found;
end;

function in_flight(b: bank_t): boolean;
begin
  return exists s: slot_t do flight[b][s].valid endexists;
end;

procedure install(b: bank_t; s: slot_t; wait: link_t);
begin
  if slot[b][s].phase != FREE then
    error "allocation to a slot in use";
  end;
  slot[b][s].phase := ALLOCATED;
  slot[b][s].id := flight[b][s].id;
  slot[b][s].line := flight[b][s].line;
  slot[b][s].write := flight[b][s].write;
  slot[b][s].pred := flight[b][s].pred;
  slot[b][s].head := flight[b][s].head;
  slot[b][s].hold := wait.valid;
  if wait.valid then
    slot[b][s].hold_slot := wait.slot;
  end;
  slot[b][s].beat[0] := false;
  slot[b][s].beat[1] := false;
  clear_flight(b, s);
end;

-- take a return
procedure deliver(b: bank_t; s: slot_t; k: beat_t);
begin
  if slot[b][s].phase != ISSUED then
    error "return to a slot that is not waiting for one";
  end;
  if slot[b][s].beat[k] then
    error "beat returned twice";
  end;
  if downstream[b][s].line != slot[b][s].line then
    error "return carries another line";
  end;

  slot[b][s].beat[k] := true;
  downstream[b][s].pending[k] := false;

  if slot[b][s].write | (slot[b][s].beat[0] & slot[b][s].beat[1]) then
    slot[b][s].phase := RETURNED;
    clear_return(b, s);

    -- The event release reaches only the slots already waiting.
    if RELEASE = 1 then
      for other: slot_t do
        if slot[b][other].hold then
          if slot[b][other].hold_slot = s then
            slot[b][other].hold := false;
            undefine slot[b][other].hold_slot;
          end;
        end;
      end;
    end;
  end;
end;

-- steer a request
procedure steer(i: id_t; l: line_t; s: slot_t; w: boolean; t: link_t; bypass: link_t);
var b: bank_t;
begin
  b := bank_of(l);
  if flight[b][s].valid then
    error "two allocations for one slot";
  end;
  token[b][s] := false;

  rank[b][s] := count_id(i);
  order[b][s] := count_bank(b);

  flight[b][s].valid := true;
  flight[b][s].id := i;
  flight[b][s].line := l;
  flight[b][s].write := w;
  if t.valid & !(bypass.valid & t.bank = bypass.bank & t.slot = bypass.slot) then
    flight[b][s].pred := t;
    flight[b][s].head := false;
  else
    flight[b][s].pred.valid := false;
    undefine flight[b][s].pred.bank;
    undefine flight[b][s].pred.slot;
    flight[b][s].head := true;
  end;

  tail[i].valid := true;
  tail[i].bank := b;
  tail[i].slot := s;
end;

-- grant, broadcast and respond
procedure grant(b: bank_t; s: slot_t);
var i: id_t;
    matches: 0..BANKS*SLOTS;
    o: order_t;
begin
  if slot[b][s].phase != RETURNED | !slot[b][s].head then
    error "grant of a slot that is not ready";
  end;
  i := slot[b][s].id;
  if rank[b][s] != 0 then
    error "response overtakes an older request of its ID";
  end;

  -- clear the tail if it still names this slot
  if names(tail[i], b, s) then
    tail[i].valid := false;
    undefine tail[i].bank;
    undefine tail[i].slot;
  end;

  -- make the successor head, installed or in flight
  matches := 0;
  for b2: bank_t do
    for s2: slot_t do
      if flight[b2][s2].valid then
        if names(flight[b2][s2].pred, b, s) & !flight[b2][s2].head then
          if flight[b2][s2].id != i then
            error "grant links two IDs";
          end;
          flight[b2][s2].head := true;
          matches := matches + 1;
        end;
      elsif slot[b2][s2].phase != FREE then
        if names(slot[b2][s2].pred, b, s) & !slot[b2][s2].head then
          if slot[b2][s2].id != i then
            error "grant links two IDs";
          end;
          slot[b2][s2].head := true;
          matches := matches + 1;
        end;
      end;
    end;
  end;
  if matches > 1 then
    error "grant names the predecessor of two slots";
  end;

  -- update ghost order
  o := order[b][s];
  for b2: bank_t do
    for s2: slot_t do
      if live(b2, s2) & !(b2 = b & s2 = s) then
        if live_id(b2, s2) = i then
          rank[b2][s2] := rank[b2][s2] - 1;
        end;
        if b2 = b & order[b2][s2] > o then
          order[b2][s2] := order[b2][s2] - 1;
        end;
      end;
    end;
  end;
  undefine rank[b][s];
  undefine order[b][s];

  -- free the slot and hand its token back
  clear_slot(b, s);
  token[b][s] := true;
end;

function no_link(): link_t;
var l: link_t;
begin
  l.valid := false;
  undefine l.bank;
  undefine l.slot;
  return l;
end;

function link(b: bank_t; s: slot_t): link_t;
var l: link_t;
begin
  l.valid := true;
  l.bank := b;
  l.slot := s;
  return l;
end;

function request_head(b: bank_t; s: slot_t): boolean;
begin
  if flight[b][s].valid then
    return flight[b][s].head;
  end;
  return slot[b][s].head;
end;

-- check the predecessor link
function linked(b: bank_t; s: slot_t): boolean;
var p: link_t;
begin
  if flight[b][s].valid then
    p := flight[b][s].pred;
  else
    p := slot[b][s].pred;
  end;
  if !p.valid then
    return false;
  end;
  if !live(p.bank, p.slot) then
    return false;
  end;
  return live_id(p.bank, p.slot) = live_id(b, s) & rank[p.bank][p.slot] + 1 = rank[b][s];
end;

-- reset

startstate
begin
  for i: id_t do
    tail[i] := no_link();
  end;
  for b: bank_t do
    for s: slot_t do
      token[b][s] := true;
      clear_flight(b, s);
      clear_slot(b, s);
      clear_return(b, s);
      undefine rank[b][s];
      undefine order[b][s];
    end;
  end;
  quiet := false;
end;

-- steer requests

ruleset i: id_t; l: line_t; s: slot_t; w: boolean do
  rule "steer"
    !quiet & token[bank_of(l)][s] & (WRITES | !w)
  ==>
  begin
    steer(i, l, s, w, tail[i], no_link());
    settle();
  end;
end;

-- install at the bank

ruleset b: bank_t do
  rule "install"
    in_flight(b)
  ==>
  var s: slot_t;
  begin
    s := oldest_flight(b);
    install(b, s, lookup(b, flight[b][s].line));
    settle();
  end;
end;

-- An allocation and a return can meet in one cycle, so the lookup still sees
-- the returning slot outstanding.
ruleset b: bank_t; r: slot_t; k: beat_t do
  rule "install meets return"
    in_flight(b) & downstream[b][r].pending[k]
  ==>
  var s: slot_t;
      wait: link_t;
  begin
    s := oldest_flight(b);
    wait := lookup(b, flight[b][s].line);
    deliver(b, r, k);
    install(b, s, wait);
    settle();
  end;
end;

-- issue and return

ruleset b: bank_t; s: slot_t do
  rule "issue"
    slot[b][s].phase = ALLOCATED & !blocked(b, s)
  ==>
  begin
    if downstream[b][s].pending[0] | downstream[b][s].pending[1] then
      error "two requests in flight with one tag";
    end;
    slot[b][s].phase := ISSUED;
    slot[b][s].hold := false;
    undefine slot[b][s].hold_slot;
    downstream[b][s].pending[0] := true;
    downstream[b][s].pending[1] := !slot[b][s].write;
    downstream[b][s].line := slot[b][s].line;
    settle();
  end;
end;

ruleset b: bank_t; s: slot_t; k: beat_t do
  rule "return"
    downstream[b][s].pending[k]
  ==>
  begin
    deliver(b, s, k);
    settle();
  end;
end;

-- retire

ruleset b: bank_t; s: slot_t do
  rule "grant"
    slot[b][s].phase = RETURNED & slot[b][s].head
  ==>
  begin
    grant(b, s);
    settle();
  end;
end;

-- A grant and a request can meet in one cycle. The request's tail read
-- bypasses the grant, and its tail write wins over the clear.
ruleset b: bank_t; s: slot_t; i: id_t; l: line_t; t: slot_t; w: boolean do
  rule "grant meets steer"
    slot[b][s].phase = RETURNED & slot[b][s].head &
    !quiet & token[bank_of(l)][t] & (WRITES | !w)
  ==>
  var read: link_t;
  begin
    read := tail[i];
    grant(b, s);
    steer(i, l, t, w, read, link(b, s));
    settle();
  end;
end;

-- stop and resume requests
-- Stopping requests lets the deadlock check see a request that can never drain.

rule "stop requests"
  !quiet
==>
begin
  quiet := true;
end;

rule "resume requests"
  quiet & forall b: bank_t do forall s: slot_t do !live(b, s) endforall endforall
==>
begin
  quiet := false;
end;

-- checks

invariant "one owner per slot"
  forall b: bank_t do forall s: slot_t do
    (token[b][s] -> !live(b, s)) &
    !(flight[b][s].valid & slot[b][s].phase != FREE)
  endforall endforall;

invariant "one head per ID, and it is the oldest"
  forall b: bank_t do forall s: slot_t do
    (flight[b][s].valid -> (flight[b][s].head -> rank[b][s] = 0)) &
    (slot[b][s].phase != FREE -> (slot[b][s].head -> rank[b][s] = 0))
  endforall endforall;

invariant "every waiting request links to the request just older"
  forall b: bank_t do forall s: slot_t do
    (live(b, s) & !request_head(b, s)) -> linked(b, s)
  endforall endforall;

invariant "tail names the youngest request of its ID"
  forall i: id_t do
    tail[i].valid ->
      (live(tail[i].bank, tail[i].slot) &
       live_id(tail[i].bank, tail[i].slot) = i &
       rank[tail[i].bank][tail[i].slot] + 1 = count_id(i))
  endforall;

invariant "a held request waits on an older outstanding request to its line"
  forall b: bank_t do forall s: slot_t do
    (slot[b][s].phase != FREE & blocked(b, s)) ->
      (outstanding(b, slot[b][s].hold_slot) &
       slot[b][slot[b][s].hold_slot].line = slot[b][s].line &
       order[b][slot[b][s].hold_slot] < order[b][s])
  endforall endforall;

invariant "one line, one request downstream"
  forall b: bank_t do forall s: slot_t do forall s2: slot_t do
    (s != s2 & slot[b][s].phase = ISSUED & slot[b][s2].phase = ISSUED) ->
      slot[b][s].line != slot[b][s2].line
  endforall endforall endforall;
