-- Connection-table scheduler cycle by cycle with its three internal sources,
-- the wait count and the sweep, over one bank in detail. Internal ops are all
-- on that bank. A header op of another bank takes its issue slot and touches
-- nothing here, and the other banks are otherwise idle apart from their sweep
-- reads.

const
  ROWS: 2;                    -- rows of the bank in detail
  WAIT_LIMIT: 16;
  SWEEP_LIMIT: 32;
  REASSEMBLY_BOUND: 83;
  DELTA_BOUND: 69;
  AGING_BOUND: 40;
  OTHER_ROW_CHECK: true;      -- false drops the other-row check of an op behind its block
  OTHER_BANKS: true;          -- false offers a header op of another bank only at the wait limit
  DATA_CHECK: true;           -- false drops the copies' freshness, which no wait depends on

type
  row_t: 1..ROWS;
  entry_t: 0..1;
  choice_t: 0..ROWS;          -- nothing or a row
  offer_t: 0..2*ROWS;         -- as choice_t, and then a merge on a row
  header_t: 0..ROWS+2;        -- as choice_t, then another bank that the sweep still needs, then one it does not
  source_t: enum { NONE, REASSEMBLY, DELTA, AGING };
  stage_t: record
    valid: boolean;           -- an op of the bank
    row: row_t;
    read: boolean;            -- the bank was read for this op
    fresh: boolean;           -- the block is the newest copy of its row
  end;
  slot_t: record
    valid: boolean;
    row: row_t;
    fresh: boolean;
  end;
  request_t: record
    valid: boolean;
    row: row_t;
    merge: boolean;
  end;
  grant_t: record
    aging: boolean;
    reassembly: boolean;
    delta: boolean;
  end;

const
  WATCHED: NONE;              -- the one source whose wait is counted
  OTHER_NEEDED: ROWS + 1;
  OTHER_DONE: ROWS + 2;

var
  accept: boolean;            -- header ops are accepted in this cycle and issued in the next
  entry_valid: boolean;       -- header input register
  entry_bank: header_t;       -- where a held op goes, kept only while it is held
  sram: array [row_t] of boolean;
  read: stage_t;              -- address in the wrapper registers
  first: stage_t;             -- read data, forward from the buffer
  second: stage_t;            -- update, bypass from the result register
  result: stage_t;
  buffer: array [entry_t] of slot_t;
  reassembly: request_t;
  delta: request_t;
  aging: request_t;
  prefer_delta: boolean;
  followed: source_t;
  waited: 0..WAIT_LIMIT;
  sweep_done: boolean;        -- this bank read in the sweep's row
  sweep_read: boolean;
  sweep_check: boolean;
  sweep_old: boolean;
  other_done: boolean;        -- the other banks read in the sweep's row
  other_read: boolean;
  other_check: boolean;
  old_row: row_t;
  sweep_waited: 0..SWEEP_LIMIT;
  sweep_late: boolean;
  sweep_mixed: boolean;
  watched_wait: 0..REASSEMBLY_BOUND+DELTA_BOUND+AGING_BOUND;
  delta_ready: array [header_t] of boolean;       -- the ready flags repeat terms of the step for the rule guard,
  reassembly_ready: array [header_t] of boolean;  -- one for each place of the op in the input register

function same(s: stage_t; r: row_t): boolean;
begin
  return s.valid & s.row = r;
end;

function other_row(s: stage_t; r: row_t): boolean;
begin
  return s.valid & s.row != r;
end;

function held(r: row_t): boolean;
begin
  return exists e: entry_t do buffer[e].valid & buffer[e].row = r endexists;
end;

function held_other(r: row_t): boolean;
begin
  return exists e: entry_t do buffer[e].valid & buffer[e].row != r endexists;
end;

function buffer_empty(): boolean;
begin
  return !buffer[0].valid & !buffer[1].valid;
end;

function buffer_full(): boolean;
begin
  return buffer[0].valid & buffer[1].valid;
end;

-- BANK OCCUPANCY
function busy(): boolean;
begin
  return read.valid | first.valid | second.valid | result.valid;
end;

function bank_open(): boolean;
begin
  return !busy() | !read.valid & !first.valid & !(second.valid & result.valid) & buffer_empty();
end;

function alone(q: request_t): boolean;
begin
  return same(read, q.row) & !q.merge &
         (!OTHER_ROW_CHECK |
          !other_row(first, q.row) & !other_row(second, q.row) & !other_row(result, q.row) &
          !held_other(q.row));
end;

-- Ops in flight and buffered blocks of more than one row
function apart(s: stage_t): boolean;
begin
  return s.valid &
         (other_row(read, s.row) | other_row(first, s.row) | other_row(second, s.row) |
          other_row(result, s.row) | held_other(s.row));
end;

function mixed(): boolean;
begin
  return buffer_full() | apart(read) | apart(first) | apart(second) | apart(result);
end;

-- An entry may drain unless an op of its row is in the read stage or the
-- result register combines into it. Entry 0 is always the older one.
function candidate(e: entry_t): boolean;
begin
  return buffer[e].valid & !same(read, buffer[e].row) & !same(result, buffer[e].row);
end;

function choose(): entry_t;
begin
  if candidate(0) then return 0; else return 1; endif;
end;

function drain_ready(): boolean;
begin
  return candidate(0) | candidate(1);
end;

-- HOLD
-- In its issue cycle a header op is held when the followed op has waited the
-- limit and needs its bank, or when the late sweep needs its bank, which
-- includes the bank of its waiting aging op. Every internal op is on the bank
-- in detail, so only a header op of that bank can be held for the followed
-- op.
function sweep_holds(): boolean;
begin
  return sweep_late & (sweep_mixed | aging.valid);
end;

function sweep_needs(h: header_t): boolean;
begin
  if h = OTHER_NEEDED then
    return !other_done;
  elsif h = OTHER_DONE then
    return false;
  else
    return !sweep_done | aging.valid;
  endif;
end;

function hold(h: header_t): boolean;
begin
  return !accept & entry_valid &
         (h <= ROWS & followed != NONE & waited >= WAIT_LIMIT | sweep_holds() & sweep_needs(h));
end;

-- ADMISSION
-- A header slot whose op is held, or that has none, takes an internal op on
-- any bank.
function internal_slot(h: header_t): boolean;
begin
  return !(!accept & entry_valid & !hold(h)) & !(sweep_late & !aging.valid);
end;

function eligible(q: request_t; slot_open: boolean; behind_allowed: boolean): boolean;
begin
  return q.valid & slot_open & (!accept | bank_open() | behind_allowed & alone(q));
end;

-- The aging op goes first, and deltas and reassembly ops take turns.
function grants(h: header_t): grant_t;
var
  slot_open: boolean;
  aging_eligible: boolean;
  reassembly_eligible: boolean;
  delta_eligible: boolean;
  g: grant_t;
begin
  slot_open := internal_slot(h);
  aging_eligible := eligible(aging, slot_open, false);
  reassembly_eligible := eligible(reassembly, slot_open, true);
  delta_eligible := eligible(delta, slot_open, true);
  g.aging := aging_eligible;
  g.reassembly := reassembly_eligible & !aging_eligible & (!delta_eligible | !prefer_delta);
  g.delta := delta_eligible & !aging_eligible & !g.reassembly;
  return g;
end;

-- Every row of the bank gives the same grants.
procedure refresh();
var g: grant_t;
begin
  for h: header_t do
    if h > 1 & h <= ROWS then
      delta_ready[h] := delta_ready[1];
      reassembly_ready[h] := reassembly_ready[1];
    else
      g := grants(h);
      delta_ready[h] := !delta.valid | g.delta;
      reassembly_ready[h] := !reassembly.valid | g.reassembly;
    endif;
  endfor;
end;

-- ROW AND ENTRY ORDER
-- The rows are interchangeable, so every state is stored with its rows named
-- in one order, which halves the states. Row 1 is the one whose macro copy
-- is the newest when only one is, or else the first row found in the stages,
-- the buffer and the registers. Rows can therefore swap names between the
-- steps of a trace.
function flipped(): boolean;
begin
  if DATA_CHECK & sram[1] != sram[ROWS] then
    return !sram[1];
  endif;
  if !isundefined(read.row) then return read.row != 1; endif;
  if !isundefined(first.row) then return first.row != 1; endif;
  if !isundefined(second.row) then return second.row != 1; endif;
  if !isundefined(result.row) then return result.row != 1; endif;
  for e: entry_t do
    if !isundefined(buffer[e].row) then return buffer[e].row != 1; endif;
  endfor;
  if !isundefined(reassembly.row) then return reassembly.row != 1; endif;
  if !isundefined(delta.row) then return delta.row != 1; endif;
  if !isundefined(aging.row) then return aging.row != 1; endif;
  if !isundefined(old_row) then return old_row != 1; endif;
  return false;
end;

procedure mirror(var r: row_t);
begin
  if !isundefined(r) then
    r := ROWS + 1 - r;
  endif;
end;

procedure order_rows();
var
  copy: array [row_t] of boolean;
begin
  if flipped() then
    if DATA_CHECK then
      copy := sram;
      for r: row_t do
        sram[r] := copy[ROWS + 1 - r];
      endfor;
    endif;
    mirror(read.row);
    mirror(first.row);
    mirror(second.row);
    mirror(result.row);
    for e: entry_t do
      mirror(buffer[e].row);
    endfor;
    mirror(reassembly.row);
    mirror(delta.row);
    mirror(aging.row);
    mirror(old_row);
    if !isundefined(entry_bank) then
      if entry_bank <= ROWS then
        entry_bank := ROWS + 1 - entry_bank;
      endif;
    endif;
  endif;
end;

-- Entry 0 holds the older block, so the order needs no register.
procedure order_entries(oldest: entry_t);
var
  copy: slot_t;
begin
  if buffer_full() & oldest = 1 | !buffer[0].valid & buffer[1].valid then
    copy := buffer[0];
    buffer[0] := buffer[1];
    buffer[1] := copy;
  endif;
end;

procedure load(var q: request_t; offer: offer_t);
begin
  q.valid := offer != 0;
  if offer = 0 then
    undefine q.row;
    undefine q.merge;
  else
    q.merge := offer > ROWS;
    if q.merge then
      q.row := offer - ROWS;
    else
      q.row := offer;
    endif;
  endif;
end;

-- One clock edge. In an acceptance cycle header tells whether a header op
-- is offered, and in an issue cycle where the op in the input register goes.
procedure step(header: header_t; delta_offer: choice_t; reassembly_offer: offer_t; old_here: 0..ROWS);
var
  holding: boolean;
  held_now: boolean;
  issue_header: boolean;
  granted: grant_t;
  grant_r: boolean;
  grant_d: boolean;
  grant_a: boolean;
  take: request_t;
  issued: boolean;
  issue: stage_t;
  sweep_ready: boolean;
  other_ready: boolean;
  bank_read: boolean;
  was_mixed: boolean;
  waiting: boolean;
  propose: boolean;
  sweep_next: boolean;
  next_follow: source_t;
  drained: entry_t;
  oldest: entry_t;
  placed: boolean;
  value: boolean;
  new_second: stage_t;
  new_result: stage_t;
begin
  -- ADMISSION
  holding := sweep_holds();
  held_now := hold(header);
  issue_header := !accept & entry_valid & !held_now;
  granted := grants(header);
  grant_a := granted.aging;
  grant_r := granted.reassembly;
  grant_d := granted.delta;

  -- ISSUE
  -- An op whose row is held in the buffer or the result register, or was
  -- issued one cycle earlier, skips its read.
  issued := issue_header | grant_r | grant_d | grant_a;
  undefine take;
  if issue_header then
    take.valid := header <= ROWS;
    if take.valid then
      take.row := header;
    endif;
  elsif grant_r then
    take := reassembly;
  elsif grant_d then
    take := delta;
  elsif grant_a then
    take := aging;
  else
    take.valid := false;
  endif;
  issue.valid := take.valid;
  if issue.valid then
    issue.row := take.row;
    issue.read := !(held(take.row) | same(result, take.row) | same(read, take.row));
    undefine issue.fresh;
    if DATA_CHECK & !issue.read then
      issue.fresh := false;
      for e: entry_t do
        if buffer[e].valid & buffer[e].row = take.row then
          issue.fresh := buffer[e].fresh;
        endif;
      endfor;
      if same(result, take.row) then
        issue.fresh := result.fresh;
      endif;
    endif;
  else
    undefine issue.row;
    undefine issue.read;
    undefine issue.fresh;
  endif;

  -- HEADER INPUT REGISTER
  -- A held op keeps its place, and nothing is accepted behind it.
  if accept then
    if header != 0 then
      assert !entry_valid "a header op was accepted behind a held one";
      entry_valid := true;
    endif;
  else
    entry_valid := held_now;
    if held_now then
      entry_bank := header;
    else
      undefine entry_bank;
    endif;
  endif;

  -- SWEEP READ
  -- In a cycle without an op the sweep reads every bank whose ops in flight
  -- and buffered blocks all belong to one row.
  was_mixed := mixed();
  sweep_ready := !aging.valid & !sweep_done & !was_mixed;
  other_ready := !aging.valid & !other_done;
  if issued then
    bank_read := issue.valid & issue.read;
  else
    bank_read := sweep_ready;
  endif;

  -- WAIT COUNT
  -- The count follows one waiting op and restarts only when that op is
  -- granted, then follows a waiting delta, reassembly op or aging op.
  if delta.valid & !grant_d then
    next_follow := DELTA;
  elsif reassembly.valid & !grant_r then
    next_follow := REASSEMBLY;
  elsif aging.valid & !grant_a then
    next_follow := AGING;
  else
    next_follow := NONE;
  endif;
  if followed = NONE |
     followed = REASSEMBLY & grant_r | followed = DELTA & grant_d | followed = AGING & grant_a then
    if followed = NONE & next_follow != NONE & !holding then
      waited := 1;
    else
      waited := 0;
    endif;
    followed := next_follow;
  elsif waited < WAIT_LIMIT & !holding then
    waited := waited + 1;
  endif;

  -- WATCHED WAIT
  -- Every op of the watched source is counted from the cycle after it is
  -- loaded until the cycle that grants it.
  switch WATCHED
  case REASSEMBLY:
    waiting := reassembly.valid & !grant_r;
    assert !waiting | watched_wait < REASSEMBLY_BOUND "a reassembly op waited past its bound";
  case DELTA:
    waiting := delta.valid & !grant_d;
    assert !waiting | watched_wait < DELTA_BOUND "a delta waited past its bound";
  case AGING:
    waiting := aging.valid & !grant_a;
    assert !waiting | watched_wait < AGING_BOUND "an aging op waited past its bound";
  else
    waiting := false;
  endswitch;
  if waiting then
    watched_wait := watched_wait + 1;
  else
    watched_wait := 0;
  endif;

  -- TURNS AND ENTRY REGISTERS
  if grant_r then
    prefer_delta := true;
  elsif grant_d then
    prefer_delta := false;
  endif;
  if !reassembly.valid | grant_r then
    load(reassembly, reassembly_offer);
  endif;
  if !delta.valid | grant_d then
    load(delta, delta_offer);
  endif;

  -- SWEEP
  -- A read is checked two cycles later, and an old block is proposed in the
  -- cycle after. The other banks show no old block.
  propose := sweep_old & !aging.valid;
  sweep_next := sweep_done & other_done & !sweep_read & !other_read & !sweep_check & !other_check &
                !sweep_old;
  sweep_late := sweep_waited = SWEEP_LIMIT & !sweep_next &
                (!(sweep_done | sweep_ready & !issued) | !(other_done | other_ready & !issued) |
                 aging.valid | propose);
  sweep_mixed := was_mixed & !sweep_done;
  if propose then
    aging.valid := true;
    aging.merge := false;
    aging.row := old_row;
  elsif grant_a then
    aging.valid := false;
    undefine aging.row;
    undefine aging.merge;
  endif;
  if sweep_next then
    sweep_waited := 0;
    sweep_done := false;
    other_done := false;
  else
    if sweep_waited != SWEEP_LIMIT then
      sweep_waited := sweep_waited + 1;
    endif;
    sweep_done := (sweep_done | sweep_ready & !issued) & !(sweep_old & !propose);
    other_done := other_done | other_ready & !issued;
  endif;
  sweep_old := sweep_check & old_here != 0;
  sweep_check := sweep_read;
  other_check := other_read;
  sweep_read := sweep_ready & !issued;
  other_read := other_ready & !issued;
  if sweep_old then
    old_row := old_here;
  else
    undefine old_row;
  endif;

  -- BANK READ
  -- The op in the read stage gets the macro's data at this edge.
  new_second := first;
  if DATA_CHECK & read.valid & read.read then
    read.fresh := sram[read.row];
  endif;

  -- FIRST STAGE: forward from the buffer and the result register
  if DATA_CHECK & first.valid then
    for e: entry_t do
      if buffer[e].valid & buffer[e].row = first.row then
        new_second.fresh := buffer[e].fresh;
      endif;
    endfor;
    if same(result, first.row) then
      new_second.fresh := result.fresh;
    endif;
  endif;

  -- SECOND STAGE: bypass from the result register, update
  new_result.valid := false;
  undefine new_result.row;
  undefine new_result.read;
  undefine new_result.fresh;
  if second.valid then
    new_result := second;
    if DATA_CHECK then
      if same(result, second.row) then
        value := result.fresh;
      else
        value := second.fresh;
      endif;
      assert value "an op saw a stale control block";
      new_result.fresh := true;
    endif;
  endif;

  -- WRITE BUFFER: drain one entry when the bank is not read
  -- The op issued now can only cancel the drain, because the choice is made
  -- from registers.
  if !bank_read & drain_ready() then
    drained := choose();
    if !same(issue, buffer[drained].row) then
      if DATA_CHECK then
        sram[buffer[drained].row] := buffer[drained].fresh;
      endif;
      buffer[drained].valid := false;
      undefine buffer[drained].row;
      undefine buffer[drained].fresh;
    endif;
  endif;

  -- the result register combines with its row or takes a free entry
  oldest := 0;
  if result.valid then
    placed := false;
    for e: entry_t do
      if !placed & buffer[e].valid & buffer[e].row = result.row then
        if DATA_CHECK then
          buffer[e].fresh := result.fresh;
        endif;
        placed := true;
      endif;
    endfor;
    for e: entry_t do
      if !placed & !buffer[e].valid then
        buffer[e].valid := true;
        buffer[e].row := result.row;
        if DATA_CHECK then
          buffer[e].fresh := result.fresh;
        endif;
        oldest := 1 - e;
        placed := true;
      endif;
    endfor;
    assert placed "write buffer overflow";
  endif;

  -- The new block makes every other copy of its row stale.
  if DATA_CHECK & second.valid then
    sram[second.row] := false;
    for e: entry_t do
      if buffer[e].valid & buffer[e].row = second.row then
        buffer[e].fresh := false;
      endif;
    endfor;
    if same(issue, second.row) & !issue.read then
      issue.fresh := false;
    endif;
    if same(read, second.row) then
      read.fresh := false;
    endif;
    if same(new_second, second.row) then
      new_second.fresh := false;
    endif;
  endif;

  result := new_result;
  second := new_second;
  first := read;
  if first.valid then
    undefine first.read;
  endif;
  read := issue;
  accept := !accept;
  order_entries(oldest);
  order_rows();

  -- The mixed-bank flag is read only while the sweep is late.
  if !sweep_late then
    sweep_mixed := false;
  endif;
  refresh();
end;

-- Choices that cannot change the step are left out to keep the rule count
-- down: an offer that its entry register cannot take, a header op while the
-- input register is taken, another bank that the sweep needs while nothing
-- can hold it, and an old block where no sweep read is checked. Without
-- OTHER_BANKS a header op of another bank comes only where the followed op
-- has waited the limit, which is where it differs most from one of this
-- bank, since it is not held.
ruleset header: header_t; delta_offer: choice_t; reassembly_offer: offer_t; old_here: 0..ROWS do
  rule "clock"
    (accept -> header = 0 | header = 1 & !entry_valid) &
    (!accept & !entry_valid -> header = 0) &
    (!accept & entry_valid & !isundefined(entry_bank) -> header = entry_bank) &
    (!accept & entry_valid & isundefined(entry_bank) ->
       header != 0 & (header = OTHER_NEEDED -> sweep_holds() & !other_done) &
       (header > ROWS & !OTHER_BANKS -> followed != NONE & waited >= WAIT_LIMIT)) &
    (old_here != 0 -> sweep_check) &
    (delta_offer != 0 -> delta_ready[header]) &
    (reassembly_offer != 0 -> reassembly_ready[header])
  ==>
  begin
    step(header, delta_offer, reassembly_offer, old_here);
  endrule;
endruleset;

startstate
begin
  accept := true;
  entry_valid := false;
  undefine entry_bank;
  for r: row_t do
    if DATA_CHECK then
      sram[r] := true;
    else
      undefine sram[r];
    endif;
  endfor;
  read.valid := false;
  undefine read.row;
  undefine read.read;
  undefine read.fresh;
  first := read;
  second := read;
  result := read;
  for e: entry_t do
    buffer[e].valid := false;
    undefine buffer[e].row;
    undefine buffer[e].fresh;
  endfor;
  reassembly.valid := false;
  undefine reassembly.row;
  undefine reassembly.merge;
  delta := reassembly;
  aging := reassembly;
  prefer_delta := false;
  followed := NONE;
  waited := 0;
  sweep_done := false;
  sweep_read := false;
  sweep_check := false;
  sweep_old := false;
  other_done := false;
  other_read := false;
  other_check := false;
  undefine old_row;
  sweep_waited := 0;
  sweep_late := false;
  sweep_mixed := false;
  watched_wait := 0;
  refresh();
endstartstate;
