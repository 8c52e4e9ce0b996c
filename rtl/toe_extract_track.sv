// Connection tracking table and result order queue of the extractor.
module toe_extract_track
  import toe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  logic [7:0] max_query_length,

  // TABLE RESULTS
  input  logic result_valid,
  input  header_result_t result,
  input  logic internal_valid,
  input  internal_result_t internal_result,
  output logic delta_returned,

  // ORDER QUEUE
  output logic order_available,
  input  logic order_pop,
  output logic order_counted,
  output logic [4:0] order_entry,

  // LOOKUP
  input  logic [1:0][4:0] lookup_entry,
  output logic [1:0][8:0] lookup_first,
  output logic [1:0] lookup_length_known,
  output logic [1:0][8:0] lookup_end,
  output logic [1:0][3:0] lookup_queries,
  output logic [1:0] lookup_admitted,
  output logic [1:0] lookup_closing,

  // WRITE BACK
  output logic write_ready,
  input  logic write_valid,
  input  logic [4:0] write_entry,
  input  logic [8:0] write_first,
  input  logic write_length_known,
  input  logic [8:0] write_end,
  input  extent_t write_extent,
  input  logic [3:0] write_queries,
  input  logic write_admitted,
  input  logic write_closing,
  input  logic close_valid,
  input  logic [4:0] close_entry,
  input  logic forget_close_valid,                // extent released by a close by RST or FIN, already registered
  input  extent_t forget_close_extent,

  // PENDING RELEASE
  input  logic [2:0] release_valid,
  input  logic [2:0][4:0] release_entry
);

  localparam int ORDER_PLACES = VERDICT_PLACES;

  // RESULT REGISTER
  // Results come from the table's registers across the die, so they are
  // registered with only the source select in front.
  logic take_valid;
  logic take_counted;
  conn_index_t take_index;
  logic [8:0] take_rcv_nxt;
  logic [8:0] take_held;
  logic [8:0] take_first;
  logic [3:0] take_queries;
  logic take_admitted;
  logic take_extent_valid;
  extent_t take_extent;
  logic take_known;                               // a new entry starts with a known length
  logic [8:0] take_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      take_valid <= 1'b0;
      delta_returned <= 1'b0;
    end else begin
      take_valid <= result_valid | (internal_valid & internal_result.kind == OP_MERGE & internal_result.merged);
      delta_returned <= internal_valid & internal_result.kind == OP_DELTA;
    end
  end

  always_ff @(posedge clk) begin
    if (result_valid) begin
      take_counted <= result.tracked;
      take_index <= result.index;
      take_rcv_nxt <= result.after.rcv_nxt[8:0];
      take_held <= result.after.held;
      take_queries <= result.after.queries;
      take_admitted <= result.after.admitted;
      take_extent_valid <= result.after.extent_valid;
      take_extent <= result.after.extent;
    end else begin
      take_counted <= 1'b1;
      take_index <= internal_result.index;
      take_rcv_nxt <= internal_result.after.rcv_nxt[8:0];
      take_held <= internal_result.after.held;
      take_queries <= internal_result.after.queries;
      take_admitted <= internal_result.after.admitted;
      take_extent_valid <= internal_result.after.extent_valid;
      take_extent <= internal_result.after.extent;
    end
  end

  assign take_first = take_rcv_nxt - take_held;

  // ENTRY STATE
  logic [TRACK_ENTRIES-1:0] entry_valid;
  logic [TRACK_ENTRIES-1:0] entry_closing;
  logic [TRACK_ENTRIES-1:0][4:0] entry_pending;
  conn_index_t [TRACK_ENTRIES-1:0] entry_index;
  logic [TRACK_ENTRIES-1:0][8:0] entry_first;
  logic [TRACK_ENTRIES-1:0] entry_length_known;
  logic [TRACK_ENTRIES-1:0][8:0] entry_end;
  logic [TRACK_ENTRIES-1:0][3:0] entry_queries;
  logic [TRACK_ENTRIES-1:0] entry_admitted;

  // MATCH AND ALLOCATION
  logic [TRACK_ENTRIES-1:0] hit;
  logic [TRACK_ENTRIES-1:0] free_first;
  logic [4:0] hit_entry;
  logic [4:0] free_entry;
  logic any_hit;
  logic allocate;

  always_comb begin
    for (int i = 0; i < TRACK_ENTRIES; i++) begin
      hit[i] = entry_valid[i] & entry_index[i] == take_index;
    end
  end

  // Each bit looks at all lower entries at once, which keeps the pick a tree
  // instead of a chain through 32 entries.
  always_comb begin
    for (int i = 0; i < TRACK_ENTRIES; i++) begin
      logic [TRACK_ENTRIES-1:0] lower;
      lower = (TRACK_ENTRIES)'((64'd1 << i) - 64'd1);
      free_first[i] = !entry_valid[i] & ((entry_valid & lower) == lower);
    end
  end

  always_comb begin
    hit_entry = '0;
    free_entry = '0;
    for (int i = 0; i < TRACK_ENTRIES; i++) begin
      hit_entry = hit_entry | ({5{hit[i]}} & 5'(i));
      free_entry = free_entry | ({5{free_first[i]}} & 5'(i));
    end
  end

  assign any_hit = |hit;
  assign allocate = take_valid & take_counted & !any_hit;

  // An allocation takes a free entry and a write-back one that its walk
  // holds, so both go ahead in the same cycle.
  logic write_take;

  assign write_ready = 1'b1;
  assign write_take = write_valid;

  // KNOWN LENGTHS BY EXTENT
  // A connection with part of a query held always owns an extent, so the
  // length that a walk found is also kept by extent. It then outlives the
  // tracking entry, and a new entry starts with it while the first
  // unconsumed byte is unchanged. A released extent forgets it, whether the
  // table or the extractor released it, and both can come in one cycle.
  logic keep_valid;
  extent_t keep_extent;
  logic keep_known;
  logic [8:0] keep_first;
  logic [8:0] keep_end;
  logic forget_valid;
  extent_t forget_extent;

  always_ff @(posedge clk) begin
    if (reset) begin
      keep_valid <= 1'b0;
      forget_valid <= 1'b0;
    end else begin
      keep_valid <= write_take;
      forget_valid <= internal_valid & internal_result.extent_freed;
    end
  end

  always_ff @(posedge clk) begin
    if (write_take) begin
      keep_extent <= write_extent;
      keep_known <= write_length_known & !write_closing;
      keep_first <= write_first;
      keep_end <= write_end;
    end
    forget_extent <= internal_result.extent;
  end

  // A new length limit applies to lengths already found, so the store is
  // emptied when the limit changes.
  logic [7:0] limit_seen;
  logic limit_changed;

  always_ff @(posedge clk) begin
    limit_seen <= max_query_length;
    if (reset) begin
      limit_changed <= 1'b0;
    end else begin
      limit_changed <= limit_seen != max_query_length;
    end
  end

  logic [EXTENTS-1:0] known_valid;
  logic [EXTENTS-1:0][8:0] known_first;
  logic [EXTENTS-1:0][8:0] known_end;

  for (genvar e = 0; e < EXTENTS; e++) begin : g_known
    logic keep_here;
    logic forget_here;
    logic known_clk;

    assign keep_here = keep_valid & keep_extent == 7'(e);
    assign forget_here = (forget_valid & forget_extent == 7'(e))
                       | (forget_close_valid & forget_close_extent == 7'(e));

    toe_clock_gate known_gate (
      .clk(clk),
      .enable(keep_here),
      .test_enable(test_enable),
      .gated_clk(known_clk)
    );

    always_ff @(posedge known_clk) begin
      known_first[e] <= keep_first;
      known_end[e] <= keep_end;
    end

    always_ff @(posedge clk) begin
      if (reset | forget_here | limit_changed) begin
        known_valid[e] <= 1'b0;
      end else if (keep_here) begin
        known_valid[e] <= keep_known;
      end
    end
  end

  // The pending keep and forget are newer than the store.
  logic known_hit;
  logic [8:0] known_start;

  always_comb begin
    if (limit_changed | (forget_valid & forget_extent == take_extent)
        | (forget_close_valid & forget_close_extent == take_extent)) begin
      known_hit = 1'b0;
      known_start = keep_first;
      take_end = keep_end;
    end else if (keep_valid & keep_extent == take_extent) begin
      known_hit = keep_known;
      known_start = keep_first;
      take_end = keep_end;
    end else begin
      known_hit = known_valid[take_extent];
      known_start = known_first[take_extent];
      take_end = known_end[take_extent];
    end
  end

  assign take_known = take_extent_valid & known_hit & known_start == take_first;

  // A new entry takes its index at once, so that the next result finds it,
  // and its other fields a cycle later, which keeps the store's extent select
  // and the match off those writes. An event finds the entry only through
  // its order place, written in that same cycle, and no write-back can reach
  // an entry that was free.
  logic fill_load;
  logic [4:0] fill_entry;
  logic fill_known;
  logic [8:0] fill_end;
  logic [8:0] fill_first;
  logic [3:0] fill_queries;
  logic fill_admitted;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill_load <= 1'b0;
    end else begin
      fill_load <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    fill_entry <= free_entry;
    fill_known <= take_known;
    fill_end <= take_end;
    fill_first <= take_first;
    fill_queries <= take_queries;
    fill_admitted <= take_admitted;
  end

  // ENTRY FIELDS
  for (genvar i = 0; i < TRACK_ENTRIES; i++) begin : g_entry
    logic index_clk;
    logic write_here;
    logic fill_here;
    logic entry_clk;
    logic increment;
    logic decrement;

    logic allocate_here;

    assign allocate_here = allocate & free_first[i];
    assign write_here = write_take & write_entry == 5'(i);
    assign fill_here = fill_load & fill_entry == 5'(i);

    toe_clock_gate index_gate (
      .clk(clk),
      .enable(allocate_here),
      .test_enable(test_enable),
      .gated_clk(index_clk)
    );

    always_ff @(posedge index_clk) begin
      entry_index[i] <= take_index;
    end

    toe_clock_gate entry_gate (
      .clk(clk),
      .enable(fill_here | write_here),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (fill_here) begin
        entry_first[i] <= fill_first;
        entry_length_known[i] <= fill_known;
        entry_end[i] <= fill_end;
        entry_queries[i] <= fill_queries;
        entry_admitted[i] <= fill_admitted;
      end else begin
        entry_first[i] <= write_first;
        entry_length_known[i] <= write_length_known;
        entry_end[i] <= write_end;
        entry_queries[i] <= write_queries;
        entry_admitted[i] <= write_admitted;
      end
    end

    assign increment = take_valid & take_counted & hit[i];
    assign decrement = (release_valid[0] & release_entry[0] == 5'(i))
                     | (release_valid[1] & release_entry[1] == 5'(i))
                     | (release_valid[2] & release_entry[2] == 5'(i));

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_valid[i] <= 1'b0;
      end else if (allocate_here) begin
        entry_valid[i] <= 1'b1;
      end else if (decrement & !increment & entry_pending[i] == 5'd1) begin
        entry_valid[i] <= 1'b0;
      end
    end

    // The count and the closing flag of a free entry are never read. A free
    // entry holds the values that an allocation needs, so they need no reset
    // and the count does not wait for the allocation pick.
    always_ff @(posedge clk) begin
      if (!entry_valid[i]) begin
        entry_pending[i] <= 5'd1;
      end else if (increment & !decrement) begin
        entry_pending[i] <= entry_pending[i] + 5'd1;
      end else if (decrement & !increment) begin
        entry_pending[i] <= entry_pending[i] - 5'd1;
      end

      if (!entry_valid[i]) begin
        entry_closing[i] <= 1'b0;
      end else if (write_take & write_entry == 5'(i)) begin
        entry_closing[i] <= write_closing;
      end else if (close_valid & close_entry == 5'(i)) begin
        entry_closing[i] <= 1'b1;
      end
    end
  end

  // LOOKUP
  always_comb begin
    lookup_first = '0;
    lookup_length_known = '0;
    lookup_end = '0;
    lookup_queries = '0;
    lookup_admitted = '0;
    lookup_closing = '0;
    for (int port = 0; port < 2; port++) begin
      for (int i = 0; i < TRACK_ENTRIES; i++) begin
        if (lookup_entry[port] == 5'(i)) begin
          lookup_first[port] = lookup_first[port] | entry_first[i];
          lookup_length_known[port] = lookup_length_known[port] | entry_length_known[i];
          lookup_end[port] = lookup_end[port] | entry_end[i];
          lookup_queries[port] = lookup_queries[port] | entry_queries[i];
          lookup_admitted[port] = lookup_admitted[port] | entry_admitted[i];
          lookup_closing[port] = lookup_closing[port] | entry_closing[i];
        end
      end
    end
  end

  // ORDER QUEUE
  // Every header result and every merged merge result becomes exactly one
  // event in the same order, so the event takes its entry from this queue
  // instead of matching its index again.
  logic [ORDER_PLACES-1:0] order_counted_place;
  logic [ORDER_PLACES-1:0][4:0] order_entry_place;
  logic [3:0] order_head;
  logic [3:0] order_tail;
  logic [4:0] order_count;

  // The entry picks are registered and written into the queue a cycle
  // later, which keeps the free-entry pick off the queue's write decode.
  // Only a merge event can leave the verdict queue that early, and it then
  // waits one cycle for its place.
  logic order_push;
  logic order_counted_next;
  logic order_hit;
  logic [4:0] order_hit_entry;
  logic [4:0] order_free_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      order_push <= 1'b0;
    end else begin
      order_push <= take_valid;
    end
  end

  always_ff @(posedge clk) begin
    order_counted_next <= take_counted;
    order_hit <= any_hit;
    order_hit_entry <= hit_entry;
    order_free_entry <= free_entry;
  end

  always_ff @(posedge clk) begin
    if (order_push) begin
      order_counted_place[order_tail] <= order_counted_next;
      order_entry_place[order_tail] <= order_hit ? order_hit_entry : order_free_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      order_head <= '0;
      order_tail <= '0;
      order_count <= '0;
    end else begin
      if (order_push) begin
        order_tail <= order_tail + 4'd1;
      end
      if (order_pop) begin
        order_head <= order_head + 4'd1;
      end
      order_count <= order_count + 5'(order_push) - 5'(order_pop);
    end
  end

  assign order_available = order_count != '0;
  assign order_counted = order_counted_place[order_head];
  assign order_entry = order_entry_place[order_head];

endmodule
