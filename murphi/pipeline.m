-- Connection-table update pipeline of one bank, cycle by cycle: bank read,
-- first stage with write-buffer forward, second stage with result bypass,
-- two-entry write buffer, header ops through their input register, internal
-- ops and sweep reads. Every op advances its block's version whether it
-- applies or not, so the flow tag, the incarnation count and the age check
-- are left out. A header op of another bank takes its slot and touches no
-- row of this bank, and the other banks appear otherwise only as cycles in
-- which this bank issues nothing.

const
  ROWS: 3;            -- three control blocks in one bank
  VERSIONS: 4;        -- each op advances its block's version modulo this
  BUFFER: 2;
  WAIT_LIMIT: 16;             -- a header op of the waiting op's bank is held from here on
  WAIT_BOUND: 20;             -- longest wait of an internal op
  HOLD: true;                 -- false issues a held header op as if the limit were never reached
  SKIP_READ_ON_HIT: true;
  RESERVE_FOR_INTERNAL: true;
  OTHER_ROW_CHECK: true;      -- false drops the other-row check of an op behind its block

type
  row_t: 1..ROWS;
  version_t: 0..VERSIONS-1;
  stage_t: record
    valid: boolean;
    row: row_t;
    internal: boolean;
    read: boolean;           -- the bank was read for this op
    data: version_t;
  end;
  slot_t: record
    valid: boolean;
    row: row_t;
    data: version_t;
  end;

var
  slot: boolean;             -- the header input register issues in this cycle
  entry_valid: boolean;      -- header input register
  entry_here: boolean;       -- its op is on this bank
  entry_row: row_t;
  sram: array [row_t] of version_t;
  reference: array [row_t] of version_t;
  issue: stage_t;            -- address in the wrapper registers
  first: stage_t;            -- read data, forward from the buffer
  second: stage_t;           -- update, bypass from the result register
  result: slot_t;
  buffer: array [1..BUFFER] of slot_t;
  internal_waiting: boolean;
  internal_row: row_t;
  internal_merge: boolean;
  sweep_read: boolean;       -- a sweep read is in the issue registers
  waited: 0..WAIT_BOUND;

function next_version(v: version_t): version_t;
begin
  if v = VERSIONS - 1 then return 0; else return v + 1; endif;
end;

function buffer_count(): 0..BUFFER;
var n: 0..BUFFER;
begin
  n := 0;
  for i: 1..BUFFER do
    if buffer[i].valid then n := n + 1; endif;
  endfor;
  return n;
end;

function buffered(r: row_t): boolean;
begin
  return exists i: 1..BUFFER do buffer[i].valid & buffer[i].row = r endexists;
end;

function bank_idle(): boolean;
begin
  return !issue.valid & !first.valid & !second.valid & !result.valid;
end;

-- Nothing in flight, or one op in the second stage or the result register
-- and an empty buffer
function room(): boolean;
begin
  return bank_idle() |
         !issue.valid & !first.valid & !(second.valid & result.valid) & buffer_count() = 0;
end;

-- Nothing of a row other than r in flight or buffered
function alone(r: row_t): boolean;
begin
  return !(first.valid & first.row != r) & !(second.valid & second.row != r) &
         !(result.valid & result.row != r) &
         !(exists i: 1..BUFFER do buffer[i].valid & buffer[i].row != r endexists);
end;

-- One clock edge. The arguments choose what the sources offer this cycle:
-- a header op for the input register (0 for none, ROWS + 1 for another
-- bank), an internal op and a sweep read.
procedure step(header_offer: 0..ROWS+1; internal_offer: boolean; internal_new_row: row_t;
               internal_new_merge: boolean; sweep_offer: boolean);
var
  new_issue: stage_t;
  new_first: stage_t;
  new_second: stage_t;
  new_result: slot_t;
  bank_read: boolean;
  held: boolean;
  take_header: boolean;
  take_internal: boolean;
  behind: boolean;
  new_sweep: boolean;
  hit: boolean;
  placed: boolean;
  drained: boolean;
  value: version_t;
begin
  -- INTERNAL REQUEST
  if internal_offer & !internal_waiting then
    internal_waiting := true;
    internal_row := internal_new_row;
    internal_merge := internal_new_merge;
  endif;

  -- HOLD
  -- The decision uses registers only: the wait count, the waiting op's bank
  -- and the input register's bank.
  held := HOLD & slot & entry_valid & entry_here & internal_waiting & waited >= WAIT_LIMIT;

  -- SCHEDULER
  -- A header slot whose op is held, or that has none, takes an internal op.
  -- Outside a header slot an internal op goes on a bank with room, or, other
  -- than a merge, follows an op of its own row on a busy bank. That op skips
  -- the read and takes the bypass.
  take_header := slot & entry_valid & !held;
  behind := internal_waiting & !internal_merge & issue.valid & issue.row = internal_row &
            (!OTHER_ROW_CHECK | alone(internal_row));
  take_internal := !take_header & internal_waiting & (slot | !RESERVE_FOR_INTERNAL | room() | behind);
  new_sweep := sweep_offer & !take_header & !take_internal & bank_idle() & buffer_count() = 0;

  new_issue.valid := take_header & entry_here | take_internal;
  if take_header & entry_here then
    new_issue.row := entry_row;
    new_issue.internal := false;
    hit := buffered(entry_row) | (result.valid & result.row = entry_row) |
           (issue.valid & issue.row = entry_row);
    new_issue.read := !(SKIP_READ_ON_HIT & hit);
    if !new_issue.read then
      for i: 1..BUFFER do
        if buffer[i].valid & buffer[i].row = entry_row then
          new_issue.data := buffer[i].data;
        endif;
      endfor;
      if result.valid & result.row = entry_row then
        new_issue.data := result.data;
      endif;
    endif;
  elsif take_internal then
    new_issue.row := internal_row;
    new_issue.internal := true;
    new_issue.read := slot | !behind;
  else
    undefine new_issue.row;
    undefine new_issue.internal;
    undefine new_issue.read;
  endif;
  if !new_issue.valid | new_issue.read then
    undefine new_issue.data;
  endif;

  if take_internal then
    internal_waiting := false;
    undefine internal_row;
    undefine internal_merge;
    waited := 0;
  elsif internal_waiting then
    assert waited < WAIT_BOUND "an internal op waited past its bound";
    waited := waited + 1;
  endif;

  -- HEADER INPUT REGISTER
  -- No header op is accepted while the register holds one.
  if take_header then
    entry_valid := false;
    undefine entry_here;
    undefine entry_row;
  endif;
  if header_offer != 0 then
    assert !slot & !entry_valid "a header op was accepted behind a held one";
    entry_valid := true;
    entry_here := header_offer <= ROWS;
    if entry_here then
      entry_row := header_offer;
    endif;
  endif;

  -- BANK: the op in the issue registers reads at this edge
  -- An op or a sweep read takes the wrapper's input registers in the cycle
  -- that it issues, so the drain has the port only when nothing issues.
  if sweep_read then
    assert buffer_count() = 0 "a sweep read held back a drain";
    for r: row_t do
      assert sram[r] = reference[r] "a sweep read saw a stale control block";
    endfor;
  endif;
  bank_read := new_issue.valid & new_issue.read | new_sweep;
  new_first := issue;
  if issue.valid & issue.read then
    new_first.data := sram[issue.row];
  endif;

  -- FIRST STAGE: forward from the buffer and the result register
  new_second := first;
  if first.valid then
    for i: 1..BUFFER do
      if buffer[i].valid & buffer[i].row = first.row then
        new_second.data := buffer[i].data;
      endif;
    endfor;
    if result.valid & result.row = first.row then
      new_second.data := result.data;
    endif;
  endif;

  -- SECOND STAGE: bypass from the result register, update, compare
  new_result.valid := false;
  undefine new_result.row;
  undefine new_result.data;
  if second.valid then
    if result.valid & result.row = second.row then
      value := result.data;
    else
      value := second.data;
    endif;
    assert value = reference[second.row] "an op saw a stale control block";
    reference[second.row] := next_version(value);
    new_result.valid := true;
    new_result.row := second.row;
    new_result.data := next_version(value);
  endif;

  -- WRITE BUFFER: drain one entry when the bank is not read
  -- An entry waits while an op of its row is in the read stage, which
  -- forwards it next, and while the result register combines into it. The
  -- op issued now can only cancel the drain, because the choice is made from
  -- registers.
  drained := false;
  if !bank_read then
    for i: 1..BUFFER do
      if !drained & buffer[i].valid &
         !(issue.valid & issue.row = buffer[i].row) &
         !(result.valid & result.row = buffer[i].row) then
        drained := true;
        if !(new_issue.valid & !new_issue.read & new_issue.row = buffer[i].row) then
          sram[buffer[i].row] := buffer[i].data;
          buffer[i].valid := false;
          undefine buffer[i].row;
          undefine buffer[i].data;
        endif;
      endif;
    endfor;
  endif;

  -- the previous result enters the buffer, combined with its row
  if result.valid then
    placed := false;
    for i: 1..BUFFER do
      if !placed & buffer[i].valid & buffer[i].row = result.row then
        buffer[i].data := result.data;
        placed := true;
      endif;
    endfor;
    for i: 1..BUFFER do
      if !placed & !buffer[i].valid then
        buffer[i] := result;
        placed := true;
      endif;
    endfor;
    assert placed "write buffer overflow";
  endif;

  issue := new_issue;
  first := new_first;
  second := new_second;
  result := new_result;
  sweep_read := new_sweep;
  slot := !slot;
end;

-- Choices that cannot change the step are left out to keep the rule count
-- down: a header op while the input register cannot take it, an internal op
-- while one waits and a sweep read on a busy bank.
ruleset header_offer: 0..ROWS+1; internal_offer: boolean; internal_new_row: row_t;
        internal_new_merge: boolean; sweep_offer: boolean do
  rule "clock"
    (header_offer != 0 -> !slot & !entry_valid) &
    (internal_offer -> !internal_waiting) &
    (!internal_offer -> internal_new_row = 1 & !internal_new_merge) &
    (sweep_offer -> bank_idle() & buffer_count() = 0)
  ==>
  begin
    step(header_offer, internal_offer, internal_new_row, internal_new_merge, sweep_offer);
  endrule;
endruleset;

startstate
begin
  slot := false;
  entry_valid := false;
  undefine entry_here;
  undefine entry_row;
  for r: row_t do
    sram[r] := 0;
    reference[r] := 0;
  endfor;
  issue.valid := false;
  undefine issue.row;
  undefine issue.internal;
  undefine issue.read;
  undefine issue.data;
  first := issue;
  second := issue;
  result.valid := false;
  undefine result.row;
  undefine result.data;
  for i: 1..BUFFER do
    buffer[i] := result;
  endfor;
  internal_waiting := false;
  undefine internal_row;
  undefine internal_merge;
  sweep_read := false;
  waited := 0;
endstartstate;

