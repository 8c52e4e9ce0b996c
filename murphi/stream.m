-- One connection's byte stream between a client and the block, with
-- reordering, checksum failures, holes, merges, rollback and consumption.

const
  STREAM: 4;
  WINDOW: 3;
  HOLES: 1;
  INFLIGHT: 2;
  QUEUE: 4;
  BAD_LIMIT: 1;
  OPS: 4;
  ORIGINAL_ROLLBACK: false;  -- true restores the plan's first rollback rules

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

var
  -- CLIENT
  sent_max: position;
  acked: position;
  allowed: position;
  bad_used: 0..BAD_LIMIT;

  -- NETWORK
  network: array [1..INFLIGHT] of record present: boolean; seg: segment; end;
  ack_pending: boolean;
  ack_value: position;
  ack_edge: position;

  -- CONTROL BLOCK
  rcv_nxt: position;
  cb_consumed: position;
  holes: array [1..HOLES] of hole;

  -- BUFFER, QUEUES, EXTRACTOR
  buffer: array [0..STREAM-1] of cell_state;
  queue: array [1..QUEUE] of record present: boolean; e: entry; end;
  ops: array [1..OPS] of record present: boolean; op: internal_op; end;
  rollback_issued: boolean;
  delivered: position;
  delta_pending: boolean;
  delta_value: position;
  ack_after_delta: position;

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
  ack_pending
==>
begin
  assert ack_value <= sent_max "ACK beyond the data sent";
  if ack_value > acked then acked := ack_value; endif;
  if ack_edge > allowed then allowed := ack_edge; endif;
  ack_pending := false;
  undefine ack_value;
  undefine ack_edge;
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
  endrule;
endruleset;

-- VERDICT RELEASE
rule "release a passing entry"
  queue[1].present & queue[1].e.good & !delta_pending
==>
var e: entry;
    op: internal_op;
begin
  e := queue[1].e;
  queue_pop();

  for p: 0..STREAM-1 do
    if p >= delivered & p < e.snapshot then
      assert buffer[p] = GOOD "a byte not received correctly was delivered";
    endif;
  endfor;

  if e.snapshot > delivered then
    delivered := e.snapshot;
    delta_pending := true;
    delta_value := delivered;
    ack_after_delta := e.snapshot;
  elsif e.kind != HOLE & e.kind != MERGE then
    ack_pending := true;
    ack_value := e.snapshot;
    ack_edge := min(STREAM, cb_consumed + WINDOW);
  endif;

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
    for i: 1..QUEUE do
      queue[i].present := false;
      undefine queue[i].e;
    endfor;
    rollback_issued := false;
  endif;
endrule;

rule "delta op"
  delta_pending
==>
begin
  cb_consumed := delta_value;
  delta_pending := false;
  ack_pending := true;
  ack_value := ack_after_delta;
  ack_edge := min(STREAM, cb_consumed + WINDOW);
  undefine delta_value;
  undefine ack_after_delta;
endrule;

rule "stream complete"
  delivered = STREAM & acked = STREAM
==>
begin
endrule;

startstate
begin
  sent_max := 0;
  acked := 0;
  allowed := WINDOW;
  bad_used := 0;
  for i: 1..INFLIGHT do
    network[i].present := false;
    undefine network[i].seg;
  endfor;
  ack_pending := false;
  undefine ack_value;
  undefine ack_edge;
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
  delivered := 0;
  delta_pending := false;
  undefine delta_value;
  undefine ack_after_delta;
endstartstate;

invariant "delivered bytes never outrun the data sent"
  delivered <= sent_max;

invariant "rcv_nxt never falls below the delivered bytes"
  rcv_nxt >= delivered;
