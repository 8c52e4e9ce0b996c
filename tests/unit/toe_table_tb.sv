// Unit testbench of the connection table against a reference of the control-block semantics.

module toe_table_tb;
  import toe_pkg::*;

  // CLOCK AND DUT
  logic clk = 1'b0;
  logic reset;
  config_t cfg;
  logic clear_done;

  logic header_valid;
  logic header_ready;
  header_op_t header_op;
  header_op_t slotted_op;
  logic header_failed;                            // RST or FIN offered with a failing checksum
  logic failure_pending;
  logic header_frame_open;
  logic frame_end;
  logic model_open;                               // the table's flag for the op taken last
  logic [VERDICT_RING-1:0] verdict_ring;
  logic header_space;
  logic plan_valid;
  write_plan_t plan;
  logic result_valid;
  header_result_t result;

  logic extent_available;
  extent_t extent_next;
  logic extent_take;
  logic hole_available;
  hole_index_t hole_next;
  logic hole_take;

  logic reasm_op_valid;
  logic reasm_op_ready;
  internal_op_t reasm_op;
  logic delta_valid;
  logic delta_ready;
  internal_op_t delta_op;
  logic internal_valid;
  internal_result_t internal_result;
  logic [COUNTERS-1:0] count;

  always #1 clk = !clk;

  toe_table dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .cfg(cfg),
    .outputs_held(1'b0),
    .clear_done(clear_done),
    .header_valid(header_valid),
    .header_ready(header_ready),
    .header_op(slotted_op),
    .header_space(header_space),
    .header_frame_open(header_frame_open),
    .frame_end(frame_end),
    .verdict_ring(verdict_ring),
    .failure_pending(failure_pending),
    .plan_valid(plan_valid),
    .plan(plan),
    .result_valid(result_valid),
    .result(result),
    .extent_available(extent_available),
    .extent_next(extent_next),
    .extent_take(extent_take),
    .hole_available(hole_available),
    .hole_next(hole_next),
    .hole_take(hole_take),
    .reasm_op_valid(reasm_op_valid),
    .reasm_op_ready(reasm_op_ready),
    .reasm_op(reasm_op),
    .delta_valid(delta_valid),
    .delta_ready(delta_ready),
    .delta_op(delta_op),
    .internal_valid(internal_valid),
    .internal_result(internal_result),
    .count(count)
  );

  // REFERENCE CONTROL BLOCKS
  // Holes are kept as a set, because the order of the slots is free.
  typedef struct {
    cb_state_t state;
    flow_tag_t tag;
    seq_t rcv_nxt;
    logic [8:0] held;
    logic extent_valid;
    extent_t extent;
    int hole_count;
    hole_index_t holes [4];
    cb_epoch_t epoch;
    logic [3:0] queries;
    logic admitted;
    logic [INCARNATION_BITS-1:0] incarnation;
  } model_cb_t;

  model_cb_t model [CONNS];

  typedef struct {
    logic header;
    header_op_t header_op;
    logic verdict_failed;
    logic frame_open;                             // its frame had beats to come at issue
    internal_op_t op;
    int cycle;                                    // issue cycle
  } issued_t;

  issued_t issued [$];
  internal_op_t delta_accepted [$];               // taken into the delta entry register
  internal_op_t reasm_accepted [$];               // taken into the reassembly entry register

  // ALLOCATOR AND EPOCH HISTORY, indexed by cycle
  localparam int HISTORY = 4096;
  logic history_extent_available [HISTORY];
  extent_t history_extent_next [HISTORY];
  logic history_hole_available [HISTORY];
  hole_index_t history_hole_next [HISTORY];
  logic history_extent_take [HISTORY];
  logic history_hole_take [HISTORY];
  cb_epoch_t history_epoch [HISTORY];

  int cycle;
  int errors;
  int model_epoch_cycle;
  cb_epoch_t model_epoch;

  // COVERAGE OF THE CURRENT CASE
  int seen_header;
  int seen_internal;
  int seen_kind [8];
  int seen_internal_kind [8];
  int seen_bypass;
  int seen_behind_header;
  int seen_chained;
  int seen_forward_buffer;
  int seen_forward_result;
  int seen_skip_read;
  int seen_held;                                  // issue slots in which the header op was held
  int held_limit;                                 // held for the wait limit
  int held_sweep;                                 // held for a late sweep
  int issued_foreign;                             // issued at the wait limit on a bank other than the followed op's
  int sweep_foreign;                              // issued on a bank that a holding sweep no longer needs
  int held_same_block;                            // held ops whose slot went to an op of their own block
  int refused_behind;                             // acceptance cycles refused behind a held op
  int sweep_late_seen;
  int earliest_late;                              // fewest cycles on a row before the sweep was late
  int longest_row;                                // most cycles the sweep spent on one row
  int seen_aged;
  int seen_merged;
  int seen_holes_freed;
  int seen_extent_freed;
  int seen_drop_open;
  int seen_fin;
  int seen_rst;
  int seen_fin_close;                             // FINs without data that freed the block
  int seen_fin_failed;                            // FINs without data at rcv_nxt whose checksum had failed
  int seen_rst_failed;                            // RSTs whose checksum had failed
  int seen_probe;
  int longest_wait;
  int not_applied;                                 // internal results that changed nothing
  int seen_release;                                // RSTs that left an extent for the extractor to release
  int seen_open_forward;                          // opens that took the block of the op ahead from the result register
  int seen_open_bypass;                           // opens that took the bypass behind an internal op
  int seen_open_after_rst;                        // opens of a block that an RST freed, within 64 cycles
  int seen_stale_close;                           // closes of an ended connection that met its reopened block
  int header_takes;
  int sweep_reads;

  // STIMULUS CONTROLS
  int header_percent;
  int reasm_percent;
  int delta_percent;
  int extent_percent;
  int hole_percent;
  int space_percent;
  int tag_error_percent;                          // header ops with another flow's tag
  int rst_percent;                                // header ops with RST set, half of them at rcv_nxt
  int fin_close_percent;                          // other header ops made a FIN at rcv_nxt
  int failure_percent;                            // cycles with failure_pending high
  int seen_fin_data_close;                        // FINs with data that freed the block
  int seen_fin_pending;                           // FINs at rcv_nxt kept by failure_pending
  logic history_failure [4096];
  int stale_percent;                              // internal ops with the tag of the flow's last connection
  conn_index_t indices [$];
  conn_index_t reasm_indices [$];                 // when not empty, the reassembly ops' own blocks
  conn_index_t delta_indices [$];                 // when not empty, the deltas' own blocks
  flow_tag_t main_tag [CONNS];
  seq_t recent_rcv_before [CONNS];
  logic recent_opened [CONNS];
  seq_t opened_at [CONNS];
  seq_t hole_end_of [512];
  extent_t extent_counter;
  hole_index_t hole_counter;
  int reasm_wait;
  int delta_wait;
  logic directed = 1'b0;                          // the case drives the op inputs itself
  logic in_turn;                                  // header ops take the blocks in list order
  int turn;
  header_result_t last_result;
  internal_result_t last_internal;
  logic header_taken;
  logic reasm_taken;
  logic delta_taken;

  // POOL ACCOUNTING
  // Every take counts its index out and every reported release counts it
  // back, so a count below zero is a double release and a count left at
  // the end of a case that closes every connection is a leak. An RST that
  // frees its block leaves the extent to the extractor, which releases it
  // outside the table, so the bench counts it back at the RST's result.
  int extents_out [EXTENTS];
  int holes_out [POOL_HOLES];
  int rst_freed_at [CONNS];                       // result cycle of the last RST that freed the block

  function automatic logic pool_full();
    foreach (extents_out[extent]) begin
      if (extents_out[extent] != 0) begin
        return 1'b0;
      end
    end
    foreach (holes_out[hole]) begin
      if (holes_out[hole] != 0) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string pool_left();
    string text;
    text = "";
    foreach (extents_out[extent]) begin
      if (extents_out[extent] != 0) begin
        text = {text, $sformatf(" extent %0d (%0d)", extent, extents_out[extent])};
      end
    end
    foreach (holes_out[hole]) begin
      if (holes_out[hole] != 0) begin
        text = {text, $sformatf(" hole %0d (%0d)", hole, holes_out[hole])};
      end
    end
    return text;
  endfunction

  assign extent_next = extent_counter;
  assign hole_next = hole_counter;

  function automatic void fail(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic int serial(seq_t a, seq_t b);
    return int'(a - b);
  endfunction

  function automatic void model_clear();
    for (int i = 0; i < CONNS; i++) begin
      model[i].state = CB_FREE;
      model[i].tag = '0;
      model[i].rcv_nxt = '0;
      model[i].held = '0;
      model[i].extent_valid = 1'b0;
      model[i].extent = '0;
      model[i].hole_count = 0;
      model[i].epoch = '0;
      model[i].queries = '0;
      model[i].admitted = 1'b0;
      model[i].incarnation = '0;
    end
  endfunction

  // Snapshots and internal ops carry the incarnation above the tag.
  function automatic conn_tag_t token(model_cb_t cb);
    return {cb.incarnation, cb.tag};
  endfunction

  // SNAPSHOT CHECK
  function automatic void check_snapshot(snapshot_t got, model_cb_t want, string where);
    hole_index_t got_holes [$];
    hole_index_t want_holes [$];
    if (got.state != want.state) begin
      fail($sformatf("%s: state %0d, expected %0d", where, got.state, want.state));
      return;
    end
    if (got.extent_valid != want.extent_valid) begin
      fail($sformatf("%s: extent_valid %0d, expected %0d", where, got.extent_valid, want.extent_valid));
    end
    if (int'(got.hole_count) != want.hole_count) begin
      fail($sformatf("%s: hole_count %0d, expected %0d", where, got.hole_count, want.hole_count));
      return;
    end
    if (want.state == CB_FREE) begin
      return;
    end
    if (got.tag != token(want)) begin
      fail($sformatf("%s: tag %h, expected %h", where, got.tag, token(want)));
    end
    if (got.rcv_nxt != want.rcv_nxt) begin
      fail($sformatf("%s: rcv_nxt %h, expected %h", where, got.rcv_nxt, want.rcv_nxt));
    end
    if (got.held != want.held) begin
      fail($sformatf("%s: held %0d, expected %0d", where, got.held, want.held));
    end
    if (want.extent_valid && got.extent != want.extent) begin
      fail($sformatf("%s: extent %0d, expected %0d", where, got.extent, want.extent));
    end
    if (got.queries != want.queries || got.admitted != want.admitted) begin
      fail($sformatf("%s: queries %0d admitted %0d, expected %0d %0d", where, got.queries, got.admitted,
                     want.queries, want.admitted));
    end
    for (int slot = 0; slot < want.hole_count; slot++) begin
      got_holes.push_back(got.hole_slot[slot]);
      want_holes.push_back(want.holes[slot]);
    end
    got_holes.sort();
    want_holes.sort();
    if (got_holes != want_holes) begin
      fail($sformatf("%s: hole list differs", where));
    end
  endfunction

  // HEADER OP REFERENCE
  task automatic check_header(issued_t entry, int at);
    header_op_t op;
    model_cb_t cb;
    model_cb_t next;
    int s2;
    logic avail_extent;
    extent_t new_extent;
    logic avail_hole;
    hole_index_t new_hole;
    cb_epoch_t now;
    segment_kind_t kind;
    logic tracked;
    logic opened;
    logic fin;
    logic rst;
    logic fin_close;
    logic carried;
    seq_t rcv_before;
    logic hole_taken;
    seq_t hole_end;
    logic extent_taken;
    logic write;
    logic [7:0] position;
    logic [15:0] skip;
    logic [8:0] bytes;
    seq_t seg_end;
    seq_t right_edge;
    seq_t stop;
    logic [8:0] window;
    hole_index_t freed [$];
    hole_index_t got_freed [$];
    string where;

    op = entry.header_op;
    cb = model[op.index];
    next = cb;
    s2 = (at - 1) % HISTORY;
    avail_extent = history_extent_available[s2];
    new_extent = history_extent_next[s2];
    avail_hole = history_hole_available[s2];
    new_hole = history_hole_next[s2];
    now = history_epoch[s2];
    kind = SEG_OUTSIDE;
    tracked = 1'b0;
    opened = 1'b0;
    fin = 1'b0;
    rst = 1'b0;
    fin_close = 1'b0;
    carried = !op.rst && (op.length != 0 || op.fin);
    rcv_before = cb.rcv_nxt;
    hole_taken = 1'b0;
    hole_end = '0;
    extent_taken = 1'b0;
    write = 1'b0;
    position = '0;
    skip = '0;
    bytes = '0;
    seg_end = op.seq + 32'(op.length);
    window = 9'(256 - int'(cb.held));
    right_edge = cb.rcv_nxt + 32'(window);
    where = $sformatf("header op on %h seq %h length %0d fin %0d rst %0d", op.index, op.seq, op.length,
                      op.fin, op.rst);

    if (cb.state == CB_FREE) begin
      if (op.rst) begin
        kind = SEG_UNKNOWN;
      end else if (op.length != 0 && !avail_extent) begin
        kind = SEG_NO_EXTENT;
      end else begin
        kind = SEG_IN_ORDER;
        opened = 1'b1;
        tracked = 1'b1;
        rcv_before = op.seq;
        bytes = op.length > 256 ? 9'd256 : 9'(op.length);
        next.state = CB_OPEN;
        next.tag = op.tag;
        next.rcv_nxt = op.seq + 32'(bytes);
        next.held = bytes;
        next.extent_valid = op.length != 0;
        next.extent = new_extent;
        next.hole_count = 0;
        next.epoch = now;
        next.queries = '0;
        next.admitted = 1'b0;
        fin = op.fin && op.length <= 256;
        extent_taken = op.length != 0;
        write = op.length != 0;
        position = op.seq[7:0];
      end
    end else if (cb.tag != op.tag) begin
      kind = SEG_COLLISION;
    end else if (op.rst && entry.verdict_failed) begin
      kind = op.seq == cb.rcv_nxt ? SEG_IN_ORDER : SEG_OUTSIDE;
      seen_rst_failed++;
    end else if (op.rst && op.seq == cb.rcv_nxt) begin
      kind = SEG_IN_ORDER;
      rst = 1'b1;
      tracked = 1'b1;
      next.state = CB_FREE;
      next.incarnation = cb.incarnation + 1'b1;
      for (int slot = 0; slot < cb.hole_count; slot++) begin
        freed.push_back(cb.holes[slot]);
      end
    end else if (op.rst) begin
      kind = SEG_OUTSIDE;
      tracked = 1'b1;
      next.epoch = now;
    end else if (op.fin && op.seq == cb.rcv_nxt && !entry.verdict_failed && !entry.frame_open
                 && !history_failure[(at - 2) % HISTORY]
                 && (op.length == 0 || (cb.extent_valid || avail_extent) && cb.hole_count == 0
                     && serial(seg_end, right_edge) <= 0)) begin
      // A FIN at rcv_nxt whose verdict was in the ring and that no failed
      // verdict of another op held back frees the block, after its data.
      kind = SEG_IN_ORDER;
      fin = 1'b1;
      fin_close = 1'b1;
      tracked = 1'b1;
      next.state = CB_FREE;
      next.incarnation = cb.incarnation + 1'b1;
      for (int slot = 0; slot < cb.hole_count; slot++) begin
        freed.push_back(cb.holes[slot]);
      end
      if (op.length != 0) begin
        bytes = 9'(op.length);
        next.rcv_nxt = seg_end;
        next.held = cb.held + bytes;
        next.epoch = now;
        if (!cb.extent_valid) begin
          next.extent_valid = 1'b1;
          next.extent = new_extent;
          extent_taken = 1'b1;
        end
        write = 1'b1;
        position = cb.rcv_nxt[7:0];
        skip = '0;
        seen_fin_data_close++;
      end
    end else if (op.length == 0) begin
      seen_fin_pending += int'(op.fin && op.seq == cb.rcv_nxt && !entry.verdict_failed && !entry.frame_open);
      seen_fin_failed += int'(op.fin && op.seq == cb.rcv_nxt);
      kind = serial(op.seq, cb.rcv_nxt) <= 0 ? SEG_IN_ORDER : SEG_OUTSIDE;
      if (serial(op.seq, cb.rcv_nxt) < 0 && !op.fin) begin
        carried = 1'b1;
        seen_probe++;
      end
      fin = op.fin && op.seq == cb.rcv_nxt;
      tracked = 1'b1;
      next.epoch = now;
    end else if (serial(seg_end, cb.rcv_nxt) <= 0) begin
      kind = SEG_DUPLICATE;
      tracked = 1'b1;
      next.epoch = now;
    end else if (serial(op.seq, cb.rcv_nxt) <= 0) begin
      if (!cb.extent_valid && !avail_extent) begin
        kind = SEG_NO_EXTENT;
      end else begin
        kind = SEG_IN_ORDER;
        tracked = 1'b1;
        stop = serial(seg_end, right_edge) > 0 ? right_edge : seg_end;
        bytes = 9'(stop - cb.rcv_nxt);
        next.rcv_nxt = stop;
        next.held = cb.held + bytes;
        next.epoch = now;
        if (!cb.extent_valid) begin
          next.extent_valid = 1'b1;
          next.extent = new_extent;
          extent_taken = 1'b1;
        end
        fin = op.fin && stop == seg_end;
        write = bytes != 0;
        position = cb.rcv_nxt[7:0];
        skip = 16'(cb.rcv_nxt - op.seq);
      end
    end else if (serial(op.seq, right_edge) < 0 && cb.hole_count < HOLES_PER_CONN && avail_hole) begin
      if (!cb.extent_valid && !avail_extent) begin
        kind = SEG_NO_EXTENT;
      end else begin
        kind = SEG_HOLE;
        tracked = 1'b1;
        stop = serial(seg_end, right_edge) > 0 ? right_edge : seg_end;
        next.holes[next.hole_count] = new_hole;
        next.hole_count++;
        next.epoch = now;
        if (!cb.extent_valid) begin
          next.extent_valid = 1'b1;
          next.extent = new_extent;
          extent_taken = 1'b1;
        end
        hole_taken = 1'b1;
        hole_end = stop;
        hole_end_of[new_hole] = stop;
        write = 1'b1;
        position = op.seq[7:0];
        bytes = 9'(stop - op.seq);
      end
    end else begin
      kind = SEG_OUTSIDE;
      tracked = 1'b1;
      next.epoch = now;
    end

    // compare
    if (result.kind != kind) begin
      fail($sformatf("%s: kind %0d, expected %0d", where, result.kind, kind));
    end
    if (result.index != op.index || result.tracked != tracked || result.opened != opened
        || result.fin != fin || result.rst != rst || result.fin_close != fin_close || result.carried != carried) begin
      fail($sformatf("%s: flags %0d%0d%0d%0d%0d%0d, expected %0d%0d%0d%0d%0d%0d", where, result.tracked,
                     result.opened, result.fin, result.rst, result.fin_close, result.carried, tracked, opened, fin, rst,
                     fin_close, carried));
    end
    if (kind != SEG_COLLISION && kind != SEG_UNKNOWN && kind != SEG_NO_EXTENT
        && result.rcv_before != rcv_before) begin
      fail($sformatf("%s: rcv_before %h, expected %h", where, result.rcv_before, rcv_before));
    end
    if (result.hole_taken != hole_taken || result.extent_taken != extent_taken) begin
      fail($sformatf("%s: hole_taken %0d extent_taken %0d, expected %0d %0d", where, result.hole_taken,
                     result.extent_taken, hole_taken, extent_taken));
    end
    if (history_extent_take[s2] != extent_taken || history_hole_take[s2] != hole_taken) begin
      fail($sformatf("%s: allocator takes %0d %0d, expected %0d %0d", where, history_extent_take[s2],
                     history_hole_take[s2], extent_taken, hole_taken));
    end
    if (hole_taken && (result.hole != new_hole || result.hole_start != op.seq || result.hole_end != hole_end)) begin
      fail($sformatf("%s: hole %0d [%h, %h), expected %0d [%h, %h)", where, result.hole, result.hole_start,
                     result.hole_end, new_hole, op.seq, hole_end));
    end
    if (plan.write != write) begin
      fail($sformatf("%s: plan write %0d, expected %0d", where, plan.write, write));
    end else if (write && (plan.extent != next.extent || plan.position != position || plan.skip != skip
                           || plan.count != bytes)) begin
      fail($sformatf("%s: plan %0d %0d %0d %0d, expected %0d %0d %0d %0d", where, plan.extent, plan.position,
                     plan.skip, plan.count, next.extent, position, skip, bytes));
    end
    check_snapshot(result.after, next, where);
    for (int slot = 0; slot < HOLES_PER_CONN; slot++) begin
      if (result.holes_freed_valid[slot]) begin
        got_freed.push_back(result.after.hole_slot[slot]);
      end
    end
    got_freed.sort();
    freed.sort();
    if (got_freed != freed) begin
      fail($sformatf("%s: %0d holes freed, expected %0d", where, got_freed.size(), freed.size()));
    end
    // The snapshot of an RST or FIN that freed the block carries the tag of
    // the connection that it ended, and the extractor releases its extent.
    if ((rst || fin_close) && (result.after.tag != token(cb) || result.after.extent_valid != next.extent_valid
                               || next.extent_valid && result.after.extent != next.extent)) begin
      fail($sformatf("%s: close snapshot tag %h extent %0d %0d, expected %h %0d %0d", where, result.after.tag,
                     result.after.extent_valid, result.after.extent, token(cb), next.extent_valid, next.extent));
    end
    if (rst || fin_close) begin
      if (next.extent_valid) begin
        seen_release++;
        extents_out[next.extent]--;
        if (extents_out[next.extent] < 0) begin
          fail($sformatf("%s: extent %0d released twice", where, next.extent));
        end
      end
      rst_freed_at[op.index] = at;
    end
    if (opened && at - rst_freed_at[op.index] <= 64) begin
      seen_open_after_rst++;
      seen_open_forward += int'(open_forward);
      seen_open_bypass += int'(open_bypass);
    end

    model[op.index] = next;
    seen_kind[kind]++;
    if (fin) begin
      seen_fin++;
    end
    if (rst) begin
      seen_rst++;
    end
    if (fin_close) begin
      seen_fin_close++;
    end
    if (kind == SEG_IN_ORDER || kind == SEG_HOLE) begin
      recent_rcv_before[op.index] = rcv_before;
      recent_opened[op.index] = opened;
    end
    if (opened) begin
      opened_at[op.index] = op.seq;
    end
  endtask

  // INTERNAL OP REFERENCE
  task automatic check_internal(internal_op_t op, int at, logic sweep);
    model_cb_t cb;
    model_cb_t next;
    cb_epoch_t now;
    logic found;
    logic applied;
    logic merged;
    logic frees;
    logic extent_freed;
    extent_t freed_extent;
    hole_index_t freed [$];
    hole_index_t got_freed [$];
    string where;
    int listed_at;

    cb = model[internal_result.index];
    next = cb;
    now = history_epoch[(at - 1) % HISTORY];
    // The sweep's age op carries no tag.
    found = cb.state != CB_FREE && (sweep || token(cb) == op.tag);
    applied = 1'b0;
    merged = 1'b0;
    frees = 1'b0;
    extent_freed = 1'b0;
    freed_extent = cb.extent;
    where = $sformatf("internal op %0d on %h", internal_result.kind, internal_result.index);

    if (!sweep && (internal_result.kind != op.kind || internal_result.index != op.index)) begin
      fail($sformatf("%s: issued as op %0d on %h", where, op.kind, op.index));
    end

    if (found) begin
      applied = 1'b1;
      case (internal_result.kind)
        OP_ROLLBACK: begin
          next.rcv_nxt = op.value;
          next.held = cb.held - 9'(cb.rcv_nxt - op.value);
          for (int slot = 0; slot < cb.hole_count; slot++) begin
            freed.push_back(cb.holes[slot]);
          end
          next.hole_count = 0;
          frees = op.drop_open;
          seen_drop_open += int'(op.drop_open);
        end
        OP_MERGE: begin
          listed_at = -1;
          for (int slot = cb.hole_count - 1; slot >= 0; slot--) begin
            if (cb.holes[slot] == op.hole) begin
              listed_at = slot;
            end
          end
          if (listed_at >= 0) begin
            merged = 1'b1;
            freed.push_back(op.hole);
            for (int slot = listed_at; slot < cb.hole_count - 1; slot++) begin
              next.holes[slot] = cb.holes[slot + 1];
            end
            next.hole_count--;
            if (serial(op.value, cb.rcv_nxt) > 0) begin
              next.rcv_nxt = op.value;
              next.held = cb.held + 9'(op.value - cb.rcv_nxt);
            end
          end
        end
        OP_DELTA: begin
          next.held = cb.held - op.consumed;
          next.queries = cb.queries + op.served;
          next.admitted = cb.admitted | op.admit;
          frees = op.close != CLOSE_NONE;
        end
        OP_AGE: begin
          applied = CB_EPOCH_BITS'(now - cb.epoch) >= cfg.age_limit;
          frees = applied;
        end
        default: begin
          fail($sformatf("%s: unknown kind", where));
        end
      endcase
      if (applied) begin
        if (frees) begin
          next.state = CB_FREE;
          next.incarnation = cb.incarnation + 1'b1;
          next.held = '0;
          freed.delete();
          for (int slot = 0; slot < cb.hole_count; slot++) begin
            freed.push_back(cb.holes[slot]);
          end
          next.hole_count = 0;
        end
        if (cb.extent_valid && (frees || next.held == 0 && next.hole_count == 0)) begin
          next.extent_valid = 1'b0;
          extent_freed = 1'b1;
        end
      end
    end

    if (internal_result.applied != applied || internal_result.merged != merged) begin
      fail($sformatf("%s: applied %0d merged %0d, expected %0d %0d", where, internal_result.applied,
                     internal_result.merged, applied, merged));
    end
    if (internal_result.extent_freed != extent_freed) begin
      fail($sformatf("%s: extent_freed %0d, expected %0d", where, internal_result.extent_freed, extent_freed));
    end else if (extent_freed && internal_result.extent != freed_extent) begin
      fail($sformatf("%s: extent %0d freed, expected %0d", where, internal_result.extent, freed_extent));
    end
    if (applied && internal_result.rcv_before != cb.rcv_nxt) begin
      fail($sformatf("%s: rcv_before %h, expected %h", where, internal_result.rcv_before, cb.rcv_nxt));
    end
    for (int slot = 0; slot < HOLES_PER_CONN; slot++) begin
      if (internal_result.holes_freed_valid[slot]) begin
        got_freed.push_back(internal_result.holes_freed[slot]);
      end
    end
    got_freed.sort();
    freed.sort();
    if (got_freed != freed) begin
      fail($sformatf("%s: %0d holes freed, expected %0d", where, got_freed.size(), freed.size()));
    end
    if (count[COUNT_AGED] != (internal_result.kind == OP_AGE && applied)) begin
      fail($sformatf("%s: aged count %0d", where, count[COUNT_AGED]));
    end
    if (history_extent_take[(at - 1) % HISTORY] || history_hole_take[(at - 1) % HISTORY]) begin
      fail($sformatf("%s: allocator take from an internal op", where));
    end
    check_snapshot(internal_result.after, next, where);
    if (!sweep && op.kind == OP_DELTA && op.close != CLOSE_NONE && !applied && cb.state == CB_OPEN
        && flow_tag_t'(op.tag) == cb.tag) begin
      seen_stale_close++;
    end

    model[internal_result.index] = next;
    seen_internal_kind[internal_result.kind]++;
    if (internal_result.kind == OP_AGE && applied) begin
      seen_aged++;
    end
    if (merged) begin
      seen_merged++;
    end
    seen_holes_freed += freed.size();
    if (extent_freed) begin
      seen_extent_freed++;
    end
  endtask

  // MONITOR
  // Whether the op now in the result register opened its block with the
  // block of the op ahead from the result register or from the bypass.
  logic second_from_done;
  logic open_forward;
  logic open_bypass;

  always @(posedge clk) begin
    second_from_done <= dut.first_from_done;
    open_forward <= dut.second_valid && dut.second_op.header && dut.chosen.opened && !dut.second_bypass
                    && second_from_done;
    open_bypass <= dut.second_valid && dut.second_op.header && dut.chosen.opened && dut.second_bypass;
  end

  logic last_header_ready;
  logic last_bypass;
  logic [7:0] buffer_overflow;

  // WAIT COUNT REFERENCE
  // The count rebuilt from the sources' registers and grants. It follows one
  // waiting op, restarts only when that op is granted and then follows a
  // waiting delta, reassembly op or aging op, in that order. It stands still
  // while a late sweep holds and stops at the limit.
  localparam int WAIT_LIMIT = 16;
  localparam int SWEEP_LIMIT = 32;
  int model_followed;                             // -1 for none, or 0 reassembly, 1 delta, 2 aging
  int model_waited;
  int row_cycles;                                 // since the sweep moved to its row
  logic header_pending;                           // taken and not yet issued
  header_op_t pending_op;
  logic pending_failed;
  logic held_last;                                // the pending op was held in the last slot
  logic slot_taken;                               // an internal op issued in that slot
  conn_index_t slot_index;

  // The front of each queue of taken ops is the op in its entry register.
  function automatic int followed_bank();
    case (model_followed)
      0: return int'(reasm_accepted[0].index[2:0]);
      1: return int'(delta_accepted[0].index[2:0]);
      2: return int'(dut.age_index[2:0]);
      default: return -1;
    endcase
  endfunction

  // A late sweep holds header ops of the banks of its row that it has not
  // read and of the bank of its waiting aging op, while one of those banks
  // holds two rows or the aging op waits.
  function automatic logic sweep_needs(int bank);
    return dut.sweep_late && (dut.sweep_mixed || dut.age_valid)
           && (!dut.sweep_done[bank] || dut.age_valid && int'(dut.age_index[2:0]) == bank);
  endfunction

  function automatic logic model_granted(int source);
    case (source)
      0: return dut.grant_reasm;
      1: return dut.grant_delta;
      2: return dut.grant_age;
      default: return 1'b0;
    endcase
  endfunction

  // A result of a bank with both entries held and none combining or
  // draining would be lost.
  for (genvar b = 0; b < 8; b++) begin : watch
    assign buffer_overflow[b] = dut.bank[b].write_buffer.fill
                                && dut.bank[b].write_buffer.load == 2'b00;
  end

  always @(posedge clk) begin
    int slot;
    issued_t entry;
    slot = cycle % HISTORY;
    history_extent_available[slot] = extent_available;
    history_failure[slot] = failure_pending;
    history_extent_next[slot] = extent_next;
    history_hole_available[slot] = hole_available;
    history_hole_next[slot] = hole_next;
    history_extent_take[slot] = extent_take;
    history_hole_take[slot] = hole_take;
    history_epoch[slot] = model_epoch;

    if (reset) begin
      issued.delete();
      delta_accepted.delete();
      reasm_accepted.delete();
      model_followed = -1;
      model_waited = 0;
      row_cycles = 0;
      header_pending = 1'b0;
      held_last = 1'b0;
      model_epoch_cycle = 0;
      model_epoch = '0;
      last_header_ready = 1'b0;
      last_bypass = 1'b0;
    end else begin
      // handshake rules
      if (header_ready && (last_header_ready || !clear_done || !header_space)) begin
        fail("header_ready outside an even cycle, during the clear or without space");
      end
      last_header_ready = header_ready;
      if (buffer_overflow != '0) begin
        fail($sformatf("write buffer overflow in banks %b", buffer_overflow));
      end
      if ((plan_valid != result_valid) || (result_valid && internal_valid)) begin
        fail("plan, header result and internal result out of step");
      end
      if (!clear_done && (reasm_op_ready || delta_ready)) begin
        fail("internal op taken during the clear");
      end
      // The sequence compares of the bypass hold only behind an internal op.
      if (dut.second_valid && dut.second_bypass && dut.done_header
          && (dut.second_op.header || dut.second_op.kind == OP_MERGE)) begin
        fail("header op or merge right behind a header op");
      end
      if (dut.second_valid && dut.second_bypass && dut.done_header) begin
        seen_behind_header++;
      end
      if (dut.second_valid && dut.second_bypass && last_bypass) begin
        seen_chained++;
      end
      last_bypass = dut.second_valid && dut.second_bypass;

      // coverage from inside the pipeline
      if (dut.second_valid && dut.second_bypass) begin
        seen_bypass++;
      end
      if (dut.first_valid && !dut.first_from_done && dut.forward_hit != '0) begin
        seen_forward_buffer++;
      end
      if (dut.first_valid && dut.first_from_done) begin
        seen_forward_result++;
      end
      if (dut.issue_valid && dut.issue_hit) begin
        seen_skip_read++;
      end
      // header hold
      // In each issue slot the header op in the entry register must be held
      // exactly when its bank is the followed op's at the wait limit or one
      // that a holding sweep needs, and nothing is accepted behind it.
      if (header_pending && !dut.even) begin
        int bank;
        logic limit_hold;
        logic sweep_hold;
        logic verdict_wait;                       // an RST or a FIN without data
        bank = int'(pending_op.index[2:0]);
        limit_hold = model_waited >= WAIT_LIMIT && followed_bank() == bank;
        sweep_hold = sweep_needs(bank);
        verdict_wait = pending_op.rst || pending_op.fin && pending_op.length == 0;
        if (dut.header_issue && verdict_wait && model_open) begin
          fail($sformatf("RST or FIN on %h issued while its frame was still open", pending_op.index));
        end else if (!dut.header_issue && !limit_hold && !sweep_hold && !(verdict_wait && model_open)) begin
          fail($sformatf("header op on %h held, followed op on bank %0d after %0d cycles", pending_op.index,
                         followed_bank(), model_waited));
        end
        held_frame += int'(verdict_wait && model_open);
        if (dut.header_issue && limit_hold) begin
          fail($sformatf("header op on %h issued while the followed op waited %0d cycles on its bank",
                         pending_op.index, model_waited));
        end else if (dut.header_issue && sweep_hold) begin
          fail($sformatf("header op on %h issued on a bank that the late sweep needs", pending_op.index));
        end
        if (!dut.header_issue) begin
          seen_held++;
          held_limit += int'(limit_hold);
          held_sweep += int'(sweep_hold);
          held_last = 1'b1;
          slot_taken = dut.grant_reasm || dut.grant_delta || dut.grant_age;
          slot_index = dut.grant_reasm ? reasm_accepted[0].index
                     : dut.grant_delta ? delta_accepted[0].index : dut.age_index;
        end else begin
          issued_foreign += int'(model_waited >= WAIT_LIMIT && followed_bank() != bank);
          sweep_foreign += int'(dut.sweep_holds && !sweep_hold);
          held_same_block += int'(held_last && slot_taken && slot_index == pending_op.index);
          held_last = 1'b0;
        end
      end
      if (header_pending && dut.even && header_valid && header_space && clear_done) begin
        refused_behind++;
        if (header_ready) begin
          fail("header op accepted while the entry register holds one");
        end
      end
      if (!header_pending && dut.even && header_space && clear_done && !header_ready) begin
        fail("header op refused in an acceptance cycle with the entry register free");
      end
      if (dut.waited != 5'(model_waited)) begin
        fail($sformatf("wait count %0d, expected %0d", dut.waited, model_waited));
      end
      if (model_followed < 0 || model_granted(model_followed)) begin
        int next;
        next = dut.delta_entry_valid && !dut.grant_delta ? 1
             : dut.reasm_entry_valid && !dut.grant_reasm ? 0
             : dut.age_valid && !dut.grant_age ? 2 : -1;
        model_waited = model_followed < 0 && next >= 0 && !dut.sweep_holds ? 1 : 0;
        model_followed = next;
      end else if (model_waited < WAIT_LIMIT && !dut.sweep_holds) begin
        model_waited++;
      end

      // sweep lateness
      if (dut.sweep_late && row_cycles < SWEEP_LIMIT) begin
        fail($sformatf("sweep late after %0d cycles on its row", row_cycles));
      end
      if (dut.sweep_late) begin
        sweep_late_seen++;
        earliest_late = row_cycles < earliest_late ? row_cycles : earliest_late;
      end
      if (dut.sweep_next) begin
        longest_row = row_cycles > longest_row ? row_cycles : longest_row;
        row_cycles = 0;
      end else if (dut.clear_done) begin
        row_cycles++;
      end

      // pool accounting
      if (extent_take) begin
        extents_out[extent_next]++;
      end
      if (hole_take) begin
        holes_out[hole_next]++;
      end
      if (internal_valid && internal_result.extent_freed) begin
        extents_out[internal_result.extent]--;
        if (extents_out[internal_result.extent] < 0) begin
          fail($sformatf("extent %0d released twice", internal_result.extent));
        end
      end
      for (int slot = 0; slot < HOLES_PER_CONN; slot++) begin
        hole_index_t hole;
        logic freed;
        freed = internal_valid ? internal_result.holes_freed_valid[slot]
                               : result_valid && result.holes_freed_valid[slot];
        hole = internal_valid ? internal_result.holes_freed[slot] : result.after.hole_slot[slot];
        if (freed) begin
          holes_out[hole]--;
          if (holes_out[hole] < 0) begin
            fail($sformatf("hole descriptor %0d released twice", hole));
          end
        end
      end

      // results
      if (result_valid) begin
        last_result = result;
      end
      if (internal_valid) begin
        last_internal = internal_result;
        not_applied += int'(!internal_result.applied);
      end
      if (result_valid || internal_valid) begin
        if (issued.size() != 0 && issued[0].cycle == cycle - 4) begin
          entry = issued.pop_front();
          if (entry.header != result_valid) begin
            fail("result of the wrong kind");
          end else if (entry.header) begin
            seen_header++;
            check_header(entry, cycle);
          end else begin
            seen_internal++;
            check_internal(entry.op, cycle, 1'b0);
          end
        end else if (internal_valid && internal_result.kind == OP_AGE) begin
          seen_internal++;
          entry.op = '0;
          check_internal(entry.op, cycle, 1'b1);
        end else begin
          fail("result without an op");
        end
      end else if (history_extent_take[(cycle - 1) % HISTORY] || history_hole_take[(cycle - 1) % HISTORY]) begin
        fail("allocator take without an op");
      end
      if (issued.size() != 0 && issued[0].cycle < cycle - 4) begin
        fail("op without a result four cycles after it was issued");
        void'(issued.pop_front());
      end
      if (count != '0 && !(internal_valid && internal_result.kind == OP_AGE)) begin
        fail("counter pulse without an aging free");
      end

      // ops issued in this cycle
      // A header op issues from its entry register in the first issue slot
      // that does not hold it. Reassembly and delta ops wait in their entry
      // registers and issue when the table grants them, at the earliest in
      // the cycle after they were taken.
      if (int'(dut.header_issue) + int'(dut.grant_reasm) + int'(dut.grant_delta) + int'(dut.grant_age) > 1) begin
        fail("more than one op issued in a cycle");
      end
      if (dut.header_issue) begin
        if (!header_pending) begin
          fail("header op issued without one taken");
        end
        entry.header = 1'b1;
        entry.header_op = pending_op;
        entry.verdict_failed = pending_failed;
        entry.frame_open = model_open;
        entry.cycle = cycle;
        issued.push_back(entry);
        header_pending = 1'b0;
      end
      if (dut.grant_reasm) begin
        if (reasm_accepted.size() == 0) begin
          fail("reassembly op issued in the cycle that it was taken");
        end else begin
          entry.header = 1'b0;
          entry.op = reasm_accepted.pop_front();
          entry.cycle = cycle;
          issued.push_back(entry);
        end
      end
      if (reasm_op_valid && reasm_op_ready) begin
        reasm_accepted.push_back(reasm_op);
      end
      if (reasm_accepted.size() > 1) begin
        fail("reassembly op taken while the entry register was full");
      end
      if (dut.grant_delta) begin
        if (delta_accepted.size() == 0) begin
          fail("delta op issued in the cycle that it was taken");
        end else begin
          entry.header = 1'b0;
          entry.op = delta_accepted.pop_front();
          entry.cycle = cycle;
          issued.push_back(entry);
        end
      end
      if (delta_valid && delta_ready) begin
        delta_accepted.push_back(delta_op);
      end
      if (delta_accepted.size() > 1) begin
        fail("delta op taken while the entry register was full");
      end
      if (header_valid && header_ready) begin
        header_pending = 1'b1;
        pending_op = slotted_op;
        pending_failed = header_failed;
      end
      header_takes += int'(header_valid && header_ready);
      sweep_reads += $countones(dut.sweep_bank);

      // epoch model
      if (model_epoch_cycle >= int'(cfg.epoch_cycles) - 1) begin
        model_epoch_cycle = 0;
        model_epoch = model_epoch + 1'b1;
      end else begin
        model_epoch_cycle++;
      end
    end

    if (extent_take) begin
      extent_counter <= extent_counter + 7'd1;
    end
    if (hole_take) begin
      hole_counter <= hole_counter + 9'd1;
    end
    cycle++;
  end

  // ENTRY REGISTER WAITS
  // Each internal source is timed from its own register: the delta and
  // reassembly entry registers and the sweep's aging proposal. A wait counts
  // the cycles before the one in which the op is granted. The bounds are
  // the longest waits that the sources model finds at the limits of 16 and
  // 32 cycles.
  localparam int ENTRY_WAIT_BOUND [3] = '{83, 69, 40};
  localparam string SOURCE_NAME [3] = '{"reassembly", "delta", "aging"};

  int entry_wait [3];
  int longest_entry_wait [3];
  logic [2:0] entry_held;

  assign entry_held = {dut.age_valid && !dut.grant_age,
                       dut.delta_entry_valid && !dut.grant_delta,
                       dut.reasm_entry_valid && !dut.grant_reasm};

  always @(posedge clk) begin
    for (int s = 0; s < 3; s++) begin
      if (reset || !entry_held[s]) begin
        entry_wait[s] = 0;
      end else begin
        entry_wait[s]++;
        if (entry_wait[s] > longest_entry_wait[s]) begin
          longest_entry_wait[s] = entry_wait[s];
        end
      end
    end
  end

  // STIMULUS
  // The token of the flow's connection before the current or last one on
  // the block.
  function automatic conn_tag_t stale_token(conn_index_t index);
    model_cb_t cb;
    cb = model[index];
    cb.tag = main_tag[index];
    cb.incarnation = cb.incarnation - INCARNATION_BITS'(cb.state == CB_FREE ? 1 : $urandom_range(1, 2));
    return token(cb);
  endfunction

  function automatic conn_index_t pick_index();
    return indices[$urandom_range(indices.size() - 1)];
  endfunction

  function automatic header_op_t random_header(conn_index_t index);
    header_op_t op;
    model_cb_t cb;
    int choice;
    cb = model[index];
    op = '0;
    op.index = index;
    op.tag = $urandom_range(99) < tag_error_percent ? main_tag[index] ^ 16'h5a5a : main_tag[index];
    choice = $urandom_range(99);
    if (choice < 12) begin
      op.length = 16'd0;
    end else if (choice < 80) begin
      op.length = 16'($urandom_range(1, 90));
    end else if (choice < 95) begin
      op.length = 16'($urandom_range(150, 400));
    end else begin
      op.length = 16'($urandom_range(400, 65535));
    end
    choice = $urandom_range(99);
    if (cb.state == CB_FREE) begin
      op.seq = $urandom_range(99) < 30 ? 32'hffff_ff00 + 32'($urandom_range(255)) : $urandom();
    end else if (choice < 40) begin
      op.seq = cb.rcv_nxt - 32'($urandom_range(0, 3) == 0 ? $urandom_range(1, 20) : 0);
    end else if (choice < 50) begin
      op.seq = cb.rcv_nxt - 32'(op.length) - 32'($urandom_range(0, 30));
    end else if (choice < 72) begin
      op.seq = cb.rcv_nxt + 32'($urandom_range(1, 200));
    end else if (choice < 80) begin
      op.seq = cb.rcv_nxt + 32'(256 - int'(cb.held)) - 32'(op.length);
      op.fin = $urandom_range(1) == 0;
    end else if (choice < 92) begin
      op.seq = cb.rcv_nxt + 32'(256 - int'(cb.held)) + 32'($urandom_range(0, 40)) - 32'd20;
    end else begin
      op.seq = $urandom();
    end
    op.fin = op.fin || $urandom_range(99) < 6;
    op.rst = $urandom_range(99) < rst_percent;
    if (op.rst && $urandom_range(1) == 0) begin
      op.seq = cb.rcv_nxt;
    end
    if (!op.rst && cb.state != CB_FREE && $urandom_range(99) < fin_close_percent) begin
      op.fin = 1'b1;
      op.length = $urandom_range(1) == 0 ? 16'd0 : 16'($urandom_range(1, 10));
      op.seq = cb.rcv_nxt;
    end
    random_failed = (op.rst || op.fin) && $urandom_range(3) == 0;
    return op;
  endfunction

  function automatic internal_op_t random_reasm(conn_index_t index);
    internal_op_t op;
    model_cb_t cb;
    int choice;
    cb = model[index];
    op = '0;
    op.index = index;
    op.tag = $urandom_range(99) < 5 ? main_tag[index] ^ 16'h0f0f : (cb.state == CB_FREE ? main_tag[index] : token(cb));
    if (stale_percent != 0 && $urandom_range(99) < stale_percent) begin
      op.tag = stale_token(index);
    end
    choice = $urandom_range(99);
    if (choice < 25 && recent_opened[index]) begin
      op.kind = OP_ROLLBACK;
      op.value = opened_at[index];
      op.drop_open = 1'b1;
    end else if (choice < 30) begin
      op.kind = OP_ROLLBACK;
      op.value = recent_rcv_before[index];
      op.drop_open = recent_opened[index] && $urandom_range(3) == 0;
    end else begin
      op.kind = OP_MERGE;
      if (cb.hole_count != 0 && $urandom_range(9) != 0) begin
        op.hole = cb.holes[$urandom_range(cb.hole_count - 1)];
      end else begin
        op.hole = 9'($urandom());
      end
      op.value = $urandom_range(3) == 0 ? cb.rcv_nxt - 32'($urandom_range(0, 10)) : hole_end_of[op.hole];
    end
    return op;
  endfunction

  function automatic internal_op_t random_delta(conn_index_t index);
    internal_op_t op;
    model_cb_t cb;
    cb = model[index];
    op = '0;
    op.kind = OP_DELTA;
    op.index = index;
    op.tag = $urandom_range(99) < 5 ? main_tag[index] ^ 16'h0f0f : (cb.state == CB_FREE ? main_tag[index] : token(cb));
    if (stale_percent != 0 && $urandom_range(99) < stale_percent) begin
      op.tag = stale_token(index);
    end
    op.consumed = cb.held == 0 ? 9'd0 : 9'($urandom_range(0, int'(cb.held)));
    op.served = 4'($urandom_range(0, 2));
    op.admit = $urandom_range(3) == 0;
    op.close = $urandom_range(99) < 8 ? close_action_t'($urandom_range(1, 2)) : CLOSE_NONE;
    return op;
  endfunction

  // Random offers, each held until it is taken.
  always @(negedge clk) begin
    if (reset) begin
      header_valid <= 1'b0;
      reasm_op_valid <= 1'b0;
      delta_valid <= 1'b0;
      reasm_wait = 0;
      delta_wait = 0;
    end else if (!directed) begin
      if (!header_valid || header_taken) begin
        header_valid <= $urandom_range(99) < header_percent;
        header_op <= random_header(in_turn ? indices[turn % indices.size()] : pick_index());
        header_failed <= random_failed;
        turn++;
      end
      if (!reasm_op_valid || reasm_taken) begin
        reasm_op_valid <= $urandom_range(99) < reasm_percent;
        reasm_op <= random_reasm(reasm_indices.size() != 0 ? reasm_indices[$urandom_range(reasm_indices.size() - 1)]
                                                            : pick_index());
        reasm_wait = 0;
      end else begin
        reasm_wait++;
      end
      if (!delta_valid || delta_taken) begin
        delta_valid <= $urandom_range(99) < delta_percent;
        delta_op <= random_delta(delta_indices.size() != 0 ? delta_indices[$urandom_range(delta_indices.size() - 1)]
                                                            : pick_index());
        delta_wait = 0;
      end else begin
        delta_wait++;
      end
      longest_wait = reasm_wait > longest_wait ? reasm_wait : longest_wait;
      longest_wait = delta_wait > longest_wait ? delta_wait : longest_wait;
    end
    extent_available <= $urandom_range(99) < extent_percent;
    hole_available <= $urandom_range(99) < hole_percent;
    header_space <= $urandom_range(99) < space_percent;
  end

  // VERDICT RING
  // Each op gets the next ring slot in take order, as the ingress gives it.
  // An op taken with header_frame_open high has its slot hold the wrong
  // verdict until three cycles after the frame_end pulse, the latest that
  // the ingress writes it, so an RST read too early takes the wrong verdict.
  int take_count;
  int open_left;
  int right_wait;                                 // cycles until the slot holds the verdict
  int right_slot;
  logic right_value;
  logic random_failed;
  int open_percent;
  int held_frame;

  always_comb begin
    slotted_op = header_op;
    slotted_op.verdict_slot = $clog2(VERDICT_RING)'(take_count);
  end

  always @(posedge clk) begin
    if (reset) begin
      take_count <= 0;
      header_frame_open <= 1'b0;
      frame_end <= 1'b0;
      model_open <= 1'b0;
      verdict_ring <= '1;
      open_left = 0;
      right_wait = 0;
    end else begin
      frame_end <= 1'b0;
      if (right_wait != 0) begin
        right_wait--;
        if (right_wait == 0) begin
          verdict_ring[right_slot] <= right_value;
        end
      end
      if (header_valid && header_ready) begin
        take_count <= take_count + 1;
        right_slot = take_count % VERDICT_RING;
        right_value = !header_failed;
        model_open <= header_frame_open && !frame_end;
        if (header_frame_open && !frame_end) begin
          open_left = $urandom_range(1, 6);
          verdict_ring[right_slot] <= header_failed;
        end else begin
          verdict_ring[right_slot] <= !header_failed;
        end
      end else if (frame_end) begin
        model_open <= 1'b0;
      end
      if (open_left != 0) begin
        open_left--;
        if (open_left == 0) begin
          frame_end <= 1'b1;
          header_frame_open <= 1'b0;
          right_wait = 3;
        end
      end else if (!model_open && !header_frame_open && open_percent != 0) begin
        header_frame_open <= $urandom_range(99) < open_percent;
      end
    end
  end

  // FAILURES PENDING ELSEWHERE
  always @(posedge clk) begin
    if (reset) begin
      failure_pending <= 1'b0;
    end else begin
      failure_pending <= $urandom_range(99) < failure_percent;
    end
  end

  always @(posedge clk) begin
    header_taken <= header_valid && header_ready;
    reasm_taken <= reasm_op_valid && reasm_op_ready;
    delta_taken <= delta_valid && delta_ready;
  end

  // SOURCES MODEL TRACE
  // The counterexample of the sources model at the limits of 16 and 32 with
  // the reassembly bound at 82, one character a step from its reset state.
  // A step names the block of each op offered in it: a header op in an
  // acceptance step (a dash in an issue step), a delta, and a rollback or,
  // in capitals, a merge. The ahead strings count the aging frees of the
  // op's block between its offer and its update.
  localparam string SOURCES_HEADER =
    "0-0-a-a-a-o-o-a-a-a-a-a-a-a-a-e-o-o-e-0-0-b-b-b-b-e-e-b-e-0-o-o-e-e-e-e-e-e-c-c-0-c-o-o-0-o-o-o-o-o-";
  localparam string SOURCES_DELTA =
    "00000a0a000000000000000000000000000e00000000000000000000000000000e0e0e0e0e0e0000000c00000c0000000000";
  localparam string SOURCES_DELTA_AHEAD =
    "0000000000000000000000000000000000000000000000000000000000000000000000000000000000000000010000000000";
  localparam string SOURCES_REASSEMBLY =
    "aa0a00000a000000D00000000000000000000000000000000000000000000000000000000000000000000000000000000000";
  localparam string SOURCES_REASSEMBLY_AHEAD =
    "0000000000000000100000000000000000000000000000000000000000000000000000000000000000000000000000000000";
  localparam int SOURCES_WAIT = 83;
  localparam int SOURCES_AGED = 4;
  localparam int SOURCES_VOID = 2;               // internal ops that find their block aged

  function automatic conn_index_t trace_block(byte code);
    case (code)
      "a", "A": return 11'h140;
      "b", "B": return 11'h148;
      "c", "C": return 11'h150;
      "d", "D": return 11'h158;
      "e", "E": return 11'h1e0;
      default: return 11'h645;
    endcase
  endfunction

  function automatic int frees_ahead(byte code);
    return int'(code - "0");
  endfunction

  function automatic conn_tag_t ahead_token(conn_index_t index, int frees);
    model_cb_t cb;
    cb = model[index];
    cb.incarnation = cb.incarnation + INCARNATION_BITS'(frees);
    return token(cb);
  endfunction

  // DIRECTED OPS
  // Each op is offered at a falling edge, held until it is taken, and left
  // to reach its result.
  task automatic send_header(header_op_t op, logic failed = 1'b0);
    @(negedge clk);
    header_valid <= 1'b1;
    header_op <= op;
    header_failed <= failed;
    while (!header_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    header_valid <= 1'b0;
    repeat (8) @(negedge clk);
  endtask

  task automatic send_reasm(internal_op_t op);
    @(negedge clk);
    reasm_op_valid <= 1'b1;
    reasm_op <= op;
    while (!reasm_op_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    reasm_op_valid <= 1'b0;
    repeat (8) @(negedge clk);
  endtask

  task automatic send_delta(internal_op_t op);
    @(negedge clk);
    delta_valid <= 1'b1;
    delta_op <= op;
    while (!delta_ready) begin
      @(negedge clk);
    end
    @(negedge clk);
    delta_valid <= 1'b0;
    repeat (8) @(negedge clk);
  endtask

  // Header ops offered one after another, each in the acceptance cycle after
  // the one before was taken, so that they reach consecutive header slots.
  // A delta offered meanwhile is dropped once it is taken.
  task automatic offer_header(header_op_t op, logic failed = 1'b0);
    @(negedge clk);
    header_valid <= 1'b1;
    header_op <= op;
    header_failed <= failed;
    do begin
      @(negedge clk);
      if (delta_taken) begin
        delta_valid <= 1'b0;
      end
    end while (!header_taken);
    header_valid <= 1'b0;
  endtask

  // RST AND REOPEN
  // A connection with 40 bytes and one held range is reset at rcv_nxt, and
  // the same flow's handshake ACK follows after gap idle header slots. With
  // behind set, a late delta of the old connection is offered so that it
  // issues right behind the RST and the ACK takes the bypass behind it. The
  // old connection's late rollback, merge and FIN close must then miss the
  // new block and release no extent, since the old one is the extractor's
  // to release, and the new connection's own close must apply.
  task automatic rst_reopen(conn_index_t index, int gap, logic behind, output logic reopened);
    header_op_t op;
    internal_op_t command;
    conn_tag_t old_token;
    conn_tag_t new_token;
    hole_index_t old_hole;
    string where;

    where = $sformatf("rst_reopen %h gap %0d", index, gap);
    op = '0;
    op.index = index;
    op.tag = main_tag[index];
    op.seq = 32'd7000;
    op.length = 16'd40;
    send_header(op);
    op.seq = 32'd7060;
    op.length = 16'd20;
    send_header(op);
    old_hole = last_result.hole;
    old_token = last_result.after.tag;
    if (last_result.kind != SEG_HOLE) begin
      fail($sformatf("%s: the range was not held", where));
    end

    // RST, the late delta and the reopening ACK
    op.seq = 32'd7040;
    op.length = 16'd0;
    op.rst = 1'b1;
    offer_header(op);
    if (behind) begin
      command = '0;
      command.kind = OP_DELTA;
      command.index = index;
      command.tag = old_token;
      command.consumed = 9'd10;
      command.served = 4'd1;
      delta_valid <= 1'b1;
      delta_op <= command;
    end
    for (int wait_cycle = 0; wait_cycle < 2 * gap; wait_cycle++) begin
      @(negedge clk);
      if (delta_taken) begin
        delta_valid <= 1'b0;
      end
    end
    op.seq = 32'h8000_0001 + 32'(gap);
    op.length = 16'd30;
    op.rst = 1'b0;
    offer_header(op);
    repeat (12) @(negedge clk);
    reopened = last_result.opened && last_result.index == index && last_result.after.state == CB_OPEN;
    new_token = last_result.after.tag;
    if (!reopened) begin
      fail($sformatf("%s: the handshake ACK did not open the block", where));
    end

    // Late ops of the old connection
    command = '0;
    command.kind = OP_ROLLBACK;
    command.index = index;
    command.tag = old_token;
    command.value = 32'd7000;
    send_reasm(command);
    command = '0;
    command.kind = OP_MERGE;
    command.index = index;
    command.tag = old_token;
    command.hole = old_hole;
    command.value = 32'd7080;
    send_reasm(command);
    command = '0;
    command.kind = OP_DELTA;
    command.index = index;
    command.tag = old_token;
    command.consumed = 9'd40;
    command.close = CLOSE_FIN;
    send_delta(command);
    if (last_internal.extent_freed || last_internal.applied) begin
      fail($sformatf("%s: the old connection's close released %0d extent %0d applied %0d", where,
                     last_internal.extent_freed, last_internal.extent, last_internal.applied));
    end
    if (last_internal.after.state != CB_OPEN || last_internal.after.tag != new_token
        || last_internal.after.held != 9'd30 || last_internal.after.rcv_nxt != op.seq + 32'd30) begin
      fail($sformatf("%s: the old connection's ops changed the new block", where));
    end

    // The new connection closes
    command = '0;
    command.kind = OP_DELTA;
    command.index = index;
    command.tag = new_token;
    command.consumed = 9'd30;
    command.close = CLOSE_FIN;
    send_delta(command);
    if (!last_internal.applied || !last_internal.extent_freed || last_internal.after.state != CB_FREE) begin
      fail($sformatf("%s: the new connection's close did not apply", where));
    end
  endtask

  // TAG ALIAS
  // Flow P (tag T) is reset at rcv_nxt and flow Q (tag T with bit 0 flipped)
  // opens the same block at the next incarnation. P's late ops carry T at
  // the old incarnation and must miss Q's block.
  task automatic tag_alias(conn_index_t index, output logic kept);
    header_op_t op;
    internal_op_t command;
    conn_tag_t old_token;
    conn_tag_t new_token;
    string where;

    where = $sformatf("tag_alias %h", index);
    op = '0;
    op.index = index;
    op.tag = main_tag[index];
    op.seq = 32'd9000;
    op.length = 16'd45;
    send_header(op);
    old_token = last_result.after.tag;
    op.seq = 32'd9045;
    op.length = 16'd0;
    op.rst = 1'b1;
    send_header(op);
    if (!last_result.rst) begin
      fail($sformatf("%s: the RST did not free the block", where));
    end
    op.tag = main_tag[index] ^ 16'h0001;
    op.seq = 32'h4000_0001;
    op.length = 16'd95;
    op.rst = 1'b0;
    send_header(op);
    new_token = last_result.after.tag;
    if (!last_result.opened) begin
      fail($sformatf("%s: Q's handshake ACK did not open the block", where));
    end

    // P's late ops
    command = '0;
    command.kind = OP_DELTA;
    command.index = index;
    command.tag = old_token;
    command.consumed = 9'd45;
    command.served = 4'd1;
    command.admit = 1'b1;
    send_delta(command);
    command = '0;
    command.kind = OP_ROLLBACK;
    command.index = index;
    command.tag = old_token;
    command.value = 32'd9000;
    send_reasm(command);
    kept = !last_internal.applied && last_internal.after.state == CB_OPEN && last_internal.after.tag == new_token
           && last_internal.after.held == 9'd95 && last_internal.after.rcv_nxt == 32'h4000_0001 + 32'd95
           && last_internal.after.queries == 4'd0 && !last_internal.after.admitted;
    if (!kept) begin
      fail($sformatf("%s: P's late ops changed Q's block (held %0d, queries %0d, rcv_nxt %h)", where,
                     last_internal.after.held, last_internal.after.queries, last_internal.after.rcv_nxt));
    end

    // Q closes
    command = '0;
    command.kind = OP_DELTA;
    command.index = index;
    command.tag = new_token;
    command.consumed = 9'd95;
    command.close = CLOSE_FIN;
    send_delta(command);
    if (!last_internal.applied || last_internal.after.state != CB_FREE) begin
      fail($sformatf("%s: Q's close did not apply", where));
    end
  endtask

  // FAILED RST
  // An RST at rcv_nxt whose checksum failed leaves the block as it was and
  // is not tracked, so the next in-order segment is accepted.
  task automatic rst_failed_kept(conn_index_t index, output logic kept);
    header_op_t op;
    internal_op_t command;
    conn_tag_t token_before;
    string where;

    where = $sformatf("rst_failed %h", index);
    op = '0;
    op.index = index;
    op.tag = main_tag[index];
    op.seq = 32'd5000;
    op.length = 16'd40;
    send_header(op);
    token_before = last_result.after.tag;
    op.seq = 32'd5040;
    op.length = 16'd0;
    op.rst = 1'b1;
    send_header(op, 1'b1);
    kept = !last_result.rst && !last_result.tracked && last_result.after.state == CB_OPEN
           && last_result.after.tag == token_before && last_result.after.rcv_nxt == 32'd5040;
    op.length = 16'd41;
    op.rst = 1'b0;
    send_header(op);
    kept = kept && last_result.kind == SEG_IN_ORDER && last_result.tracked
           && last_result.after.rcv_nxt == 32'd5081 && last_result.after.held == 9'd81;
    if (!kept) begin
      fail($sformatf("%s: the failed RST changed the block", where));
    end
    command = '0;
    command.kind = OP_DELTA;
    command.index = index;
    command.tag = last_result.after.tag;
    command.consumed = 9'd81;
    command.close = CLOSE_FIN;
    send_delta(command);
  endtask

  // INCARNATION WRAP
  // A connection with data and a held range is reset at rcv_nxt, and its
  // flow then alternates pure handshake ACKs and RSTs at rcv_nxt in
  // consecutive header slots until the block has been freed INCARNATION_FREES
  // times. A rollback, a merge and a FIN close made from the first
  // connection's snapshot are held back. They are issued against the block
  // that the flow opened after 4, 8, 16, 32 and 64 frees and after the last
  // one, so a count of any width from 2 to 6 bits is caught, and each must
  // miss.
  localparam int INCARNATION_FREES = 117;

  task automatic late_ops(internal_op_t rollback, internal_op_t merge, internal_op_t close, int frees,
                          inout logic missed);
    snapshot_t opened;
    logic missed_now;
    repeat (12) @(negedge clk);
    opened = last_result.after;
    if (!last_result.opened || opened.state != CB_OPEN) begin
      fail($sformatf("rst_incarnation_wrap: the ACK after %0d frees did not open the block", frees));
    end
    send_reasm(rollback);
    missed_now = !last_internal.applied;
    send_reasm(merge);
    missed_now &= !last_internal.applied && !last_internal.merged;
    send_delta(close);
    missed_now &= !last_internal.applied && !last_internal.extent_freed;
    if (!missed_now) begin
      fail($sformatf("rst_incarnation_wrap: a late op of the first connection applied to the block opened after %0d frees",
                     frees));
    end
    if (last_internal.after.state != CB_OPEN || last_internal.after.tag != opened.tag
        || last_internal.after.held != opened.held || last_internal.after.rcv_nxt != opened.rcv_nxt) begin
      fail($sformatf("rst_incarnation_wrap: the first connection's ops changed the block opened after %0d frees", frees));
    end
    missed &= missed_now;
  endtask

  task automatic rst_incarnation_wrap(conn_index_t index, output logic missed);
    header_op_t op;
    internal_op_t rollback;
    internal_op_t merge;
    internal_op_t close;
    int rst_before;
    string where;

    where = $sformatf("rst_incarnation_wrap %h", index);
    missed = 1'b1;

    // First connection
    op = '0;
    op.index = index;
    op.tag = main_tag[index];
    op.seq = 32'd7000;
    op.length = 16'd40;
    send_header(op);
    op.seq = 32'd7060;
    op.length = 16'd20;
    send_header(op);
    if (last_result.kind != SEG_HOLE) begin
      fail($sformatf("%s: the range was not held", where));
    end

    // Held-back ops of the first connection
    rollback = '0;
    rollback.kind = OP_ROLLBACK;
    rollback.index = index;
    rollback.tag = last_result.after.tag;
    rollback.value = 32'd7000;
    merge = '0;
    merge.kind = OP_MERGE;
    merge.index = index;
    merge.tag = last_result.after.tag;
    merge.hole = last_result.hole;
    merge.value = 32'd7080;
    close = '0;
    close.kind = OP_DELTA;
    close.index = index;
    close.tag = last_result.after.tag;
    close.consumed = 9'd40;
    close.close = CLOSE_FIN;

    // Frees at the full header rate
    rst_before = seen_rst;
    op.seq = 32'd7040;
    op.length = 16'd0;
    op.rst = 1'b1;
    offer_header(op);
    for (int free = 1; free < INCARNATION_FREES; free++) begin
      op.seq = 32'h9000_0000 + 32'(free * 1000);
      op.rst = 1'b0;
      offer_header(op);
      if (free >= 4 && (free & (free - 1)) == 0) begin
        late_ops(rollback, merge, close, free, missed);
      end
      op.rst = 1'b1;
      offer_header(op);
    end
    op.seq = 32'hA000_0000;
    op.length = 16'd30;
    op.rst = 1'b0;
    offer_header(op);
    late_ops(rollback, merge, close, INCARNATION_FREES, missed);
    if (seen_rst - rst_before != INCARNATION_FREES) begin
      fail($sformatf("%s: %0d RSTs freed the block, expected %0d", where, seen_rst - rst_before, INCARNATION_FREES));
    end
  endtask

  // Every block that is still open is reset at rcv_nxt, so that every
  // extent and descriptor is back.
  task automatic close_all();
    header_op_t op;
    directed = 1'b1;
    repeat (40) @(negedge clk);
    header_valid <= 1'b0;
    reasm_op_valid <= 1'b0;
    delta_valid <= 1'b0;
    repeat (40) @(negedge clk);
    for (int index = 0; index < CONNS; index++) begin
      if (model[index].state != CB_FREE) begin
        op = '0;
        op.index = conn_index_t'(index);
        op.tag = model[index].tag;
        op.seq = model[index].rcv_nxt;
        op.rst = 1'b1;
        send_header(op);
      end
    end
    directed = 1'b0;
  endtask

  // SRAM SCRAMBLE
  // Garbage in every macro before a reset shows that the clear reaches all rows.
  logic scramble = 1'b0;

  for (genvar b = 0; b < 8; b++) begin : garbage
    always @(posedge scramble) begin
      for (int row = 0; row < 256; row++) begin
        dut.bank[b].sram.macro.mem[row] = {$urandom(), $urandom(), $urandom(), $urandom()};
      end
    end
  end

  // CASES
  int passed;
  int failed;

  task automatic start_case(int epoch_cycles);
    int waited_clear;
    header_percent = 0;
    reasm_percent = 0;
    delta_percent = 0;
    extent_percent = 90;
    hole_percent = 90;
    space_percent = 100;
    tag_error_percent = 6;
    rst_percent = 3;
    fin_close_percent = 0;
    failure_percent = 0;
    stale_percent = 0;
    open_percent = 0;
    held_frame = 0;
    reset = 1'b1;
    cfg = '0;
    cfg.epoch_cycles = 16'(epoch_cycles);
    cfg.age_limit = 4'd4;
    scramble = 1'b1;
    repeat (8) @(posedge clk);
    scramble = 1'b0;
    errors = 0;
    seen_header = 0;
    seen_internal = 0;
    seen_kind = '{default: 0};
    seen_internal_kind = '{default: 0};
    seen_bypass = 0;
    sweep_reads = 0;
    seen_behind_header = 0;
    seen_chained = 0;
    seen_forward_buffer = 0;
    seen_forward_result = 0;
    seen_skip_read = 0;
    seen_held = 0;
    held_limit = 0;
    held_sweep = 0;
    issued_foreign = 0;
    sweep_foreign = 0;
    held_same_block = 0;
    refused_behind = 0;
    sweep_late_seen = 0;
    earliest_late = 1 << 30;
    longest_row = 0;
    seen_aged = 0;
    seen_merged = 0;
    seen_holes_freed = 0;
    seen_extent_freed = 0;
    seen_drop_open = 0;
    seen_fin = 0;
    seen_rst = 0;
    seen_fin_close = 0;
    seen_fin_data_close = 0;
    seen_fin_pending = 0;
    seen_fin_failed = 0;
    seen_rst_failed = 0;
    seen_probe = 0;
    longest_wait = 0;
    not_applied = 0;
    seen_release = 0;
    seen_open_forward = 0;
    seen_open_bypass = 0;
    seen_open_after_rst = 0;
    seen_stale_close = 0;
    rst_freed_at = '{default: -1000};
    extents_out = '{default: 0};
    holes_out = '{default: 0};
    longest_entry_wait = '{default: 0};
    header_takes = 0;
    model_clear();
    in_turn = 1'b0;
    turn = 0;
    indices.delete();
    reasm_indices.delete();
    delta_indices.delete();
    for (int i = 0; i < CONNS; i++) begin
      main_tag[i] = 16'($urandom());
      recent_rcv_before[i] = '0;
      recent_opened[i] = 1'b0;
    end
    @(negedge clk);
    reset = 1'b0;
    waited_clear = 0;
    while (!clear_done) begin
      @(negedge clk);
      waited_clear++;
      if (waited_clear > 300) begin
        break;
      end
    end
    if (waited_clear != 256) begin
      fail($sformatf("clear ended %0d cycles after reset, expected 256", waited_clear));
    end
  endtask

  task automatic settle();
    header_percent = 0;
    reasm_percent = 0;
    delta_percent = 0;
    repeat (200) @(posedge clk);
    if (header_valid || reasm_op_valid || delta_valid || header_pending || issued.size() != 0
        || delta_accepted.size() != 0 || reasm_accepted.size() != 0) begin
      fail("offers still waiting at the end of the case");
    end
  endtask

  task automatic finish_case(string name, logic covered, string coverage);
    string verdict;
    for (int s = 0; s < 3; s++) begin
      if (longest_entry_wait[s] > ENTRY_WAIT_BOUND[s]) begin
        fail($sformatf("%s op waited %0d cycles in its entry register, bound %0d", SOURCE_NAME[s],
                       longest_entry_wait[s], ENTRY_WAIT_BOUND[s]));
      end
    end
    verdict = errors == 0 && covered ? "PASS" : "FAIL";
    $display("%s %-18s errors %0d, headers %0d, internal %0d, %s", verdict, name, errors, seen_header,
             seen_internal, coverage);
    $display("  entry waits: reassembly %0d, delta %0d, aging %0d", longest_entry_wait[0], longest_entry_wait[1],
             longest_entry_wait[2]);
    if (errors == 0 && !covered) begin
      $display("  case did not reach its coverage goal");
    end
    if (errors == 0 && covered) begin
      passed++;
    end else begin
      failed++;
    end
  endtask

  function automatic string pipeline_coverage();
    return $sformatf("bypass %0d (%0d behind a header op, %0d chained), result forward %0d, buffer forward %0d, skipped reads %0d, held %0d, wait %0d",
                     seen_bypass, seen_behind_header, seen_chained, seen_forward_result, seen_forward_buffer,
                     seen_skip_read, seen_held, longest_wait);
  endfunction

  initial begin
    int seed;
    int slot_takes;
    int held_before;
    header_op_t stale;
    internal_op_t command;
    conn_tag_t old_token;
    conn_tag_t stale_token;
    conn_tag_t new_token;
    seq_t stale_before;
    logic reopened;
    int idle_open;
    conn_index_t keep;
    byte opened [6] = '{"a", "b", "c", "d", "e", "o"};
    header_op_t ack;
    logic shifted;
    int refused;
    int aged_before;
    int gaps [7] = '{0, 1, 2, 3, 5, 10, 20};
    logic reopened_all;
    logic opened_now_first;
    logic wrap_missed;
    logic alias_kept;
    logic failed_kept;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    passed = 0;
    failed = 0;
    cycle = 0;
    reset = 1'b1;
    header_valid = 1'b0;
    reasm_op_valid = 1'b0;
    delta_valid = 1'b0;
    extent_counter = '0;
    hole_counter = '0;
    extent_available = 1'b0;
    hole_available = 1'b0;
    header_space = 1'b0;
    cfg = '0;

    // Every block reads as free after the clear, in every bank.
    start_case(65535);
    for (int i = 0; i < 24; i++) begin
      indices.push_back(conn_index_t'($urandom()));
    end
    header_percent = 100;
    repeat (400) @(posedge clk);
    settle();
    finish_case("clear", seen_header > 100 && seen_kind[SEG_IN_ORDER] > 20,
                $sformatf("in order %0d", seen_kind[SEG_IN_ORDER]));

    // Random ops on six blocks in three banks.
    start_case(65535);
    indices = '{11'h010, 11'h018, 11'h020, 11'h011, 11'h105, 11'h10d};
    header_percent = 60;
    reasm_percent = 30;
    delta_percent = 30;
    repeat (8000) @(posedge clk);
    settle();
    finish_case("random", seen_kind[SEG_HOLE] > 0 && seen_kind[SEG_DUPLICATE] > 0 && seen_merged > 0
                && seen_bypass > 0 && seen_forward_buffer > 0 && seen_forward_result > 0 && seen_probe > 0,
                $sformatf("%s, probes %0d", pipeline_coverage(), seen_probe));

    // Back-to-back header ops on one block.
    start_case(65535);
    indices = '{11'h2a3};
    header_percent = 100;
    delta_percent = 20;
    repeat (3000) @(posedge clk);
    settle();
    finish_case("back_to_back", seen_skip_read > 0 && seen_forward_result > 0, pipeline_coverage());

    // A delta offered in the cycle after each header op of its block.
    start_case(65535);
    indices = '{11'h2a4};
    header_percent = 100;
    delta_percent = 100;
    repeat (3000) @(posedge clk);
    settle();
    finish_case("header_then_delta", seen_internal > 100 && seen_behind_header > 100 && longest_wait <= 32,
                pipeline_coverage());

    // One block at the full header rate with a delta always waiting. The
    // deltas must ride between the header ops and leave every header slot
    // to the segments.
    start_case(65535);
    indices = '{11'h3c5};
    header_percent = 100;
    delta_percent = 100;
    repeat (100) @(posedge clk);
    slot_takes = header_takes;
    repeat (2000) @(posedge clk);
    slot_takes = header_takes - slot_takes;
    settle();
    finish_case("single_flow_rate", slot_takes >= 990 && seen_held == 0 && seen_internal > 900
                && seen_behind_header > 900,
                $sformatf("header ops in 1000 slots %0d, %s", slot_takes, pipeline_coverage()));

    // Header ops in every slot over all banks, and internal ops that now and
    // then wait out the limit. Only a header op of the followed op's bank may
    // be held, and no header op is refused for the limit in its acceptance
    // cycle, so the followed op issuing on an idle bank costs no slot.
    start_case(65535);
    indices.delete();
    for (int i = 0; i < 24; i++) begin
      indices.push_back({8'(i * 7 + 1), 3'(i)});
    end
    header_percent = 100;
    reasm_percent = 30;
    delta_percent = 50;
    repeat (4000) @(posedge clk);
    settle();
    finish_case("limit_idle_bank", seen_held > 5,
                $sformatf("issued at the limit on another bank %0d, %s", issued_foreign, pipeline_coverage()));

    // One flow at the full header rate on block 000 keeps bank 0 busy, and a
    // delta of block 008 always waits for that bank. Reassembly ops of block
    // 005 arrive on idle bank 5 in a quarter of the cycles, often just before
    // the delta reaches the wait limit. Their issues must not let the delta
    // wait past its bound.
    start_case(65535);
    indices = '{11'h000};
    delta_indices = '{11'h008};
    reasm_indices = '{11'h005};
    header_percent = 100;
    reasm_percent = 25;
    delta_percent = 100;
    repeat (8000) @(posedge clk);
    settle();
    finish_case("delta_waits", seen_held > 100 && seen_internal_kind[OP_DELTA] > 200,
                $sformatf("deltas %0d, %s", seen_internal_kind[OP_DELTA], pipeline_coverage()));

    // Header ops in every slot alternate between blocks of banks 1 and 2, so
    // each bank has a header op every four cycles, and a delta of another
    // row of one of them always waits. Between the header ops of its bank
    // the delta finds the last one in the second stage and an empty buffer,
    // and must issue there without a header slot. The aging sweep, which
    // cannot read these banks while they hold two rows, holds off the deltas
    // now and then, so a few refusals are allowed.
    start_case(65535);
    indices = '{11'h009, 11'h012};
    in_turn = 1'b1;
    delta_indices = '{11'h021, 11'h02a};
    header_percent = 100;
    delta_percent = 100;
    repeat (100) @(posedge clk);
    slot_takes = header_takes;
    repeat (2000) @(posedge clk);
    slot_takes = header_takes - slot_takes;
    settle();
    finish_case("delta_between", held_limit <= 4 && slot_takes >= 940 && seen_internal_kind[OP_DELTA] > 300,
                $sformatf("held for the wait limit %0d, header ops in 1000 slots %0d, deltas %0d, %s", held_limit,
                          slot_takes, seen_internal_kind[OP_DELTA], pipeline_coverage()));

    // One flow at the full header rate on block 0c8 keeps bank 0 busy, and
    // reassembly ops of block 1d0, another row of bank 0, always wait. None
    // can ride behind the flow, so each waits out the limit, the next header
    // op of the bank is held and the waiting op takes its slot. Nothing may
    // be accepted while the op is held.
    start_case(65535);
    indices = '{11'h0c8};
    reasm_indices = '{11'h1d0};
    header_percent = 100;
    reasm_percent = 100;
    repeat (100) @(posedge clk);
    slot_takes = header_takes;
    held_before = held_limit;
    repeat (2000) @(posedge clk);
    slot_takes = header_takes - slot_takes;
    held_before = held_limit - held_before;
    settle();
    if (longest_entry_wait[0] < WAIT_LIMIT || longest_entry_wait[0] > WAIT_LIMIT + 1) begin
      fail($sformatf("reassembly op waited %0d cycles, expected %0d or %0d", longest_entry_wait[0], WAIT_LIMIT,
                     WAIT_LIMIT + 1));
    end
    finish_case("hold_waited_bank", held_limit > 50 && refused_behind > 50 && slot_takes + held_before >= 995,
                $sformatf("held %0d, refused behind a held op %0d, header ops in 1000 slots %0d (%0d held), %s",
                          held_limit, refused_behind, slot_takes, held_before, pipeline_coverage()));

    // Header ops in every slot take two blocks of bank 0 and one of bank 5 in
    // turn, so bank 0 is never open for reassembly ops of a third row of it.
    // At the limit a header op of bank 5 must issue and the next one of bank
    // 0 is held. The header ops carry their own tags, because a block opened
    // by another flow makes them collide and write nothing, which leaves
    // bank 0 open behind the op of bank 5.
    start_case(65535);
    tag_error_percent = 0;
    indices = '{11'h0c8, 11'h0e0, 11'h0cd};
    in_turn = 1'b1;
    reasm_indices = '{11'h1d0};
    header_percent = 100;
    reasm_percent = 100;
    repeat (4000) @(posedge clk);
    settle();
    finish_case("hold_other_bank", held_limit > 50 && issued_foreign > 50,
                $sformatf("held %0d, issued at the limit on another bank %0d, %s", held_limit, issued_foreign,
                          pipeline_coverage()));

    // Reassembly ops of the flow's own block wait behind it as well, and a
    // held header op must then see the block that the op in its slot left,
    // through the result register, the buffer or the bypass.
    start_case(65535);
    indices = '{11'h2e9};
    reasm_indices = '{11'h2e9};
    header_percent = 100;
    reasm_percent = 100;
    delta_percent = 20;
    repeat (4000) @(posedge clk);
    settle();
    finish_case("hold_same_block", held_same_block > 50 && seen_merged > 20,
                $sformatf("held behind an op of their block %0d, merged %0d, %s", held_same_block, seen_merged,
                          pipeline_coverage()));

    // The last segment of a connection fails its checksum after the
    // connection closed and the same flow opened the slot again. Its rollback
    // and a late delta of the old connection must leave the new one alone,
    // while an op of the new connection still applies.
    start_case(65535);
    directed = 1'b1;
    extent_percent = 100;
    stale = '0;
    stale.index = 11'h35a;
    stale.tag = 16'h4d21;
    stale.seq = 32'd1000;
    stale.length = 16'd20;
    send_header(stale);
    old_token = last_result.after.tag;
    stale.seq = 32'd1020;
    stale.length = 16'd30;
    send_header(stale);
    stale_before = last_result.rcv_before;
    stale_token = last_result.after.tag;
    command = '0;
    command.kind = OP_DELTA;
    command.index = stale.index;
    command.tag = old_token;
    command.consumed = 9'd20;
    command.served = 4'd1;
    command.close = CLOSE_FIN;
    send_delta(command);
    stale.seq = 32'd1050;
    stale.length = 16'd10;
    send_header(stale);
    reopened = last_result.opened;
    new_token = last_result.after.tag;
    command = '0;
    command.kind = OP_ROLLBACK;
    command.index = stale.index;
    command.tag = stale_token;
    command.value = stale_before;
    send_reasm(command);
    if (last_internal.kind != OP_ROLLBACK || last_internal.applied || last_internal.after.rcv_nxt != 32'd1060
        || last_internal.after.held != 9'd10) begin
      fail($sformatf("stale rollback: applied %0d, rcv_nxt %0d, held %0d, expected 0, 1060, 10",
                     last_internal.applied, last_internal.after.rcv_nxt, last_internal.after.held));
    end
    command = '0;
    command.kind = OP_DELTA;
    command.index = stale.index;
    command.tag = old_token;
    command.consumed = 9'd10;
    send_delta(command);
    if (last_internal.applied || last_internal.after.held != 9'd10) begin
      fail($sformatf("stale delta: applied %0d, held %0d, expected 0, 10", last_internal.applied,
                     last_internal.after.held));
    end
    command = '0;
    command.kind = OP_DELTA;
    command.index = stale.index;
    command.tag = new_token;
    send_delta(command);
    if (!last_internal.applied || last_internal.after.state != CB_OPEN) begin
      fail("the new connection's own op was not applied");
    end
    directed = 1'b0;
    settle();
    finish_case("stale_rollback", reopened, $sformatf("reopened %0d", reopened));

    // Odd-cycle internal ops followed at once by a header op of the block.
    start_case(65535);
    indices = '{11'h0c1, 11'h0c6};
    header_percent = 35;
    reasm_percent = 35;
    delta_percent = 35;
    repeat (4000) @(posedge clk);
    settle();
    finish_case("delta_then_header", seen_bypass > 20, pipeline_coverage());

    // Internal ops and header ops packed on two blocks, so that the bypass
    // hands rolled back, merged and closed blocks to the op behind.
    start_case(65535);
    indices = '{11'h512, 11'h513};
    header_percent = 100;
    reasm_percent = 50;
    delta_percent = 100;
    repeat (6000) @(posedge clk);
    settle();
    finish_case("bypass_packed", seen_bypass > 150 && seen_kind[SEG_IN_ORDER] > 100, pipeline_coverage());

    // Three blocks of one bank at the full header rate with internal ops of
    // all kinds, some colliding and some without an extent, so that ops ride
    // behind header ops that wrote nothing while other rows of the bank are
    // in flight.
    start_case(65535);
    indices = '{11'h0a6, 11'h0ae, 11'h1f6};
    header_percent = 100;
    reasm_percent = 70;
    delta_percent = 100;
    extent_percent = 50;
    repeat (6000) @(posedge clk);
    settle();
    finish_case("behind_header", seen_behind_header > 50 && seen_chained > 20 && seen_kind[SEG_NO_EXTENT] > 0
                && seen_kind[SEG_COLLISION] > 0, pipeline_coverage());

    // Header ops on every even cycle into one bank, internal ops waiting on it.
    start_case(65535);
    indices.delete();
    for (int row = 0; row < 8; row++) begin
      indices.push_back({8'(row * 5), 3'd3});
    end
    header_percent = 100;
    reasm_percent = 60;
    delta_percent = 60;
    repeat (6000) @(posedge clk);
    settle();
    finish_case("buffer_full", seen_held > 20 && seen_skip_read > 0 && longest_wait <= ENTRY_WAIT_BOUND[1],
                pipeline_coverage());

    // Rollbacks against in-order and out-of-order advances.
    start_case(65535);
    indices = '{11'h301, 11'h302};
    header_percent = 70;
    reasm_percent = 70;
    delta_percent = 10;
    repeat (6000) @(posedge clk);
    settle();
    finish_case("rollback", seen_internal_kind[OP_ROLLBACK] > 50 && seen_holes_freed > 0 && seen_extent_freed > 0
                && seen_drop_open > 0,
                $sformatf("rollbacks %0d, dropped opens %0d, holes freed %0d, extents freed %0d",
                          seen_internal_kind[OP_ROLLBACK], seen_drop_open, seen_holes_freed, seen_extent_freed));

    // Two blocks in neighbouring banks, each holding the tag that the other's
    // colliding ops carry, so a tag compare that looked past the selected
    // bank would find the other bank's block.
    start_case(65535);
    indices = '{11'h2b0, 11'h2b1};
    main_tag[11'h2b1] = main_tag[11'h2b0] ^ 16'h5a5a;
    header_percent = 50;
    delta_percent = 10;
    repeat (6000) @(posedge clk);
    settle();
    finish_case("shared_tag", seen_kind[SEG_COLLISION] > 20,
                $sformatf("collisions %0d", seen_kind[SEG_COLLISION]));

    // Scarce extents and hole descriptors.
    start_case(65535);
    indices = '{11'h444, 11'h445, 11'h44c};
    header_percent = 80;
    reasm_percent = 30;
    delta_percent = 30;
    extent_percent = 25;
    hole_percent = 25;
    repeat (5000) @(posedge clk);
    settle();
    finish_case("allocation", seen_kind[SEG_NO_EXTENT] > 0 && seen_kind[SEG_OUTSIDE] > 0 && seen_kind[SEG_HOLE] > 0,
                $sformatf("no extent %0d, outside %0d, hole %0d", seen_kind[SEG_NO_EXTENT], seen_kind[SEG_OUTSIDE],
                          seen_kind[SEG_HOLE]));

    // Header space low about half of the time.
    start_case(65535);
    indices = '{11'h600, 11'h601, 11'h602, 11'h603};
    header_percent = 80;
    reasm_percent = 30;
    delta_percent = 30;
    space_percent = 50;
    repeat (3000) @(posedge clk);
    settle();
    finish_case("header_space", seen_header > 200, pipeline_coverage());

    // Aging sweep over neighbouring blocks, one of them kept busy. Every idle
    // block must be freed within one pass of the sweep after it became old.
    start_case(200);
    cfg.age_limit = 4'd2;
    indices.delete();
    for (int i = 0; i < 12; i++) begin
      indices.push_back(11'h100 + 11'(i));
    end
    keep = indices[0];
    header_percent = 100;
    repeat (80) @(posedge clk);
    header_percent = 0;
    repeat (10) @(posedge clk);
    indices = '{keep};
    for (int round = 0; round < 34; round++) begin
      header_percent = 100;
      @(posedge clk);
      header_percent = 0;
      repeat (99) @(posedge clk);
    end
    settle();
    for (int i = 1; i < 12; i++) begin
      if (model[11'h100 + 11'(i)].state != CB_FREE) begin
        fail($sformatf("block %h not aged within one sweep pass", 11'h100 + 11'(i)));
      end
    end
    finish_case("aging", seen_aged >= 8 && model[keep].state != CB_FREE,
                $sformatf("aged %0d, age ops %0d", seen_aged, seen_internal_kind[OP_AGE]));

    // Aging at the highest age limit and the shortest epoch while header ops
    // fill every header slot on other blocks, with internal ops in many of
    // the other slots. Every idle block must be freed before the end, which
    // comes before a 4-bit epoch would show the blocks old a second time.
    start_case(1024);
    cfg.age_limit = 4'd12;
    indices.delete();
    for (int i = 0; i < 16; i++) begin
      indices.push_back(11'h100 + 11'(i));
    end
    header_percent = 100;
    repeat (200) @(posedge clk);
    header_percent = 0;
    repeat (10) @(posedge clk);
    idle_open = 0;
    for (int i = 0; i < 16; i++) begin
      idle_open += int'(model[11'h100 + 11'(i)].state != CB_FREE);
    end
    indices.delete();
    for (int i = 0; i < 48; i++) begin
      indices.push_back(11'h400 + 11'(i * 5));
    end
    header_percent = 100;
    reasm_percent = 10;
    delta_percent = 25;
    sweep_reads = 0;
    repeat (28000) @(posedge clk);
    settle();
    for (int i = 0; i < 16; i++) begin
      if (model[11'h100 + 11'(i)].state != CB_FREE) begin
        fail($sformatf("idle block %h not aged", 11'h100 + 11'(i)));
      end
    end
    finish_case("aging_full_load", idle_open >= 12 && seen_header > 11000,
                $sformatf("idle blocks %0d, aged %0d, sweep reads %0d in 28000 cycles", idle_open, seen_aged,
                          sweep_reads));

    // One connection sends pure ACKs at the full header rate, so its bank
    // always has an op in flight, with a delta always waiting behind it. The
    // sweep must still pass that bank in every row and age the idle blocks,
    // and the flow must keep its header slots. The epoch is 512 cycles, so
    // that an idle block stays old (30 epochs) for longer than a pass of the
    // sweep under this load, which is about 7,000 to 10,000 cycles at the
    // limit of 32.
    start_case(512);
    cfg.age_limit = 4'd2;
    indices.delete();
    for (int i = 0; i < 12; i++) begin
      indices.push_back(11'h100 + 11'(i));
    end
    header_percent = 100;
    repeat (80) @(posedge clk);
    header_percent = 0;
    repeat (10) @(posedge clk);
    idle_open = 0;
    for (int i = 0; i < 12; i++) begin
      idle_open += int'(model[11'h100 + 11'(i)].state != CB_FREE);
    end
    indices = '{11'h3c3};
    header_percent = 100;
    delta_percent = 100;
    slot_takes = header_takes;
    repeat (11000) @(posedge clk);
    slot_takes = header_takes - slot_takes;
    for (int i = 0; i < 12; i++) begin
      if (model[11'h100 + 11'(i)].state != CB_FREE) begin
        fail($sformatf("idle block %h not aged while the flood lasted", 11'h100 + 11'(i)));
      end
    end
    settle();
    finish_case("sweep_one_flow", idle_open >= 8 && slot_takes >= 5445,
                $sformatf("idle blocks %0d, aged %0d, header ops in 5500 slots %0d, sweep reads %0d, longest row %0d",
                          idle_open, seen_aged, slot_takes, sweep_reads, longest_row));

    // Four connections in different rows of one bank take every header slot
    // in turn. The bank never holds a single row, so the sweep must hold off
    // the ops until it has read the bank.
    start_case(512);
    cfg.age_limit = 4'd2;
    indices.delete();
    for (int i = 0; i < 12; i++) begin
      indices.push_back(11'h100 + 11'(i));
    end
    header_percent = 100;
    repeat (80) @(posedge clk);
    header_percent = 0;
    repeat (10) @(posedge clk);
    idle_open = 0;
    for (int i = 0; i < 12; i++) begin
      idle_open += int'(model[11'h100 + 11'(i)].state != CB_FREE);
    end
    indices = '{11'h2c3, 11'h30b, 11'h353, 11'h39b};
    header_percent = 100;
    delta_percent = 30;
    slot_takes = header_takes;
    repeat (12000) @(posedge clk);
    slot_takes = header_takes - slot_takes;
    for (int i = 0; i < 12; i++) begin
      if (model[11'h100 + 11'(i)].state != CB_FREE) begin
        fail($sformatf("idle block %h not aged while the flood lasted", 11'h100 + 11'(i)));
      end
    end
    settle();
    finish_case("sweep_four_flows", idle_open >= 8 && slot_takes >= 3940,
                $sformatf("idle blocks %0d, aged %0d, header ops in 6000 slots %0d, sweep reads %0d, longest row %0d",
                          idle_open, seen_aged, slot_takes, sweep_reads, longest_row));

    // Four connections in different rows of bank 3 keep that bank mixed, and
    // a fifth on bank 6 takes every fifth header slot. The sweep must be late
    // once its row has waited the limit and not before, and then it holds
    // header ops of bank 3 while those of bank 6, which it has read, go on.
    start_case(512);
    cfg.age_limit = 4'd2;
    indices.delete();
    for (int i = 0; i < 12; i++) begin
      indices.push_back(11'h100 + 11'(i));
    end
    header_percent = 100;
    repeat (80) @(posedge clk);
    header_percent = 0;
    repeat (10) @(posedge clk);
    idle_open = 0;
    for (int i = 0; i < 12; i++) begin
      idle_open += int'(model[11'h100 + 11'(i)].state != CB_FREE);
    end
    indices = '{11'h2c3, 11'h30b, 11'h353, 11'h39b, 11'h1e6};
    in_turn = 1'b1;
    header_percent = 100;
    delta_percent = 30;
    repeat (12000) @(posedge clk);
    for (int i = 0; i < 12; i++) begin
      if (model[11'h100 + 11'(i)].state != CB_FREE) begin
        fail($sformatf("idle block %h not aged while the flood lasted", 11'h100 + 11'(i)));
      end
    end
    settle();
    finish_case("sweep_late", idle_open >= 8 && held_sweep > 50 && sweep_foreign >= 5 && earliest_late <= SWEEP_LIMIT + 1,
                $sformatf("held for the sweep %0d, issued beside its hold %0d, late cycles %0d, earliest late %0d, longest row %0d",
                          held_sweep, sweep_foreign, sweep_late_seen, earliest_late, longest_row));

    // The longest wait of a reassembly op in the sources model, replayed step
    // by step on bank 0. The model's sweep finds its first row old in each of
    // four passes, but the table's sweep moves on by one row a pass, so that
    // row is block a in the pass over row 40, b over row 41, c over row 42
    // and d over row 43. No op of the row is in flight or buffered when one
    // block hands over to the next. The merge that waits is put on the block
    // of its grant, since its row decides nothing before then. The second row
    // is block e in row 60, which the sweep does not reach, and a header op
    // of another bank goes to bank 5. A step offers what the model's step
    // offers, and an offer not taken in its cycle is a difference from the
    // model. The age limit is 0 while the steps run, below the 2 to 12 that
    // the register holds, so every open block that the sweep reads is old.
    // The delta right behind c's aging op and the merge, granted after d's,
    // find their blocks free and change nothing, which the model, without
    // data, does not see. An internal op carries the tag that its block will
    // have at its update.
    start_case(65535);
    directed = 1'b1;
    extent_percent = 100;
    hole_percent = 100;
    cfg.age_limit = 4'd12;
    foreach (opened[i]) begin
      ack = '0;
      ack.index = trace_block(opened[i]);
      ack.tag = main_tag[ack.index];
      ack.seq = 32'd5000;
      send_header(ack);
    end

    // Start in the acceptance cycle after the sweep leaves row 39. A header
    // op of bank 5 issued in the cycle of a sweep read moves the sweep by one
    // cycle when the phase is wrong.
    shifted = 1'b0;
    forever begin
      @(negedge clk);
      header_valid <= 1'b0;
      if (dut.sweep_next && dut.sweep_row == 8'd39 && !dut.even || dut.sweep_row > 8'd39) begin
        break;
      end
      if (dut.sweep_next && dut.sweep_row < 8'd36 && dut.even && !shifted) begin
        ack = '0;
        ack.index = 11'h645;
        ack.tag = main_tag[11'h645];
        ack.seq = 32'd5000;
        header_valid <= 1'b1;
        header_op <= ack;
        shifted = 1'b1;
      end
    end
    if (dut.sweep_row != 8'd39) begin
      fail("the sweep passed row 40 before the steps began");
    end

    // Steps
    cfg.age_limit = 4'd0;
    refused = 0;
    aged_before = seen_internal_kind[OP_AGE];
    for (int step = 0; step <= SOURCES_HEADER.len(); step++) begin
      @(negedge clk);
      if (header_valid && !header_taken || delta_valid && !delta_taken || reasm_op_valid && !reasm_taken) begin
        refused++;
        fail($sformatf("step %0d: an offer the model takes was refused", step));
      end
      header_valid <= 1'b0;
      delta_valid <= 1'b0;
      reasm_op_valid <= 1'b0;
      if (step == SOURCES_HEADER.len()) begin
        break;
      end
      if (!(SOURCES_HEADER[step] inside {"0", "-"})) begin
        ack = '0;
        ack.index = trace_block(SOURCES_HEADER[step]);
        ack.tag = main_tag[ack.index];
        ack.seq = 32'd5000;
        header_valid <= 1'b1;
        header_op <= ack;
      end
      if (SOURCES_DELTA[step] != "0") begin
        command = '0;
        command.kind = OP_DELTA;
        command.index = trace_block(SOURCES_DELTA[step]);
        command.tag = ahead_token(command.index, frees_ahead(SOURCES_DELTA_AHEAD[step]));
        delta_valid <= 1'b1;
        delta_op <= command;
      end
      if (SOURCES_REASSEMBLY[step] != "0") begin
        command = '0;
        command.kind = SOURCES_REASSEMBLY[step] inside {["A":"Z"]} ? OP_MERGE : OP_ROLLBACK;
        command.index = trace_block(SOURCES_REASSEMBLY[step]);
        command.tag = ahead_token(command.index, frees_ahead(SOURCES_REASSEMBLY_AHEAD[step]));
        command.value = 32'd5000;
        reasm_op_valid <= 1'b1;
        reasm_op <= command;
      end
    end
    repeat (40) @(negedge clk);
    cfg.age_limit = 4'd12;
    directed = 1'b0;
    settle();
    $display("  reassembly op waited %0d cycles, bound %0d; aging frees %0d, ops not applied %0d",
             longest_entry_wait[0], ENTRY_WAIT_BOUND[0], seen_internal_kind[OP_AGE] - aged_before, not_applied);
    finish_case("reassembly_worst", refused == 0 && longest_entry_wait[0] == SOURCES_WAIT
                && seen_internal_kind[OP_AGE] - aged_before == SOURCES_AGED && not_applied == SOURCES_VOID,
                $sformatf("refused offers %0d, %s", refused, pipeline_coverage()));

    // An RST at rcv_nxt frees its block in its own header op. The same flow's
    // handshake ACK in the next header slot takes the freed block from the
    // result register, and behind a late delta of the old connection it
    // takes the bypass. Later ACKs read the buffer or the macro.
    start_case(65535);
    directed = 1'b1;
    extent_percent = 100;
    hole_percent = 100;
    reopened_all = 1'b1;
    foreach (gaps[g]) begin
      for (int variant = 0; variant < 2; variant++) begin
        logic opened_now;
        rst_reopen(conn_index_t'(11'h3a0 + 11'(g * 16 + variant * 8 + g % 8)), gaps[g], variant == 1, opened_now);
        reopened_all &= opened_now;
      end
    end
    rst_reopen(11'h47b, 0, 1'b0, opened_now_first);
    reopened_all &= opened_now_first;
    directed = 1'b0;
    settle();
    if (!pool_full()) begin
      fail($sformatf("still out after every connection closed:%s", pool_left()));
    end
    finish_case("rst_reopen", reopened_all && seen_open_forward >= 1 && seen_open_bypass >= 1
                && seen_open_after_rst >= 2 * $size(gaps) + 1 && seen_stale_close >= 2 * $size(gaps) && pool_full(),
                $sformatf("reopened after an RST %0d (result register %0d, bypass %0d), late closes missed %0d, releases %0d",
                          seen_open_after_rst, seen_open_forward, seen_open_bypass, seen_stale_close, seen_release));

    // One flow frees its block at the full header rate as often as the
    // plan's bound allows while ops of its first connection are held back.
    start_case(65535);
    directed = 1'b1;
    extent_percent = 100;
    hole_percent = 100;
    rst_incarnation_wrap(11'h5a3, wrap_missed);
    directed = 1'b0;
    settle();
    close_all();
    settle();
    if (!pool_full()) begin
      fail($sformatf("still out after every connection closed:%s", pool_left()));
    end
    finish_case("rst_incarnation_wrap", wrap_missed && pool_full(),
                $sformatf("frees %0d, RSTs %0d, reopened after an RST %0d, releases %0d", INCARNATION_FREES, seen_rst,
                          seen_open_after_rst, seen_release));

    // A late update of a reset flow on a block that another flow of the
    // index has opened since, and an RST whose checksum failed.
    start_case(65535);
    directed = 1'b1;
    extent_percent = 100;
    hole_percent = 100;
    tag_alias(11'h6c4, alias_kept);
    rst_failed_kept(11'h6cc, failed_kept);
    directed = 1'b0;
    settle();
    close_all();
    settle();
    if (!pool_full()) begin
      fail($sformatf("still out after every connection closed:%s", pool_left()));
    end
    finish_case("tag_alias_rst_failed", alias_kept && failed_kept && pool_full(),
                $sformatf("alias kept %0d, failed RST kept %0d", alias_kept, failed_kept));

    // RSTs at rcv_nxt and reopens of two blocks at the full header rate, with
    // late deltas and reassembly ops of the flows' ended connections and
    // some aging. Every block is reset at the end, and every extent and
    // descriptor must be back exactly once.
    for (int aging = 0; aging < 2; aging++) begin
      start_case(aging == 1 ? 200 : 65535);
      cfg.age_limit = 4'd2;
      indices = '{11'h2d5, 11'h2dd};
      tag_error_percent = 0;
      rst_percent = 30;
      fin_close_percent = 16;
      failure_percent = 20;
      stale_percent = 30;
      open_percent = 30;
      for (int round = 0; round < 6; round++) begin
        header_percent = 100;
        reasm_percent = 40;
        delta_percent = 60;
        repeat (aging == 1 ? 400 : 1000) @(posedge clk);
        if (aging == 1) begin
          header_percent = 0;
          reasm_percent = 0;
          delta_percent = 0;
          repeat (3000) @(posedge clk);
        end
      end
      settle();
      close_all();
      settle();
      if (!pool_full()) begin
        fail($sformatf("still out after every connection closed:%s", pool_left()));
      end
      finish_case(aging == 1 ? "rst_churn_aging" : "rst_churn", seen_rst > (aging == 1 ? 40 : 100)
                  && seen_rst_failed > (aging == 1 ? 10 : 30)
                  && seen_open_after_rst > (aging == 1 ? 20 : 50)
                  && seen_open_forward > 5 && seen_release > 20 && seen_kind[SEG_HOLE] > 20
                  && (aging == 1 ? seen_aged > 0 : seen_stale_close > 5) && held_frame > 20 && pool_full()
                  && seen_fin_close > (aging == 1 ? 8 : 25) && seen_fin_failed > (aging == 1 ? 4 : 8)
                  && seen_fin_data_close > (aging == 1 ? 0 : 3) && seen_fin_pending > (aging == 1 ? 0 : 3),
                  $sformatf("RSTs %0d, failed RSTs %0d, FIN closes %0d (%0d with data, %0d kept by a pending failure), failed FINs %0d, reopened after an RST or FIN %0d (result register %0d, bypass %0d), late closes missed %0d, releases %0d, held ranges %0d, aged %0d, RST and FIN slots held for the frame %0d",
                            seen_rst, seen_rst_failed, seen_fin_close, seen_fin_data_close, seen_fin_pending, seen_fin_failed, seen_open_after_rst, seen_open_forward,
                            seen_open_bypass, seen_stale_close, seen_release, seen_kind[SEG_HOLE], seen_aged, held_frame));
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish(0);
  end

endmodule
