-- One connection's byte stream between a client and the block, with
-- reordering, checksum failures, holes, merges, rollback, and consumption by
-- walks that write back their tracking entry before they finish. Queries end
-- at the positions of the layout chosen at the start, and a walk sends every
-- query that ends at or below its event's rcv_nxt.

const
  STREAM: 4;
  WINDOW: 3;
  HOLES: 1;
  INFLIGHT: 2;
  QUEUE: 4;
  BAD_LIMIT: 1;
  OPS: 4;
  WALKS: 2;                  -- walks written back and not yet finished
  DELTAS: 2;
  PLACES: 2;                 -- descriptor queue
  ORIGINAL_ROLLBACK: false;  -- true restores the plan's first rollback rules
  WRITEBACK_PLACE: true;     -- false takes a walk's descriptor place only at its finish
  WRITEBACK_HOLD: true;      -- false releases the walk's event at the write-back and counts its delta at the finish

type
  position: 0..STREAM;
  wide: 0..STREAM+WINDOW;
  cell_state: enum { EMPTY, GOOD, BAD };
  kind_t: enum { IN_ORDER, HOLE, DUPLICATE, OUTSIDE, MERGE };
  op_kind_t: enum { OP_MERGE, OP_ROLLBACK };
  segment: record
    start: position;
    finish: position;
    good: boolean;
  end;
  entry: record
    kind: kind_t;
    good: boolean;
    start: position;
    finish: position;
    rcv_before: position;
    snapshot: position;
  end;
  hole: record
    listed: boolean;
    start: position;
    finish: position;
  end;
  internal_op: record
    kind: op_kind_t;
    slot: 1..HOLES;
    value: position;
  end;
  descriptor: record
    returned: boolean;       -- its delta has left the second stage
    walk: boolean;           -- its walk's event is released when it leaves
    ack: position;
    first: position;         -- first unconsumed byte after the walk, for the window
  end;
  walk: record
    consumed: position;      -- the walk's delta, as the new first unconsumed byte
    ack: position;
  end;

var
  -- CLIENT
  sent_max: position;
  acked: position;
  allowed: position;
  bad_used: 0..BAD_LIMIT;

  -- NETWORK
  network: array [1..INFLIGHT] of record present: boolean; seg: segment; end;

  -- CONTROL BLOCK
  rcv_nxt: position;
  cb_consumed: position;
  holes: array [1..HOLES] of hole;

  -- BUFFER, QUEUES
  buffer: array [0..STREAM-1] of cell_state;
  queue: array [1..QUEUE] of record present: boolean; e: entry; end;
  ops: array [1..OPS] of record present: boolean; op: internal_op; end;
  rollback_issued: boolean;

  -- EXTRACTOR
  boundary: array [1..STREAM-1] of boolean;  -- a query ends here
  tracked: boolean;          -- the connection has a tracking entry
  pending: 0..QUEUE+WALKS+PLACES;  -- its results whose events are not yet released
  in_flight: 0..WALKS+DELTAS;  -- its deltas counted as in flight
  first: position;           -- its first unconsumed byte
  sent: position;            -- bytes sent as queries
  finishing: array [1..WALKS] of record present: boolean; w: walk; end;
  deltas: array [1..DELTAS] of record present: boolean; value: position; counted: boolean; end;
  places: array [1..PLACES] of record present: boolean; d: descriptor; end;

function min(a: wide; b: wide): position;
begin
  if a < b then return a; else return b; endif;
end;

function queue_count(): 0..QUEUE;
var n: 0..QUEUE;
begin
  n := 0;
  for i: 1..QUEUE do
    if queue[i].present then n := n + 1; endif;
  endfor;
  return n;
end;

function ops_count(): 0..OPS;
var n: 0..OPS;
begin
  n := 0;
  for i: 1..OPS do
    if ops[i].present then n := n + 1; endif;
  endfor;
  return n;
end;

procedure queue_push(e: entry);
var placed: boolean;
begin
  placed := false;
  for i: 1..QUEUE do
    if !placed & !queue[i].present then
      queue[i].present := true;
      queue[i].e := e;
      placed := true;
    endif;
  endfor;
  assert placed "verdict queue overflow";
end;

procedure queue_pop();
begin
  for i: 1..QUEUE-1 do
    queue[i] := queue[i+1];
  endfor;
  undefine queue[QUEUE].e;
  queue[QUEUE].present := false;
end;

procedure ops_push(op: internal_op);
var placed: boolean;
begin
  placed := false;
  for i: 1..OPS do
    if !placed & !ops[i].present then
      ops[i].present := true;
      ops[i].op := op;
      placed := true;
    endif;
  endfor;
  assert placed "internal op queue overflow";
end;

procedure ops_pop();
begin
  for i: 1..OPS-1 do
    ops[i] := ops[i+1];
  endfor;
  undefine ops[OPS].op;
  ops[OPS].present := false;
end;

procedure write_range(s: position; f: position; good: boolean);
begin
  for p: 0..STREAM-1 do
    if p >= s & p < f then
      if good then buffer[p] := GOOD; else buffer[p] := BAD; endif;
    endif;
  endfor;
end;

-- TRACKING ENTRY
-- A result finds the entry or allocates one from its snapshot, and the entry
-- is freed once no result is pending and no delta is in flight.
procedure track(consumed: position);
begin
  if !tracked then
    tracked := true;
    first := consumed;
    pending := 0;
    in_flight := 0;
  endif;
  pending := pending + 1;
end;

procedure release_entry();
begin
  if tracked & pending = 0 & in_flight = 0 then
    tracked := false;
    undefine first;
  endif;
end;

-- The end of the last whole query between from and upto
function query_end(from: position; upto: position): position;
var last: position;
begin
  last := from;
  for p: 1..STREAM do
    if p > from & p <= upto & (p = STREAM | boundary[p]) then
      last := p;
    endif;
  endfor;
  return last;
end;

function places_count(): 0..PLACES;
var n: 0..PLACES;
begin
  n := 0;
  for i: 1..PLACES do
    if places[i].present then n := n + 1; endif;
  endfor;
  return n;
end;

procedure place_push(returned: boolean; walk: boolean; ack: position; after: position);
var placed: boolean;
begin
  placed := false;
  for i: 1..PLACES do
    if !placed & !places[i].present then
      places[i].present := true;
      places[i].d.returned := returned;
      places[i].d.walk := walk;
      places[i].d.ack := ack;
      places[i].d.first := after;
      placed := true;
    endif;
  endfor;
  assert placed "descriptor queue overflow";
end;

-- The oldest descriptor still waiting for a delta gets it.
procedure place_return();
var done: boolean;
begin
  done := false;
  for i: 1..PLACES do
    if !done & places[i].present & !places[i].d.returned then
      places[i].d.returned := true;
      done := true;
    endif;
  endfor;
  assert done "a delta returned with no descriptor waiting for it";
end;

function walks_full(): boolean;
begin
  return finishing[WALKS].present;
end;

function deltas_full(): boolean;
begin
  return deltas[DELTAS].present;
end;

-- CLIENT
ruleset s: 0..STREAM-1; f: 1..STREAM; good: boolean do
  rule "client sends"
    s < f & s >= acked & f <= allowed &
    (good | bad_used < BAD_LIMIT) &
    exists i: 1..INFLIGHT do !network[i].present endexists
  ==>
  var placed: boolean;
  begin
    placed := false;
    for i: 1..INFLIGHT do
      if !placed & !network[i].present then
        network[i].present := true;
        network[i].seg.start := s;
        network[i].seg.finish := f;
        network[i].seg.good := good;
        placed := true;
      endif;
    endfor;
    if !good then bad_used := bad_used + 1; endif;
    if f > sent_max then sent_max := f; endif;
  endrule;
endruleset;

ruleset i: 1..INFLIGHT do
  rule "network loses a segment"
    network[i].present
  ==>
  begin
    network[i].present := false;
    undefine network[i].seg;
  endrule;
endruleset;

rule "client takes an ACK"
  places[1].present & places[1].d.returned
==>
var d: descriptor;
begin
  d := places[1].d;
  assert d.ack <= sent_max "ACK beyond the data sent";
  assert d.ack >= acked "descriptors left out of segment order";
  acked := d.ack;
  if min(STREAM, d.first + WINDOW) > allowed then allowed := min(STREAM, d.first + WINDOW); endif;
  for i: 1..PLACES do
    if i < PLACES then
      places[i] := places[i+1];
    endif;
  endfor;
  places[PLACES].present := false;
  undefine places[PLACES].d;
  if d.walk then
    pending := pending - 1;
    release_entry();
  endif;
endrule;

-- HEADER OP
ruleset i: 1..INFLIGHT do
  rule "header op"
    network[i].present & queue_count() < QUEUE - 1
  ==>
  var seg: segment;
      e: entry;
      edge: position;
      slot: 0..HOLES;
  begin
    seg := network[i].seg;
    network[i].present := false;
    undefine network[i].seg;
    edge := min(STREAM, cb_consumed + WINDOW);
    assert seg.finish <= edge "client was allowed beyond the block's window";
    e.good := seg.good;
    if ORIGINAL_ROLLBACK then
      e.start := seg.start;
      e.finish := seg.finish;
    else
      undefine e.start;
      undefine e.finish;
    endif;
    e.rcv_before := rcv_nxt;
    if seg.finish <= rcv_nxt then
      e.kind := DUPLICATE;
    elsif seg.start <= rcv_nxt then
      e.kind := IN_ORDER;
      write_range(rcv_nxt, min(seg.finish, edge), seg.good);
      rcv_nxt := min(seg.finish, edge);
    elsif seg.start < edge then
      slot := 0;
      for h: 1..HOLES do
        if slot = 0 & !holes[h].listed then slot := h; endif;
      endfor;
      if slot = 0 then
        e.kind := OUTSIDE;
      else
        e.kind := HOLE;
        holes[slot].listed := true;
        holes[slot].start := seg.start;
        holes[slot].finish := min(seg.finish, edge);
        write_range(seg.start, min(seg.finish, edge), seg.good);
      endif;
    else
      e.kind := OUTSIDE;
    endif;
    e.snapshot := rcv_nxt;
    queue_push(e);
    track(cb_consumed);
  endrule;
endruleset;

-- EVENTS AND WALKS
-- A walk sends its queries and writes back its tracking entry in one step,
-- since no other event of the connection starts before the write-back. At
-- the write-back it takes its descriptor place, which counts its delta as in
-- flight, and its event stays pending until that descriptor leaves. An event
-- that consumes nothing is acknowledged behind any descriptor still waiting.
rule "event"
  queue[1].present & queue[1].e.good & !walks_full() & places_count() < PLACES
==>
var e: entry;
    op: internal_op;
    upto: position;
    placed: boolean;
begin
  e := queue[1].e;
  queue_pop();
  assert tracked "an event found no tracking entry";
  assert first >= sent "a query was sent twice";
  assert first <= sent "a query was skipped";

  for p: 0..STREAM-1 do
    if p >= first & p < e.snapshot then
      assert buffer[p] = GOOD "a byte not received correctly was delivered";
    endif;
  endfor;

  upto := query_end(first, e.snapshot);
  if upto = first | !WRITEBACK_HOLD then
    pending := pending - 1;
  endif;
  if upto > first then
    sent := upto;
    first := upto;
    placed := false;
    for i: 1..WALKS do
      if !placed & !finishing[i].present then
        finishing[i].present := true;
        finishing[i].w.consumed := upto;
        if WRITEBACK_PLACE then
          undefine finishing[i].w.ack;
        else
          finishing[i].w.ack := e.snapshot;
        endif;
        placed := true;
      endif;
    endfor;
    if WRITEBACK_PLACE then
      place_push(false, WRITEBACK_HOLD, e.snapshot, upto);
    endif;
    if WRITEBACK_HOLD then
      in_flight := in_flight + 1;
    endif;
  elsif e.kind != HOLE & e.kind != MERGE then
    place_push(true, false, e.snapshot, first);
  endif;
  release_entry();

  if e.kind = IN_ORDER | e.kind = MERGE then
    for h: 1..HOLES do
      if holes[h].listed & holes[h].start <= e.snapshot then
        op.kind := OP_MERGE;
        op.slot := h;
        op.value := holes[h].finish;
        ops_push(op);
      endif;
    endfor;
  endif;
endrule;

-- Walks finish in the order they started.
rule "walk finishes"
  finishing[1].present & !deltas_full() & (WRITEBACK_PLACE | places_count() < PLACES)
==>
var w: walk;
    placed: boolean;
begin
  w := finishing[1].w;
  for i: 1..WALKS do
    if i < WALKS then
      finishing[i] := finishing[i+1];
    endif;
  endfor;
  finishing[WALKS].present := false;
  undefine finishing[WALKS].w;

  placed := false;
  for i: 1..DELTAS do
    if !placed & !deltas[i].present then
      deltas[i].present := true;
      deltas[i].value := w.consumed;
      deltas[i].counted := WRITEBACK_HOLD | tracked;
      placed := true;
    endif;
  endfor;
  if !WRITEBACK_HOLD & tracked then
    in_flight := in_flight + 1;
  endif;
  if !WRITEBACK_PLACE then
    place_push(false, WRITEBACK_HOLD, w.ack, w.consumed);
  endif;
endrule;

rule "failing entry issues its rollback"
  queue[1].present & !queue[1].e.good & !rollback_issued & ops_count() < OPS
==>
var op: internal_op;
begin
  op.kind := OP_ROLLBACK;
  op.slot := 1;
  op.value := queue[1].e.rcv_before;
  ops_push(op);
  rollback_issued := true;
endrule;

-- INTERNAL OPS IN TABLE ORDER
rule "internal op"
  ops[1].present & (ops[1].op.kind = OP_ROLLBACK | queue_count() < QUEUE)
==>
var op: internal_op;
    e: entry;
begin
  op := ops[1].op;
  ops_pop();
  if op.kind = OP_MERGE then
    if holes[op.slot].listed then
      holes[op.slot].listed := false;
      e.kind := MERGE;
      e.good := true;
      if ORIGINAL_ROLLBACK then
        e.start := holes[op.slot].start;
        e.finish := op.value;
      else
        undefine e.start;
        undefine e.finish;
      endif;
      e.rcv_before := rcv_nxt;
      if op.value > rcv_nxt then rcv_nxt := op.value; endif;
      e.snapshot := rcv_nxt;
      queue_push(e);
      track(cb_consumed);
    endif;
  else
    assert queue[1].present & !queue[1].e.good "rollback without a failing head";
    if ORIGINAL_ROLLBACK then
      if queue[1].e.kind = IN_ORDER then
        rcv_nxt := op.value;
      endif;
      if queue[1].e.kind = HOLE then
        for h: 1..HOLES do
          if holes[h].listed & holes[h].start < queue[1].e.finish & queue[1].e.start < holes[h].finish then
            holes[h].listed := false;
          endif;
        endfor;
      endif;
    else
      rcv_nxt := op.value;
      for h: 1..HOLES do
        holes[h].listed := false;
      endfor;
    endif;
    pending := pending - queue_count();
    for i: 1..QUEUE do
      queue[i].present := false;
      undefine queue[i].e;
    endfor;
    release_entry();
    rollback_issued := false;
  endif;
endrule;

rule "delta op"
  deltas[1].present
==>
begin
  cb_consumed := deltas[1].value;
  if deltas[1].counted then
    in_flight := in_flight - 1;
  endif;
  for i: 1..DELTAS do
    if i < DELTAS then
      deltas[i] := deltas[i+1];
    endif;
  endfor;
  deltas[DELTAS].present := false;
  undefine deltas[DELTAS].value;
  undefine deltas[DELTAS].counted;
  place_return();
  release_entry();
endrule;

rule "stream complete"
  sent = STREAM & acked = STREAM
==>
begin
endrule;

-- Queries of 1 and 3 bytes, or two of 2 bytes. The first fills the window
-- with its second query, and the second leaves part of a query after a
-- segment that ends inside it.
ruleset layout: 1..2 do
  startstate
  begin
    for p: 1..STREAM-1 do
      boundary[p] := p = layout;
    endfor;
    sent_max := 0;
    acked := 0;
    allowed := WINDOW;
    bad_used := 0;
    for i: 1..INFLIGHT do
      network[i].present := false;
      undefine network[i].seg;
    endfor;
    rcv_nxt := 0;
    cb_consumed := 0;
    for h: 1..HOLES do
      holes[h].listed := false;
      holes[h].start := 0;
      holes[h].finish := 0;
    endfor;
    for p: 0..STREAM-1 do
      buffer[p] := EMPTY;
    endfor;
    for i: 1..QUEUE do
      queue[i].present := false;
      undefine queue[i].e;
    endfor;
    for i: 1..OPS do
      ops[i].present := false;
      undefine ops[i].op;
    endfor;
    rollback_issued := false;
    tracked := false;
    pending := 0;
    in_flight := 0;
    undefine first;
    sent := 0;
    for i: 1..WALKS do
      finishing[i].present := false;
      undefine finishing[i].w;
    endfor;
    for i: 1..DELTAS do
      deltas[i].present := false;
      undefine deltas[i].value;
      undefine deltas[i].counted;
    endfor;
    for i: 1..PLACES do
      places[i].present := false;
      undefine places[i].d;
    endfor;
  endstartstate;
endruleset;

invariant "sent bytes never outrun the data sent"
  sent <= sent_max;

invariant "rcv_nxt never falls below the sent bytes"
  rcv_nxt >= sent;
