// Second-stage update of one control block by a header or internal op.
module toe_table_update
  import toe_pkg::*;
(
  // OP
  input  logic header,
  input  internal_kind_t kind,
  input  flow_tag_t tag,
  input  seq_t word,                              // header: sequence number, internal: value
  input  seq_t segment_end,                       // header: sequence number plus length
  input  logic [15:0] length,
  input  logic fin,
  input  logic rst,
  input  logic rst_failed,
  input  logic fin_kept,                          // a FIN that must not free its block
  input  hole_index_t hole,
  input  logic drop_open,
  input  logic [8:0] consumed,
  input  logic [3:0] served,
  input  logic admit,
  input  close_action_t close,

  // CONTROL BLOCK
  input  cb_t cb,
  input  logic [8:0] window,                      // 256 minus held, registered with cb
  input  logic tag_match,
  input  logic start_at_or_below,                 // sequence compares against cb
  input  logic end_at_or_below,
  input  logic truncated,
  input  logic start_inside,
  input  logic at_rcv_nxt,
  input  cb_epoch_t epoch,
  input  epoch_t age_limit,

  // ALLOCATORS
  input  logic extent_available,
  input  extent_t extent_next,
  input  logic hole_available,
  input  hole_index_t hole_next,

  // OUTCOME
  output cb_t cb_next,
  output logic [8:0] window_next,
  output logic write,
  output logic rcv_from_word,                     // internal op wrote rcv_nxt from its value
  output logic extent_take,
  output logic hole_take,
  output segment_kind_t segment_kind,
  output logic tracked,
  output logic opened,
  output logic fin_accepted,
  output logic rst_accepted,
  output logic fin_close,
  output logic carried,
  output seq_t rcv_before,
  output seq_t hole_end,
  output logic plan_write,
  output logic [7:0] plan_position,
  output logic [15:0] plan_skip,
  output logic [8:0] plan_count,
  output logic applied,
  output logic merged,
  output logic [HOLES_PER_CONN-1:0] freed_mask,
  output logic extent_freed
);

  // BLOCK STATE
  hole_index_t [HOLES_PER_CONN-1:0] old_slots;
  hole_index_t [HOLES_PER_CONN-1:0] new_slots;
  logic free_block;
  logic found;
  logic payload;
  logic [HOLES_PER_CONN-1:0] listed;

  assign old_slots = cb.hole_slot;
  assign free_block = cb.state == CB_FREE;
  // The sweep's OP_AGE carries no tag, since it frees whatever block is old.
  assign found = !free_block && (tag_match || !header && kind == OP_AGE);
  assign payload = length != 16'd0;

  always_comb begin
    for (int slot = 0; slot < HOLES_PER_CONN; slot++) begin
      listed[slot] = 3'(slot) < cb.hole_count;
    end
  end

  // WINDOW
  seq_t right_edge;

  assign right_edge = cb.rcv_nxt + 32'(window);

  // SEQUENCE DISTANCE
  logic [15:0] start_distance;

  assign start_distance = cb.rcv_nxt[15:0] - word[15:0];

  // HEADER CASES
  logic in_order_data;
  logic in_order_plain;
  logic duplicate;
  logic hole_range;
  logic hole_room;
  logic hole_listed;
  logic needs_extent;
  logic extent_missing;

  assign in_order_data = !rst && start_at_or_below && !end_at_or_below;
  assign in_order_plain = !rst && start_at_or_below && !payload;
  assign duplicate = !rst && payload && end_at_or_below;
  assign hole_range = !rst && payload && !start_at_or_below && start_inside;
  assign hole_room = cb.hole_count < 3'(HOLES_PER_CONN) && hole_available;
  assign hole_listed = hole_range && hole_room;
  assign needs_extent = !cb.extent_valid && (in_order_data || hole_listed);
  assign extent_missing = needs_extent && !extent_available;

  // IN-ORDER AMOUNTS
  logic [8:0] in_order_new;
  logic [8:0] in_order_count;
  seq_t in_order_end;
  logic [8:0] in_order_held;
  logic [8:0] hole_count_bytes;

  assign in_order_new = segment_end[8:0] - cb.rcv_nxt[8:0];
  assign in_order_count = truncated ? window : in_order_new;
  assign in_order_end = truncated ? right_edge : segment_end;
  assign in_order_held = truncated ? 9'd256 : cb.held + in_order_new;
  assign hole_count_bytes = truncated ? cb.rcv_nxt[8:0] + window - word[8:0] : length[8:0];
  assign hole_end = in_order_end;

  // OPEN AMOUNTS
  logic open_truncated;
  logic open_missing;
  logic opens;
  logic [8:0] open_count;
  seq_t open_end;

  assign open_truncated = length > 16'd256;
  assign open_missing = payload && !extent_available;
  assign opens = header && free_block && !rst && !open_missing;
  assign open_count = open_truncated ? 9'd256 : length[8:0];
  assign open_end = open_truncated ? word + 32'd256 : segment_end;

  // HEADER RESULT
  logic header_found;
  logic header_changes;
  logic probe;

  // An RST whose checksum has failed writes nothing and is not tracked, so
  // no rollback follows it.
  assign header_found = header && found;
  assign header_changes = header_found && !extent_missing && !rst_failed;
  assign opened = opens;
  assign rst_accepted = header_found && rst && !rst_failed && at_rcv_nxt;
  // A FIN at rcv_nxt frees the block like an RST, so that its close sends
  // no update of its own. Its data, if any, is written first and the
  // snapshot shows it, so the walk of the old connection reads it. A kept
  // FIN, and one with data that is truncated or meets holes, is applied as
  // before and closes by a delta.
  assign fin_close = header_found && fin && !rst && at_rcv_nxt && !fin_kept
                     && (!payload || !extent_missing && !truncated && cb.hole_count == 3'd0);
  // A keepalive or window probe below rcv_nxt is acknowledged like a duplicate.
  assign probe = header_found && !payload && start_at_or_below && !at_rcv_nxt;
  assign carried = !rst && (payload || fin || probe);
  assign tracked = opens || header_changes;
  assign rcv_before = header && free_block ? word : cb.rcv_nxt;

  always_comb begin
    if (free_block) begin
      if (rst) begin
        segment_kind = SEG_UNKNOWN;
      end else if (open_missing) begin
        segment_kind = SEG_NO_EXTENT;
      end else begin
        segment_kind = SEG_IN_ORDER;
      end
    end else if (!tag_match) begin
      segment_kind = SEG_COLLISION;
    end else if (rst && at_rcv_nxt) begin
      segment_kind = SEG_IN_ORDER;
    end else if (rst) begin
      segment_kind = SEG_OUTSIDE;
    end else if (extent_missing) begin
      segment_kind = SEG_NO_EXTENT;
    end else if (in_order_data || in_order_plain) begin
      segment_kind = SEG_IN_ORDER;
    end else if (duplicate) begin
      segment_kind = SEG_DUPLICATE;
    end else if (hole_listed) begin
      segment_kind = SEG_HOLE;
    end else begin
      segment_kind = SEG_OUTSIDE;
    end
  end

  // A FIN counts only where the segment's end becomes rcv_nxt.
  assign fin_accepted = fin && !rst && (opens && !open_truncated
                        || header_changes && (in_order_data && !truncated || in_order_plain && at_rcv_nxt));

  // WRITE PLAN
  assign plan_write = opens && payload
                      || header_changes && (in_order_data && in_order_count != 9'd0 || hole_listed);
  assign plan_position = header_found && in_order_data ? cb.rcv_nxt[7:0] : word[7:0];
  assign plan_skip = header_found && in_order_data ? start_distance : 16'd0;

  always_comb begin
    if (!header_found) begin
      plan_count = open_count;
    end else if (in_order_data) begin
      plan_count = in_order_count;
    end else begin
      plan_count = hole_count_bytes;
    end
  end

  // ALLOCATIONS
  assign extent_take = opens && payload || header_changes && needs_extent;
  assign hole_take = header_changes && hole_listed;

  // INTERNAL OPS
  logic aged;
  cb_epoch_t epoch_behind;
  logic [HOLES_PER_CONN-1:0] merge_match;
  logic [HOLES_PER_CONN-1:0] merge_slot;
  logic [2:0] last_slot;
  hole_index_t last_hole;
  logic merge_listed;
  logic merge_advance;
  logic [8:0] rollback_bytes;
  logic [8:0] merge_held;
  logic frees;
  logic empties;

  assign epoch_behind = epoch - cb.epoch;
  assign aged = epoch_behind >= age_limit;
  assign last_slot = cb.hole_count - 3'd1;

  always_comb begin
    last_hole = old_slots[0];
    for (int slot = 1; slot < HOLES_PER_CONN; slot++) begin
      if (3'(slot) == last_slot) begin
        last_hole = old_slots[slot];
      end
    end
  end
  assign rollback_bytes = cb.rcv_nxt[8:0] - word[8:0];

  always_comb begin
    for (int slot = 0; slot < HOLES_PER_CONN; slot++) begin
      merge_match[slot] = listed[slot] && old_slots[slot] == hole;
    end
  end

  always_comb begin
    merge_slot = '0;
    for (int slot = HOLES_PER_CONN - 1; slot >= 0; slot--) begin
      if (merge_match[slot]) begin
        merge_slot = '0;
        merge_slot[slot] = 1'b1;
      end
    end
  end

  assign merge_listed = merge_match != '0;
  assign merge_advance = merge_listed && !start_at_or_below;
  assign merged = !header && found && kind == OP_MERGE && merge_listed;

  always_comb begin
    case (kind)
      OP_ROLLBACK: frees = drop_open;
      OP_DELTA: frees = close != CLOSE_NONE;
      OP_AGE: frees = aged;
      default: frees = 1'b0;
    endcase
  end

  // The release test is made kind by kind beside the adders, so that only
  // the merge's compare is in front of it.
  assign merge_held = cb.held + (word[8:0] - cb.rcv_nxt[8:0]);

  always_comb begin
    case (kind)
      OP_ROLLBACK: empties = cb.held == rollback_bytes;
      OP_MERGE: empties = (merge_advance ? merge_held == 9'd0 : cb.held == 9'd0)
                          && cb.hole_count == {2'd0, merge_listed};
      OP_DELTA: empties = cb.held == consumed && cb.hole_count == 3'd0;
      default: empties = cb.held == 9'd0 && cb.hole_count == 3'd0;
    endcase
  end

  assign applied = !header && found && (kind != OP_AGE || aged);

  // NEXT CONTROL BLOCK
  // A freed block keeps its hole slots and extent number, because the
  // result reports them from the written block. Spare bits are always
  // written as zero, which lets synthesis drop them from the buffers.
  always_comb begin
    cb_next = cb;
    rcv_from_word = 1'b0;
    new_slots = old_slots;
    cb_next.spare = '0;
    freed_mask = '0;
    extent_freed = 1'b0;
    write = 1'b0;

    if (header) begin
      if (opens) begin
        write = 1'b1;
        cb_next.admitted = 1'b0;
        cb_next.queries = 4'd0;
        cb_next.epoch = epoch;
        cb_next.hole_count = 3'd0;
        cb_next.extent_valid = payload;
        cb_next.extent = extent_next;
        cb_next.held = open_count;
        cb_next.rcv_nxt = open_end;
        cb_next.tag = tag;
        cb_next.state = CB_OPEN;
      end else if (rst_accepted || fin_close) begin
        // The RST or FIN frees the block at once, so that the flow's next
        // segment finds it free, and its holes go with it. The extent stays
        // taken until the extractor releases it, because walks of the
        // connection can still read it. The written block keeps its fields
        // for the snapshot.
        write = 1'b1;
        cb_next.state = CB_FREE;
        cb_next.incarnation = cb.incarnation + 1'b1;
        freed_mask = listed;
        if (fin_close && payload) begin
          cb_next.epoch = epoch;
          cb_next.rcv_nxt = in_order_end;
          cb_next.held = in_order_held;
          if (needs_extent) begin
            cb_next.extent_valid = 1'b1;
            cb_next.extent = extent_next;
          end
        end
      end else if (header_changes) begin
        write = 1'b1;
        cb_next.epoch = epoch;
        if (needs_extent) begin
          cb_next.extent_valid = 1'b1;
          cb_next.extent = extent_next;
        end
        if (in_order_data) begin
          cb_next.rcv_nxt = in_order_end;
          cb_next.held = in_order_held;
        end
        if (hole_listed) begin
          for (int slot = 0; slot < HOLES_PER_CONN; slot++) begin
            if (3'(slot) == cb.hole_count) begin
              new_slots[slot] = hole_next;
            end
          end
          cb_next.hole_count = cb.hole_count + 3'd1;
        end
      end
    end else if (applied) begin
      write = 1'b1;
      case (kind)
        OP_ROLLBACK: begin
          cb_next.rcv_nxt = word;
          rcv_from_word = 1'b1;
          cb_next.held = cb.held - rollback_bytes;
          cb_next.hole_count = 3'd0;
          freed_mask = listed;
        end
        OP_MERGE: begin
          if (merge_listed) begin
            for (int slot = 0; slot < HOLES_PER_CONN; slot++) begin
              if (merge_slot[slot]) begin
                new_slots[slot] = last_hole;
              end
            end
            for (int slot = 0; slot < HOLES_PER_CONN; slot++) begin
              if (3'(slot) == last_slot) begin
                new_slots[slot] = hole;
                freed_mask[slot] = 1'b1;
              end
            end
            cb_next.hole_count = last_slot;
            if (merge_advance) begin
              cb_next.rcv_nxt = word;
              rcv_from_word = 1'b1;
              cb_next.held = merge_held;
            end
          end
        end
        OP_DELTA: begin
          cb_next.held = cb.held - consumed;
          cb_next.queries = cb.queries + served;
          cb_next.admitted = cb.admitted | admit;
        end
        default: begin
        end
      endcase

      // RELEASE
      if (frees) begin
        cb_next.state = CB_FREE;
        cb_next.incarnation = cb.incarnation + 1'b1;
        cb_next.held = 9'd0;
        cb_next.hole_count = 3'd0;
        freed_mask = listed;
      end
      if (cb.extent_valid && (frees || empties)) begin
        cb_next.extent_valid = 1'b0;
        extent_freed = 1'b1;
      end
    end
    cb_next.hole_slot = new_slots;
  end

  // NEXT WINDOW
  // The window of the written block is formed beside its held count, from
  // the window that came with the block, so that the next op never waits
  // for a subtraction from held.
  always_comb begin
    window_next = window;
    if (header) begin
      if (opens) begin
        window_next = open_truncated ? 9'd0 : 9'd256 - length[8:0];
      end else if (header_changes && in_order_data) begin
        window_next = truncated ? 9'd0 : window - in_order_new;
      end
    end else if (applied) begin
      case (kind)
        OP_ROLLBACK: window_next = window + rollback_bytes;
        OP_MERGE: begin
          if (merge_listed && merge_advance) begin
            window_next = window - (word[8:0] - cb.rcv_nxt[8:0]);
          end
        end
        OP_DELTA: window_next = window + consumed;
        default: begin
        end
      endcase
      if (frees) begin
        window_next = 9'd256;
      end
    end
  end

endmodule
