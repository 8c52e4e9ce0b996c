// Prefix walk, DNS header check and query egress.
module toe_extract
  import toe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  config_t cfg,

  // TRACKING
  input  logic result_valid,
  input  header_result_t result,
  input  logic internal_valid,
  input  internal_result_t internal_result,

  // EVENTS
  input  logic event_valid,
  output logic event_ready,
  input  event_t event_in,

  // WRITE-BACK
  output logic delta_valid,
  input  logic delta_ready,
  output internal_op_t delta_op,
  output logic close_extent_valid,               // release of the extent that an RST or FIN at rcv_nxt left taken
  output extent_t close_extent,

  // REASSEMBLY BUFFER READER
  output logic [3:0] reader_request,
  input  logic [3:0] reader_grant,
  output logic [3:0][7:0] reader_row,
  input  logic [3:0] reader_read_valid,
  input  logic [3:0][255:0] rb_read_data,

  // QUERY EGRESS
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic [127:0] m_axis_tuser,

  // DESCRIPTORS AND ADMISSIONS
  output logic response_valid,
  input  logic response_ready,
  output response_t response,
  output logic admission_valid,
  input  logic admission_ready,
  output admission_t admission,

  output logic [COUNTERS-1:0] count
);

  // LOCAL RECORDS
  typedef struct packed {
    logic counted;                                // the event holds a pending count in its entry
    logic [4:0] entry;
    logic good;                                   // passed and not voided
    logic opened;
    logic fin;
    logic rst;
    logic fin_close;                              // a FIN without data freed the block
    logic acknowledge;                            // carried data or FIN of an acknowledged kind
    conn_index_t index;
    conn_tag_t tag;
    seq_t rcv_nxt;
    logic [3:0] last_cell;                        // cell of the last held byte, stream bits 8:5
    logic extent_valid;
    extent_t extent;
    logic [8:0] first;                            // snapshot first unconsumed byte, low bits
    logic [3:0] queries;
    logic admitted;
    logic [31:0] client_address;
    logic [15:0] client_port;
    logic [1:0] resolver;
    seq_t ack;
  } queued_event_t;

  typedef enum logic [2:0] {
    CLASS_DROP = 3'd0,
    CLASS_RETIRE = 3'd1,
    CLASS_ACK = 3'd2,
    CLASS_SILENT = 3'd3,
    CLASS_SPLIT = 3'd4,
    CLASS_FIN = 3'd5,
    CLASS_WALK = 3'd6
  } class_t;

  typedef enum logic [1:0] {
    SLOT_IDLE = 2'd0,
    SLOT_WALK = 2'd1,
    SLOT_DONE = 2'd2                              // written back, waiting for its finish
  } slot_state_t;

  typedef enum logic [1:0] {
    END_NORMAL = 2'd0,
    END_INVALID = 2'd1,
    END_SPLIT = 2'd2,
    END_LIMIT = 2'd3
  } outcome_t;

  localparam int QUEUE_PLACES = EVENT_PLACES;
  localparam int WALKS = 5;
  localparam int WAITS = 6;

  typedef logic [$clog2(WALKS)-1:0] walk_t;

  typedef struct packed {
    walk_t slot;
    logic [2:0] visit;
    logic last;                                   // last visit of its pass
    logic unknown;                                // first visit of a pass whose length is not known
    logic [4:0] shift;                            // lane of the beat's first byte
    logic [1:0] replays;                          // empty request cycles kept behind the visit
  } visit_t;

  function automatic logic length_in_range(input logic [7:0] length, input logic high, input logic [7:0] limit);
    return !high & length >= 8'd17 & length <= limit;
  endfunction

  function automatic logic [3:0] beats_of(input logic [7:0] length);
    return 4'((length - 8'd1) >> 5) + 4'd1;
  endfunction

  // Empty request cycles kept behind a query's last visit: one when another
  // prefix is held inside the visit's 64 bytes after the query, and a
  // second when 38 bytes are (two prefixes with 17 bytes behind each). The
  // held bytes count from the query's first body byte, and the span is the
  // lane of that byte plus the bytes of the query's last beat.
  function automatic logic [1:0] replays_for(input logic [8:0] held_bytes, input logic [7:0] length,
                                            input logic [6:0] span);
    if ({1'b0, held_bytes} >= {2'b0, length} + 10'd38 & span <= 7'd26) begin
      return 2'd2;
    end
    if ({1'b0, held_bytes} >= {2'b0, length} + 10'd2 & span <= 7'd62) begin
      return 2'd1;
    end
    return 2'd0;
  endfunction

  function automatic logic [5:0] tail_of(input logic [7:0] length);
    return length[4:0] == '0 ? 6'd32 : {1'b0, length[4:0]};
  endfunction

  typedef struct packed {
    logic [2:0] start_cell;                       // cell of the first beat's first byte
    logic [4:0] lane;                             // lane of that byte
    logic [3:0] visits;
    logic known;
    logic prefix;                                 // the first visit also reads the cell before
    logic [3:0] held;                             // cells with held bytes from that cell on
    logic [1:0] replays;                          // empty request cycles behind the last visit
  } pass_t;

  // A query of unknown length counts as 17 bytes.
  function automatic pass_t pass_of(input logic [8:0] start, input logic [8:0] held_bytes, input logic known,
                                    input logic [7:0] length, input logic [3:0] last_cell);
    pass_t pass;
    logic [7:0] counted;
    counted = known ? length : 8'd17;
    pass.start_cell = start[7:5];
    pass.lane = start[4:0];
    pass.visits = known ? beats_of(length) : 4'd1;
    pass.known = known;
    pass.prefix = !known & start[4:1] == '0;
    pass.held = held_bytes == '0 & start[4:0] == '0 ? 4'd0 : last_cell - start[8:5] + 4'd1;
    pass.replays = replays_for(held_bytes, counted, {2'b0, start[4:0]} + {1'b0, tail_of(counted)});
    return pass;
  endfunction

  // TRACKING TABLE
  logic delta_returned;
  logic order_available;
  logic order_counted;
  logic [4:0] order_entry;
  logic [1:0][4:0] lookup_entry;
  logic [1:0][8:0] lookup_first;
  logic [1:0] lookup_length_known;
  logic [1:0][8:0] lookup_end;
  logic [1:0][3:0] lookup_queries;
  logic [1:0] lookup_admitted;
  logic [1:0] lookup_closing;
  logic track_write_ready;
  logic track_write_valid;
  logic [4:0] track_write_entry;
  logic [8:0] track_write_first;
  logic track_write_known;
  logic [8:0] track_write_end;
  extent_t track_write_extent;
  logic [3:0] track_write_queries;
  logic track_write_admitted;
  logic track_write_closing;
  logic close_valid;
  logic [2:0] release_valid;
  logic [2:0][4:0] release_entry;

  queued_event_t [QUEUE_PLACES-1:0] place;
  queued_event_t head;
  logic event_accept;

  toe_extract_track track (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .max_query_length(cfg.max_query_length),
    .result_valid(result_valid),
    .result(result),
    .internal_valid(internal_valid),
    .internal_result(internal_result),
    .delta_returned(delta_returned),
    .order_available(order_available),
    .order_pop(event_accept),
    .order_counted(order_counted),
    .order_entry(order_entry),
    .lookup_entry(lookup_entry),
    .lookup_first(lookup_first),
    .lookup_length_known(lookup_length_known),
    .lookup_end(lookup_end),
    .lookup_queries(lookup_queries),
    .lookup_admitted(lookup_admitted),
    .lookup_closing(lookup_closing),
    .write_ready(track_write_ready),
    .write_valid(track_write_valid),
    .write_entry(track_write_entry),
    .write_first(track_write_first),
    .write_length_known(track_write_known),
    .write_end(track_write_end),
    .write_extent(track_write_extent),
    .write_queries(track_write_queries),
    .write_admitted(track_write_admitted),
    .write_closing(track_write_closing),
    .close_valid(close_valid),
    .close_entry(head.entry),
    .forget_close_valid(close_extent_valid),
    .forget_close_extent(close_extent),
    .release_valid(release_valid),
    .release_entry(release_entry)
  );

  // EVENT QUEUE
  queued_event_t incoming;
  logic [3:0] event_count;
  logic dispatch_fire;

  always_comb begin
    incoming.counted = order_counted;
    incoming.entry = order_entry;
    incoming.good = event_in.pass & !event_in.void_entry;
    incoming.opened = event_in.opened;
    incoming.fin = event_in.fin;
    incoming.rst = event_in.rst;
    incoming.fin_close = event_in.fin_close;
    incoming.acknowledge = event_in.carried & !event_in.merge
                         & (event_in.kind == SEG_IN_ORDER | event_in.kind == SEG_HOLE
                          | event_in.kind == SEG_DUPLICATE | event_in.kind == SEG_OUTSIDE);
    incoming.index = event_in.index;
    incoming.tag = event_in.after.tag;
    incoming.rcv_nxt = event_in.after.rcv_nxt;
    incoming.last_cell = 4'((event_in.after.rcv_nxt[8:0] - 9'd1) >> 5);
    incoming.extent_valid = event_in.after.extent_valid;
    incoming.extent = event_in.after.extent;
    incoming.first = event_in.after.rcv_nxt[8:0] - event_in.after.held;
    incoming.queries = event_in.after.queries;
    incoming.admitted = event_in.after.admitted;
    incoming.client_address = event_in.info.client_address;
    incoming.client_port = event_in.info.client_port;
    incoming.resolver = event_in.info.resolver;
    incoming.ack = event_in.info.ack;
  end

  assign event_ready = event_count != 4'(QUEUE_PLACES) & order_available;
  assign event_accept = event_valid & event_ready;

  logic [3:0] event_tail;

  assign event_tail = event_count - 4'(dispatch_fire);

  for (genvar i = 0; i < QUEUE_PLACES; i++) begin : g_place
    logic load_new;
    logic shift;
    logic place_clk;

    assign load_new = event_accept & event_tail == 4'(i);
    if (i < QUEUE_PLACES - 1) begin : g_shift
      assign shift = dispatch_fire & 4'(i + 1) < event_count;
    end else begin : g_last
      assign shift = 1'b0;
    end

    toe_clock_gate place_gate (
      .clk(clk),
      .enable(load_new | shift),
      .test_enable(test_enable),
      .gated_clk(place_clk)
    );

    if (i < QUEUE_PLACES - 1) begin : g_next
      always_ff @(posedge place_clk) begin
        place[i] <= load_new ? incoming : place[i + 1];
      end
    end else begin : g_tail
      always_ff @(posedge place_clk) begin
        place[i] <= incoming;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      event_count <= '0;
    end else begin
      event_count <= event_count + 4'(event_accept) - 4'(dispatch_fire);
    end
  end

  // CLASSIFICATION
  // The event behind the head is classified while the head waits, so that
  // events of different connections leave at one a cycle.
  logic class_valid;
  class_t class_category;
  logic [8:0] class_first;
  logic [8:0] class_remaining;
  logic class_length_known;
  logic [8:0] class_span;                         // the known query with its prefix
  logic [3:0] class_queries;
  logic class_admitted;
  logic [16:0] class_low_plus;                    // low half of rcv_nxt plus one, with its carry
  logic [15:0] class_high_plus;
  seq_t class_rcv_plus;

  logic source_exists;
  logic [8:0] source_first;
  logic source_length_known;
  logic [8:0] source_span;
  logic [3:0] source_queries;
  logic source_admitted;
  logic [8:0] source_remaining;
  class_t source_category;
  logic class_load;
  logic [16:0] source_low_plus;
  logic [15:0] source_high_plus;

  // Both places that can be classified next are looked up and classified
  // side by side, so class_valid selects results and not the lookup address.
  logic [1:0][8:0] candidate_first;
  logic [1:0] candidate_length_known;
  logic [1:0][3:0] candidate_queries;
  logic [1:0] candidate_admitted;
  logic [1:0][8:0] candidate_remaining;
  logic [1:0][8:0] candidate_span;
  class_t [1:0] candidate_category;
  logic [1:0][16:0] candidate_low_plus;
  logic [1:0][15:0] candidate_high_plus;

  for (genvar c = 0; c < 2; c++) begin : g_candidate
    queued_event_t candidate;
    logic closing;
    logic [8:0] behind;
    logic walk;

    assign candidate = place[c];
    assign lookup_entry[c] = candidate.entry;

    always_comb begin
      if (candidate.opened) begin
        candidate_first[c] = candidate.first;
        candidate_length_known[c] = 1'b0;
        closing = 1'b0;
        candidate_queries[c] = candidate.queries;
        candidate_admitted[c] = candidate.admitted;
      end else begin
        candidate_first[c] = lookup_first[c];
        candidate_length_known[c] = lookup_length_known[c];
        closing = lookup_closing[c];
        candidate_queries[c] = lookup_queries[c];
        candidate_admitted[c] = lookup_admitted[c];
      end
    end

    // The halves of rcv_nxt plus one are registered apart, and the low
    // half's carry selects the upper half after the register. A single
    // increment over 32 bits maps to a carry chain that misses the clock.
    assign candidate_low_plus[c] = {1'b0, candidate.rcv_nxt[15:0]} + 17'd1;
    assign candidate_high_plus[c] = candidate.rcv_nxt[31:16] + 16'd1;

    assign candidate_remaining[c] = candidate.rcv_nxt[8:0] - candidate_first[c];
    assign candidate_span[c] = lookup_end[c] - lookup_first[c];
    assign behind = candidate.rcv_nxt[8:0] - lookup_end[c];
    assign walk = candidate.opened
                | (candidate_remaining[c][8:1] != '0 & (!candidate_length_known[c] | !behind[8]));

    // An RST or a FIN without data at rcv_nxt freed its block in the table
    // and left the extent taken, so its event releases the extent even when
    // it failed, was voided or meets a close in work.
    always_comb begin
      if (!candidate.counted) begin
        candidate_category[c] = CLASS_DROP;
      end else if (candidate.rst | (candidate.fin_close & (!candidate.good | closing))) begin
        candidate_category[c] = CLASS_SILENT;
      end else if (!candidate.good | closing) begin
        candidate_category[c] = CLASS_RETIRE;
      end else if (walk) begin
        candidate_category[c] = CLASS_WALK;
      end else if (candidate_remaining[c] == 9'd1) begin
        candidate_category[c] = CLASS_SPLIT;
      end else if (candidate.fin) begin
        candidate_category[c] = CLASS_FIN;
      end else if (candidate.acknowledge) begin
        candidate_category[c] = CLASS_ACK;
      end else begin
        candidate_category[c] = CLASS_RETIRE;
      end
    end
  end

  assign source_exists = class_valid ? event_count >= 4'd2 : event_count >= 4'd1;
  assign source_first = candidate_first[class_valid];
  assign source_length_known = candidate_length_known[class_valid];
  assign source_span = candidate_span[class_valid];
  assign source_queries = candidate_queries[class_valid];
  assign source_admitted = candidate_admitted[class_valid];
  assign source_remaining = candidate_remaining[class_valid];
  assign source_category = candidate_category[class_valid];
  assign source_low_plus = candidate_low_plus[class_valid];
  assign source_high_plus = candidate_high_plus[class_valid];

  assign class_load = !class_valid | dispatch_fire;

  // A write-back or close of the looked-up entry makes the class stale. An
  // allocation never does, because a counted event's entry is held by it.
  logic [1:0] candidate_changed;
  logic source_changed;
  logic head_changed;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      candidate_changed[c] = (track_write_valid & track_write_entry == place[c].entry)
                           | (close_valid & head.entry == place[c].entry);
    end
  end

  assign source_changed = candidate_changed[class_valid];
  assign head_changed = candidate_changed[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      class_valid <= 1'b0;
    end else if (class_load) begin
      class_valid <= source_exists & !source_changed;
    end else begin
      class_valid <= !head_changed;
    end
  end

  always_ff @(posedge clk) begin
    if (class_load) begin
      class_category <= source_category;
      class_first <= source_first;
      class_remaining <= source_remaining;
      class_length_known <= source_length_known;
      class_span <= source_span;
      class_queries <= source_queries;
      class_admitted <= source_admitted;
      class_low_plus <= source_low_plus;
      class_high_plus <= source_high_plus;
    end
  end

  assign class_rcv_plus = {class_low_plus[16] ? class_high_plus : place[0].rcv_nxt[31:16], class_low_plus[15:0]};

  // SHARED OUTPUT STATE
  logic finish_valid;
  walk_t finish_slot;
  logic [WALKS-1:0] finish_chosen;                // finish_slot, one-hot
  logic [WAITS-1:0] wait_valid;
  logic [WAITS-1:0] wait_returned;
  logic [WAITS-1:0] wait_filled;                  // descriptor written, which a write-back place lacks until its finish
  logic [WAITS-1:0] wait_send;
  logic [WAITS-1:0][4:0] wait_entry;
  response_t [WAITS-1:0] wait_descriptor;
  logic wait_room;
  logic delta_room;
  logic delta_owed;                               // a place taken at a write-back has no delta yet
  logic response_free;
  logic admission_free;
  logic admission_spare_valid;                    // a message behind the output register
  logic wait_to_response;
  logic finish_fire;
  logic wait_pop;
  logic writeback_claim;                          // a write-back that needs a place can go this cycle
  logic writeback_waiting;                        // a walk is ready to write back

  assign wait_room = !wait_valid[WAITS-1];
  assign response_free = !response_valid | response_ready;
  assign admission_free = !admission_spare_valid;
  assign wait_to_response = wait_valid[0] & wait_returned[0] & wait_filled[0] & wait_send[0] & response_free;
  assign delta_owed = |(wait_valid & ~wait_filled & ~wait_returned);

  // DISPATCH
  // An ACK or retire of a connection with a descriptor still waiting joins
  // the wait queue behind it instead of stalling the head, so the
  // connection's descriptors keep their order and other connections' events
  // go on. An ACK that finds the response register taken joins it as well.
  // Its pending count is then released only by the pop, never in the same
  // cycle as another release of its entry.
  logic walk_free;
  logic head_conflict;
  logic head_waits;
  logic head_slot_held;                           // the head's connection has a walk not yet written back
  logic head_descriptor_waits;                    // the head's connection holds a place in the wait queue
  logic dispatch_allowed;
  logic ack_direct;
  logic dispatch_close;
  logic dispatch_delta;
  logic dispatch_silent;
  logic dispatch_release;                         // the extent goes back to the allocator from here
  logic dispatch_queue;
  logic dispatch_response;
  logic dispatch_walk;
  response_t dispatch_descriptor;

  assign head = place[0];
  assign head_conflict = head.counted & head_slot_held;
  assign head_waits = head.counted & head_descriptor_waits;

  // A delta pushed at dispatch waits behind every place taken at a
  // write-back, so deltas leave and return in the order of their places.
  // Its entry write also waits for any walk ready to write back, which goes
  // first because it carries the connection's spacing. A silent close, and
  // the close of a block that its FIN freed, send no delta, but write their
  // entry and take a place in the same way.
  always_comb begin
    case (class_category)
      CLASS_ACK: dispatch_allowed = ack_direct | (wait_room & !writeback_claim);
      CLASS_SILENT: dispatch_allowed = wait_room & !writeback_waiting;
      CLASS_SPLIT, CLASS_FIN: dispatch_allowed = wait_room & !writeback_waiting
                                               & (head.fin_close | (delta_room & !delta_owed));
      CLASS_WALK: dispatch_allowed = walk_free;
      CLASS_RETIRE: dispatch_allowed = !head_waits | (wait_room & !writeback_claim);
      default: dispatch_allowed = 1'b1;
    endcase
  end

  assign dispatch_fire = class_valid & !head_conflict & dispatch_allowed;
  assign dispatch_close = dispatch_fire & (class_category == CLASS_SPLIT | class_category == CLASS_FIN);
  assign dispatch_delta = dispatch_close & !head.fin_close;
  assign dispatch_silent = dispatch_fire & class_category == CLASS_SILENT;
  assign dispatch_release = dispatch_silent | (dispatch_close & head.fin_close);
  assign ack_direct = !head_waits & response_free & !wait_to_response;
  assign dispatch_queue = dispatch_fire & ((head_waits & class_category == CLASS_RETIRE)
                                         | (!ack_direct & class_category == CLASS_ACK));
  assign dispatch_response = dispatch_fire & class_category == CLASS_ACK & ack_direct;
  assign dispatch_walk = class_valid & !head_conflict & walk_free & class_category == CLASS_WALK;
  assign close_valid = dispatch_close | dispatch_silent;

  assign release_valid[0] = dispatch_fire & ((!head_waits & class_category == CLASS_RETIRE) | dispatch_response);
  assign release_entry[0] = head.entry;

  always_comb begin
    dispatch_descriptor.seq = head.ack;
    dispatch_descriptor.ack = head.rcv_nxt;
    dispatch_descriptor.client_address = head.client_address;
    dispatch_descriptor.client_port = head.client_port;
    dispatch_descriptor.reserved = '0;
    dispatch_descriptor.window = 9'd256 - class_remaining;
    dispatch_descriptor.resolver = head.resolver;
    dispatch_descriptor.kind = RSP_ACK;
    if (class_category == CLASS_SPLIT) begin
      dispatch_descriptor.kind = RSP_RST;
      dispatch_descriptor.window = '0;
    end else if (class_category == CLASS_FIN) begin
      dispatch_descriptor.kind = RSP_FIN_ACK;
      dispatch_descriptor.ack = class_rcv_plus;
    end
  end

  // WALK SLOTS
  // Each slot carries the walk of one event. A walk takes its queries one
  // after another, either in a pass of visits from the ring or in a replay
  // of the cells of its last visit, and writes back its tracking entry as
  // soon as it takes no further query.
  slot_state_t [WALKS-1:0] slot_state;
  logic [WALKS-1:0][4:0] slot_entry;
  conn_index_t [WALKS-1:0] slot_index;
  conn_tag_t [WALKS-1:0] slot_tag;
  seq_t [WALKS-1:0] slot_rcv_nxt;
  seq_t [WALKS-1:0] slot_rcv_plus;
  extent_t [WALKS-1:0] slot_extent;
  logic [WALKS-1:0][3:0] slot_last_cell;
  logic [WALKS-1:0] slot_fin;
  logic [WALKS-1:0] slot_freed;                   // the walk's FIN freed the block, so it sends no delta
  logic [WALKS-1:0] slot_acknowledge;
  logic [WALKS-1:0][31:0] slot_client_address;
  logic [WALKS-1:0][15:0] slot_client_port;
  logic [WALKS-1:0][1:0] slot_resolver;
  seq_t [WALKS-1:0] slot_ack;
  logic [WALKS-1:0][8:0] slot_room;               // 256 less the bytes held at dispatch

  // Query that the walk takes next
  logic [WALKS-1:0][8:0] query_start;             // stream byte after its prefix
  logic [WALKS-1:0][8:0] query_held;              // bytes held from query_start on
  logic [WALKS-1:0] query_known;
  logic [WALKS-1:0][7:0] query_length;

  // Pass of the walk
  logic [WALKS-1:0][2:0] pass_cell;               // cell of the first beat's first byte
  logic [WALKS-1:0][4:0] pass_shift;              // lane of that byte
  logic [WALKS-1:0][3:0] pass_visits;
  logic [WALKS-1:0][3:0] pass_taken;              // visits taken by the coarse stage
  logic [WALKS-1:0] pass_known;                   // pass_visits is final
  logic [WALKS-1:0] pass_prefix;                  // the first visit also reads the cell before
  logic [WALKS-1:0][3:0] pass_held;               // cells with held bytes from pass_cell on
  logic [WALKS-1:0][1:0] pass_last_replays;
  logic [WALKS-1:0] pass_done;
  logic [WALKS-1:0] in_ring;
  logic [WALKS-1:0] need_pass;

  // Progress and outcome
  logic [WALKS-1:0][3:0] taken_count;             // queries before the walk and taken by the coarse stage
  logic [WALKS-1:0] room;                         // taken_count below the query limit
  logic [WALKS-1:0] failed;                       // a first beat failed its header check
  logic [WALKS-1:0] stopped;                      // the walk takes no further query
  outcome_t [WALKS-1:0] outcome;
  logic [WALKS-1:0] cache_known;
  logic [WALKS-1:0][8:0] cache_end;
  logic [WALKS-1:0][8:0] consumed;
  logic [WALKS-1:0][3:0] served;
  logic [WALKS-1:0][3:0] query_count;             // queries before the walk and sent by it
  logic [WALKS-1:0][8:0] next_first;              // first unconsumed byte after the sent queries
  logic [WALKS-1:0] admit;
  logic [WALKS-1:0] admitted_now;

  // Slot picks
  logic free_any;
  walk_t free_slot;
  logic setup_from_slot;
  walk_t setup_slot;
  logic [WALKS-1:0] setup_wanted;
  logic ring_pop;
  walk_t head_slot;

  for (genvar s = 0; s < WALKS; s++) begin : g_want
    assign setup_wanted[s] = need_pass[s] & !failed[s] & !in_ring[s];
  end

  always_comb begin
    free_any = 1'b0;
    free_slot = '0;
    setup_from_slot = 1'b0;
    setup_slot = '0;
    for (int s = WALKS - 1; s >= 0; s--) begin
      if (slot_state[s] == SLOT_IDLE | (finish_fire & finish_chosen[s])) begin
        free_any = 1'b1;
        free_slot = walk_t'(s);
      end
      if (setup_wanted[s]) begin
        setup_from_slot = 1'b1;
        setup_slot = walk_t'(s);
      end
    end
  end

  assign walk_free = free_any & !setup_from_slot;

  // PASS SETUP
  // A pass reads the beats of one query from the lane of its first body
  // byte. A walk that needs its next pass goes first, and a new walk waits
  // for the next cycle. Each walk forms its next pass from its own
  // registers, so the choice between walks comes last.
  logic setup_now;
  logic setup_fetch;
  walk_t setup_target;
  logic [WALKS-1:0] setup_select;                 // setup_slot, one-hot
  pass_t [WALKS-1:0] own_pass;
  pass_t dispatch_pass;
  logic [8:0] dispatch_start;
  logic [8:0] dispatch_held;
  pass_t setup_pass;
  extent_t setup_extent;
  logic [7:0] dispatch_length;
  logic dispatch_length_bad;
  logic dispatch_fetch;
  logic dispatch_over_limit;

  assign dispatch_length = 8'(class_span - 9'd2);
  assign dispatch_length_bad = class_length_known & !length_in_range(dispatch_length, 1'b0, cfg.max_query_length);
  // A walk of a known query is classified only when the query is held whole.
  // A connection whose queries already reach a lowered limit takes no query.
  assign dispatch_over_limit = class_queries >= cfg.queries_per_connection;
  assign dispatch_fetch = class_remaining[8:1] != '0 & !dispatch_length_bad & !dispatch_over_limit;

  assign setup_now = dispatch_walk | setup_from_slot;
  assign setup_target = setup_from_slot ? setup_slot : free_slot;
  assign setup_fetch = setup_from_slot | dispatch_fetch;

  for (genvar s = 0; s < WALKS; s++) begin : g_own
    assign own_pass[s] = pass_of(query_start[s], query_held[s], query_known[s], query_length[s],
                                 slot_last_cell[s]);
    assign setup_select[s] = setup_from_slot & setup_slot == walk_t'(s);
  end

  assign dispatch_start = class_first + 9'd2;
  assign dispatch_held = class_remaining - 9'd2;
  assign dispatch_pass = pass_of(dispatch_start, dispatch_held, class_length_known, dispatch_length, head.last_cell);

  always_comb begin
    setup_pass = dispatch_pass;
    setup_extent = head.extent;
    if (setup_from_slot) begin
      setup_pass = '0;
      setup_extent = '0;
      for (int s = 0; s < WALKS; s++) begin
        if (setup_select[s]) begin
          setup_pass = setup_pass | own_pass[s];
          setup_extent = setup_extent | slot_extent[s];
        end
      end
    end
  end

  // PASS RING
  // Passes wait here in the order they were set up and issue their visits
  // in that order. The issue pointer runs ahead of the coarse stage, and a
  // pass leaves at the head once the coarse stage has taken all its visits.
  walk_t [WALKS-1:0] ring;
  logic [2:0] ring_count;
  logic [2:0] issue_offset;                       // ring place of the pass being issued
  logic [2:0] issue_next;                         // its next visit
  logic ring_push;

  assign head_slot = ring[0];
  assign ring_pop = ring_count != '0 & pass_done[head_slot];
  assign ring_push = setup_now & setup_fetch;

  // CELL REQUESTS
  // A visit requests the cell of its beat's first byte and the cell after
  // it, and the first visit of a query of unknown length whose prefix
  // starts in lane 30 or 31 also the cell before. The cells are consecutive,
  // so they lie in different banks, and each bank grants on its own. A
  // request stays up only on the banks still waiting.
  logic request_valid;
  walk_t request_slot;
  logic [2:0] request_visit;
  logic request_last;
  logic request_unknown;
  logic [4:0] request_shift;
  logic [1:0] request_bank;                       // bank of the beat's first cell
  logic request_granted;                          // every requested bank granted
  logic [1:0] request_replays;
  logic request_free;
  logic request_load;
  logic [1:0] hold;                               // empty request cycles still to keep
  logic egress_held;
  logic coarse_valid;
  walk_t coarse_slot;
  logic length_rewind;
  logic arrival_drop;
  logic rewind;

  // The grant crosses the die, so it only selects between next states that
  // are ready before it arrives.
  assign request_granted = request_valid & (reader_request & ~reader_grant) == '0;
  assign request_replays = request_last ? pass_last_replays[request_slot] : 2'd0;
  assign request_free = !request_valid | (request_granted & request_replays == '0);
  assign rewind = length_rewind | arrival_drop;

  // Ring source
  logic from_ring;
  walk_t ring_slot;
  logic [2:0] ring_cell;
  logic [3:0] ring_next_plus;

  assign from_ring = issue_offset < ring_count;
  assign ring_slot = ring[issue_offset];
  assign ring_cell = pass_cell[ring_slot] + issue_next;
  assign ring_next_plus = {1'b0, issue_next} + 4'd1;

  // Rewind source: the second visit of the query whose length was just read
  logic [7:0] coarse_length;
  logic [2:0] rewind_cell;
  logic rewind_last;

  assign rewind_cell = pass_cell[coarse_slot] + 3'd1;
  assign rewind_last = coarse_length <= 8'd64;

  logic issue_ring;
  logic issue_setup;
  walk_t issue_slot;
  logic [2:0] issue_visit;
  logic issue_last;
  logic issue_unknown;
  logic [4:0] issue_shift;
  logic [2:0] issue_cell;
  extent_t issue_extent;
  logic issue_low;
  logic issue_high;
  logic issue_prefix;
  logic [1:0] issue_bank;
  logic [3:0] issue_lanes;
  logic [3:0][7:0] issue_row;

  assign issue_ring = from_ring & request_free & hold == '0 & !(egress_held & coarse_valid) & !length_rewind;
  assign issue_setup = !from_ring & ring_push & request_free & hold == '0 & !(egress_held & coarse_valid) & !length_rewind;
  assign request_load = length_rewind | issue_ring | issue_setup;

  always_comb begin
    if (length_rewind) begin
      issue_slot = coarse_slot;
      issue_visit = 3'd1;
      issue_last = rewind_last;
      issue_unknown = 1'b0;
      issue_shift = pass_shift[coarse_slot];
      issue_cell = rewind_cell;
      issue_extent = slot_extent[coarse_slot];
      issue_low = 4'd1 < pass_held[coarse_slot];
      issue_high = 4'd2 < pass_held[coarse_slot];
      issue_prefix = 1'b0;
    end else if (from_ring) begin
      issue_slot = ring_slot;
      issue_visit = issue_next;
      issue_last = ring_next_plus == pass_visits[ring_slot];
      issue_unknown = issue_next == '0 & !pass_known[ring_slot];
      issue_shift = pass_shift[ring_slot];
      issue_cell = ring_cell;
      issue_extent = slot_extent[ring_slot];
      issue_low = {1'b0, issue_next} < pass_held[ring_slot];
      issue_high = ring_next_plus < pass_held[ring_slot];
      issue_prefix = issue_next == '0 & pass_prefix[ring_slot];
    end else begin
      issue_slot = setup_target;
      issue_visit = '0;
      issue_last = setup_pass.visits == 4'd1;
      issue_unknown = !setup_pass.known;
      issue_shift = setup_pass.lane;
      issue_cell = setup_pass.start_cell;
      issue_extent = setup_extent;
      issue_low = setup_pass.held != '0;
      issue_high = setup_pass.held > 4'd1;
      issue_prefix = setup_pass.prefix;
    end
  end

  assign issue_bank = issue_cell[1:0] + issue_extent[1:0];

  always_comb begin
    logic [2:0] next_cell;
    logic [2:0] previous_cell;
    next_cell = issue_cell + 3'd1;
    previous_cell = issue_cell - 3'd1;
    for (int b = 0; b < 4; b++) begin
      issue_lanes[b] = (issue_low & issue_bank == 2'(b)) | (issue_high & issue_bank + 2'd1 == 2'(b))
                     | (issue_prefix & issue_bank - 2'd1 == 2'(b));
      if (issue_bank == 2'(b)) begin
        issue_row[b] = {issue_extent, issue_cell[2]};
      end else if (issue_bank + 2'd1 == 2'(b)) begin
        issue_row[b] = {issue_extent, next_cell[2]};
      end else begin
        issue_row[b] = {issue_extent, previous_cell[2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      reader_request <= '0;
    end else if (length_rewind) begin
      request_valid <= 1'b1;
      reader_request <= issue_lanes;
    end else if (arrival_drop) begin
      request_valid <= 1'b0;
      reader_request <= '0;
    end else if (request_load) begin
      request_valid <= 1'b1;
      reader_request <= issue_lanes;
    end else begin
      request_valid <= request_valid & !request_granted;
      reader_request <= reader_request & ~reader_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      request_slot <= issue_slot;
      request_visit <= issue_visit;
      request_last <= issue_last;
      request_unknown <= issue_unknown;
      request_shift <= issue_shift;
      request_bank <= issue_bank;
      reader_row <= issue_row;
    end
  end

  // A visit with replays keeps its empty cycles once every bank has granted.
  always_ff @(posedge clk) begin
    if (reset | rewind) begin
      hold <= '0;
    end else if (request_granted & request_replays != '0) begin
      hold <= request_replays - 2'd1;
    end else if (hold != '0) begin
      hold <= hold - 2'd1;
    end
  end

  // ISSUE POINTER
  // A rewind points the issue back at the visit that is to arrive next: the
  // second visit of a long query whose length was just read, or the visit
  // whose cell found the window in use.
  visit_t [2:0] flight_visit;
  logic [2:0] flight_visit_valid;
  walk_t drop_slot;
  logic [2:0] drop_visit;
  logic [2:0] drop_place;
  logic [2:0] rewind_place;
  logic [2:0] count_after_pop;

  always_comb begin
    if (flight_visit_valid[2]) begin
      drop_slot = flight_visit[2].slot;
      drop_visit = flight_visit[2].visit;
    end else if (flight_visit_valid[1]) begin
      drop_slot = flight_visit[1].slot;
      drop_visit = flight_visit[1].visit;
    end else if (flight_visit_valid[0]) begin
      drop_slot = flight_visit[0].slot;
      drop_visit = flight_visit[0].visit;
    end else begin
      drop_slot = request_slot;
      drop_visit = request_visit;
    end
    drop_place = '0;
    rewind_place = '0;
    for (int i = WALKS - 1; i >= 0; i--) begin
      if (3'(i) < ring_count & ring[i] == drop_slot) begin
        drop_place = 3'(i);
      end
      if (3'(i) < ring_count & ring[i] == coarse_slot) begin
        rewind_place = 3'(i);
      end
    end
    drop_place = drop_place - 3'(ring_pop);
    rewind_place = rewind_place - 3'(ring_pop);
  end

  assign count_after_pop = ring_count - 3'(ring_pop);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_offset <= '0;
      issue_next <= '0;
    end else if (length_rewind) begin
      issue_offset <= rewind_place + 3'(rewind_last);
      issue_next <= rewind_last ? 3'd0 : 3'd2;
    end else if (arrival_drop) begin
      issue_offset <= drop_place;
      issue_next <= drop_visit;
    end else if (issue_ring) begin
      issue_offset <= issue_offset - 3'(ring_pop) + 3'(issue_last);
      issue_next <= issue_last ? 3'd0 : issue_next + 3'd1;
    end else if (issue_setup) begin
      issue_offset <= count_after_pop + 3'(issue_last);
      issue_next <= issue_last ? 3'd0 : 3'd1;
    end else begin
      issue_offset <= issue_offset - 3'(ring_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_count <= '0;
    end else begin
      ring_count <= count_after_pop + 3'(ring_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WALKS; i++) begin
      if (ring_push & count_after_pop == 3'(i)) begin
        ring[i] <= setup_target;
      end else if (ring_pop & i < WALKS - 1) begin
        ring[i] <= ring[i + 1];
      end
    end
  end

  // ARRIVALS
  // The grant-to-data delay is fixed, so a short shift register per bank
  // names the window part of each returning cell, and the visit itself
  // follows its last grant. Cells of one visit arrive before any cell of
  // the next, because a visit is requested only after every bank of the one
  // before it has granted. A rewind drops everything in flight.
  localparam logic [1:0] PART_LOW = 2'd0;
  localparam logic [1:0] PART_HIGH = 2'd1;
  localparam logic [1:0] PART_PREFIX = 2'd3;

  logic [3:0][2:0] flight_valid;
  logic [3:0][2:0][1:0] flight_part;
  visit_t request_record;

  always_comb begin
    request_record.slot = request_slot;
    request_record.visit = request_visit;
    request_record.last = request_last;
    request_record.unknown = request_unknown;
    request_record.shift = request_shift;
    request_record.replays = request_replays;
  end

  always_ff @(posedge clk) begin
    if (reset | rewind) begin
      flight_valid <= '0;
      flight_visit_valid <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        flight_valid[b] <= {flight_valid[b][1:0], request_valid & reader_request[b] & reader_grant[b]};
      end
      flight_visit_valid <= {flight_visit_valid[1:0], request_granted};
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      flight_part[b] <= {flight_part[b][1:0], 2'(b) - request_bank};
    end
    flight_visit <= {flight_visit[1:0], request_record};
  end

  // The part selects of an arriving cell are also kept one-hot, a copy for
  // every four byte lanes, because one select for all 256 bits is too slow
  // on its buffer tree at placement.
  localparam int SELECT_COPIES = 8;

  logic [SELECT_COPIES-1:0][3:0] arrival_low;
  logic [SELECT_COPIES-1:0][3:0] arrival_high;
  logic [3:0] arrival_prefix;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      for (int b = 0; b < 4; b++) begin
        arrival_low[copy][b] <= flight_valid[b][1] & flight_part[b][1] == PART_LOW;
        arrival_high[copy][b] <= flight_valid[b][1] & flight_part[b][1] == PART_HIGH;
      end
    end
    for (int b = 0; b < 4; b++) begin
      arrival_prefix[b] <= flight_valid[b][1] & flight_part[b][1] == PART_PREFIX;
    end
  end

  // WINDOW REGISTER
  // The window holds the cells of one visit: two bytes of the cell before
  // (window bytes 0 and 1), the beat's first cell (2 to 33) and the cell
  // after it (34 to 65). After the visit's own step the coarse stage may
  // take it again once for each empty request cycle kept behind the visit,
  // and until then an arriving cell is dropped and requested again.
  logic window_valid;                             // a whole visit waiting for its coarse step
  logic [1:0] window_use;                         // replay steps still reserved
  visit_t window_visit;
  logic [WALKS-1:0] window_select;                // window_visit.slot, one-hot
  logic [3:0] window_hot;                         // window_visit.shift[4:3], one-hot
  logic [255:0] window_low;
  logic [255:0] window_high;
  logic [15:0] window_prefix;
  logic coarse_advance;
  logic egress_ready;
  logic visit_step;
  logic window_accept;
  logic [3:0] arriving;
  logic low_arrives;
  logic high_arrives;
  logic prefix_arrives;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      arriving[b] = flight_valid[b][2] & reader_read_valid[b];
    end
  end

  assign low_arrives = |(arriving & {flight_part[3][2] == PART_LOW, flight_part[2][2] == PART_LOW,
                                      flight_part[1][2] == PART_LOW, flight_part[0][2] == PART_LOW});
  assign high_arrives = |(arriving & {flight_part[3][2] == PART_HIGH, flight_part[2][2] == PART_HIGH,
                                       flight_part[1][2] == PART_HIGH, flight_part[0][2] == PART_HIGH});
  assign prefix_arrives = |(arriving & {flight_part[3][2] == PART_PREFIX, flight_part[2][2] == PART_PREFIX,
                                         flight_part[1][2] == PART_PREFIX, flight_part[0][2] == PART_PREFIX});

  assign window_accept = (!window_valid & window_use == '0)
                       | (coarse_advance & ((window_valid & window_visit.replays == '0)
                                          | (!window_valid & window_use == 2'd1)));
  assign arrival_drop = arriving != '0 & !window_accept & !length_rewind;

  logic [255:0] arrival_low_data;
  logic [255:0] arrival_high_data;
  logic [15:0] arrival_prefix_data;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      arrival_low_data[8*i +: 8] = '0;
      arrival_high_data[8*i +: 8] = '0;
      for (int b = 0; b < 4; b++) begin
        arrival_low_data[8*i +: 8] = arrival_low_data[8*i +: 8] | ({8{arrival_low[i / 4][b]}} & rb_read_data[b][8*i +: 8]);
        arrival_high_data[8*i +: 8] = arrival_high_data[8*i +: 8] | ({8{arrival_high[i / 4][b]}} & rb_read_data[b][8*i +: 8]);
      end
    end
    arrival_prefix_data = '0;
    for (int b = 0; b < 4; b++) begin
      arrival_prefix_data = arrival_prefix_data | ({16{arrival_prefix[b]}} & rb_read_data[b][255:240]);
    end
  end

  logic low_clk;
  logic high_clk;
  logic prefix_clk;

  toe_clock_gate low_gate (
    .clk(clk),
    .enable(low_arrives & window_accept),
    .test_enable(test_enable),
    .gated_clk(low_clk)
  );

  toe_clock_gate high_gate (
    .clk(clk),
    .enable(high_arrives & window_accept),
    .test_enable(test_enable),
    .gated_clk(high_clk)
  );

  toe_clock_gate prefix_gate (
    .clk(clk),
    .enable(prefix_arrives & window_accept),
    .test_enable(test_enable),
    .gated_clk(prefix_clk)
  );

  always_ff @(posedge low_clk) begin
    window_low <= arrival_low_data;
  end

  always_ff @(posedge high_clk) begin
    window_high <= arrival_high_data;
  end

  always_ff @(posedge prefix_clk) begin
    window_prefix <= arrival_prefix_data;
  end

  logic window_load;

  assign window_load = flight_visit_valid[2] & window_accept & !length_rewind;

  always_ff @(posedge clk) begin
    if (reset | length_rewind) begin
      window_valid <= 1'b0;
      window_use <= '0;
    end else begin
      if (visit_step) begin
        window_use <= window_visit.replays;
      end else if (!window_valid & window_use != '0 & coarse_advance) begin
        window_use <= window_use - 2'd1;
      end
      window_valid <= window_load | (window_valid & !visit_step);
    end
  end

  (* keep *)
  always_ff @(posedge clk) begin
    if (window_load) begin
      window_visit <= flight_visit[2];
      for (int s = 0; s < WALKS; s++) begin
        window_select[s] <= flight_visit[2].slot == walk_t'(s);
      end
      for (int c = 0; c < 4; c++) begin
        window_hot[c] <= flight_visit[2].shift[4:3] == 2'(c);
      end
    end
  end

  // COARSE STAGE
  // The coarse stage shifts the window by whole eight-byte steps, keeping
  // the 41 bytes from which the fine stage takes the beat, and picks the two
  // bytes in front of the beat into the length register. It takes a visit
  // once the window holds it whole, or takes the window again (a replay) at
  // the next query's prefix or at the next beat of a replayed query.
  logic [WALKS-1:0] coarse_select;                // coarse_slot, one-hot
  logic [327:0] coarse_data;
  logic [2:0] coarse_fine;                        // byte shift left to the fine stage
  logic [2:0] header_fine;                        // copy of coarse_fine for the header lanes alone
  logic [6:0] coarse_shift;                       // window byte of the beat's prefix
  logic coarse_first;                             // first beat of its query
  logic coarse_read;                              // the length was read by this step
  logic coarse_replay;
  logic coarse_last;                              // last beat of a query of known length
  logic coarse_fresh;                             // first cycle of the beat in the coarse register
  logic coarse_length_high;                       // the length register's first byte is not zero
  logic [7:0] coarse_left;                        // query bytes from this beat on
  logic [8:0] coarse_start;                       // stream byte after the query's prefix
  logic [8:0] coarse_held;                        // bytes held from coarse_start on
  logic [6:0] coarse_window_left;                 // window bytes from the beat on
  logic replay_beat;
  logic replay_query;
  logic replay_step;
  logic replay_more;                              // a replay would take the next beat of the same query
  logic coarse_load;
  logic coarse_enable;
  logic [6:0] replay_shift;
  logic [6:0] step_shift;
  logic [8:0] step_hot;
  logic [527:0] window_bytes;
  logic [711:0] by_eight;
  logic [583:0] by_sixteen;
  logic [327:0] shifted;
  logic [8:0][15:0] lane_pair;                    // the two window bytes at each eight-byte step
  logic [15:0] picked;

  assign coarse_advance = !coarse_valid | egress_ready;
  assign visit_step = window_valid & coarse_advance & !length_rewind;
  assign replay_step = replay_beat | replay_query;
  assign coarse_load = visit_step | replay_step;
  // The coarse register loads whenever a step is possible, and its valid
  // bit tells whether one was taken, so the late replay decision reaches
  // only that bit and not the clock gate of the whole register.
  assign coarse_enable = coarse_advance & (window_valid | window_use != '0);

  assign window_bytes = {window_high, window_low, window_prefix};
  assign step_shift = window_valid ? {2'b0, window_visit.shift} : replay_shift;

  // The step is taken in shifts of 8, 16 and 32 bytes, in the order in
  // which the replay's adder delivers their bits, and a replay at window byte
  // 64 reads only the prefix in the last two bytes. The length pick selects
  // by the low bits of the shift first for the same reason.
  always_comb begin
    for (int c = 0; c < 9; c++) begin
      step_hot[c] = window_valid ? c < 4 & window_hot[c % 4] : replay_shift[6:3] == 4'(c);
    end
    for (int j = 0; j < 89; j++) begin
      by_eight[8*j +: 8] = '0;
      if (step_shift[3] & j + 8 < 66) begin
        by_eight[8*j +: 8] = window_bytes[8*(j + 8) +: 8];
      end else if (!step_shift[3] & j < 66) begin
        by_eight[8*j +: 8] = window_bytes[8*j +: 8];
      end
    end
    for (int j = 0; j < 73; j++) begin
      by_sixteen[8*j +: 8] = step_shift[4] ? by_eight[8*(j + 16) +: 8] : by_eight[8*j +: 8];
    end
    for (int j = 0; j < 41; j++) begin
      shifted[8*j +: 8] = step_shift[5] ? by_sixteen[8*(j + 32) +: 8] : by_sixteen[8*j +: 8];
      if (step_shift[6]) begin
        shifted[8*j +: 8] = j < 2 ? window_bytes[8*(64 + j) +: 8] : 8'd0;
      end
    end
    picked = '0;
    for (int c = 0; c < 9; c++) begin
      lane_pair[c] = '0;
      for (int f = 0; f < 8; f++) begin
        if (step_shift[2:0] == 3'(f) & 8 * c + f + 1 < 66) begin
          lane_pair[c] = {window_bytes[8*(8*c + f) +: 8], window_bytes[8*(8*c + f + 1) +: 8]};
        end
      end
      picked = picked | ({16{step_hot[c]}} & lane_pair[c]);
    end
  end

  // Context of a visit's own step, from the window and its walk
  logic [8:0] window_start;
  logic [8:0] window_held;
  logic [7:0] window_length;

  always_comb begin
    window_start = '0;
    window_held = '0;
    window_length = '0;
    for (int s = 0; s < WALKS; s++) begin
      if (window_select[s]) begin
        window_start = window_start | query_start[s];
        window_held = window_held | query_held[s];
        window_length = window_length | query_length[s];
      end
    end
  end

  // Context of a replay, from the step before it
  logic [7:0] next_shift;
  logic [8:0] next_start;
  logic [8:0] next_held;                          // negative when fewer than two bytes follow the query

  assign next_shift = {1'b0, coarse_shift} + coarse_left + 8'd2;
  assign next_start = coarse_start + {1'b0, coarse_length} + 9'd2;
  assign next_held = coarse_held - {1'b0, coarse_length} - 9'd2;
  assign replay_more = coarse_read & coarse_replay & coarse_length > 8'd32;
  assign replay_shift = replay_more ? coarse_shift + 7'd32 : next_shift[6:0];

  logic coarse_clk;

  toe_clock_gate coarse_gate (
    .clk(clk),
    .enable(coarse_enable),
    .test_enable(test_enable),
    .gated_clk(coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    coarse_data <= shifted;
    coarse_shift <= step_shift;
    if (window_valid) begin
      coarse_slot <= window_visit.slot;
      coarse_first <= window_visit.visit == '0;
      coarse_read <= window_visit.unknown;
      coarse_replay <= 1'b0;
      coarse_last <= window_visit.last;
      coarse_start <= window_start;
      coarse_held <= window_held;
      coarse_window_left <= 7'd64 - {2'b0, window_visit.shift};
      if (window_visit.unknown) begin
        coarse_length <= picked[7:0];
        coarse_length_high <= picked[15:8] != '0;
        coarse_left <= picked[7:0];
      end else begin
        coarse_length <= window_length;
        coarse_length_high <= 1'b0;
        coarse_left <= {window_length[7:5] - window_visit.visit, window_length[4:0]};
      end
    end else if (replay_more) begin
      coarse_first <= 1'b0;
      coarse_read <= 1'b0;
      coarse_last <= 1'b1;
      coarse_window_left <= coarse_window_left - 7'd32;
      coarse_left <= coarse_left - 8'd32;
    end else begin
      coarse_first <= 1'b1;
      coarse_read <= 1'b1;
      coarse_replay <= 1'b1;
      coarse_start <= next_start;
      coarse_held <= next_held;
      coarse_window_left <= coarse_window_left - 7'(coarse_left) - 7'd2;
      coarse_length <= picked[7:0];
      coarse_length_high <= picked[15:8] != '0;
      coarse_left <= picked[7:0];
    end
  end

  // The fine shift and the slot are also kept in copies, so that the header
  // check and the slot fields stay off the fan-out of the shift to the whole
  // beat.
  (* keep *)
  always_ff @(posedge coarse_clk) begin
    coarse_fine <= step_shift[2:0];
  end

  (* keep *)
  always_ff @(posedge coarse_clk) begin
    header_fine <= step_shift[2:0];
  end

  (* keep *)
  always_ff @(posedge coarse_clk) begin
    for (int s = 0; s < WALKS; s++) begin
      coarse_select[s] <= window_valid ? window_select[s] : coarse_select[s];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coarse_valid <= 1'b0;
      coarse_fresh <= 1'b0;
    end else begin
      if (coarse_advance) begin
        coarse_valid <= coarse_load;
      end
      coarse_fresh <= coarse_load;
    end
  end

  // FINE STAGE
  // The fine stage shifts by single bytes, checks the header of a first
  // beat and the length that the coarse stage read, and loads the output
  // register.
  logic [255:0] fine;
  logic [95:0] header_lanes;
  logic header_ok;
  logic fine_take;
  logic length_ok;
  logic complete;                                 // the query is held whole
  logic whole;                                    // the query lies whole in the window
  logic read_sends;                               // a query read here is sent from these cells
  logic at_last;
  logic sendable;
  logic egress_load;
  logic room_here;
  logic failed_here;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      fine[8*i +: 8] = coarse_data[8*(i + 2 + int'(coarse_fine)) +: 8];
    end
    // QR 0, opcode 0, QDCOUNT 1, ANCOUNT 0, NSCOUNT 0, ARCOUNT at most 1
    header_lanes = '0;
    for (int i = 2; i < 12; i++) begin
      header_lanes[8*i +: 8] = coarse_data[8*(i + 2 + int'(header_fine)) +: 8];
    end
  end

  assign header_ok = (header_lanes[23:16] & 8'hF8) == 8'h00
                   & {header_lanes[39:32], header_lanes[47:40]} == 16'd1
                   & {header_lanes[55:48], header_lanes[63:56]} == 16'd0
                   & {header_lanes[71:64], header_lanes[79:72]} == 16'd0
                   & {header_lanes[87:80], header_lanes[95:88]} <= 16'd1;

  assign egress_ready = !m_axis_tvalid | m_axis_tready;
  assign fine_take = coarse_valid & egress_ready;

  always_comb begin
    room_here = 1'b0;
    failed_here = 1'b0;
    for (int s = 0; s < WALKS; s++) begin
      room_here = room_here | (coarse_select[s] & room[s]);
      failed_here = failed_here | (coarse_select[s] & failed[s]);
    end
  end

  assign length_ok = length_in_range(coarse_length, coarse_length_high, cfg.max_query_length);
  assign complete = coarse_held >= {1'b0, coarse_length};
  assign whole = {1'b0, coarse_length} <= {2'b0, coarse_window_left};
  // A replayed query of two beats needs a second empty cycle for its
  // second beat.
  assign read_sends = length_ok & complete & (!coarse_replay | (whole & (coarse_length <= 8'd32 | window_use != '0)));
  assign at_last = coarse_read ? coarse_length <= 8'd32 : coarse_last;
  assign sendable = coarse_valid & !failed_here & (!coarse_first | ((!coarse_read | read_sends) & header_ok));
  assign egress_load = sendable & egress_ready;

  // Replays are decided here from registers, for the step after the beat
  // in the fine stage. The query in the fine stage may still fail its header
  // check, and its slot's failed flag then drops the replayed beat.
  logic replay_base;

  assign replay_base = fine_take & !window_valid & window_use != '0 & !failed_here;
  assign replay_beat = replay_base & coarse_first & coarse_read & coarse_replay & coarse_length > 8'd32
                     & length_ok & complete & whole;
  assign replay_query = replay_base & at_last & (!coarse_read | read_sends) & room_here
                      & {1'b0, coarse_held} >= {2'b0, coarse_length} + 10'd2
                      & {1'b0, coarse_left} + 9'd2 <= {2'b0, coarse_window_left};

  // A long query whose length was read by its own first visit takes its
  // further visits at once, and every visit issued behind the first is
  // dropped and issued again after them.
  logic first_visit_read;
  logic [3:0] read_beats;
  logic [1:0] read_replays;

  // The length register's checks are taken in the first cycle that the
  // coarse register holds the beat, whether or not the egress takes it then.
  assign first_visit_read = coarse_fresh & coarse_read & !coarse_replay;
  assign length_rewind = first_visit_read & !failed_here & length_ok & complete & coarse_length > 8'd32;
  assign read_beats = beats_of(coarse_length);
  assign read_replays = replays_for(coarse_held, coarse_length,
                                    {2'b0, coarse_shift[4:0]} + {1'b0, tail_of(coarse_length)});

  // QUERY EGRESS
  logic egress_clk;
  logic [31:0] last_keep;
  egress_user_t egress_user;
  walk_t egress_slot;
  logic [1:0] egress_resolver;

  always_comb begin
    egress_slot = '0;
    for (int s = 0; s < WALKS; s++) begin
      egress_slot = egress_slot | (coarse_select[s] ? walk_t'(s) : '0);
    end
    for (int i = 0; i < 32; i++) begin
      last_keep[i] = coarse_left[5:0] >= 6'd32 | 6'(i) < coarse_left[5:0];
    end
  end

  assign egress_resolver = slot_resolver[egress_slot];

  always_comb begin
    egress_user.reserved = '0;
    egress_user.index = slot_index[egress_slot];
    egress_user.resolver = egress_resolver;
    egress_user.length = coarse_length;
    egress_user.server_port = cfg.resolver_port[egress_resolver];
    egress_user.client_port = slot_client_port[egress_slot];
    egress_user.server_address = cfg.resolver_address[egress_resolver];
    egress_user.client_address = slot_client_address[egress_slot];
  end

  toe_clock_gate egress_gate (
    .clk(clk),
    .enable(egress_load),
    .test_enable(test_enable),
    .gated_clk(egress_clk)
  );

  always_ff @(posedge egress_clk) begin
    m_axis_tdata <= fine;
    m_axis_tkeep <= at_last ? last_keep : '1;
    m_axis_tlast <= at_last;
    m_axis_tuser <= egress_user;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      m_axis_tvalid <= 1'b0;
      egress_held <= 1'b0;
    end else begin
      if (egress_load) begin
        m_axis_tvalid <= 1'b1;
      end else if (m_axis_tready) begin
        m_axis_tvalid <= 1'b0;
      end
      egress_held <= m_axis_tvalid & !m_axis_tready;
    end
  end

  // END RECORD
  // The end of a sent query reaches the slot registers a cycle later, so
  // the header check does not feed the slot's sums.
  logic ended_valid;
  walk_t ended_slot;
  logic [7:0] ended_length;

  always_ff @(posedge clk) begin
    if (reset) begin
      ended_valid <= 1'b0;
    end else begin
      ended_valid <= egress_load & at_last;
    end
  end

  always_ff @(posedge clk) begin
    ended_slot <= egress_slot;
    ended_length <= coarse_length;
  end

  // Slots whose beat the fine stage took, a superset of the end record kept
  // one-hot, so that a walk's write-back sees flops only.
  logic [WALKS-1:0] fine_was;

  always_ff @(posedge clk) begin
    if (reset) begin
      fine_was <= '0;
    end else begin
      fine_was <= coarse_select & {WALKS{fine_take}};
    end
  end

  // SLOT REGISTERS
  logic writeback_fire;
  logic [WALKS-1:0] writeback_select;             // the slot writing back, one-hot
  logic [8:0] cache_end_next;
  outcome_t fine_outcome;
  logic fine_stop;
  logic fine_pass;                                // the walk needs a pass for its next query
  logic fine_undo;                                // a replayed query goes to a pass instead
  logic fine_fail;
  logic fine_cache;

  // Decisions of the fine stage for its walk, taken once per beat
  always_comb begin
    fine_outcome = END_NORMAL;
    fine_stop = 1'b0;
    fine_pass = 1'b0;
    fine_undo = 1'b0;
    fine_fail = 1'b0;
    fine_cache = 1'b0;
    if (coarse_first & coarse_read & !length_ok) begin
      fine_stop = 1'b1;
      fine_outcome = END_INVALID;
    end else if (coarse_first & coarse_read & !complete) begin
      fine_stop = 1'b1;
      fine_cache = 1'b1;
    end else if (coarse_first & coarse_read & !read_sends) begin
      fine_pass = 1'b1;
      fine_undo = 1'b1;
    end else if (coarse_first & !header_ok) begin
      fine_stop = 1'b1;
      fine_fail = 1'b1;
      fine_outcome = END_INVALID;
    end else if (at_last & !room_here) begin
      fine_stop = 1'b1;
      fine_outcome = END_LIMIT;
    end else if (at_last & next_held[8]) begin
      fine_stop = 1'b1;
      fine_outcome = next_held[0] ? END_SPLIT : END_NORMAL;
    end else if (at_last & !replay_query) begin
      fine_pass = 1'b1;
    end
  end

  assign cache_end_next = coarse_start + {1'b0, coarse_length};

  // The walk's query registers follow every beat that reads a length or
  // ends a query, so their load needs none of the length checks: the query
  // stays while its own further beats come, or when a replayed query goes
  // to a pass, and moves on to the prefix behind it otherwise. A walk that
  // stops never reads them again. A length read by a first visit is also
  // loaded at once, because a held egress keeps that beat in the coarse
  // register while the query's further visits reach the window, and their
  // step takes the length from here.
  logic query_stays;

  assign query_stays = coarse_read & (!at_last | (coarse_replay & !whole));

  for (genvar s = 0; s < WALKS; s++) begin : g_slot
    logic dispatch_here;
    logic setup_here;
    logic fine_here;
    logic decide_here;
    logic end_here;
    logic step_first_here;
    logic context_clk;
    pass_t pass_here;
    logic [3:0] taken_next;

    assign dispatch_here = dispatch_walk & free_slot == walk_t'(s);
    assign setup_here = setup_now & setup_target == walk_t'(s);
    assign fine_here = fine_take & coarse_select[s];
    assign decide_here = fine_here & !failed[s];
    assign end_here = ended_valid & ended_slot == walk_t'(s);
    assign pass_here = setup_from_slot ? own_pass[s] : dispatch_pass;
    assign step_first_here = (visit_step & window_select[s] & window_visit.visit == '0)
                           | (replay_query & coarse_select[s]);

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_state[s] <= SLOT_IDLE;
      end else begin
        case (slot_state[s])
          SLOT_IDLE: begin
            if (dispatch_here) begin
              slot_state[s] <= SLOT_WALK;
            end
          end
          SLOT_WALK: begin
            if (writeback_select[s]) begin
              slot_state[s] <= SLOT_DONE;
            end
          end
          default: begin
            if (dispatch_here) begin
              slot_state[s] <= SLOT_WALK;
            end else if (finish_fire & finish_chosen[s]) begin
              slot_state[s] <= SLOT_IDLE;
            end
          end
        endcase
      end
    end

    toe_clock_gate context_gate (
      .clk(clk),
      .enable(dispatch_here),
      .test_enable(test_enable),
      .gated_clk(context_clk)
    );

    always_ff @(posedge context_clk) begin
      slot_entry[s] <= head.entry;
      slot_index[s] <= head.index;
      slot_tag[s] <= head.tag;
      slot_rcv_nxt[s] <= head.rcv_nxt;
      slot_rcv_plus[s] <= class_rcv_plus;
      slot_extent[s] <= head.extent;
      slot_last_cell[s] <= head.last_cell;
      slot_fin[s] <= head.fin;
      slot_freed[s] <= head.fin_close;
      slot_acknowledge[s] <= head.acknowledge;
      slot_client_address[s] <= head.client_address;
      slot_client_port[s] <= head.client_port;
      slot_resolver[s] <= head.resolver;
      slot_ack[s] <= head.ack;
      slot_room[s] <= 9'd256 - class_remaining;
    end

    // Query and pass registers
    always_ff @(posedge clk) begin
      if (dispatch_here) begin
        query_start[s] <= dispatch_start;
        query_held[s] <= dispatch_held;
        query_known[s] <= class_length_known;
        query_length[s] <= dispatch_length;
      end else if (decide_here & (at_last | coarse_read)) begin
        query_start[s] <= query_stays ? coarse_start : next_start;
        query_held[s] <= query_stays ? coarse_held : next_held;
        query_known[s] <= query_stays;
        query_length[s] <= coarse_length;
      end else if (coarse_select[s] & first_visit_read) begin
        query_length[s] <= coarse_length;
      end

      if (setup_here) begin
        pass_cell[s] <= pass_here.start_cell;
        pass_shift[s] <= pass_here.lane;
        pass_visits[s] <= pass_here.visits;
        pass_known[s] <= pass_here.known;
        pass_prefix[s] <= pass_here.prefix;
        pass_held[s] <= pass_here.held;
        pass_last_replays[s] <= pass_here.replays;
      end else if (coarse_select[s] & first_visit_read) begin
        pass_known[s] <= 1'b1;
        if (length_rewind) begin
          pass_visits[s] <= read_beats;
          pass_last_replays[s] <= read_replays;
        end
      end

      if (setup_here) begin
        pass_taken[s] <= '0;
      end else if (visit_step & window_select[s]) begin
        pass_taken[s] <= pass_taken[s] + 4'd1;
      end
    end

    assign pass_done[s] = pass_known[s] & pass_taken[s] == pass_visits[s];

    always_ff @(posedge clk) begin
      if (reset) begin
        in_ring[s] <= 1'b0;
        need_pass[s] <= 1'b0;
      end else begin
        if (setup_here & setup_fetch) begin
          in_ring[s] <= 1'b1;
        end else if (ring_pop & head_slot == walk_t'(s)) begin
          in_ring[s] <= 1'b0;
        end
        if (dispatch_here | setup_here) begin
          need_pass[s] <= 1'b0;
        end else if (decide_here & fine_pass) begin
          need_pass[s] <= 1'b1;
        end
      end
    end

    // The query count is checked a cycle ahead of the replay or pass that
    // needs it, from the count that the coarse stage's take of this cycle
    // leaves.
    assign taken_next = taken_count[s] + 4'(step_first_here) - 4'(decide_here & fine_undo);

    always_ff @(posedge clk) begin
      if (dispatch_here) begin
        taken_count[s] <= class_queries;
        room[s] <= class_queries < cfg.queries_per_connection;
      end else begin
        taken_count[s] <= taken_next;
        room[s] <= taken_next < cfg.queries_per_connection;
      end
    end

    always_ff @(posedge clk) begin
      if (dispatch_here) begin
        failed[s] <= 1'b0;
        stopped[s] <= !dispatch_fetch;
        if (dispatch_over_limit) begin
          outcome[s] <= END_LIMIT;
        end else if (dispatch_length_bad) begin
          outcome[s] <= END_INVALID;
        end else begin
          outcome[s] <= class_remaining[0] ? END_SPLIT : END_NORMAL;
        end
        cache_known[s] <= 1'b0;
      end else if (decide_here & fine_stop & !stopped[s]) begin
        stopped[s] <= 1'b1;
        failed[s] <= fine_fail;
        outcome[s] <= fine_outcome;
        cache_known[s] <= fine_cache;
      end
    end

    // The end of a query read here is kept whether or not the walk stops at
    // it, and only cache_known tells whether it is used.
    always_ff @(posedge clk) begin
      if (decide_here & coarse_read) begin
        cache_end[s] <= cache_end_next;
      end
    end

    // Walk totals, as each query's end reaches the slot
    always_ff @(posedge clk) begin
      if (dispatch_here) begin
        consumed[s] <= '0;
        served[s] <= '0;
        query_count[s] <= class_queries;
        next_first[s] <= class_first;
        admit[s] <= 1'b0;
        admitted_now[s] <= class_admitted;
      end else if (end_here) begin
        consumed[s] <= consumed[s] + {1'b0, ended_length} + 9'd2;
        served[s] <= served[s] + 4'd1;
        query_count[s] <= query_count[s] + 4'd1;
        next_first[s] <= next_first[s] + {1'b0, ended_length} + 9'd2;
        admit[s] <= admit[s] | !admitted_now[s];
        admitted_now[s] <= 1'b1;
      end
    end
  end

  // EARLY WRITE-BACK
  // A walk writes back its tracking entry in the cycle in which the end of
  // its last query has reached the slot, and takes its descriptor place
  // then if it will send a descriptor or issue a delta. The fields are kept
  // per slot as the ends arrive, so this cycle is a select and the entry
  // write. It is not registered first, because the connection's next event
  // is then classified a cycle later, which costs the last cycle of the
  // connection margin at three-beat segments of four connections in turn.
  close_action_t [WALKS-1:0] walk_close;
  logic [WALKS-1:0] walk_delta;                   // the walk issues a delta
  logic [WALKS-1:0] walk_place;                   // the walk sends a descriptor or issues a delta
  logic [WALKS-1:0] writeback_ready;
  logic [WALKS-1:0] writeback_go;
  logic writeback_push;
  logic [4:0] writeback_entry;
  logic writeback_delta;
  logic writeback_release;                        // the walk's FIN freed the block

  for (genvar s = 0; s < WALKS; s++) begin : g_close
    logic back_busy;                              // a beat of the walk is still in the coarse register or the end record

    always_comb begin
      if (outcome[s] == END_INVALID | outcome[s] == END_SPLIT) begin
        walk_close[s] = CLOSE_RESET;
      end else if (outcome[s] == END_LIMIT | slot_fin[s]) begin
        walk_close[s] = CLOSE_FIN;
      end else begin
        walk_close[s] = CLOSE_NONE;
      end
    end

    assign walk_delta[s] = !slot_freed[s] & (consumed[s] != '0 | walk_close[s] != CLOSE_NONE);
    assign walk_place[s] = walk_delta[s] | slot_acknowledge[s];
    assign back_busy = (coarse_valid & coarse_select[s]) | fine_was[s];
    assign writeback_ready[s] = slot_state[s] == SLOT_WALK & stopped[s] & !in_ring[s] & !back_busy;
  end

  // Walks ready to write back go oldest first, one a cycle, so a walk that
  // waits for a place is never passed by one that became ready after it.
  // Each pair of slots keeps which of the two became ready first.
  logic [WALKS-1:0] writeback_was_ready;
  logic [WALKS-1:0][WALKS-1:0] ready_before;      // [s][t]: slot s became ready before slot t
  logic [WALKS-1:0][WALKS-1:0] ahead;             // [t][s]: both ready, t first

  always_comb begin
    for (int s = 0; s < WALKS; s++) begin
      logic passed;
      passed = 1'b0;
      for (int t = 0; t < WALKS; t++) begin
        if (t == s) begin
          ahead[t][s] = 1'b0;
        end else if (writeback_was_ready[t] & writeback_was_ready[s]) begin
          ahead[t][s] = ready_before[t][s];
        end else if (writeback_was_ready[t] | writeback_was_ready[s]) begin
          ahead[t][s] = writeback_was_ready[t];
        end else begin
          ahead[t][s] = t < s;
        end
        passed = passed | (writeback_ready[t] & ahead[t][s]);
      end
      writeback_go[s] = writeback_ready[s] & !passed & (!walk_place[s] | wait_room) & track_write_ready;
    end
  end

  assign writeback_select = writeback_go;
  assign writeback_fire = |writeback_go;
  assign writeback_claim = |(writeback_ready & walk_place);
  assign writeback_waiting = |writeback_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      writeback_was_ready <= '0;
    end else begin
      writeback_was_ready <= writeback_ready & ~writeback_go;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < WALKS; s++) begin
      for (int t = 0; t < WALKS; t++) begin
        ready_before[s][t] <= writeback_ready[s] & !writeback_go[s]
                            & (!writeback_ready[t] | writeback_go[t] | ahead[s][t]);
      end
    end
  end

  always_comb begin
    track_write_entry = '0;
    track_write_first = '0;
    track_write_known = 1'b0;
    track_write_end = '0;
    track_write_extent = '0;
    track_write_queries = '0;
    track_write_admitted = 1'b0;
    track_write_closing = 1'b0;
    writeback_push = 1'b0;
    writeback_delta = 1'b0;
    writeback_release = 1'b0;
    for (int s = 0; s < WALKS; s++) begin
      if (writeback_select[s]) begin
        track_write_entry = track_write_entry | slot_entry[s];
        track_write_first = track_write_first | next_first[s];
        track_write_known = track_write_known | cache_known[s];
        track_write_end = track_write_end | cache_end[s];
        track_write_extent = track_write_extent | slot_extent[s];
        track_write_queries = track_write_queries | query_count[s];
        track_write_admitted = track_write_admitted | admitted_now[s];
        track_write_closing = track_write_closing | walk_close[s] != CLOSE_NONE;
        writeback_push = writeback_push | walk_place[s];
        writeback_delta = writeback_delta | walk_delta[s];
        writeback_release = writeback_release | slot_freed[s];
      end
    end
  end

  assign track_write_valid = writeback_fire;
  assign writeback_entry = track_write_entry;

  // FINISH ORDER
  // Written-back walks finish one a cycle in the order of their write-backs,
  // so their deltas are pushed in the order of their places. A write-back
  // that finds the finish register free and no finish waiting goes straight
  // into it.
  walk_t [WALKS-1:0] finish_order;
  logic [2:0] finish_count;
  logic finish_load;
  logic finish_take;
  logic finish_straight;
  logic finish_queue;
  logic [2:0] finish_count_after;

  assign finish_load = !finish_valid | finish_fire;
  assign finish_take = finish_load & finish_count != '0;
  assign finish_straight = finish_load & finish_count == '0 & writeback_fire;
  assign finish_queue = writeback_fire & !finish_straight;
  assign finish_count_after = finish_count - 3'(finish_take);

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_count <= '0;
    end else begin
      finish_count <= finish_count_after + 3'(finish_queue);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WALKS; i++) begin
      if (finish_queue & finish_count_after == 3'(i)) begin
        for (int s = 0; s < WALKS; s++) begin
          if (writeback_select[s]) begin
            finish_order[i] <= walk_t'(s);
          end
        end
      end else if (finish_take & i < WALKS - 1) begin
        finish_order[i] <= finish_order[i + 1];
      end
    end
  end

  // FINISH
  // The finishing walk's small results are computed into registers when it
  // reaches the head of the order or writes back straight into the finish
  // register, so that the finish sees only flops.
  logic [WALKS-1:0] pick_select;                  // the walk loading the finish register, one-hot
  walk_t pick_slot;
  logic [4:0] pick_entry;
  logic [8:0] pick_room;
  close_action_t pick_close;
  logic pick_fin;
  logic pick_freed;
  logic pick_acknowledge;
  seq_t pick_rcv_nxt;
  seq_t pick_rcv_plus;
  logic [8:0] pick_consumed;
  logic [3:0] pick_served;
  logic pick_admit;
  logic pick_invalid;

  always_comb begin
    for (int s = 0; s < WALKS; s++) begin
      pick_select[s] = finish_count != '0 ? finish_order[0] == walk_t'(s) : writeback_select[s];
    end
    pick_slot = '0;
    pick_entry = '0;
    pick_room = '0;
    pick_close = CLOSE_NONE;
    pick_fin = 1'b0;
    pick_freed = 1'b0;
    pick_acknowledge = 1'b0;
    pick_rcv_nxt = '0;
    pick_rcv_plus = '0;
    pick_consumed = '0;
    pick_served = '0;
    pick_admit = 1'b0;
    pick_invalid = 1'b0;
    for (int s = 0; s < WALKS; s++) begin
      if (pick_select[s]) begin
        pick_slot = pick_slot | walk_t'(s);
        pick_entry = pick_entry | slot_entry[s];
        pick_room = pick_room | slot_room[s];
        pick_close = close_action_t'(pick_close | walk_close[s]);
        pick_fin = pick_fin | slot_fin[s];
        pick_freed = pick_freed | slot_freed[s];
        pick_acknowledge = pick_acknowledge | slot_acknowledge[s];
        pick_rcv_nxt = pick_rcv_nxt | slot_rcv_nxt[s];
        pick_rcv_plus = pick_rcv_plus | slot_rcv_plus[s];
        pick_consumed = pick_consumed | consumed[s];
        pick_served = pick_served | served[s];
        pick_admit = pick_admit | admit[s];
        pick_invalid = pick_invalid | outcome[s] == END_INVALID;
      end
    end
  end

  logic [4:0] finish_entry;
  logic [8:0] finish_room;
  close_action_t finish_close;
  logic finish_needs_delta;
  logic finish_send;
  seq_t finish_ack;                               // rcv_nxt, plus one when the FIN-ACK acknowledges the FIN
  logic [8:0] finish_consumed;
  logic [3:0] finish_served;
  logic finish_admit;
  logic finish_invalid;
  logic finish_ready;
  logic finish_delta;
  logic finish_fill;
  response_t finish_descriptor;
  conn_index_t finish_index;
  logic [1:0] finish_resolver;
  logic [31:0] finish_client_address;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_valid <= 1'b0;
    end else if (finish_load) begin
      finish_valid <= finish_count != '0 | writeback_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_load) begin
      finish_slot <= pick_slot;
      finish_chosen <= pick_select & {WALKS{finish_count != '0 | writeback_fire}};
      finish_entry <= pick_entry;
      finish_room <= pick_room;
      finish_close <= pick_close;
      finish_needs_delta <= !pick_freed & (pick_consumed != '0 | pick_close != CLOSE_NONE);
      finish_send <= pick_consumed != '0 | pick_close != CLOSE_NONE | pick_acknowledge;
      finish_ack <= pick_close == CLOSE_FIN & pick_fin ? pick_rcv_plus : pick_rcv_nxt;
      finish_consumed <= pick_consumed;
      finish_served <= pick_served;
      finish_admit <= pick_admit;
      finish_invalid <= pick_invalid;
    end
  end

  assign finish_index = slot_index[finish_slot];
  assign finish_resolver = slot_resolver[finish_slot];
  assign finish_client_address = slot_client_address[finish_slot];

  always_comb begin
    finish_descriptor.seq = slot_ack[finish_slot];
    finish_descriptor.ack = finish_ack;
    finish_descriptor.client_address = finish_client_address;
    finish_descriptor.client_port = slot_client_port[finish_slot];
    finish_descriptor.reserved = '0;
    finish_descriptor.window = finish_room + finish_consumed;
    finish_descriptor.resolver = finish_resolver;
    finish_descriptor.kind = RSP_ACK;
    if (finish_close == CLOSE_RESET) begin
      finish_descriptor.kind = RSP_RST;
      finish_descriptor.window = '0;
    end else if (finish_close == CLOSE_FIN) begin
      finish_descriptor.kind = RSP_FIN_ACK;
    end
  end

  assign finish_ready = finish_valid & (!finish_needs_delta | delta_room) & (admission_free | !finish_admit);
  assign finish_fire = finish_ready;
  assign finish_delta = finish_fire & finish_needs_delta;
  assign finish_fill = finish_fire & finish_send;

  assign release_valid[1] = finish_fire & !finish_send;
  assign release_entry[1] = finish_entry;

  // DELTAS
  // Deltas leave through two slots, so the table's late ready reaches only
  // the slot flags and the read pointer. A delta is pushed only while a slot
  // is free by the registered flags.
  internal_op_t delta_next;
  internal_op_t [1:0] delta_slot;
  logic [1:0] delta_slot_valid;
  logic delta_read;
  logic delta_write;
  logic delta_push;
  logic delta_pop;

  always_comb begin
    delta_next.kind = OP_DELTA;
    delta_next.value = '0;
    delta_next.hole = '0;
    delta_next.drop_open = 1'b0;
    if (finish_delta) begin
      delta_next.index = finish_index;
      delta_next.tag = slot_tag[finish_slot];
      delta_next.consumed = finish_consumed;
      delta_next.served = finish_served;
      delta_next.admit = finish_admit;
      delta_next.close = finish_close;
    end else begin
      delta_next.index = head.index;
      delta_next.tag = head.tag;
      delta_next.consumed = '0;
      delta_next.served = '0;
      delta_next.admit = 1'b0;
      delta_next.close = class_category == CLASS_SPLIT ? CLOSE_RESET : CLOSE_FIN;
    end
  end

  assign delta_push = finish_delta | dispatch_delta;
  assign delta_room = !(&delta_slot_valid);
  assign delta_pop = delta_valid & delta_ready;

  for (genvar i = 0; i < 2; i++) begin : g_delta
    logic slot_load;
    logic slot_clk;

    assign slot_load = delta_push & delta_write == 1'(i);

    toe_clock_gate slot_gate (
      .clk(clk),
      .enable(slot_load),
      .test_enable(test_enable),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      delta_slot[i] <= delta_next;
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        delta_slot_valid[i] <= 1'b0;
      end else if (slot_load) begin
        delta_slot_valid[i] <= 1'b1;
      end else if (delta_pop & delta_read == 1'(i)) begin
        delta_slot_valid[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      delta_read <= 1'b0;
      delta_write <= 1'b0;
    end else begin
      delta_read <= delta_read ^ delta_pop;
      delta_write <= delta_write ^ delta_push;
    end
  end

  assign delta_valid = delta_slot_valid[delta_read];
  assign delta_op = delta_slot[delta_read];

  // EXTENT RELEASE
  // The extent that an RST or FIN at rcv_nxt left taken goes straight back
  // to the allocator when its event is dispatched, or at the write-back of
  // its walk. No walk of the old connection reads it then, and the released
  // cells are written again only after the allocator has offered them to a
  // new owner. A close is dispatched only while no walk is ready to write
  // back, so the two never meet.
  always_ff @(posedge clk) begin
    if (reset) begin
      close_extent_valid <= 1'b0;
    end else begin
      close_extent_valid <= (dispatch_release & head.extent_valid) | (writeback_fire & writeback_release);
    end
  end

  always_ff @(posedge clk) begin
    if (dispatch_release) begin
      close_extent <= head.extent;
    end else if (writeback_release) begin
      close_extent <= track_write_extent;
    end
  end

  // DESCRIPTORS WAITING FOR THEIR DELTA
  // A descriptor that follows a delta leaves only after the delta's result,
  // so the window it advertises is never ahead of the control block. A walk
  // takes its place at the write-back and fills it at its finish. An event
  // queued behind its connection's descriptor enters as already returned.
  logic wait_push;
  logic dispatch_push;
  logic push_returned;
  logic push_filled;
  logic push_send;
  logic [4:0] push_entry;

  assign dispatch_push = dispatch_close | dispatch_queue | dispatch_silent;
  assign wait_push = (writeback_fire & writeback_push) | dispatch_push;
  assign wait_pop = wait_valid[0] & wait_returned[0] & wait_filled[0] & (!wait_send[0] | response_free);
  assign push_returned = writeback_fire & writeback_push ? !writeback_delta : dispatch_queue | dispatch_release;
  assign push_filled = !(writeback_fire & writeback_push);
  assign push_send = writeback_fire & writeback_push
                   | class_category == CLASS_ACK | class_category == CLASS_SPLIT | class_category == CLASS_FIN;
  assign push_entry = writeback_fire & writeback_push ? writeback_entry : head.entry;

  // A returning delta belongs to the oldest place that waits for one.
  logic [WAITS-1:0] wait_mark;
  logic [WAITS-1:0] returned_marked;
  logic [WAITS-1:0] shifted_valid;
  logic [WAITS-1:0] shifted_filled;
  logic [WAITS-1:0] fill_mark;
  logic [WAITS-1:0] load_push;
  logic [WAITS-1:0] load_shift;

  always_comb begin
    logic older;
    older = 1'b0;
    for (int i = 0; i < WAITS; i++) begin
      wait_mark[i] = delta_returned & wait_valid[i] & !wait_returned[i] & !older;
      older = older | (wait_valid[i] & !wait_returned[i]);
    end
  end

  assign returned_marked = wait_returned | wait_mark;

  always_comb begin
    logic unfilled_older;
    for (int i = 0; i < WAITS; i++) begin
      if (i < WAITS - 1) begin
        shifted_valid[i] = wait_pop ? wait_valid[i + 1] : wait_valid[i];
        shifted_filled[i] = wait_pop ? wait_filled[i + 1] : wait_filled[i];
        load_shift[i] = wait_pop & wait_valid[i + 1];
      end else begin
        shifted_valid[i] = wait_valid[i] & !wait_pop;
        shifted_filled[i] = wait_filled[i];
        load_shift[i] = 1'b0;
      end
    end
    unfilled_older = 1'b0;
    for (int i = 0; i < WAITS; i++) begin
      load_push[i] = wait_push & !shifted_valid[i] & (i == 0 || shifted_valid[i - 1]);
      fill_mark[i] = finish_fill & shifted_valid[i] & !shifted_filled[i] & !unfilled_older;
      unfilled_older = unfilled_older | (shifted_valid[i] & !shifted_filled[i]);
    end
  end

  for (genvar i = 0; i < WAITS; i++) begin : g_wait
    logic wait_clk;
    logic returned_next;

    if (i < WAITS - 1) begin : g_inner
      assign returned_next = wait_pop ? returned_marked[i + 1] : returned_marked[i];
    end else begin : g_last
      assign returned_next = returned_marked[i];
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        wait_valid[i] <= 1'b0;
        wait_returned[i] <= 1'b0;
        wait_filled[i] <= 1'b0;
      end else begin
        wait_valid[i] <= shifted_valid[i] | load_push[i];
        wait_returned[i] <= load_push[i] ? push_returned : returned_next;
        wait_filled[i] <= load_push[i] ? push_filled : shifted_filled[i] | fill_mark[i];
      end
    end

    toe_clock_gate wait_gate (
      .clk(clk),
      .enable(load_push[i] | load_shift[i] | fill_mark[i]),
      .test_enable(test_enable),
      .gated_clk(wait_clk)
    );

    if (i < WAITS - 1) begin : g_data
      always_ff @(posedge wait_clk) begin
        if (load_push[i]) begin
          wait_send[i] <= push_send;
          wait_entry[i] <= push_entry;
          wait_descriptor[i] <= dispatch_descriptor;
        end else if (fill_mark[i]) begin
          wait_descriptor[i] <= finish_descriptor;
          if (load_shift[i]) begin
            wait_send[i] <= wait_send[i + 1];
            wait_entry[i] <= wait_entry[i + 1];
          end
        end else begin
          wait_send[i] <= wait_send[i + 1];
          wait_entry[i] <= wait_entry[i + 1];
          wait_descriptor[i] <= wait_descriptor[i + 1];
        end
      end
    end else begin : g_data_last
      always_ff @(posedge wait_clk) begin
        if (load_push[i]) begin
          wait_send[i] <= push_send;
          wait_entry[i] <= push_entry;
          wait_descriptor[i] <= dispatch_descriptor;
        end else begin
          wait_descriptor[i] <= finish_descriptor;
        end
      end
    end
  end

  assign release_valid[2] = wait_pop;
  assign release_entry[2] = wait_entry[0];

  // HEAD MATCHES
  // Whether the head's connection holds a walk or a wait place is
  // registered. Both events that can be the head in the next cycle are
  // compared with the slots and wait places as they will be then, and the
  // dispatch picks one, so the dispatch itself compares no entries.
  logic [1:0] next_slot_held;
  logic [1:0] next_descriptor_waits;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic head_match;
      logic push_match;
      head_match = head.entry == place[c].entry;
      push_match = writeback_fire & writeback_push ? writeback_entry == place[c].entry : head_match;
      next_slot_held[c] = 1'b0;
      for (int s = 0; s < WALKS; s++) begin
        logic taken;
        logic kept;
        taken = dispatch_walk & free_slot == walk_t'(s);
        kept = slot_state[s] == SLOT_WALK & !writeback_select[s];
        next_slot_held[c] = next_slot_held[c] | (taken & head_match) | (kept & slot_entry[s] == place[c].entry);
      end
      next_descriptor_waits[c] = 1'b0;
      for (int i = 0; i < WAITS; i++) begin
        logic [4:0] entry_after;
        entry_after = wait_pop & i < WAITS - 1 ? wait_entry[(i + 1) % WAITS] : wait_entry[i];
        next_descriptor_waits[c] = next_descriptor_waits[c]
                                 | (load_push[i] ? push_match : shifted_valid[i] & entry_after == place[c].entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    head_slot_held <= next_slot_held[dispatch_fire];
    head_descriptor_waits <= next_descriptor_waits[dispatch_fire];
  end

  // RESPONSES
  logic response_load;
  response_t response_next;

  assign response_load = wait_to_response | dispatch_response;
  assign response_next = wait_to_response ? wait_descriptor[0] : dispatch_descriptor;

  always_ff @(posedge clk) begin
    if (reset) begin
      response_valid <= 1'b0;
    end else if (response_load) begin
      response_valid <= 1'b1;
    end else if (response_ready) begin
      response_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (response_load) begin
      response <= response_next;
    end
  end

  // ADMISSIONS
  // A spare register behind the output register takes a message while the
  // output is held, so a finishing walk waits only for the spare flag and
  // never for adm_ready, which arrives late from the far side of the die.
  logic admission_load;
  logic admission_open;
  logic admission_spare_load;
  admission_t admission_next;
  admission_t admission_spare;

  assign admission_load = finish_fire & finish_admit;
  assign admission_open = !admission_valid | admission_ready;
  assign admission_spare_load = admission_load & (admission_spare_valid | !admission_open);

  always_comb begin
    admission_next.reserved = '0;
    admission_next.index = finish_index;
    admission_next.reason = ADMIT_FIRST_QUERY;
    admission_next.resolver = finish_resolver;
    admission_next.client_address = finish_client_address;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      admission_valid <= 1'b0;
      admission_spare_valid <= 1'b0;
    end else begin
      if (admission_open) begin
        admission_valid <= admission_spare_valid | admission_load;
      end
      admission_spare_valid <= admission_spare_load | (admission_spare_valid & !admission_open);
    end
  end

  always_ff @(posedge clk) begin
    if (admission_open & (admission_spare_valid | admission_load)) begin
      admission <= admission_spare_valid ? admission_spare : admission_next;
    end
    if (admission_spare_load) begin
      admission_spare <= admission_next;
    end
  end

  // CHECKS
  // A block that its FIN freed never takes a delta. Such a delta would miss
  // the block, and its return would let a descriptor of another connection
  // leave before that connection's own delta.
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(dispatch_delta & head.fin_close) & !(finish_delta & slot_freed[finish_slot]));
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= '0;
      count[COUNT_QUERIES] <= egress_load & at_last;
      count[COUNT_INVALID_QUERY] <= finish_fire & finish_invalid;
      count[COUNT_RESETS] <= response_load & response_next.kind == RSP_RST;
      count[COUNT_CLOSED] <= response_load & response_next.kind == RSP_FIN_ACK;
      count[COUNT_ADMITTED] <= admission_load;
    end
  end

endmodule
