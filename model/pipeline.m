-- Session pipeline of the tracker, one rule per core_clk edge

-- Sizes
-- Two straddle slots need three sessions before a cut can evict.
const
  SESSIONS: 3;
  SLOTS: 2;
  MAX_BEATS: 3;
  FLIGHT: 3;
  MAX_NEED: 2;
  AHB_BOUND: 4;
  AHB_SPACING: 4;

type
  session: scalarset(SESSIONS);
  slot: 0..SLOTS-1;
  beats: 1..MAX_BEATS;
  need_count: 1..MAX_NEED;
  age_count: 0..3+MAX_BEATS;
  flight_index: 0..FLIGHT-1;

  -- A stored copy is fresh while no later write to its entry has landed.
  copy: enum { fresh, stale };

  outcome_kind: enum { no_header, completing, continuing, lost_header, done };

  segment: record
    valid: boolean;
    owner: session;
    length: beats;
    age: age_count;
    cuts: boolean;
    cut_need: need_count;

    -- state as read at A2 and forwarded up to A3
    session_copy: copy;
    open: boolean;
    cleared: boolean;
    range_copy: copy;
    has_slot: boolean;
    slot_seen: slot;
    need: need_count;
    reads_store: boolean;
    fields_copy: copy;

    evict_notice: boolean;
    cancelled: boolean;
    outcome: outcome_kind;
    complete_age: age_count;
  end;

  hold_register: record
    valid: boolean;
    owner: session;
    index: slot;
    value: copy;
  end;

  directory_entry: record
    valid: boolean;
    owner: session;
    need: need_count;
  end;

  -- result of the write-back on this edge, forwarded to younger segments
  landed: record
    valid: boolean;
    owner: session;
    open: boolean;
    has_slot: boolean;
    index: slot;
    need: need_count;
    software: boolean;
  end;

var
  flight: array [flight_index] of segment;
  start_wait: 0..MAX_BEATS;

  -- Session macro, two ports, written directly on port B
  session_open: array [session] of boolean;
  ranges_cleared: array [session] of boolean;

  -- Range macro, one port, with its holding register
  range_store: array [session] of copy;
  range_hold: hold_register;

  -- Straddle directory in flops and the slot store with its holding register
  directory: array [slot] of directory_entry;
  oldest: slot;
  slot_store: array [slot] of copy;
  slot_hold: hold_register;

  -- Session write from the AHB side
  ahb_pending: boolean;
  ahb_owner: session;
  ahb_wait: 0..AHB_BOUND;
  ahb_idle: 0..AHB_SPACING;

  -- Headers cut and not yet reported, and headers whose slot was taken
  header_pending: array [session] of boolean;
  header_evicted: array [session] of boolean;

procedure clear_segment(i: flight_index);
begin
  undefine flight[i];
  flight[i].valid := false;
end;

procedure clear_hold(var hold: hold_register);
begin
  undefine hold;
  hold.valid := false;
end;

-- Single-port macro write
-- A write takes the port unless a lookup read or the holding register has
-- it, and then waits in the holding register.
procedure range_write(owner: session; port_busy: boolean);
begin
  range_store[owner] := stale;
  if range_hold.valid & range_hold.owner = owner then
    range_hold.value := stale;
  end;
  if port_busy then
    assert !range_hold.valid "range holding register overrun";
    range_hold.valid := true;
    range_hold.owner := owner;
    range_hold.value := fresh;
  else
    range_store[owner] := fresh;
  end;
end;

procedure slot_write(index: slot; port_busy: boolean);
begin
  slot_store[index] := stale;
  if slot_hold.valid & slot_hold.index = index then
    slot_hold.value := stale;
  end;
  if port_busy then
    assert !slot_hold.valid "slot holding register overrun";
    slot_hold.valid := true;
    slot_hold.index := index;
    slot_hold.value := fresh;
  else
    slot_store[index] := fresh;
  end;
end;

procedure report_lost(owner: session);
begin
  assert header_pending[owner] "lost header that was never cut";
  assert header_evicted[owner] "header lost while its slot was still held";
  header_pending[owner] := false;
  header_evicted[owner] := false;
end;

procedure report_found(i: flight_index);
var s: session;
var x: slot;
begin
  s := flight[i].owner;
  x := flight[i].slot_seen;
  assert header_pending[s] "header reported twice";
  assert !header_evicted[s] "evicted header completed";
  assert directory[x].valid & directory[x].owner = s "header completed from a slot it no longer owns";
  assert flight[i].fields_copy = fresh "header completed from stale fields";
  header_pending[s] := false;
end;

-- Forwarding of a write-back landing at A2 or A3 of a younger segment of the
-- same session: the tracker hands over the state it just wrote.
procedure take_forward(i: flight_index; result: landed);
begin
  flight[i].session_copy := fresh;
  flight[i].range_copy := fresh;
  flight[i].open := result.open;
  flight[i].cleared := result.software;
  flight[i].has_slot := result.has_slot;
  flight[i].evict_notice := false;
  if result.has_slot then
    flight[i].slot_seen := result.index;
    flight[i].need := result.need;
    flight[i].fields_copy := fresh;
  else
    undefine flight[i].slot_seen;
    undefine flight[i].need;
    undefine flight[i].fields_copy;
  end;
end;

-- One core_clk edge
procedure clock_edge();
var before: array [slot] of directory_entry;
var result: landed;
var reading: boolean;
var evicting: boolean;
var victim: session;
var victim_slot: slot;
var x: slot;
var free_found: boolean;
var s: session;
var range_busy: boolean;
var slot_busy: boolean;
var range_drain: boolean;
var slot_drain: boolean;
var ahb_lands: boolean;
begin
  before := directory;
  undefine result;
  result.valid := false;
  evicting := false;
  undefine victim;
  undefine victim_slot;

  -- Ages
  for i: flight_index do
    if flight[i].valid then
      flight[i].age := flight[i].age + 1;
    end;
  end;
  if start_wait > 0 then
    start_wait := start_wait - 1;
  end;

  -- Port use on this edge
  -- Lookup reads take the single-port macros first, then the holding
  -- registers drain.
  reading := false;
  for i: flight_index do
    if flight[i].valid & flight[i].age = 2 then
      reading := true;
    end;
  end;
  range_drain := range_hold.valid & !reading;
  slot_drain := slot_hold.valid & !reading;
  if range_drain then
    range_store[range_hold.owner] := range_hold.value;
    clear_hold(range_hold);
  end;
  if slot_drain then
    slot_store[slot_hold.index] := slot_hold.value;
    clear_hold(slot_hold);
  end;
  range_busy := reading | range_drain;
  slot_busy := reading | slot_drain;

  -- Write-back at A(3+n)
  for i: flight_index do
    if flight[i].valid & flight[i].age = 3 + flight[i].length then
      assert i = 0 "write-backs out of order";
      s := flight[i].owner;
      if !flight[i].cancelled then
        assert flight[i].session_copy = fresh "write-back from a stale session entry";
        assert flight[i].cleared | flight[i].range_copy = fresh "write-back from stale ranges";

        if flight[i].outcome = continuing & flight[i].evict_notice then
          report_lost(s);
          flight[i].outcome := done;
        end;

        result.valid := true;
        result.owner := s;
        result.software := false;
        result.has_slot := false;
        result.open := false;

        -- Header closed: free the slot only while it still names us
        if flight[i].has_slot & flight[i].outcome != continuing then
          x := flight[i].slot_seen;
          if directory[x].valid & directory[x].owner = s then
            undefine directory[x];
            directory[x].valid := false;
          end;
        end;

        if flight[i].outcome = continuing then
          x := flight[i].slot_seen;
          directory[x].need := flight[i].need - flight[i].length;
          slot_write(x, slot_busy);
          result.open := true;
          result.has_slot := true;
          result.index := x;
          result.need := directory[x].need;
        elsif flight[i].cuts then
          -- Allocation
          assert !header_pending[s] "header never reported";
          free_found := false;
          for y: slot do
            if !free_found & !directory[y].valid then
              x := y;
              free_found := true;
            end;
          end;
          if !free_found then
            x := oldest;
            evicting := true;
            victim := directory[x].owner;
            victim_slot := x;
            header_evicted[victim] := true;
          end;
          for y: slot do
            if y != x & directory[y].valid then
              oldest := y;
            end;
          end;
          directory[x].valid := true;
          directory[x].owner := s;
          directory[x].need := flight[i].cut_need;
          slot_write(x, slot_busy);
          header_pending[s] := true;
          header_evicted[s] := false;
          result.open := true;
          result.has_slot := true;
          result.index := x;
          result.need := flight[i].cut_need;
        end;

        session_open[s] := result.open;
        ranges_cleared[s] := false;
        range_write(s, range_busy);
        range_busy := true;
      end;
      clear_segment(i);
    end;
  end;

  -- AHB session write on a free port-B edge
  -- It clears the ranges through a bit of the session entry and leaves the
  -- range macro alone. A write of the macro as well can meet two write-backs
  -- and a lookup read and overrun the holding register.
  ahb_lands := ahb_pending & !result.valid;
  if ahb_lands then
    s := ahb_owner;
    session_open[s] := false;
    ranges_cleared[s] := true;
    range_store[s] := stale;
    if range_hold.valid & range_hold.owner = s then
      range_hold.value := stale;
    end;
    for y: slot do
      if directory[y].valid & directory[y].owner = s then
        undefine directory[y];
        directory[y].valid := false;
      end;
    end;
    header_pending[s] := false;
    header_evicted[s] := false;
    result.valid := true;
    result.owner := s;
    result.software := true;
    result.open := false;
    result.has_slot := false;
    ahb_pending := false;
    undefine ahb_owner;
    ahb_wait := 0;
    ahb_idle := 0;
  elsif ahb_pending then
    ahb_wait := ahb_wait + 1;
  elsif ahb_idle < AHB_SPACING then
    ahb_idle := ahb_idle + 1;
  end;

  -- Session read at A2
  for i: flight_index do
    if flight[i].valid & flight[i].age = 2 then
      s := flight[i].owner;
      -- Port B writing the word that port A reads gives undefined data.
      if result.valid & result.owner = s then
        flight[i].session_copy := stale;
      else
        flight[i].session_copy := fresh;
      end;
      flight[i].open := session_open[s];
      flight[i].cleared := ranges_cleared[s];
      if range_hold.valid & range_hold.owner = s then
        flight[i].range_copy := range_hold.value;
      else
        flight[i].range_copy := range_store[s];
      end;

      flight[i].has_slot := false;
      for y: slot do
        if before[y].valid & before[y].owner = s then
          flight[i].has_slot := true;
          flight[i].slot_seen := y;
          flight[i].need := before[y].need;
        end;
      end;
      flight[i].reads_store := flight[i].has_slot & flight[i].need <= flight[i].length;
      if flight[i].reads_store then
        x := flight[i].slot_seen;
        if slot_hold.valid & slot_hold.index = x then
          flight[i].fields_copy := slot_hold.value;
        else
          flight[i].fields_copy := slot_store[x];
        end;
      end;
    end;
  end;

  -- Forwarding of this edge's write to segments at A2 and A3, and the
  -- cancel of older segments of the written session
  if result.valid then
    for i: flight_index do
      if flight[i].valid & flight[i].owner = result.owner & flight[i].age >= 2 then
        if flight[i].age <= 3 then
          take_forward(i, result);
        elsif result.software then
          flight[i].cancelled := true;
        else
          flight[i].session_copy := stale;
          flight[i].range_copy := stale;
        end;
      end;
    end;
  end;

  -- Eviction notice by slot
  if evicting then
    for i: flight_index do
      if flight[i].valid & flight[i].owner = victim & flight[i].age >= 2 then
        if flight[i].has_slot & flight[i].slot_seen = victim_slot then
          flight[i].evict_notice := true;
        end;
      end;
    end;
  end;

  -- Tracker decision at A3
  for i: flight_index do
    if flight[i].valid & flight[i].age = 3 then
      assert flight[i].session_copy = fresh "session read missed a write";
      assert flight[i].cleared | flight[i].range_copy = fresh "range read missed a write";
      s := flight[i].owner;
      if !flight[i].open then
        flight[i].outcome := no_header;
      elsif !flight[i].has_slot | flight[i].evict_notice then
        if !flight[i].cancelled then
          report_lost(s);
        end;
        flight[i].outcome := lost_header;
      elsif flight[i].need <= flight[i].length then
        flight[i].outcome := completing;
        flight[i].complete_age := 2 + flight[i].need;
      else
        flight[i].outcome := continuing;
      end;
    end;
  end;

  -- Header completes in beat need-1
  for i: flight_index do
    if flight[i].valid & flight[i].age >= 3 & flight[i].outcome = completing then
      if flight[i].age = flight[i].complete_age then
        if flight[i].evict_notice then
          if !flight[i].cancelled then
            report_lost(flight[i].owner);
          end;
          flight[i].outcome := lost_header;
        else
          if !flight[i].cancelled then
            report_found(i);
          end;
          flight[i].outcome := done;
        end;
      end;
    end;
  end;

  if !(directory[0].valid & directory[1].valid) then
    undefine oldest;
  end;

  -- Keep the segments in age order, oldest first
  for i: flight_index do
    if i < FLIGHT - 1 then
      if !flight[i].valid & flight[i + 1].valid then
        flight[i] := flight[i + 1];
        clear_segment(i + 1);
      end;
    end;
  end;

  assert ahb_wait < AHB_BOUND "session write starved";
end;

-- First beat at A0
procedure accept(who: session; length: beats; cuts: boolean; cut_need: need_count);
var placed: boolean;
begin
  placed := false;
  for i: flight_index do
    if !placed & !flight[i].valid then
      clear_segment(i);
      flight[i].valid := true;
      flight[i].owner := who;
      flight[i].length := length;
      flight[i].age := 0;
      flight[i].cuts := cuts;
      flight[i].cut_need := cut_need;
      flight[i].evict_notice := false;
      flight[i].cancelled := false;
      placed := true;
    end;
  end;
  assert placed "more segments in flight than the model holds";

  -- A one-beat segment drops seg_ready for one cycle.
  if length > 2 then
    start_wait := length - 1;
  else
    start_wait := 1;
  end;
end;

startstate
begin
  for i: flight_index do
    clear_segment(i);
  end;
  start_wait := 0;
  for s: session do
    session_open[s] := false;
    ranges_cleared[s] := false;
    range_store[s] := fresh;
    header_pending[s] := false;
    header_evicted[s] := false;
  end;
  clear_hold(range_hold);
  for y: slot do
    undefine directory[y];
    directory[y].valid := false;
    slot_store[y] := fresh;
  end;
  undefine oldest;
  clear_hold(slot_hold);
  ahb_pending := false;
  undefine ahb_owner;
  ahb_wait := 0;
  ahb_idle := AHB_SPACING;
end;

ruleset who: session; length: beats; cuts: boolean; cut_need: need_count do
  rule "segment starts"
    start_wait = 0 & (cuts | cut_need = 1)
  ==>
  begin
    clock_edge();
    accept(who, length, cuts, cut_need);
  end;
end;

rule "no segment starts"
  true
==>
begin
  clock_edge();
end;

-- The request arrives from the fabric crossing between two edges. The four
-- words of an entry cross one by one, so two session writes are at least
-- AHB_SPACING cycles apart.
ruleset who: session do
  rule "session write request"
    !ahb_pending & ahb_idle = AHB_SPACING
  ==>
  begin
    ahb_pending := true;
    ahb_owner := who;
    ahb_wait := 0;
  end;
end;

-- Checks

invariant "one slot per session"
  forall x: slot do forall y: slot do
    (x != y & directory[x].valid & directory[y].valid) -> directory[x].owner != directory[y].owner
  end end;

invariant "an owned slot holds a live header"
  forall x: slot do
    directory[x].valid -> !header_evicted[directory[x].owner]
  end;

invariant "an open entry has a header to report"
  forall s: session do
    header_pending[s] -> session_open[s]
  end;
