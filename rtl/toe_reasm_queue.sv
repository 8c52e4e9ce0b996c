// Verdict queue that turns header results and merges into ordered events.
module toe_reasm_queue
  import toe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // ACCEPTED HEADER OPS
  input  logic header_accept,
  input  segment_info_t header_info,
  output logic header_space,

  // TABLE RESULTS
  input  logic result_valid,
  input  header_result_t result,
  input  logic internal_valid,
  input  internal_result_t internal_result,

  // VERDICT STREAMS
  input  logic checksum_valid,
  input  logic checksum_pass,
  output logic queued_failure,                    // a failed checksum verdict waits at or behind the head
  input  logic written_valid,
  input  logic cookie_verdict_valid,
  input  logic cookie_verdict_pass,

  // INTERNAL OPS
  output logic reasm_op_valid,
  input  logic reasm_op_ready,
  output internal_op_t reasm_op,

  // EVENTS
  output logic event_valid,
  input  logic event_ready,
  output event_t event_out,

  // HOLE ENGINE
  input  logic engine_idle,
  input  conn_index_t engine_index,
  output logic engine_discard,
  output logic job_load,
  input  logic merge_request,
  input  internal_op_t merge_op,
  input  logic merge_extra,
  output logic merge_accept,
  input  logic place_return,
  output logic place_free,

  output logic [COUNTERS-1:0] count
);

  localparam int PLACE_BITS = $clog2(VERDICT_PLACES);
  localparam int HEADER_MARGIN = 6;
  localparam int PENDING_PLACES = 4;
  localparam int PENDING_BITS = $clog2(PENDING_PLACES);
  localparam int VERDICT_DEPTH = 32;
  localparam int VERDICT_BITS = $clog2(VERDICT_DEPTH);
  localparam int OWED_BITS = $clog2(VERDICT_PLACES) + 1;

  typedef struct packed {
    conn_index_t index;
    segment_kind_t kind;
    logic tracked;
    logic opened;
    logic fin;
    logic rst;
    logic fin_close;
    logic carried;
    logic merge;
    logic trigger;                               // a pass starts the hole engine
    seq_t rcv_before;
    snapshot_t after;
    segment_info_t info;
  } entry_t;

  // PLACE ACCOUNTING
  // An accepted header op claims its place at once, but its entry is written
  // at the tail only when its result leaves the table. Entries then follow the
  // table's result order, which is also the order of the extractor's queue.
  logic [PLACE_BITS:0] head;
  logic [PLACE_BITS:0] claimed;                  // places of entries and of header ops in the table
  logic [PLACE_BITS:0] claimed_next;
  logic [PLACE_BITS-1:0] tail;
  logic [PLACE_BITS:0] occupied;
  logic [2:0] reserved;                          // places held for merges not yet returned
  logic [2:0] reserved_kept;
  logic [PLACE_BITS+1:0] used;
  logic [PLACE_BITS+1:0] used_held;              // next count, release not included
  logic release_event;
  logic merge_result;
  logic merge_append;
  logic merge_dropped;                           // the hole was no longer listed

  assign merge_result = internal_valid & (internal_result.kind == OP_MERGE);
  assign merge_append = merge_result & internal_result.merged;
  assign merge_dropped = merge_result & ~internal_result.merged;

  assign claimed_next = claimed + (PLACE_BITS+1)'(merge_append) + (PLACE_BITS+1)'(header_accept);
  assign occupied = claimed - head;
  assign reserved_kept = reserved + 3'(merge_accept & merge_extra) - 3'(merge_result) - 3'(place_return);
  assign used = (PLACE_BITS+2)'(occupied) + (PLACE_BITS+2)'(reserved);
  assign used_held = used + (PLACE_BITS+2)'(header_accept) + (PLACE_BITS+2)'(merge_accept & merge_extra) - (PLACE_BITS+2)'(merge_dropped) - (PLACE_BITS+2)'(place_return);

  // Both flags count the places of the next cycle without the release of
  // this one, which arrives late. A release never adds a place, because a
  // job load that keeps the released place for a merge comes only with it.
  always_ff @(posedge clk) begin
    if (reset) begin
      head <= '0;
      claimed <= '0;
      reserved <= '0;
      header_space <= 1'b0;
      place_free <= 1'b0;
    end else begin
      claimed <= claimed_next;

      // The release decision arrives late, so it only selects between
      // counts prepared without it.
      if (release_event) begin
        head <= head + (PLACE_BITS+1)'(1);
      end

      if (job_load) begin
        reserved <= reserved_kept + 3'd1;
      end else begin
        reserved <= reserved_kept;
      end

      header_space <= used_held <= (PLACE_BITS+2)'(VERDICT_PLACES - HEADER_MARGIN);
      place_free <= used_held < (PLACE_BITS+2)'(VERDICT_PLACES);
    end
  end

  // OPS AWAITING THEIR RESULT
  logic [PENDING_BITS-1:0] pending_write;
  logic [PENDING_BITS-1:0] pending_read;
  segment_info_t [PENDING_PLACES-1:0] pending_info;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_write <= '0;
      pending_read <= '0;
    end else begin
      pending_write <= pending_write + PENDING_BITS'(header_accept);
      pending_read <= pending_read + PENDING_BITS'(result_valid);
    end
  end

  for (genvar pending = 0; pending < PENDING_PLACES; pending++) begin : pending_store
    segment_info_t stored;

    toe_reasm_store #(
      .WIDTH($bits(segment_info_t))
    ) info (
      .clk(clk),
      .test_enable(test_enable),
      .load(header_accept && pending_write == PENDING_BITS'(pending)),
      .d(header_info),
      .q(stored)
    );

    assign pending_info[pending] = stored;
  end

  // ENTRY WRITE
  // Header and internal results leave the table's second stage, which holds
  // one op a cycle, so the two never arrive together.
  logic write_valid;
  entry_t write_entry;
  entry_t header_entry;
  entry_t merged_entry;
  segment_info_t job_info;

  always_comb begin
    header_entry.index = result.index;
    header_entry.kind = result.kind;
    header_entry.tracked = result.tracked;
    header_entry.opened = result.opened;
    header_entry.fin = result.fin;
    header_entry.rst = result.rst;
    header_entry.fin_close = result.fin_close;
    header_entry.carried = result.carried;
    header_entry.merge = 1'b0;
    header_entry.trigger = (result.kind == SEG_IN_ORDER) && (result.after.rcv_nxt != result.rcv_before) && (result.after.hole_count != '0);
    header_entry.rcv_before = result.rcv_before;
    header_entry.after = result.after;
    header_entry.info = pending_info[pending_read];
  end

  // A merge event is acknowledged so that the client learns the new rcv_nxt.
  always_comb begin
    merged_entry.index = internal_result.index;
    merged_entry.kind = SEG_IN_ORDER;
    merged_entry.tracked = 1'b1;
    merged_entry.opened = 1'b0;
    merged_entry.fin = 1'b0;
    merged_entry.rst = 1'b0;
    merged_entry.fin_close = 1'b0;
    merged_entry.carried = 1'b1;
    merged_entry.merge = 1'b1;
    merged_entry.trigger = internal_result.after.hole_count != '0;
    merged_entry.rcv_before = internal_result.rcv_before;
    merged_entry.after = internal_result.after;
    merged_entry.info = job_info;
  end

  assign write_valid = result_valid | merge_append;
  assign write_entry = result_valid ? header_entry : merged_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      tail <= '0;
    end else if (write_valid) begin
      tail <= tail + PLACE_BITS'(1);
    end
  end

  // ENTRIES
  entry_t [VERDICT_PLACES-1:0] entry;
  logic [VERDICT_PLACES-1:0] done;
  logic [VERDICT_PLACES-1:0] voided;

  for (genvar slot = 0; slot < VERDICT_PLACES; slot++) begin : place_store
    entry_t stored;

    toe_reasm_store #(
      .WIDTH($bits(entry_t))
    ) store (
      .clk(clk),
      .test_enable(test_enable),
      .load(write_valid && tail == PLACE_BITS'(slot)),
      .d(write_entry),
      .q(stored)
    );

    assign entry[slot] = stored;
  end

  // VERDICT STREAMS
  // The streams follow header-op order, so their oldest items always belong
  // to the oldest header entry, and merge entries consume none. Each stream
  // shifts toward bit 0 so that its oldest verdict is read from a flop.
  logic [VERDICT_DEPTH-1:0] checksum_bits;
  logic [VERDICT_BITS:0] checksum_count;
  logic [VERDICT_DEPTH-1:0] cookie_bits;
  logic [VERDICT_BITS:0] cookie_count;
  logic [VERDICT_BITS:0] written_count;
  logic verdict_pop;
  logic cookie_present;
  logic cookie_pop;
  logic cookie_owe;
  logic cookie_drop;
  logic cookie_push;
  logic [OWED_BITS-1:0] cookie_owed;             // verdicts of entries that left without one

  // Only an opening entry waits for its cookie verdict. Any other entry
  // takes the oldest verdict if one is in, and otherwise leaves one owed,
  // which is dropped when it arrives. A verdict that arrives in the cycle in
  // which an entry leaves owing one is dropped in its place. While verdicts
  // are owed the stream is empty, so an opening entry finds its own verdict
  // at the front.
  assign cookie_present = cookie_count != '0;
  assign cookie_pop = verdict_pop & cookie_present;
  assign cookie_owe = verdict_pop & ~cookie_present;
  assign cookie_drop = cookie_verdict_valid & ((cookie_owed != '0) | cookie_owe);
  assign cookie_push = cookie_verdict_valid & ~cookie_drop;

  always_ff @(posedge clk) begin
    if (reset) begin
      cookie_owed <= '0;
    end else if (cookie_owe && !cookie_verdict_valid) begin
      cookie_owed <= cookie_owed + OWED_BITS'(1);
    end else if (cookie_verdict_valid && !cookie_owe && cookie_owed != '0) begin
      cookie_owed <= cookie_owed - OWED_BITS'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      checksum_count <= '0;
      cookie_count <= '0;
      written_count <= '0;
    end else begin
      if (verdict_pop) begin
        checksum_count <= checksum_count + (VERDICT_BITS+1)'(checksum_valid) - (VERDICT_BITS+1)'(1);
        written_count <= written_count + (VERDICT_BITS+1)'(written_valid) - (VERDICT_BITS+1)'(1);
      end else begin
        checksum_count <= checksum_count + (VERDICT_BITS+1)'(checksum_valid);
        written_count <= written_count + (VERDICT_BITS+1)'(written_valid);
      end

      if (cookie_pop) begin
        cookie_count <= cookie_count + (VERDICT_BITS+1)'(cookie_push) - (VERDICT_BITS+1)'(1);
      end else begin
        cookie_count <= cookie_count + (VERDICT_BITS+1)'(cookie_push);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int position = 0; position < VERDICT_DEPTH; position++) begin
      if (checksum_valid && (verdict_pop ? checksum_count == (VERDICT_BITS+1)'(position + 1) : checksum_count == (VERDICT_BITS+1)'(position))) begin
        checksum_bits[position] <= checksum_pass;
      end else if (verdict_pop && position < VERDICT_DEPTH - 1) begin
        checksum_bits[position] <= checksum_bits[position+1];
      end

      if (cookie_push && (cookie_pop ? cookie_count == (VERDICT_BITS+1)'(position + 1) : cookie_count == (VERDICT_BITS+1)'(position))) begin
        cookie_bits[position] <= cookie_verdict_pass;
      end else if (cookie_pop && position < VERDICT_DEPTH - 1) begin
        cookie_bits[position] <= cookie_bits[position+1];
      end
    end
  end

  // Failed checksum verdicts held, each until its entry leaves after the
  // rollback has returned
  logic [VERDICT_BITS:0] failed_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      failed_count <= '0;
      queued_failure <= 1'b0;
    end else begin
      failed_count <= failed_count + (VERDICT_BITS+1)'(checksum_valid && !checksum_pass)
                      - (VERDICT_BITS+1)'(verdict_pop && !checksum_bits[0]);
      queued_failure <= failed_count != '0;
    end
  end

  // HEAD
  logic [VERDICT_PLACES-1:0] head_select;
  entry_t head_entry;
  logic head_void;
  logic head_done;
  logic checksum_passed;
  logic cookie_passed;
  logic judged;                                  // verdicts that a header entry needs are in
  logic verdicts_in;
  logic complete;
  logic pass;
  logic rollback_sent;
  logic rollback_back;
  logic rollback_return;
  logic needs_rollback;
  logic op_free;
  logic head_op_request;
  logic head_op_load;
  internal_op_t head_op;

  // The head is also kept one-hot, so that its entry is read through an
  // AND-OR tree in front of the release decision.
  always_ff @(posedge clk) begin
    if (reset) begin
      head_select <= VERDICT_PLACES'(1);
    end else if (release_event) begin
      head_select <= {head_select[VERDICT_PLACES-2:0], head_select[VERDICT_PLACES-1]};
    end
  end

  always_comb begin
    head_entry = '0;
    for (int place = 0; place < VERDICT_PLACES; place++) begin
      head_entry = head_entry | (entry[place] & {$bits(entry_t){head_select[place]}});
    end
  end

  assign head_void = |(voided & head_select);
  assign head_done = |(done & head_select);
  assign checksum_passed = checksum_bits[0];
  assign cookie_passed = cookie_bits[0];
  assign judged = (checksum_count != '0) & (~head_entry.opened | cookie_present);
  assign verdicts_in = head_entry.merge | (judged & (written_count != '0));
  assign complete = head_done & verdicts_in;
  assign pass = ~head_void & (head_entry.merge | (checksum_passed & (~head_entry.opened | cookie_passed)));

  // The table opens a block in the open state at once, so a passing opening
  // entry leaves like any other. A failed cookie frees the block through the
  // rollback with drop_open.
  assign needs_rollback = ~pass & ~head_void & ~head_entry.merge & head_entry.tracked & ~rollback_back;
  assign head_op_request = complete & needs_rollback & ~rollback_sent;
  assign rollback_return = internal_valid & (internal_result.kind == OP_ROLLBACK) & rollback_sent & ~rollback_back;
  assign engine_discard = complete & needs_rollback & (engine_index == head_entry.index);

  assign event_valid = complete & ~needs_rollback & ~(pass & head_entry.trigger & ~engine_idle);
  assign release_event = event_valid & event_ready;
  assign verdict_pop = release_event & ~head_entry.merge;
  assign job_load = release_event & pass & head_entry.trigger;

  always_comb begin
    head_op = '0;
    head_op.kind = OP_ROLLBACK;
    head_op.index = head_entry.index;
    head_op.tag = head_entry.after.tag;
    head_op.value = head_entry.rcv_before;
    head_op.drop_open = head_entry.opened;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rollback_sent <= 1'b0;
      rollback_back <= 1'b0;
    end else if (release_event) begin
      rollback_sent <= 1'b0;
      rollback_back <= 1'b0;
    end else begin
      if (head_op_load) begin
        rollback_sent <= 1'b1;
      end

      if (rollback_return) begin
        rollback_back <= 1'b1;
      end
    end
  end

  // ENTRY FLAGS
  // When the rollback result returns, every younger entry of the connection
  // whose result is already in was applied before the rollback and is voided.
  // Results that arrive later saw the rolled-back control block and stand.
  // The snapshot tag holds the incarnation, so entries of a connection that
  // reopened the slot meanwhile stand as well, even when the rollback missed.
  always_ff @(posedge clk) begin
    if (reset) begin
      done <= '0;
      voided <= '0;
    end else begin
      for (int place = 0; place < VERDICT_PLACES; place++) begin
        if (write_valid && tail == PLACE_BITS'(place)) begin
          done[place] <= 1'b1;
          voided[place] <= 1'b0;
        end else if (release_event && head_select[place]) begin
          done[place] <= 1'b0;
        end else if (rollback_return && done[place] && entry[place].index == head_entry.index
                     && entry[place].after.tag == head_entry.after.tag && !head_select[place]) begin
          voided[place] <= 1'b1;
        end
      end
    end
  end

  // OP REGISTER
  // Merges go first, so a stale merge always reaches the table ahead of a
  // later rollback of the same connection.
  assign op_free = ~reasm_op_valid | reasm_op_ready;
  assign merge_accept = merge_request & op_free;
  assign head_op_load = head_op_request & op_free & ~merge_request;

  always_ff @(posedge clk) begin
    if (reset) begin
      reasm_op_valid <= 1'b0;
    end else if (op_free) begin
      reasm_op_valid <= merge_request | head_op_request;
    end
  end

  always_ff @(posedge clk) begin
    if (op_free) begin
      reasm_op <= merge_request ? merge_op : head_op;
    end
  end

  // MERGE SEGMENT INFO
  toe_reasm_store #(
    .WIDTH($bits(segment_info_t))
  ) job_info_store (
    .clk(clk),
    .test_enable(test_enable),
    .load(job_load),
    .d(head_entry.info),
    .q(job_info)
  );

  // EVENT
  always_comb begin
    event_out.index = head_entry.index;
    event_out.void_entry = ~pass;
    event_out.pass = pass;
    event_out.merge = head_entry.merge;
    event_out.kind = head_entry.kind;
    event_out.opened = head_entry.opened;
    event_out.fin = head_entry.fin;
    event_out.rst = head_entry.rst;
    event_out.fin_close = head_entry.fin_close;
    event_out.carried = head_entry.carried;
    event_out.tracked = head_entry.tracked;
    event_out.after = head_entry.after;
    event_out.info = head_entry.info;
  end

  // COUNTERS
  logic counted;

  assign counted = release_event & ~head_entry.merge;

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= '0;
      count[COUNT_UNKNOWN] <= counted & pass & (head_entry.kind == SEG_UNKNOWN);
      count[COUNT_COLLISION] <= counted & pass & (head_entry.kind == SEG_COLLISION);
      count[COUNT_NO_EXTENT] <= counted & pass & (head_entry.kind == SEG_NO_EXTENT);
      count[COUNT_OUTSIDE] <= counted & pass & (head_entry.kind == SEG_OUTSIDE);
      count[COUNT_OPENED] <= counted & pass & head_entry.opened;
      count[COUNT_COOKIE_FAIL] <= counted & ~pass & ~head_void & head_entry.opened & checksum_passed;
    end
  end

endmodule
