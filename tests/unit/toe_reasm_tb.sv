// Unit testbench of the verdict queue, hole engine, allocators and buffer banks.
module toe_reasm_tb;
  import toe_pkg::*;

  // CLOCK AND COUNTS
  logic clk = 1'b0;
  logic reset = 1'b1;
  int cycle = 0;
  int passed = 0;
  int failed = 0;

  always #5 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s (cycle %0d)", name, cycle);
    end
  endtask

  task automatic step(input int cycles = 1);
    repeat (cycles) begin
      @(posedge clk);
      #1;
    end
  endtask

  // DEVICE UNDER TEST
  logic header_accept = 1'b0;
  segment_info_t header_info = '0;
  logic header_space;
  logic result_valid = 1'b0;
  header_result_t result = '0;
  logic internal_valid = 1'b0;
  internal_result_t internal_result = '0;
  logic extent_available;
  extent_t extent_next;
  logic extent_take = 1'b0;
  logic close_extent_valid = 1'b0;
  extent_t close_extent = '0;
  logic hole_available;
  hole_index_t hole_next;
  logic hole_take = 1'b0;
  logic checksum_valid = 1'b0;
  logic checksum_pass = 1'b0;
  logic written_valid = 1'b0;
  logic cookie_verdict_valid = 1'b0;
  logic cookie_verdict_pass = 1'b0;
  logic reasm_op_valid;
  logic reasm_op_ready = 1'b1;
  internal_op_t reasm_op;
  logic event_valid;
  logic event_ready = 1'b1;
  event_t event_out;
  logic [3:0] writer_request = '0;
  logic [3:0] writer_grant;
  logic [3:0] writer_write = '0;
  logic [3:0][7:0] writer_row = '0;
  logic [3:0][255:0] writer_data = '0;
  logic [3:0] writer_read_valid;
  logic [3:0] reader_request = '0;
  logic [3:0] reader_grant;
  logic [3:0][7:0] reader_row = '0;
  logic [3:0] reader_read_valid;
  logic [3:0][255:0] rb_read_data;
  logic [COUNTERS-1:0] count;

  toe_reasm dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .header_accept(header_accept),
    .header_info(header_info),
    .header_space(header_space),
    .result_valid(result_valid),
    .result(result),
    .internal_valid(internal_valid),
    .internal_result(internal_result),
    .extent_available(extent_available),
    .extent_next(extent_next),
    .extent_take(extent_take),
    .close_extent_valid(close_extent_valid),
    .close_extent(close_extent),
    .hole_available(hole_available),
    .hole_next(hole_next),
    .hole_take(hole_take),
    .checksum_valid(checksum_valid),
    .checksum_pass(checksum_pass),
    .queued_failure(queued_failure),
    .written_valid(written_valid),
    .cookie_verdict_valid(cookie_verdict_valid),
    .cookie_verdict_pass(cookie_verdict_pass),
    .reasm_op_valid(reasm_op_valid),
    .reasm_op_ready(reasm_op_ready),
    .reasm_op(reasm_op),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_out(event_out),
    .writer_request(writer_request),
    .writer_grant(writer_grant),
    .writer_write(writer_write),
    .writer_row(writer_row),
    .writer_data(writer_data),
    .writer_read_valid(writer_read_valid),
    .reader_request(reader_request),
    .reader_grant(reader_grant),
    .reader_row(reader_row),
    .reader_read_valid(reader_read_valid),
    .rb_read_data(rb_read_data),
    .count(count)
  );

  // TABLE MODEL
  // Header ops are accepted on even cycles while header_space is high and
  // their results return four cycles later. Internal results use odd cycles.
  typedef struct {
    segment_info_t info;
    header_result_t result;
  } header_job_t;

  typedef struct {
    int due;
    header_result_t result;
  } due_result_t;

  typedef struct {
    int due;
    internal_result_t result;
  } due_internal_t;

  header_job_t header_jobs[$];
  due_result_t due_results[$];
  due_internal_t due_internals[$];
  int op_latency = 5;

  // Hole lists of the connections that the merge responder serves.
  seq_t model_rcv[int];
  hole_index_t model_slots[int][$];

  function automatic snapshot_t model_snapshot(input int index, input flow_tag_t tag);
    snapshot_t snapshot;
    snapshot = '0;
    snapshot.state = CB_OPEN;
    snapshot.tag = tag;
    snapshot.rcv_nxt = model_rcv[index];
    snapshot.hole_count = 3'(model_slots[index].size());
    foreach (model_slots[index][slot]) begin
      snapshot.hole_slot[slot] = model_slots[index][slot];
    end
    return snapshot;
  endfunction

  always begin
    @(posedge clk);
    #1;
    header_accept = 1'b0;
    result_valid = 1'b0;
    internal_valid = 1'b0;

    if (!reset && cycle % 2 == 0 && header_space && header_jobs.size() > 0) begin
      header_job_t job;
      due_result_t entry;
      job = header_jobs.pop_front();
      header_accept = 1'b1;
      header_info = job.info;
      entry.due = cycle + 4;
      entry.result = job.result;
      due_results.push_back(entry);
    end

    if (due_results.size() > 0 && due_results[0].due == cycle) begin
      due_result_t entry;
      entry = due_results.pop_front();
      result_valid = 1'b1;
      result = entry.result;
    end else if (cycle % 2 == 1 && due_internals.size() > 0 && due_internals[0].due <= cycle) begin
      due_internal_t entry;
      entry = due_internals.pop_front();
      internal_valid = 1'b1;
      internal_result = entry.result;
    end
  end

  task automatic send_internal(input internal_result_t value, input int delay = 0);
    due_internal_t entry;
    entry.due = cycle + delay;
    entry.result = value;
    due_internals.push_back(entry);
  endtask

  // OP RESPONDER
  internal_op_t ops[$];
  bit auto_respond = 1'b1;
  int merged_results = 0;

  always @(posedge clk) begin
    if (!reset && reasm_op_valid && reasm_op_ready) begin
      internal_op_t op;
      internal_result_t response;
      op = reasm_op;
      ops.push_back(op);
      response = '0;
      response.kind = op.kind;
      response.index = op.index;
      response.applied = 1'b1;

      if (op.kind == OP_MERGE) begin
        int found;
        found = -1;
        foreach (model_slots[op.index][slot]) begin
          if (model_slots[op.index][slot] == op.hole) begin
            found = slot;
          end
        end
        response.rcv_before = model_rcv[op.index];
        if (found >= 0) begin
          model_slots[op.index].delete(found);
          if (signed'(op.value - model_rcv[op.index]) > 0) begin
            model_rcv[op.index] = op.value;
          end
          response.merged = 1'b1;
          response.holes_freed_valid[0] = 1'b1;
          response.holes_freed[0] = op.hole;
          merged_results++;
        end
        response.after = model_snapshot(op.index, op.tag);
      end

      // A rollback restores rcv_nxt and frees every listed descriptor.
      if (op.kind == OP_ROLLBACK && model_rcv.exists(op.index)) begin
        model_rcv[op.index] = op.value;
        foreach (model_slots[op.index][slot]) begin
          response.holes_freed_valid[slot] = 1'b1;
          response.holes_freed[slot] = model_slots[op.index][slot];
        end
        model_slots[op.index].delete();
        response.after = model_snapshot(op.index, op.tag);
      end

      if (auto_respond) begin
        send_internal(response, op_latency);
      end
    end
  end

  // VERDICT STREAMS
  bit checksum_queue[$];
  bit cookie_queue[$];
  int written_queue = 0;
  bit checksum_hold = 1'b0;
  bit cookie_hold = 1'b0;
  bit written_hold = 1'b0;
  int cookie_allow = -1;                         // cookie verdicts still allowed, -1 for any number
  int cookie_rate = 3;

  always begin
    @(posedge clk);
    #1;
    checksum_valid = 1'b0;
    cookie_verdict_valid = 1'b0;
    written_valid = 1'b0;

    if (!checksum_hold && checksum_queue.size() > 0 && $urandom_range(2) != 0) begin
      checksum_valid = 1'b1;
      checksum_pass = checksum_queue.pop_front();
    end

    if (!cookie_hold && cookie_allow != 0 && cookie_queue.size() > 0 && $urandom_range(cookie_rate) == 0) begin
      cookie_verdict_valid = 1'b1;
      cookie_verdict_pass = cookie_queue.pop_front();
      if (cookie_allow > 0) begin
        cookie_allow--;
      end
    end

    if (!written_hold && written_queue > 0 && $urandom_range(1) == 0) begin
      written_valid = 1'b1;
      written_queue--;
    end
  end

  // FAILED VERDICTS HELD
  // Each non-merge event takes the oldest checksum verdict. The flag is two
  // registers behind the count of failed verdicts held, so it must be high
  // after three cycles with one held and low after three with none.
  logic queued_failure;
  bit verdicts_held[$];
  int failed_held;
  int failed_history;                             // last three cycles, one bit each
  int flag_errors = 0;
  int flag_high_cycles = 0;

  always @(posedge clk) begin
    if (reset) begin
      verdicts_held.delete();
      failed_history = 0;
    end else begin
      if (failed_history == 3'b111 && !queued_failure) flag_errors++;
      if (failed_history == 3'b000 && queued_failure) flag_errors++;
      flag_high_cycles += int'(queued_failure);
      if (checksum_valid) verdicts_held.push_back(checksum_pass);
      if (event_valid && event_ready && !event_out.merge && verdicts_held.size() != 0) begin
        void'(verdicts_held.pop_front());
      end
      failed_held = 0;
      foreach (verdicts_held[k]) failed_held += int'(!verdicts_held[k]);
      failed_history = ((failed_history << 1) | int'(failed_held != 0)) & 3'b111;
    end
  end

  // EVENT AND COUNTER MONITOR
  event_t events[$];
  int counted[COUNTERS];
  int written_cycle = 0;
  int cookie_cycle = 0;
  int event_cycle = 0;

  always @(posedge clk) begin
    if (!reset && event_valid && event_ready) begin
      events.push_back(event_out);
      event_cycle = cycle;
    end

    if (!reset && written_valid) begin
      written_cycle = cycle;
    end

    if (!reset && cookie_verdict_valid) begin
      cookie_cycle = cycle;
    end

    for (int counter = 0; counter < COUNTERS; counter++) begin
      if (!reset && count[counter]) begin
        counted[counter]++;
      end
    end
  end

  // TABLE RESULT ORDER
  // Every header result and every merge result with merged set is listed in
  // the order in which it leaves the table, which is the order that the
  // extractor's queue keeps. A merge result counts as overtaking when a header
  // op accepted in an earlier cycle has not returned yet.
  int accepted_ids[$];
  string results_listed[$];
  int merges_overtaking = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (internal_valid && internal_result.kind == OP_MERGE && internal_result.merged) begin
        results_listed.push_back($sformatf("merge %0d to %0d", internal_result.index, internal_result.after.rcv_nxt));
        merges_overtaking += int'(accepted_ids.size() > 0);
      end

      if (header_accept) begin
        accepted_ids.push_back(int'(header_info.ack));
      end

      if (result_valid && accepted_ids.size() > 0) begin
        results_listed.push_back($sformatf("header %0d", accepted_ids.pop_front()));
      end
    end
  end

  function automatic string event_key(input event_t value);
    if (value.merge) begin
      return $sformatf("merge %0d to %0d", value.index, value.after.rcv_nxt);
    end
    return $sformatf("header %0d", value.info.ack);
  endfunction

  function automatic bit events_follow_results();
    bit same;
    same = events.size() == results_listed.size();
    foreach (events[item]) begin
      if (item < results_listed.size()) begin
        same &= event_key(events[item]) == results_listed[item];
      end
    end
    return same;
  endfunction

  // SEGMENT BUILDERS
  function automatic header_result_t make_result(
    input int index,
    input segment_kind_t kind,
    input flow_tag_t tag,
    input int rcv_old,
    input int rcv_new,
    input bit opened = 1'b0
  );
    header_result_t value;
    value = '0;
    value.index = conn_index_t'(index);
    value.kind = kind;
    value.tracked = kind inside {SEG_IN_ORDER, SEG_HOLE, SEG_DUPLICATE, SEG_OUTSIDE} || opened;
    value.opened = opened;
    value.carried = 1'b1;
    value.rcv_before = seq_t'(rcv_old);
    value.after.state = CB_OPEN;
    value.after.tag = tag;
    value.after.rcv_nxt = seq_t'(rcv_new);
    return value;
  endfunction

  task automatic segment(input header_result_t value, input int id, input bit checksum_ok = 1'b1, input bit cookie_ok = 1'b1);
    header_job_t job;
    job.info = '0;
    job.info.ack = seq_t'(id);
    job.info.client_port = 16'(value.index);
    job.result = value;
    header_jobs.push_back(job);
    checksum_queue.push_back(checksum_ok);
    cookie_queue.push_back(cookie_ok);
    written_queue++;
  endtask

  task automatic wait_events(input int total, input int limit = 400);
    int start;
    start = cycle;
    while (events.size() < total && cycle - start < limit) begin
      step();
    end
  endtask

  task automatic clear_records();
    events.delete();
    ops.delete();
    results_listed.delete();
    merged_results = 0;
    merges_overtaking = 0;
    foreach (counted[counter]) begin
      counted[counter] = 0;
    end
  endtask

  function automatic bit event_is(input event_t value, input int id, input bit pass_expected);
    return value.info.ack == seq_t'(id) && value.pass == pass_expected && value.void_entry == !pass_expected;
  endfunction

  // VERDICT STREAMS IN ANY ORDER
  task automatic test_stream_order();
    clear_records();
    cookie_hold = 1'b1;
    written_hold = 1'b1;

    // Checksum verdicts are queued first and arrive before their header ops.
    segment(make_result(1, SEG_IN_ORDER, 16'h0101, 100, 110), 101);
    segment(make_result(2, SEG_UNKNOWN, 16'h0202, 0, 0), 102);
    segment(make_result(3, SEG_COLLISION, 16'h0303, 0, 0), 103);
    segment(make_result(1, SEG_OUTSIDE, 16'h0101, 110, 110), 104);
    segment(make_result(4, SEG_NO_EXTENT, 16'h0404, 0, 0), 105);
    segment(make_result(1, SEG_DUPLICATE, 16'h0101, 110, 110), 106);
    step(40);
    check(events.size() == 0, "stream order: nothing released without cookie and written verdicts");

    // None of these entries opened its CB, so none waits for a cookie verdict.
    written_hold = 1'b0;
    wait_events(6);
    step(10);
    check(events.size() == 6, "stream order: one event per header op without cookie verdicts");
    cookie_hold = 1'b0;
    for (int item = 0; item < 6 && item < events.size(); item++) begin
      check(event_is(events[item], 101 + item, 1'b1), $sformatf("stream order: event %0d passes in order", item));
    end
    check(ops.size() == 0, "stream order: passing entries issue no op");
    check(counted[COUNT_UNKNOWN] == 1, "stream order: UNKNOWN counted");
    check(counted[COUNT_COLLISION] == 1, "stream order: COLLISION counted");
    check(counted[COUNT_NO_EXTENT] == 1, "stream order: NO_EXTENT counted");
    check(counted[COUNT_OUTSIDE] == 1, "stream order: OUTSIDE counted");
    check(header_space == 1'b1, "stream order: header_space high with an empty queue");
  endtask

  // ROLLBACK AND VOIDS
  task automatic test_rollback();
    clear_records();
    op_latency = 12;

    segment(make_result(5, SEG_IN_ORDER, 16'h1234, 1000, 1010), 201);
    segment(make_result(5, SEG_IN_ORDER, 16'h1234, 1010, 1020), 202, 1'b0);
    segment(make_result(6, SEG_IN_ORDER, 16'h5678, 500, 510), 203);
    segment(make_result(5, SEG_IN_ORDER, 16'h1234, 1020, 1030), 204);
    segment(make_result(5, SEG_HOLE, 16'h1234, 1030, 1030), 205);
    segment(make_result(7, SEG_UNKNOWN, 16'h0000, 0, 0), 206, 1'b0);
    wait_events(6);

    // This op reaches the table after the rollback, so it stands.
    segment(make_result(5, SEG_IN_ORDER, 16'h1234, 1010, 1020), 207);
    wait_events(7);
    step(20);

    check(events.size() == 7, "rollback: exactly one event per entry");
    if (events.size() == 7) begin
      check(event_is(events[0], 201, 1'b1), "rollback: older entry passes");
      check(event_is(events[1], 202, 1'b0), "rollback: failing entry leaves with pass low");
      check(event_is(events[2], 203, 1'b1), "rollback: other connection passes");
      check(event_is(events[3], 204, 1'b0), "rollback: later entry of the connection is voided");
      check(event_is(events[4], 205, 1'b0), "rollback: later hole entry is voided");
      check(event_is(events[5], 206, 1'b0), "rollback: failing untracked entry leaves with pass low");
      check(event_is(events[6], 207, 1'b1), "rollback: entry applied after the rollback passes");
    end
    check(ops.size() == 1, "rollback: one op for the failing tracked entry");
    if (ops.size() > 0) begin
      check(ops[0].kind == OP_ROLLBACK && ops[0].index == 11'd5 && ops[0].value == 32'd1010, "rollback: op restores rcv_before");
      check(ops[0].tag == 16'h1234 && ops[0].drop_open == 1'b0, "rollback: op carries the tag and no drop_open");
    end
    check(counted[COUNT_UNKNOWN] == 0, "rollback: failing entries are not counted by kind");
    op_latency = 5;
  endtask

  // HANDSHAKES
  task automatic test_handshake();
    clear_records();

    segment(make_result(9, SEG_IN_ORDER, 16'h0909, 7000, 7000, 1'b1), 301);
    segment(make_result(10, SEG_IN_ORDER, 16'h0a0a, 8000, 8020, 1'b1), 302, 1'b1, 1'b0);
    segment(make_result(10, SEG_IN_ORDER, 16'h0a0a, 8020, 8040), 303);
    segment(make_result(11, SEG_IN_ORDER, 16'h0b0b, 9000, 9000, 1'b1), 304, 1'b0, 1'b1);
    wait_events(4);
    step(20);

    check(events.size() == 4, "handshake: one event per entry");
    if (events.size() == 4) begin
      check(event_is(events[0], 301, 1'b1) && events[0].opened, "handshake: passing cookie opens");
      check(event_is(events[1], 302, 1'b0), "handshake: failing cookie fails the entry");
      check(event_is(events[2], 303, 1'b0), "handshake: data behind a failing cookie is voided");
      check(event_is(events[3], 304, 1'b0), "handshake: checksum failure on an opening entry");
    end
    check(ops.size() == 2, "handshake: two rollbacks and no op for the passing entry");
    if (ops.size() == 2) begin
      check(ops[0].kind == OP_ROLLBACK && ops[0].index == 11'd10 && ops[0].drop_open && ops[0].value == 32'd8000, "handshake: rollback drops the open");
      check(ops[1].kind == OP_ROLLBACK && ops[1].index == 11'd11 && ops[1].drop_open, "handshake: checksum failure drops the open");
    end
    check(counted[COUNT_OPENED] == 1, "handshake: OPENED counted once");
    check(counted[COUNT_COOKIE_FAIL] == 1, "handshake: COOKIE_FAIL counted once");
  endtask

  // The cookie verdict of a handshake ACK comes before the writer's report,
  // and the event leaves in the cycle after the report, as a plain segment's
  // does.
  task automatic test_open_early();
    clear_records();
    written_hold = 1'b1;

    segment(make_result(13, SEG_IN_ORDER, 16'h0d0d, 5000, 5020, 1'b1), 361);
    step(40);
    check(checksum_queue.size() == 0 && cookie_queue.size() == 0, "open early: both verdicts delivered");
    check(events.size() == 0, "open early: event waits for the writer's report");

    written_hold = 1'b0;
    wait_events(1);
    step(10);
    check(events.size() == 1 && event_is(events[0], 361, 1'b1) && events[0].opened, "open early: opening entry passes");
    check(event_cycle == written_cycle + 1, $sformatf("open early: event %0d cycles after the report, expected 1", event_cycle - written_cycle));
    check(ops.size() == 0, "open early: no op for a passing opening entry");
  endtask

  // The cookie verdict of a handshake ACK comes after its checksum verdict
  // and the writer's report, as when the cookie unit is busy with SYNs. The
  // event leaves in the cycle after the cookie verdict.
  task automatic test_open_late();
    clear_records();
    cookie_hold = 1'b1;

    segment(make_result(14, SEG_IN_ORDER, 16'h0e0e, 5500, 5520, 1'b1), 371);
    step(40);
    check(checksum_queue.size() == 0 && written_queue == 0, "open late: checksum verdict and report delivered");
    check(events.size() == 0, "open late: event waits for the cookie verdict");

    cookie_hold = 1'b0;
    wait_events(1);
    step(10);
    check(events.size() == 1 && event_is(events[0], 371, 1'b1) && events[0].opened, "open late: opening entry passes");
    check(event_cycle == cookie_cycle + 1, $sformatf("open late: event %0d cycles after the cookie verdict, expected 1", event_cycle - cookie_cycle));
    check(ops.size() == 0, "open late: no op for a passing opening entry");
  endtask

  // A failing segment's rollback returns after the connection was freed and
  // the same flow opened the slot again with a new incarnation. The new
  // connection's entries carry another snapshot tag, so they stand, and its
  // failing cookie still issues its own rollback.
  task automatic test_reopen_rollback();
    clear_records();
    op_latency = 12;

    segment(make_result(12, SEG_IN_ORDER, 16'h0c0c, 4000, 4010), 351, 1'b0);
    segment(make_result(12, SEG_IN_ORDER, 16'h0c0d, 6000, 6010, 1'b1), 352, 1'b1, 1'b0);
    segment(make_result(12, SEG_IN_ORDER, 16'h0c0d, 6010, 6020), 353);
    wait_events(3);
    step(20);

    check(events.size() == 3, "reopen rollback: one event per entry");
    if (events.size() == 3) begin
      check(event_is(events[0], 351, 1'b0), "reopen rollback: failing entry leaves with pass low");
      check(event_is(events[1], 352, 1'b0), "reopen rollback: reopening entry fails on its cookie");
      check(event_is(events[2], 353, 1'b0), "reopen rollback: data behind the failing cookie is voided");
    end
    check(ops.size() == 2, "reopen rollback: a rollback for each incarnation");
    if (ops.size() == 2) begin
      check(ops[0].kind == OP_ROLLBACK && ops[0].tag == 16'h0c0c && !ops[0].drop_open, "reopen rollback: first rollback carries the old tag");
      check(ops[1].kind == OP_ROLLBACK && ops[1].tag == 16'h0c0d && ops[1].drop_open, "reopen rollback: failing cookie frees the new connection");
    end
    check(counted[COUNT_COOKIE_FAIL] == 1, "reopen rollback: COOKIE_FAIL counted");
    op_latency = 5;
  endtask

  // COOKIE VERDICTS OWED
  // The owed count and the same-cycle cases of the cookie stream are read
  // inside the queue, since no port shows them.
  int owed_peak = 0;
  int owe_with_arrival = 0;                      // an entry leaves owing as its own verdict arrives
  int owe_with_drop = 0;                         // ... as an older owed verdict arrives
  int verdicts_dropped = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (int'(dut.verdicts.cookie_owed) > owed_peak) begin
        owed_peak = int'(dut.verdicts.cookie_owed);
      end
      if (dut.verdicts.cookie_owe && cookie_verdict_valid) begin
        if (dut.verdicts.cookie_owed == '0) begin
          owe_with_arrival++;
        end else begin
          owe_with_drop++;
        end
      end
      verdicts_dropped += int'(dut.verdicts.cookie_drop);
    end
  end

  // Entries that opened nothing leave on their checksum verdicts and reports
  // while every cookie verdict is held. An opening entry behind them must
  // then wait until the owed verdicts have been dropped and take its own,
  // which differs from each of them. A second opening entry whose own
  // verdict fails behind owed passing ones is rolled back with drop_open.
  task automatic test_cookie_owed(input int plain, input int first_id);
    string name;
    int dropped_before;
    int after_owed;
    name = $sformatf("cookie owed %0d", plain);
    clear_records();
    while (cookie_queue.size() > 0) begin
      step();
    end
    step(4);
    owed_peak = 0;
    dropped_before = verdicts_dropped;
    cookie_allow = 0;

    for (int item = 0; item < plain; item++) begin
      segment(make_result(90 + item % 4, SEG_IN_ORDER, flow_tag_t'(16'h0900 + item % 4), 100 * item, 100 * item + 10), first_id + item, 1'b1, 1'b0);
    end
    segment(make_result(95, SEG_IN_ORDER, 16'h0950, 7000, 7010, 1'b1), first_id + plain, 1'b1, 1'b1);
    wait_events(plain);
    step(40);
    check(events.size() == plain, $sformatf("%s: entries that opened nothing leave ahead of their cookie verdicts", name));
    for (int item = 0; item < plain && item < events.size(); item++) begin
      check(event_is(events[item], first_id + item, 1'b1), $sformatf("%s: event %0d passes in order", name, item));
    end
    check(owed_peak == plain, $sformatf("%s: %0d verdicts owed at the peak, expected %0d", name, owed_peak, plain));

    cookie_allow = plain;
    while (cookie_allow > 0) begin
      step();
    end
    step(20);
    check(events.size() == plain, $sformatf("%s: opening entry waits while owed verdicts are dropped", name));
    check(verdicts_dropped - dropped_before == plain, $sformatf("%s: every owed verdict dropped", name));

    cookie_allow = 1;
    wait_events(plain + 1);
    step(10);
    check(events.size() == plain + 1 && event_is(events[plain], first_id + plain, 1'b1) && events[plain].opened, $sformatf("%s: opening entry passes on its own verdict", name));
    check(event_cycle == cookie_cycle + 1, $sformatf("%s: opening entry leaves in the cycle after its verdict", name));
    check(ops.size() == 0, $sformatf("%s: no op for passing entries", name));

    // Owed verdicts that pass, then an opening entry whose own verdict fails.
    after_owed = events.size();
    cookie_allow = 0;
    for (int item = 0; item < 3; item++) begin
      segment(make_result(96 + item, SEG_IN_ORDER, flow_tag_t'(16'h0960 + item), 300, 310), first_id + plain + 1 + item, 1'b1, 1'b1);
    end
    segment(make_result(99, SEG_IN_ORDER, 16'h0990, 8000, 8020, 1'b1), first_id + plain + 4, 1'b1, 1'b0);
    segment(make_result(99, SEG_IN_ORDER, 16'h0990, 8020, 8040), first_id + plain + 5, 1'b1, 1'b1);
    segment(make_result(98, SEG_IN_ORDER, 16'h0962, 310, 320), first_id + plain + 6, 1'b1, 1'b1);
    wait_events(after_owed + 3);
    step(30);
    check(events.size() == after_owed + 3, $sformatf("%s: second opening entry waits for its verdict", name));
    cookie_allow = -1;
    wait_events(after_owed + 6);
    step(20);
    check(events.size() == after_owed + 6, $sformatf("%s: every entry leaves once", name));
    if (events.size() == after_owed + 6) begin
      check(event_is(events[after_owed + 3], first_id + plain + 4, 1'b0) && events[after_owed + 3].opened, $sformatf("%s: opening entry fails on its own verdict", name));
      check(event_is(events[after_owed + 4], first_id + plain + 5, 1'b0), $sformatf("%s: data behind the failed cookie is voided", name));
      check(event_is(events[after_owed + 5], first_id + plain + 6, 1'b1), $sformatf("%s: other connection passes", name));
    end
    check(ops.size() == 1 && ops[0].kind == OP_ROLLBACK && ops[0].index == 11'd99 && ops[0].drop_open && ops[0].value == 32'd8000, $sformatf("%s: failed cookie rolls back with drop_open", name));
    check(counted[COUNT_COOKIE_FAIL] == 1 && counted[COUNT_OPENED] == 1, $sformatf("%s: OPENED and COOKIE_FAIL counted once each", name));
    check(dut.verdicts.cookie_owed == '0 && cookie_queue.size() == 0, $sformatf("%s: nothing owed at the end", name));
  endtask

  // Opening and plain entries of distinct connections with random checksum
  // and cookie verdicts at random times. Every event must follow its own
  // verdicts, and the release of an owing entry must meet an arriving
  // verdict both with and without older verdicts owed.
  task automatic test_cookie_mix();
    bit expected[$];
    bit opening;
    bit checksum_ok;
    bit cookie_ok;
    bit matched;
    int failures;
    clear_records();
    owe_with_arrival = 0;
    owe_with_drop = 0;
    owed_peak = 0;
    failures = 0;

    for (int round = 0; round < 4; round++) begin
      cookie_rate = round % 2 == 0 ? 1 : 4;
      for (int item = 0; item < 40; item++) begin
        opening = $urandom_range(4) == 0;
        checksum_ok = $urandom_range(7) != 0;
        cookie_ok = $urandom_range(1) == 0;
        segment(make_result(200 + item, SEG_IN_ORDER, flow_tag_t'(16'h2000 + item), 1000, 1010, opening), 1000 + 40 * round + item, checksum_ok, cookie_ok);
        expected.push_back(checksum_ok && (!opening || cookie_ok));
        failures += int'(!(checksum_ok && (!opening || cookie_ok)));
      end
      wait_events(40 * (round + 1), 2000);
    end
    cookie_rate = 3;
    step(20);

    matched = events.size() == 160;
    foreach (events[item]) begin
      if (item < expected.size()) begin
        matched &= event_is(events[item], 1000 + item, expected[item]);
      end
    end
    check(matched, "cookie mix: each of 160 events passes or fails on its own verdicts, in order");
    check(count_ops(OP_ROLLBACK) == failures, "cookie mix: one rollback for every failing entry");
    check(owe_with_arrival > 0, "cookie mix: an entry left owing as its own verdict arrived");
    check(owe_with_drop > 0, "cookie mix: an entry left owing as an older owed verdict arrived");
    check(dut.verdicts.cookie_owed == '0 && dut.verdicts.cookie_count == '0, "cookie mix: nothing owed or stored at the end");
    $display("cookie mix: %0d owed at the peak, %0d and %0d same-cycle releases", owed_peak, owe_with_arrival, owe_with_drop);
  endtask

  // HOLE MERGES
  function automatic header_result_t hole_result(
    input int index,
    input flow_tag_t tag,
    input int rcv,
    input int hole,
    input int start,
    input int finish,
    input int listed
  );
    header_result_t value;
    value = make_result(index, SEG_HOLE, tag, rcv, rcv);
    value.hole_taken = 1'b1;
    value.hole = hole_index_t'(hole);
    value.hole_start = seq_t'(start);
    value.hole_end = seq_t'(finish);
    value.after.hole_count = 3'(listed);
    return value;
  endfunction

  task automatic test_merges();
    header_result_t value;
    int merges;
    clear_records();

    // Chain: the advance reaches the first range, whose merge reaches the second.
    model_rcv[20] = 1100;
    model_slots[20] = '{300, 17};
    value = hole_result(20, 16'h0055, 1000, 300, 1100, 1200, 1);
    value.after.hole_slot[0] = 9'd300;
    segment(value, 401);
    value = hole_result(20, 16'h0055, 1000, 17, 1200, 1300, 2);
    value.after.hole_slot[0] = 9'd300;
    value.after.hole_slot[1] = 9'd17;
    segment(value, 402);
    value = make_result(20, SEG_IN_ORDER, 16'h0055, 1000, 1100);
    value.after.hole_count = 3'd2;
    value.after.hole_slot[0] = 9'd300;
    value.after.hole_slot[1] = 9'd17;
    segment(value, 403);
    wait_events(5);
    step(40);

    check(events.size() == 5, "merge chain: three entries and two merge events");
    if (events.size() == 5) begin
      check(event_is(events[2], 403, 1'b1), "merge chain: advance passes");
      check(event_is(events[3], 403, 1'b1) && events[3].merge && events[3].after.rcv_nxt == 32'd1200, "merge chain: first merge event carries the advance's info");
      check(event_is(events[4], 403, 1'b1) && events[4].merge && events[4].after.rcv_nxt == 32'd1300, "merge chain: second merge event");
      check(events[3].kind == SEG_IN_ORDER && events[3].tracked, "merge chain: merge event is in order and tracked");
    end
    check(ops.size() == 2, "merge chain: two merge ops");
    if (ops.size() == 2) begin
      check(ops[0].kind == OP_MERGE && ops[0].hole == 9'd300 && ops[0].value == 32'd1200 && ops[0].tag == 16'h0055, "merge chain: first op from the pool descriptor");
      check(ops[1].kind == OP_MERGE && ops[1].hole == 9'd17 && ops[1].value == 32'd1300, "merge chain: second op from the pool descriptor");
    end

    // One advance reaches two ranges and leaves a third.
    clear_records();
    model_rcv[21] = 2030;
    model_slots[21] = '{40, 41, 42};
    value = make_result(21, SEG_IN_ORDER, 16'h0066, 1990, 2030);
    value.after.hole_count = 3'd3;
    value.after.hole_slot[0] = 9'd40;
    value.after.hole_slot[1] = 9'd41;
    value.after.hole_slot[2] = 9'd42;
    segment(hole_result(21, 16'h0066, 1990, 40, 2000, 2050, 1), 501);
    segment(hole_result(21, 16'h0066, 1990, 41, 2020, 2100, 2), 502);
    segment(hole_result(21, 16'h0066, 1990, 42, 2500, 2600, 3), 503);
    segment(value, 504);
    wait_events(6);
    step(60);

    merges = 0;
    foreach (events[item]) begin
      merges += int'(events[item].merge);
    end
    check(events.size() == 6 && merges == 2, "merge pair: two merge events from one advance");
    check(ops.size() >= 2 && ops[0].hole == 9'd40 && ops[1].hole == 9'd41, "merge pair: both ranges issued by one pass");
    check(ops.size() >= 2 && ops[0].value == 32'd2050 && ops[1].value == 32'd2100, "merge pair: range ends");
    check(model_slots[21].size() == 1 && model_rcv[21] == 32'd2100, "merge pair: the range beyond rcv_nxt stays listed");
    check(header_space == 1'b1, "merge pair: every reserved place returned");
  endtask

  // MERGE FLOODS
  // One-byte ranges are listed from base + 1 up, so that an advance to
  // base + 1 reaches them one merge at a time.
  task automatic hold_ranges(input int index, input flow_tag_t tag, input int base, input int holes, input int first_hole, input int id);
    header_result_t value;
    model_rcv[index] = base + 1;
    model_slots[index] = '{};
    for (int hole = 0; hole < holes; hole++) begin
      value = hole_result(index, tag, base, first_hole + hole, base + 1 + hole, base + 2 + hole, hole + 1);
      for (int slot = 0; slot <= hole; slot++) begin
        value.after.hole_slot[slot] = hole_index_t'(first_hole + slot);
      end
      segment(value, id + hole);
      model_slots[index].push_back(hole_index_t'(first_hole + hole));
    end
  endtask

  function automatic header_result_t advance_result(input int index, input flow_tag_t tag, input int base, input int holes, input int first_hole);
    header_result_t value;
    value = make_result(index, SEG_IN_ORDER, tag, base, base + 1);
    value.after.hole_count = 3'(holes);
    for (int slot = 0; slot < holes; slot++) begin
      value.after.hole_slot[slot] = hole_index_t'(first_hole + slot);
    end
    return value;
  endfunction

  function automatic int header_events();
    int total;
    total = 0;
    foreach (events[item]) begin
      total += int'(!events[item].merge);
    end
    return total;
  endfunction

  function automatic int merge_events();
    return events.size() - header_events();
  endfunction

  // The watchdog allows far more cycles than the traffic needs, so a miss
  // means that the queue stopped.
  task automatic wait_flood(input int headers, input string name);
    int start;
    bit drained;
    start = cycle;
    drained = 1'b0;
    while (!drained && cycle - start < 3000) begin
      step();
      drained = header_events() == headers && merge_events() == merged_results && due_internals.size() == 0 && !reasm_op_valid && header_jobs.size() == 0;
    end
    step(20);
    check(drained, $sformatf("%s: every entry leaves within the watchdog", name));
  endtask

  // Header entries leave once each and in order, and every merge result
  // with merged set leaves as one merge event.
  task automatic check_flood(input string name, input int first_id, input int headers);
    int expected;
    bit ordered;
    expected = first_id;
    ordered = 1'b1;
    foreach (events[item]) begin
      if (!events[item].merge) begin
        ordered &= events[item].info.ack == seq_t'(expected);
        expected++;
      end
    end
    check(ordered && header_events() == headers, $sformatf("%s: one event per header entry, in order", name));
    check(merge_events() == merged_results, $sformatf("%s: one event per merge result", name));
    check(events_follow_results(), $sformatf("%s: events follow the table's result order", name));
    check(header_space, $sformatf("%s: every place returned", name));
  endtask

  // Merges of the connection counted before or after its rollback.
  function automatic int merges_around_rollback(input int index, input bit after);
    bit rolled;
    int total;
    rolled = 1'b0;
    total = 0;
    foreach (ops[item]) begin
      if (ops[item].index == conn_index_t'(index) && ops[item].kind == OP_ROLLBACK) begin
        rolled = 1'b1;
      end else if (rolled == after && ops[item].index == conn_index_t'(index) && ops[item].kind == OP_MERGE) begin
        total++;
      end
    end
    return total;
  endfunction

  function automatic int count_ops(input internal_kind_t kind);
    int total;
    total = 0;
    foreach (ops[item]) begin
      total += int'(ops[item].kind == kind);
    end
    return total;
  endfunction

  // Four connections with four ranges each need 16 merges behind a failing
  // segment of a fifth connection and traffic up to the header_space limit.
  task automatic test_merge_flood();
    bit chains_done;
    clear_records();
    op_latency = 12;

    for (int conn = 0; conn < 4; conn++) begin
      hold_ranges(40 + conn, flow_tag_t'(16'h0400 + conn), 10000 * (conn + 1), 4, 100 + 100 * conn, 700 + 4 * conn);
    end
    wait_events(16);

    for (int conn = 0; conn < 4; conn++) begin
      segment(advance_result(40 + conn, flow_tag_t'(16'h0400 + conn), 10000 * (conn + 1), 4, 100 + 100 * conn), 716 + conn);
    end
    segment(make_result(44, SEG_IN_ORDER, 16'h0444, 5000, 5010), 720, 1'b0);
    for (int item = 0; item < 8; item++) begin
      segment(make_result(47, SEG_IN_ORDER, 16'h0447, 6000 + 10 * item, 6010 + 10 * item), 721 + item);
    end
    wait_flood(29, "merge flood");
    check_flood("merge flood", 700, 29);

    chains_done = 1'b1;
    for (int conn = 0; conn < 4; conn++) begin
      chains_done &= model_slots[40 + conn].size() == 0 && model_rcv[40 + conn] == 10000 * (conn + 1) + 5;
    end
    check(chains_done && merge_events() == 16, "merge flood: all 16 ranges merged");
    check(count_ops(OP_ROLLBACK) == 1, "merge flood: one rollback");
    foreach (events[item]) begin
      if (!events[item].merge && events[item].info.ack == seq_t'(720)) begin
        check(!events[item].pass, "merge flood: failing segment leaves with pass low");
      end
    end
    op_latency = 5;
  endtask

  // A failing segment behind its own connection's advance, with a second
  // connection's merge and ordinary traffic up to the header_space limit.
  // With no spacing the rollback meets merges not yet issued. The spacing
  // lets the first merge issue before the failing segment reaches the head.
  task automatic test_merge_rollback(input int spacing, input int first_id);
    header_result_t value;
    bit voided;
    string name;
    name = $sformatf("merge rollback %0d", spacing);
    clear_records();
    op_latency = 12;

    hold_ranges(45, 16'h0450, 20000, 4, 400, first_id);
    hold_ranges(46, 16'h0460, 30000, 1, 410, first_id + 4);
    segment(advance_result(46, 16'h0460, 30000, 1, 410), first_id + 5);
    segment(advance_result(45, 16'h0450, 20000, 4, 400), first_id + 6);
    for (int item = 0; item < spacing; item++) begin
      segment(make_result(52, SEG_IN_ORDER, 16'h0520, 100 * item, 100 * item + 10), first_id + 7 + item);
    end
    value = make_result(45, SEG_DUPLICATE, 16'h0450, 20001, 20001);
    value.after.hole_count = 3'd4;
    for (int slot = 0; slot < 4; slot++) begin
      value.after.hole_slot[slot] = hole_index_t'(400 + slot);
    end
    segment(value, first_id + 7 + spacing, 1'b0);
    for (int item = 0; item < 10; item++) begin
      segment(make_result(50 + item % 2, SEG_IN_ORDER, 16'h0500, 100 * item, 100 * item + 10), first_id + 8 + spacing + item);
    end
    wait_flood(18 + spacing, name);
    check_flood(name, first_id, 18 + spacing);

    check(model_slots[46].size() == 0 && model_rcv[46] == 30002, $sformatf("%s: the other connection's merge completes", name));
    check(model_slots[45].size() == 0 && model_rcv[45] == 20001, $sformatf("%s: the rollback frees the failing connection's ranges", name));
    check(merges_around_rollback(45, 1'b1) == 0, $sformatf("%s: no merge of the connection after its rollback", name));
    if (spacing > 0) begin
      check(merges_around_rollback(45, 1'b0) == 1, $sformatf("%s: the first merge issues ahead of the rollback", name));
    end
    check(count_ops(OP_ROLLBACK) == 1, $sformatf("%s: one rollback", name));
    voided = 1'b1;
    foreach (events[item]) begin
      if (events[item].index == conn_index_t'(45) && (events[item].merge || events[item].info.ack == seq_t'(first_id + 7 + spacing))) begin
        voided &= !events[item].pass;
      end
    end
    check(voided, $sformatf("%s: the failing entry and merges of its connection leave with pass low", name));
    op_latency = 5;
  endtask

  // MERGE AMONG OTHER CONNECTIONS
  // A held range is merged while single segments of three other connections
  // pass the table back to back, so the merge result leaves the table
  // between the acceptance of a header op and its result.
  task automatic test_merge_order();
    clear_records();

    hold_ranges(60, 16'h0600, 40000, 1, 420, 900);
    segment(advance_result(60, 16'h0600, 40000, 1, 420), 901);
    for (int item = 0; item < 12; item++) begin
      segment(make_result(61 + item % 3, SEG_IN_ORDER, flow_tag_t'(16'h0610 + item % 3), 100 * item, 100 * item + 10), 902 + item);
    end
    wait_flood(14, "merge order");
    check_flood("merge order", 900, 14);

    check(merge_events() == 1 && model_rcv[60] == 40002, "merge order: the held range is merged");
    check(merges_overtaking > 0, "merge order: the merge result leaves the table while a header op is in it");
  endtask

  // QUEUE FULL
  task automatic test_backpressure();
    int accepted_before;
    clear_records();
    event_ready = 1'b0;
    for (int item = 0; item < 14; item++) begin
      segment(make_result(30 + item % 3, SEG_IN_ORDER, 16'h0300, 100 * item, 100 * item + 10), 600 + item);
    end
    step(80);
    accepted_before = 14 - header_jobs.size();
    // The op accepted while six places were free leaves five, and the flag falls.
    check(accepted_before == 11 && !header_space, "backpressure: header_space falls below six free places");
    check(events.size() == 0, "backpressure: nothing released while event_ready is low");

    event_ready = 1'b1;
    wait_events(14);
    step(10);
    check(events.size() == 14, "backpressure: every entry released once the extractor takes events");
    for (int item = 0; item < 14 && item < events.size(); item++) begin
      check(event_is(events[item], 600 + item, 1'b1), $sformatf("backpressure: event %0d in order", item));
    end
    check(header_space, "backpressure: header_space high again");
  endtask

  // ALLOCATORS
  task automatic test_allocators();
    bit seen_extent[EXTENTS];
    bit seen_hole[POOL_HOLES];
    int taken;
    int ready_misses;
    bit unique_ok;
    internal_result_t value;
    header_result_t reset_result;
    header_result_t plain_result;

    taken = 0;
    ready_misses = 0;
    unique_ok = 1'b1;
    while (extent_available && taken < EXTENTS + 4) begin
      if (cycle % 2 == 1) begin
        step();
      end
      unique_ok &= !seen_extent[extent_next];
      seen_extent[extent_next] = 1'b1;
      extent_take = 1'b1;
      step();
      extent_take = 1'b0;
      taken++;
      step();
      if (taken < EXTENTS && !extent_available) begin
        ready_misses++;
      end
    end
    step(10);
    check(taken == EXTENTS && unique_ok, "extents: all 128 extents handed out once");
    check(ready_misses == 0, "extents: next extent ready for the next header op two cycles after a take");
    check(!extent_available, "extents: none available when exhausted");

    // Returned extents are taken again at every spacing that the table uses,
    // so that a take also meets the search that refills the second index.
    for (int delay = 0; delay < 4; delay++) begin
      int first_extent;
      int second_extent;
      first_extent = 5 + delay * 30;
      second_extent = 77 + delay;
      foreach (seen_extent[extent]) begin
        seen_extent[extent] = 1'b0;
      end
      value = '0;
      value.kind = OP_DELTA;
      value.extent_freed = 1'b1;
      value.extent = extent_t'(first_extent);
      send_internal(value);
      value.extent = extent_t'(second_extent);
      send_internal(value);
      while (!extent_available) begin
        step();
      end
      step(delay);
      taken = 0;
      for (int take = 0; take < 3 && extent_available; take++) begin
        seen_extent[extent_next] = 1'b1;
        extent_take = 1'b1;
        step();
        extent_take = 1'b0;
        taken++;
        step(take == 0 ? 1 + delay % 2 : 1);
        while (!extent_available && due_internals.size() > 0) begin
          step();
        end
      end
      step(10);
      check(taken == 2 && seen_extent[first_extent] && seen_extent[second_extent] && !extent_available, $sformatf("extents: returned extents taken again after %0d cycles", delay));
    end

    // An extent that an RST or FIN left taken comes back from the extractor,
    // alone and in the cycle of a release by an internal result, and is taken
    // again.
    for (int together = 0; together < 2; together++) begin
      int closed_extent;
      int table_extent;
      closed_extent = 40 + together;
      table_extent = 100 + together;
      foreach (seen_extent[extent]) begin
        seen_extent[extent] = 1'b0;
      end
      if (together == 1) begin
        value = '0;
        value.kind = OP_DELTA;
        value.extent_freed = 1'b1;
        value.extent = extent_t'(table_extent);
        send_internal(value);
        do begin
          @(posedge clk);
          #2;
        end while (!internal_valid);
      end
      close_extent_valid = 1'b1;
      close_extent = extent_t'(closed_extent);
      @(posedge clk);
      #2;
      close_extent_valid = 1'b0;
      for (int waited = 0; waited < 20 && !extent_available; waited++) begin
        step();
      end
      taken = 0;
      for (int take = 0; take < 3 && extent_available; take++) begin
        seen_extent[extent_next] = 1'b1;
        extent_take = 1'b1;
        step();
        extent_take = 1'b0;
        taken++;
        step();
      end
      step(10);
      check(taken == 1 + together && seen_extent[closed_extent] && (together == 0 || seen_extent[table_extent])
            && !extent_available, together == 1 ? "extents: a closed extent taken again, released with a table release"
                                                : "extents: a closed extent taken again, released alone");
    end

    taken = 0;
    ready_misses = 0;
    unique_ok = 1'b1;
    while (hole_available && taken < POOL_HOLES + 4) begin
      if (cycle % 2 == 1) begin
        step();
      end
      unique_ok &= !seen_hole[hole_next];
      seen_hole[hole_next] = 1'b1;
      hole_take = 1'b1;
      step();
      hole_take = 1'b0;
      taken++;
      step();
      if (taken < POOL_HOLES && !hole_available) begin
        ready_misses++;
      end
    end
    step(10);
    check(taken == POOL_HOLES && unique_ok, "holes: all 512 descriptors handed out once");
    check(ready_misses == 0, "holes: next descriptor ready for the next header op two cycles after a take");
    check(!hole_available, "holes: none available when exhausted");

    foreach (seen_hole[hole]) begin
      seen_hole[hole] = 1'b0;
    end
    value = '0;
    value.kind = OP_ROLLBACK;
    value.holes_freed_valid = 4'b1011;
    value.holes_freed[0] = 9'd3;
    value.holes_freed[1] = 9'd511;
    value.holes_freed[2] = 9'd200;
    value.holes_freed[3] = 9'd256;
    send_internal(value);
    step(12);
    taken = 0;
    while (hole_available && taken < 8) begin
      if (cycle % 2 == 1) begin
        step();
      end
      seen_hole[hole_next] = 1'b1;
      hole_take = 1'b1;
      step();
      hole_take = 1'b0;
      taken++;
      step(3);
    end
    check(taken == 3 && seen_hole[3] && seen_hole[511] && seen_hole[256], "holes: exactly the freed descriptors are retaken");

    // The header result of an RST at rcv_nxt returns the descriptors that it
    // marks, taken from its snapshot's hole slots. Another header result
    // with slots listed returns none.
    foreach (seen_hole[hole]) begin
      seen_hole[hole] = 1'b0;
    end
    reset_result = make_result(61, SEG_IN_ORDER, 16'h0610, 900, 900);
    reset_result.rst = 1'b1;
    reset_result.carried = 1'b0;
    reset_result.after.state = CB_FREE;
    reset_result.after.hole_count = 3'd3;
    reset_result.after.hole_slot[0] = 9'd17;
    reset_result.after.hole_slot[1] = 9'd300;
    reset_result.after.hole_slot[2] = 9'd444;
    reset_result.holes_freed_valid = 4'b0101;
    plain_result = make_result(62, SEG_IN_ORDER, 16'h0620, 900, 910);
    plain_result.after.hole_count = 3'd2;
    plain_result.after.hole_slot[0] = 9'd5;
    plain_result.after.hole_slot[1] = 9'd6;
    segment(reset_result, 1600);
    segment(plain_result, 1601);
    step(40);
    taken = 0;
    while (hole_available && taken < 8) begin
      if (cycle % 2 == 1) begin
        step();
      end
      seen_hole[hole_next] = 1'b1;
      hole_take = 1'b1;
      step();
      hole_take = 1'b0;
      taken++;
      step(3);
    end
    check(taken == 2 && seen_hole[17] && seen_hole[444], "holes: an RST's header result returns the descriptors it marks");

    // A release that arrives between two takes two cycles apart, with one or
    // two indices ready at the first take, is handed out after them.
    for (int pool = 0; pool < 2; pool++) begin
      for (int ready = 1; ready <= 2; ready++) begin
        int late;
        int held[$];
        bit repeated;
        value = '0;
        value.kind = pool == 0 ? OP_DELTA : OP_ROLLBACK;
        for (int item = 0; item < ready; item++) begin
          if (pool == 0) begin
            value.extent_freed = 1'b1;
            value.extent = extent_t'(40 + item);
            send_internal(value);
          end else begin
            value.holes_freed_valid[item] = 1'b1;
            value.holes_freed[item] = hole_index_t'(300 + item);
          end
        end
        if (pool == 1) begin
          send_internal(value);
        end
        step(12);
        if (cycle % 2 == 1) begin
          step();
        end

        late = pool == 0 ? 90 + ready : 400 + ready;
        value = '0;
        value.kind = pool == 0 ? OP_DELTA : OP_ROLLBACK;
        value.extent_freed = pool == 0;
        value.extent = extent_t'(late);
        value.holes_freed_valid[0] = pool == 1;
        value.holes_freed[0] = hole_index_t'(late);
        send_internal(value);

        taken = 0;
        held = {};
        for (int attempt = 0; attempt < 10; attempt++) begin
          if (pool == 0 ? extent_available : hole_available) begin
            held.push_back(pool == 0 ? int'(extent_next) : int'(hole_next));
            extent_take = pool == 0;
            hole_take = pool == 1;
            step();
            extent_take = 1'b0;
            hole_take = 1'b0;
            taken++;
            step();
          end else begin
            step(2);
          end
        end
        repeated = 1'b0;
        foreach (held[item]) begin
          for (int other = 0; other < item; other++) begin
            repeated |= held[item] == held[other];
          end
        end
        check(taken == ready + 1 && !repeated && held[held.size() - 1] == late, $sformatf("%s: release between two takes with %0d ready", pool == 0 ? "extents" : "holes", ready));
      end
    end
  endtask

  // ONE GROUP LEFT
  // Every index of the pool is held and one search group is returned whole
  // (16 extents or 32 descriptors). Takes at the header rate must then be
  // served until that group runs out, which needs a search to start from the
  // same group right after each claim.
  task automatic test_group_drain(input int pool, input int first_index, input int size);
    string name;
    int taken;
    int misses;
    bit in_group;
    bit repeated;
    int held[$];
    internal_result_t value;

    name = pool == 0 ? "extent drain" : "hole drain";
    check(pool == 0 ? !extent_available : !hole_available, $sformatf("%s: every index held at the start", name));
    value = '0;
    for (int index = first_index; index < first_index + size; index++) begin
      if (pool == 0) begin
        value.kind = OP_DELTA;
        value.extent_freed = 1'b1;
        value.extent = extent_t'(index);
        send_internal(value);
      end else begin
        value.kind = OP_ROLLBACK;
        value.holes_freed_valid[index % 4] = 1'b1;
        value.holes_freed[index % 4] = hole_index_t'(index);
        if (index % 4 == 3) begin
          send_internal(value);
          value = '0;
        end
      end
    end
    while (due_internals.size() > 0) begin
      step();
    end
    step(8);
    if (cycle % 2 == 1) begin
      step();
    end

    taken = 0;
    misses = 0;
    held = {};
    for (int slot = 0; slot < 2 * size; slot++) begin
      if (pool == 0 ? extent_available : hole_available) begin
        held.push_back(pool == 0 ? int'(extent_next) : int'(hole_next));
        extent_take = pool == 0;
        hole_take = pool == 1;
        step();
        extent_take = 1'b0;
        hole_take = 1'b0;
        taken++;
        step();
      end else begin
        misses += int'(taken < size);
        step(2);
      end
    end

    in_group = 1'b1;
    repeated = 1'b0;
    foreach (held[item]) begin
      in_group &= held[item] >= first_index && held[item] < first_index + size;
      for (int other = 0; other < item; other++) begin
        repeated |= held[item] == held[other];
      end
    end
    check(taken == size && in_group && !repeated, $sformatf("%s: the returned group handed out once", name));
    check(misses == 0, $sformatf("%s: a take every two cycles served until the group is empty", name));
    check(pool == 0 ? !extent_available : !hole_available, $sformatf("%s: none available after the group", name));
  endtask

  // ALLOCATOR MONITOR
  // An index that the table has taken must not be offered again before its
  // release. Inputs change just after the rising edge, so the falling edge
  // sees what the next rising edge samples.
  bit extent_held[EXTENTS];
  bit hole_held[POOL_HOLES];
  int offer_errors = 0;

  always @(negedge clk) begin
    if (!reset) begin
      if (extent_available && extent_held[extent_next]) begin
        offer_errors++;
      end
      if (hole_available && hole_held[hole_next]) begin
        offer_errors++;
      end
      if (extent_take) begin
        offer_errors += int'(!extent_available);
        extent_held[extent_next] = 1'b1;
      end
      if (hole_take) begin
        offer_errors += int'(!hole_available);
        hole_held[hole_next] = 1'b1;
      end
      if (internal_valid && internal_result.extent_freed) begin
        extent_held[internal_result.extent] = 1'b0;
      end
      if (close_extent_valid) begin
        extent_held[close_extent] = 1'b0;
      end
      for (int slot = 0; slot < HOLES_PER_CONN; slot++) begin
        if (internal_valid && internal_result.holes_freed_valid[slot]) begin
          hole_held[internal_result.holes_freed[slot]] = 1'b0;
        end
        if (result_valid && result.holes_freed_valid[slot]) begin
          hole_held[result.after.hole_slot[slot]] = 1'b0;
        end
      end
    end
  end

  // REASSEMBLY BUFFER BANKS
  logic [255:0] bank_model[4][256];

  typedef struct {
    int due;
    int bank;
    logic [255:0] data;
  } due_read_t;

  due_read_t writer_reads[$];
  due_read_t reader_reads[$];
  int read_errors = 0;
  int reads_checked = 0;

  always @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!reset && writer_read_valid[bank]) begin
        reads_checked++;
        if (writer_reads.size() == 0 || writer_reads[0].due != cycle || writer_reads[0].bank != bank || writer_reads[0].data != rb_read_data[bank]) begin
          read_errors++;
        end
        if (writer_reads.size() > 0) begin
          void'(writer_reads.pop_front());
        end
      end

      if (!reset && reader_read_valid[bank]) begin
        reads_checked++;
        if (reader_reads.size() == 0 || reader_reads[0].due != cycle || reader_reads[0].bank != bank || reader_reads[0].data != rb_read_data[bank]) begin
          read_errors++;
        end
        if (reader_reads.size() > 0) begin
          void'(reader_reads.pop_front());
        end
      end
    end

    for (int bank = 0; bank < 4; bank++) begin
      if (!reset && writer_grant[bank] && !writer_write[bank]) begin
        writer_reads.push_back('{cycle + 3, bank, bank_model[bank][writer_row[bank]]});
      end
      if (!reset && reader_grant[bank]) begin
        reader_reads.push_back('{cycle + 3, bank, bank_model[bank][reader_row[bank]]});
      end
      if (!reset && writer_grant[bank] && writer_write[bank]) begin
        bank_model[bank][writer_row[bank]] <= writer_data[bank];
      end
    end
  end

  function automatic logic [255:0] pattern(input int bank, input int row);
    return {8{32'(bank * 1000 + row * 7 + 32'h5a000000)}};
  endfunction

  task automatic test_banks();
    int request_cycle;
    int worst_wait;
    int reader_grants;
    int writer_grants;
    bit granted;

    // Fill eight rows of every bank.
    for (int row = 0; row < 8; row++) begin
      for (int bank = 0; bank < 4; bank++) begin
        writer_request[bank] = 1'b1;
        writer_write[bank] = 1'b1;
        writer_row[bank] = 8'(row);
        writer_data[bank] = pattern(bank, row);
      end
      step();
      check(writer_grant == 4'hf, "banks: writer granted alone");
    end

    // Writer reads bank 2 every cycle while the extractor reads it too.
    writer_write = '0;
    writer_request = 4'b0100;
    writer_row[2] = 8'd5;
    reader_request = 4'b0100;
    reader_row[2] = 8'd3;
    worst_wait = 0;
    reader_grants = 0;
    writer_grants = 0;
    request_cycle = cycle;
    for (int item = 0; item < 40; item++) begin
      @(posedge clk);
      granted = reader_grant[2];
      if (granted) begin
        reader_grants++;
        if (cycle - request_cycle + 1 > worst_wait) begin
          worst_wait = cycle - request_cycle + 1;
        end
      end
      writer_grants += int'(writer_grant[2]);
      check(!(reader_grant[2] && writer_grant[2]), "banks: one grant a cycle");
      #1;
      if (granted) begin
        request_cycle = cycle;
      end
      reader_row[2] = 8'(item % 8);
      writer_row[2] = 8'((item + 3) % 8);
    end
    reader_request = '0;
    writer_request = '0;
    step(6);
    check(worst_wait == 4, "banks: extractor waits at most four cycles under a writer flood");
    check(reader_grants == 10 && writer_grants == 30, "banks: extractor gets one access in four");

    // An idle writer leaves the extractor a grant in the cycle of its request.
    reader_request = 4'b1011;
    reader_row[0] = 8'd1;
    reader_row[1] = 8'd2;
    reader_row[3] = 8'd7;
    @(posedge clk);
    check(reader_grant == 4'b1011, "banks: extractor granted at once on idle banks");
    #1;
    reader_request = '0;
    step(6);

    // A read right behind a write of the same row returns the new data.
    writer_request = 4'b0001;
    writer_write = 4'b0001;
    writer_row[0] = 8'd9;
    writer_data[0] = {8{32'hc0ffee00}};
    step();
    writer_request = '0;
    writer_write = '0;
    reader_request = 4'b0001;
    reader_row[0] = 8'd9;
    step();
    reader_request = '0;
    step(6);

    check(reads_checked > 40 && read_errors == 0, "banks: read data and valid three cycles after each grant");
    check(writer_reads.size() == 0 && reader_reads.size() == 0, "banks: every granted read returned");
  endtask

  // SEQUENCE
  initial begin
    reset = 1'b1;
    step(5);
    reset = 1'b0;
    step(3);

    test_stream_order();
    test_rollback();
    test_reopen_rollback();
    test_handshake();
    test_open_early();
    test_open_late();
    test_merges();
    test_merge_flood();
    test_merge_rollback(0, 800);
    test_merge_rollback(8, 830);
    test_merge_order();
    test_backpressure();
    test_cookie_owed(10, 1400);
    test_cookie_owed(16, 1500);
    test_cookie_mix();
    test_banks();
    test_allocators();
    test_group_drain(0, 80, 16);
    test_group_drain(1, 224, 32);
    check(offer_errors == 0, "allocators: an index held by the table is never offered or taken again");
    check(flag_errors == 0 && flag_high_cycles > 100,
          $sformatf("failed verdicts held: queued_failure wrong in %0d cycles, high in %0d", flag_errors, flag_high_cycles));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
