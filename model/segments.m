-- PDU boundary tracker of one session against in-order, out-of-order,
-- duplicate and retransmitted segments

-- Sizes
-- One unit stands for a run of bytes. A header is two units so a segment end
-- can cut it, and a marker is one unit.
const
  STREAM: 10;
  PERIOD: 4;
  HEADER: 2;
  MAX_DATA: 2;
  MAX_SEGMENT: 3;
  RANGES: 2;
  PDUS: 6;
  FAR: 40;

type
  position: 0..STREAM;
  far_position: 0..FAR;
  pdu_index: 0..PDUS-1;
  range_index: 0..RANGES-1;

  range_entry: record
    valid: boolean;
    first: 0..STREAM-1;
    stop: 1..STREAM;
  end;

var
  -- Stream as sent
  data_length: array [pdu_index] of 0..MAX_DATA;
  header_at: array [pdu_index] of far_position;
  reported: array [pdu_index] of boolean;
  blind: array [pdu_index] of boolean;

  -- Session state
  expected: position;
  in_sync: boolean;
  lattice: boolean;
  remaining: 0..HEADER+MAX_DATA;
  open: boolean;
  open_pdu: pdu_index;
  header_units: 1..HEADER-1;
  evicted: boolean;
  ranges: array [range_index] of range_entry;

-- Stream functions

function is_marker(p: far_position): boolean;
begin
  return p % PERIOD = PERIOD - 1;
end;

function markers_in(first: far_position; stop: far_position): 0..FAR;
var count: 0..FAR;
begin
  count := 0;
  for p: far_position do
    if p >= first & p < stop & is_marker(p) then
      count := count + 1;
    end;
  end;
  return count;
end;

function iscsi_in(first: far_position; stop: far_position): 0..FAR;
begin
  return (stop - first) - markers_in(first, stop);
end;

-- Position of the iSCSI unit that lies count iSCSI units after p
function advance(p: far_position; count: 0..FAR): far_position;
var q: far_position;
var left: 0..FAR;
begin
  q := p;
  left := count;
  if is_marker(q) then q := q + 1; end;
  while left > 0 do
    q := q + 1;
    if is_marker(q) then q := q + 1; end;
    left := left - 1;
  end;
  return q;
end;

function next_header(p: far_position): pdu_index;
begin
  for i: pdu_index do
    if header_at[i] >= p then return i; end;
  end;
  error "stream too short for the model";
  return 0;
end;

function header_stop(i: pdu_index): far_position;
begin
  return advance(header_at[i], HEADER - 1) + 1;
end;

-- Verdicts

procedure found(i: pdu_index);
begin
  assert !reported[i] "header reported twice";
  reported[i] := true;
end;

-- A lost-header verdict stands for the header that the tracker knew of: the
-- open one, or else the one that remaining points to.
procedure lost();
var i: pdu_index;
begin
  if open then
    i := open_pdu;
  else
    i := next_header(expected);
    assert header_at[i] = advance(expected, remaining) "remaining disagrees with the stream";
  end;
  assert !reported[i] "header reported twice";
  reported[i] := true;
end;

procedure leave_sync();
begin
  in_sync := false;
  open := false;
  evicted := false;
  undefine remaining;
  undefine open_pdu;
  undefine header_units;
end;

procedure pass_blind(first: far_position; stop: far_position);
begin
  for i: pdu_index do
    if header_at[i] >= first & header_at[i] < stop & !reported[i] then
      blind[i] := true;
    end;
  end;
end;

-- In-order unit

procedure take_unit(p: position);
var i: pdu_index;
begin
  if is_marker(p) then
    if !in_sync & lattice then
      in_sync := true;
      i := next_header(p + 1);
      remaining := iscsi_in(p + 1, header_at[i]);
    end;
    return;
  end;

  if !in_sync then
    pass_blind(p, p + 1);
  elsif open then
    if header_units = HEADER - 1 then
      found(open_pdu);
      remaining := data_length[open_pdu];
      open := false;
      undefine open_pdu;
      undefine header_units;
    else
      header_units := header_units + 1;
    end;
  elsif remaining = 0 then
    i := next_header(p);
    assert header_at[i] = p "header found at a wrong offset";
    open := true;
    open_pdu := i;
    header_units := 1;
    evicted := false;
  else
    remaining := remaining - 1;
  end;
end;

-- Range consumption
-- The stretch from expected to stop was passed out of order and is skipped.
-- A segment long enough for the marker count counts any number of markers;
-- a shorter one loses the lattice over two or more.
procedure jump(stop: position; counted: boolean);
var markers: 0..FAR;
var units: 0..FAR;
begin
  markers := markers_in(expected, stop);
  units := iscsi_in(expected, stop);

  if in_sync then
    if markers >= 2 & !counted then
      lost();
      leave_sync();
    elsif open then
      lost();
      leave_sync();
    elsif remaining < units then
      lost();
      leave_sync();
    else
      remaining := remaining - units;
    end;
  end;
  if markers >= 2 & !counted then
    lattice := false;
  end;

  if !in_sync then
    pass_blind(expected, stop);
  end;
  expected := stop;
end;

procedure consume_ranges(counted: boolean);
var pick: range_index;
var any: boolean;
begin
  any := true;
  while any do
    any := false;
    for r: range_index do
      if ranges[r].valid then
        if ranges[r].first <= expected then
          if !any | ranges[r].first < ranges[pick].first then
            pick := r;
            any := true;
          end;
        end;
      end;
    end;
    if any then
      if ranges[pick].stop > expected then
        jump(ranges[pick].stop, counted);
      end;
      ranges[pick].valid := false;
      undefine ranges[pick].first;
      undefine ranges[pick].stop;
    end;
  end;
end;

-- Out-of-order record

function gap(r: range_index; low: position; high: position): position;
begin
  if low >= ranges[r].stop then
    return low - ranges[r].stop;
  else
    return ranges[r].first - high;
  end;
end;

procedure record_range(first: position; stop: position);
var low: position;
var high: position;
var changed: boolean;
var free_entry: boolean;
var pick: range_index;
begin
  low := first;
  high := stop;
  changed := true;
  while changed do
    changed := false;
    for r: range_index do
      if ranges[r].valid then
        if ranges[r].first <= high & low <= ranges[r].stop then
          if ranges[r].first < low then low := ranges[r].first; end;
          if ranges[r].stop > high then high := ranges[r].stop; end;
          ranges[r].valid := false;
          undefine ranges[r].first;
          undefine ranges[r].stop;
          changed := true;
        end;
      end;
    end;
  end;

  free_entry := false;
  for r: range_index do
    if !free_entry & !ranges[r].valid then
      ranges[r].valid := true;
      ranges[r].first := low;
      ranges[r].stop := high;
      free_entry := true;
    end;
  end;

  -- Full table
  -- The nearest range is widened over the gap, so that bytes the peer will
  -- never send again cannot stall the session.
  if !free_entry then
    pick := 0;
    for r: range_index do
      if gap(r, low, high) < gap(pick, low, high) then
        pick := r;
      end;
    end;
    if low < ranges[pick].first then ranges[pick].first := low; end;
    if high > ranges[pick].stop then ranges[pick].stop := high; end;

    for r: range_index do
      for q: range_index do
        if r < q & ranges[r].valid & ranges[q].valid then
          if ranges[r].first <= ranges[q].stop & ranges[q].first <= ranges[r].stop then
            if ranges[q].first < ranges[r].first then ranges[r].first := ranges[q].first; end;
            if ranges[q].stop > ranges[r].stop then ranges[r].stop := ranges[q].stop; end;
            ranges[q].valid := false;
            undefine ranges[q].first;
            undefine ranges[q].stop;
          end;
        end;
      end;
    end;
  end;
end;

-- Stream setup

ruleset d0: 0..MAX_DATA; d1: 0..MAX_DATA; d2: 0..MAX_DATA; d3: 0..MAX_DATA do
  startstate "stream"
  var p: far_position;
  begin
    for i: pdu_index do
      data_length[i] := 0;
      reported[i] := false;
      blind[i] := false;
    end;
    data_length[0] := d0;
    data_length[1] := d1;
    data_length[2] := d2;
    data_length[3] := d3;

    p := 0;
    for i: pdu_index do
      header_at[i] := p;
      if i < PDUS - 1 then
        p := advance(p, HEADER + data_length[i]);
      end;
    end;

    expected := 0;
    in_sync := true;
    lattice := true;
    remaining := 0;
    open := false;
    evicted := false;
    undefine open_pdu;
    undefine header_units;
    for r: range_index do
      ranges[r].valid := false;
      undefine ranges[r].first;
      undefine ranges[r].stop;
    end;
  end;
end;

-- Segments
-- The network can deliver any piece of the stream at any time, so one rule
-- covers in-order, out-of-order, duplicate and retransmitted segments.
ruleset first: 0..STREAM-1; length: 1..MAX_SEGMENT; counted: boolean do
  rule "segment"
    first + length <= STREAM
  ==>
  var stop: position;
  begin
    stop := first + length;

    if stop <= expected then
      -- duplicate
    elsif first <= expected then
      if open & evicted then
        lost();
        leave_sync();
      end;
      for p: position do
        if p >= expected & p < stop then
          take_unit(p);
        end;
      end;
      expected := stop;
      consume_ranges(counted);
    else
      record_range(first, stop);
    end;
  end;
end;

-- Another session's cut takes this session's straddle slot.
rule "evict"
  open & !evicted
==>
begin
  assert in_sync "open header out of sync";
  evicted := true;
end;

-- Checks

invariant "open header only in sync"
  open -> in_sync;

invariant "sync needs the marker lattice"
  !lattice -> !in_sync;

invariant "remaining points at the next header"
  (in_sync & !open) ->
    header_at[next_header(expected)] = advance(expected, remaining);

invariant "ranges lie ahead of expected"
  forall r: range_index do
    ranges[r].valid -> (ranges[r].first > expected & ranges[r].first < ranges[r].stop)
  end;

invariant "ranges neither overlap nor touch"
  forall r: range_index do forall q: range_index do
    (r != q & ranges[r].valid & ranges[q].valid) ->
      (ranges[r].stop < ranges[q].first | ranges[q].stop < ranges[r].first)
  end end;

invariant "every header reported once or passed out of sync"
  expected = STREAM ->
    forall i: pdu_index do
      header_stop(i) <= STREAM -> (reported[i] | blind[i])
    end;

invariant "blind headers are never reported"
  forall i: pdu_index do
    !(reported[i] & blind[i])
  end;

liveness "stream reaches its end"
  expected = STREAM;
