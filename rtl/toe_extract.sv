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
    logic acknowledge;                            // carried data or FIN of an acknowledged kind
    conn_index_t index;
    flow_tag_t tag;
    seq_t rcv_nxt;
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
    SLOT_FETCH = 2'd1,
    SLOT_SETUP = 2'd2,
    SLOT_FINISH = 2'd3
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

  function automatic logic length_in_range(input logic [7:0] length, input logic high, input logic [7:0] limit);
    return !high & length >= 8'd17 & length <= limit;
  endfunction

  function automatic logic [7:0] pick_lane(input logic [255:0] data, input logic [255:0] previous, input logic [4:0] lane,
                                           input logic [4:0] shift);
    logic [4:0] source_lane;
    source_lane = lane + {2'b0, shift[2:0]};
    if (shift != '0 & {1'b0, lane} + {1'b0, shift} <= 6'd31) begin
      return previous[8*lane +: 8];
    end
    return data[8*source_lane +: 8];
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
  logic [8:0] track_write_first;
  logic [8:0] track_write_end;
  logic [3:0] track_write_queries;
  logic track_write_admitted;
  logic track_write_closing;
  logic close_valid;
  logic [2:0] release_valid;
  logic [2:0][4:0] release_entry;

  queued_event_t [QUEUE_PLACES-1:0] place;
  queued_event_t head;
  logic event_accept;
  logic [4:0] finish_entry;
  conn_index_t finish_index;
  extent_t finish_extent;
  logic finish_cache;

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
    .write_entry(finish_entry),
    .write_first(track_write_first),
    .write_length_known(finish_cache),
    .write_end(track_write_end),
    .write_extent(finish_extent),
    .write_queries(track_write_queries),
    .write_admitted(track_write_admitted),
    .write_closing(track_write_closing),
    .close_valid(close_valid),
    .close_entry(head.entry),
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
    incoming.acknowledge = event_in.carried & !event_in.merge
                         & (event_in.kind == SEG_IN_ORDER | event_in.kind == SEG_HOLE
                          | event_in.kind == SEG_DUPLICATE | event_in.kind == SEG_OUTSIDE);
    incoming.index = event_in.index;
    incoming.tag = event_in.after.tag;
    incoming.rcv_nxt = event_in.after.rcv_nxt;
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

    always_comb begin
      if (!candidate.counted) begin
        candidate_category[c] = CLASS_DROP;
      end else if (!candidate.good | closing) begin
        candidate_category[c] = CLASS_RETIRE;
      end else if (candidate.rst) begin
        candidate_category[c] = CLASS_SILENT;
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
      candidate_changed[c] = (track_write_valid & track_write_ready & finish_entry == place[c].entry)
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
  logic [WAITS-1:0] wait_send;
  logic [WAITS-1:0][4:0] wait_entry;
  response_t [WAITS-1:0] wait_descriptor;
  logic wait_room;
  logic delta_room;
  logic response_free;
  logic admission_free;
  logic admission_spare_valid;                    // a message behind the output register
  logic wait_to_response;
  logic finish_fire;
  logic finish_load;
  logic wait_pop;
  logic finish_delta;
  logic finish_queue;
  logic finish_push;
  logic finish_response;
  logic finish_claims_wait;
  logic finish_claims_response;

  assign wait_room = !wait_valid[WAITS-1];
  assign response_free = !response_valid | response_ready;
  assign admission_free = !admission_spare_valid;
  assign wait_to_response = wait_valid[0] & wait_returned[0] & wait_send[0] & response_free;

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
  logic head_slot_held;                           // the head's connection holds a walk slot
  logic head_descriptor_waits;                    // the head's connection has a descriptor waiting
  logic dispatch_allowed;
  logic ack_direct;
  logic dispatch_delta;
  logic dispatch_queue;
  logic dispatch_response;
  logic dispatch_walk;
  response_t dispatch_descriptor;

  assign head = place[0];
  assign head_conflict = head.counted & head_slot_held;
  assign head_waits = head.counted & head_descriptor_waits;

  always_comb begin
    case (class_category)
      CLASS_ACK: dispatch_allowed = ack_direct | (wait_room & !finish_claims_wait);
      CLASS_SILENT, CLASS_SPLIT, CLASS_FIN: dispatch_allowed = wait_room & delta_room & !finish_claims_wait;
      CLASS_WALK: dispatch_allowed = walk_free;
      CLASS_RETIRE: dispatch_allowed = !head_waits | (wait_room & !finish_claims_wait);
      default: dispatch_allowed = 1'b1;
    endcase
  end

  assign dispatch_fire = class_valid & !head_conflict & dispatch_allowed;
  assign dispatch_delta = dispatch_fire
                        & (class_category == CLASS_SILENT | class_category == CLASS_SPLIT | class_category == CLASS_FIN);
  assign ack_direct = !head_waits & response_free & !wait_to_response & !finish_claims_response;
  assign dispatch_queue = dispatch_fire & ((head_waits & class_category == CLASS_RETIRE)
                                         | (!ack_direct & class_category == CLASS_ACK));
  assign dispatch_response = dispatch_fire & class_category == CLASS_ACK & ack_direct;
  assign dispatch_walk = class_valid & !head_conflict & walk_free & class_category == CLASS_WALK;
  assign close_valid = dispatch_delta;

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
  // Each slot carries the walk of one event. Passes of different slots share
  // the reader port, the rotator and the egress in the order of the pass
  // ring, so the cells of one pass reach the merge stage back to back.
  slot_state_t [WALKS-1:0] slot_state;
  logic [WALKS-1:0] slot_pass;                    // toggles with every pass
  logic [WALKS-1:0][4:0] slot_entry;
  conn_index_t [WALKS-1:0] slot_index;
  flow_tag_t [WALKS-1:0] slot_tag;
  seq_t [WALKS-1:0] slot_rcv_nxt;
  seq_t [WALKS-1:0] slot_rcv_plus;
  extent_t [WALKS-1:0] slot_extent;
  logic [WALKS-1:0] slot_fin;
  logic [WALKS-1:0] slot_acknowledge;
  logic [WALKS-1:0][31:0] slot_client_address;
  logic [WALKS-1:0][15:0] slot_client_port;
  logic [WALKS-1:0][1:0] slot_resolver;
  seq_t [WALKS-1:0] slot_ack;
  logic [WALKS-1:0][8:0] slot_first;
  logic [WALKS-1:0][8:0] slot_room;               // 256 less the bytes held at dispatch
  logic [WALKS-1:0][3:0] slot_queries;

  logic [WALKS-1:0][8:0] pass_position;
  logic [WALKS-1:0][8:0] pass_remaining;
  logic [WALKS-1:0] have_length;
  logic [WALKS-1:0][7:0] pass_length;
  logic [WALKS-1:0] too_long;
  logic [WALKS-1:0] length_bad;
  logic [WALKS-1:0] query_ok;
  logic [WALKS-1:0][4:0] pass_shift;
  logic [WALKS-1:0][1:0] beat_offset;
  logic [WALKS-1:0][3:0] visit_last;              // visit of the query's last beat
  logic [WALKS-1:0][3:0] visit_high;              // visit that holds the next prefix's high byte
  logic [WALKS-1:0][3:0] visit_low;               // visit that holds the next prefix's low byte
  logic [WALKS-1:0][4:0] pass_lane_low;           // lane of the next prefix's low byte
  logic [WALKS-1:0][3:0] visits;
  logic [WALKS-1:0][3:0] pass_cells;              // visits that read a cell, the rest only clock the merge
  logic [WALKS-1:0] target_own;
  logic [WALKS-1:0] next_captured;
  logic [WALKS-1:0][7:0] high_byte;
  logic [WALKS-1:0][7:0] next_low;
  logic [WALKS-1:0] next_high;                    // the next prefix's high byte is not zero
  logic [WALKS-1:0] next_checked;                // next_fits and next_bad hold the next prefix's checks
  logic [WALKS-1:0] next_fits;
  logic [WALKS-1:0] next_bad;
  logic [WALKS-1:0] a_done;
  logic [WALKS-1:0] header_bad;

  logic [WALKS-1:0][8:0] consumed;
  logic [WALKS-1:0][3:0] served;
  logic [WALKS-1:0] admit;
  logic [WALKS-1:0] admitted_now;
  outcome_t [WALKS-1:0] outcome;
  logic [WALKS-1:0] walk_cache;

  // Slot picks
  logic free_any;
  walk_t free_slot;
  logic setup_from_slot;
  walk_t setup_slot;

  always_comb begin
    free_any = 1'b0;
    free_slot = '0;
    setup_from_slot = 1'b0;
    setup_slot = '0;
    for (int s = WALKS - 1; s >= 0; s--) begin
      if (slot_state[s] == SLOT_IDLE) begin
        free_any = 1'b1;
        free_slot = walk_t'(s);
      end
      if (slot_state[s] == SLOT_SETUP) begin
        setup_from_slot = 1'b1;
        setup_slot = walk_t'(s);
      end
    end
  end

  assign walk_free = free_any & !setup_from_slot;

  // PASS DECISIONS
  // A slot decides its pass from its own registers, so passes of other
  // slots go on through the merge stage in the same cycle. The next prefix
  // is checked a cycle after its capture, so that a walk whose next query
  // is not complete finishes without another pass.
  logic [WALKS-1:0] transition;
  logic [WALKS-1:0] advance;
  logic [WALKS-1:0] restart;
  outcome_t [WALKS-1:0] outcome_next;
  logic [WALKS-1:0] cache_next;
  logic [WALKS-1:0][8:0] leftover;
  logic [WALKS-1:0] leftover_none;
  logic [WALKS-1:0] leftover_one;
  logic [WALKS-1:0] limit_hit;

  for (genvar s = 0; s < WALKS; s++) begin : g_decide
    assign leftover[s] = pass_remaining[s] - {1'b0, pass_length[s]} - 9'd2;
    assign limit_hit[s] = slot_queries[s] + served[s] >= cfg.queries_per_connection;

    // The leftover checks are read only once the query is sent, which is
    // cycles after the pass length last changed, so they come from registers.
    always_ff @(posedge clk) begin
      leftover_none[s] <= leftover[s] == 9'd0;
      leftover_one[s] <= leftover[s] == 9'd1;
    end

    always_comb begin
      transition[s] = 1'b0;
      advance[s] = 1'b0;
      restart[s] = 1'b0;
      outcome_next[s] = END_NORMAL;
      cache_next[s] = 1'b0;
      if (slot_state[s] == SLOT_FETCH) begin
        transition[s] = 1'b1;
        if (header_bad[s] | length_bad[s]) begin
          outcome_next[s] = END_INVALID;
        end else if (!have_length[s] & pass_remaining[s][8:1] == '0) begin
          outcome_next[s] = pass_remaining[s][0] ? END_SPLIT : END_NORMAL;
        end else if (have_length[s] & !query_ok[s]) begin
          cache_next[s] = 1'b1;
        end else if (a_done[s] & limit_hit[s]) begin
          outcome_next[s] = END_LIMIT;
        end else if (a_done[s] & leftover_none[s]) begin
          outcome_next[s] = END_NORMAL;
        end else if (a_done[s] & leftover_one[s]) begin
          outcome_next[s] = END_SPLIT;
        end else if (a_done[s] & next_checked[s]) begin
          advance[s] = 1'b1;
          restart[s] = next_fits[s];
          outcome_next[s] = next_bad[s] ? END_INVALID : END_NORMAL;
          cache_next[s] = !next_bad[s] & !next_fits[s];
        end else begin
          transition[s] = 1'b0;
        end
      end
    end
  end

  // PASS SETUP
  // A pass reads the cells from one prefix on, rotated so that the query
  // behind that prefix starts in lane 0. A restarting slot goes first, and a
  // new walk waits for the next cycle.
  logic setup_now;
  walk_t setup_target;
  logic [8:0] setup_position;
  logic [8:0] setup_remaining;
  logic setup_have;
  logic [7:0] setup_length;
  extent_t setup_extent;
  logic [4:0] setup_shift;
  logic [1:0] setup_offset;
  logic [3:0] setup_visits;
  logic [3:0] setup_cells;
  logic setup_length_bad;
  logic setup_query_ok;
  logic setup_fetch;
  logic [7:0] dispatch_length;
  logic dispatch_length_bad;
  logic dispatch_query_ok;
  logic dispatch_fetch;

  assign setup_now = dispatch_walk | setup_from_slot;
  assign setup_target = setup_from_slot ? setup_slot : free_slot;

  always_comb begin
    if (setup_from_slot) begin
      setup_position = pass_position[setup_slot];
      setup_remaining = pass_remaining[setup_slot];
      setup_length = pass_length[setup_slot];
      setup_extent = slot_extent[setup_slot];
    end else begin
      setup_position = class_first;
      setup_remaining = class_remaining;
      setup_length = dispatch_length;
      setup_extent = head.extent;
    end
  end

  assign dispatch_length = 8'(class_span - 9'd2);
  assign dispatch_length_bad = class_length_known & !length_in_range(dispatch_length, 1'b0, cfg.max_query_length);
  // A walk of a known query is classified only when the query is held whole.
  assign dispatch_query_ok = class_length_known & !dispatch_length_bad;
  assign dispatch_fetch = class_remaining[8:1] != '0 & (!class_length_known | dispatch_query_ok);

  // A slot restarts only after its next prefix was checked to fit, so the
  // new pass has a good length and a complete query.
  assign setup_have = setup_from_slot | class_length_known;
  assign setup_length_bad = !setup_from_slot & dispatch_length_bad;
  assign setup_query_ok = setup_from_slot | dispatch_query_ok;
  assign setup_fetch = setup_from_slot | dispatch_fetch;

  assign setup_shift = setup_position[4:0] + 5'd2;
  assign setup_offset = setup_shift == 5'd1 ? 2'd2 : 2'd1;

  // Visits that matter to the merge stage are counted here from the length,
  // so that the merge stage only compares the visit number.
  logic [8:0] setup_length_plus;
  logic [3:0] setup_visit_last;
  logic [3:0] setup_visit_high;
  logic [3:0] setup_visit_low;

  assign setup_length_plus = {1'b0, setup_length} + 9'd1;
  assign setup_visit_last = {2'b0, setup_offset} + {1'b0, 3'((setup_length - 8'd1) >> 5)};
  assign setup_visit_high = {2'b0, setup_offset} + {1'b0, setup_length[7:5]};
  assign setup_visit_low = {2'b0, setup_offset} + setup_length_plus[8:5];

  // Cells past the held bytes are not read, but their visits still pass
  // through the merge stage, because a beat is completed by the visit after
  // it.
  assign setup_cells = 4'((10'(setup_position[4:0]) + 10'(setup_remaining) + 10'd31) >> 5);

  // Visits of a new walk are counted from the class registers and those of
  // a restart from the slot, so that the choice between them comes last.
  logic [1:0] restart_offset;
  logic [3:0] restart_visits;
  logic [1:0] dispatch_offset;
  logic [3:0] dispatch_visits;
  logic dispatch_prefix_only;

  assign restart_offset = pass_position[setup_slot][4:0] == 5'd31 ? 2'd2 : 2'd1;
  assign restart_visits = 4'((pass_remaining[setup_slot] + 9'd29) >> 5) + {2'b0, restart_offset};
  assign dispatch_offset = class_first[4:0] == 5'd31 ? 2'd2 : 2'd1;
  assign dispatch_visits = 4'((class_remaining + 9'd29) >> 5) + {2'b0, dispatch_offset};

  // A new walk whose held bytes cannot hold the shortest valid query reads
  // its prefix and nothing more.
  assign dispatch_prefix_only = !class_length_known & class_remaining < 9'd19;

  always_comb begin
    if (!setup_fetch) begin
      setup_visits = 4'd0;
    end else if (setup_from_slot) begin
      setup_visits = restart_visits;
    end else if (dispatch_prefix_only) begin
      setup_visits = {2'b0, dispatch_offset};
    end else begin
      setup_visits = dispatch_visits;
    end
  end

  // PASS RING
  // Passes with cells to read wait here in issue order. The head is the pass
  // whose cells arrive next. It leaves when its last cell is taken or when
  // its slot decides early.
  walk_t [WALKS-1:0] ring;
  logic [2:0] ring_count;
  logic [2:0] issue_offset;                       // ring place of the pass being issued
  logic [3:0] issue_next;
  logic [3:0] expect_next;
  logic [2:0] generation;
  walk_t head_slot;
  logic ring_pop;
  logic ring_push;
  logic head_done;

  assign head_slot = ring[0];

  // CELL REQUESTS
  logic request_valid;
  logic [1:0] request_bank;
  logic [7:0] request_row;
  logic [3:0] request_visit;
  logic [2:0] request_generation;
  walk_t request_slot;
  logic request_pass;
  logic [4:0] request_shift;
  logic request_granted;
  logic request_dummy;                            // a visit without a read, granted at once
  logic request_free;
  logic request_load;
  logic issue_from_ring;
  walk_t issue_slot;
  logic [2:0] issue_cell_base;
  extent_t issue_extent;
  logic [3:0] issue_visits;
  logic issue_dummy;
  logic issue_pass;
  logic [4:0] issue_shift;
  logic [3:0] issue_visit;
  logic issue_ok;
  logic issue_last;
  logic [2:0] issue_cell;
  logic [1:0] issue_bank;
  logic [3:0] issue_lanes;
  logic egress_held;
  logic rotate_valid;
  logic arrival_drop;
  logic arrival_accept;

  // The grant crosses the die, so it only selects between next states that
  // are ready before it arrives.
  assign request_granted = (request_valid & request_dummy) | |(reader_grant & reader_request);
  assign request_free = !request_valid | request_granted;

  assign issue_from_ring = issue_offset != ring_count;

  always_comb begin
    if (issue_from_ring) begin
      issue_slot = ring[issue_offset];
      issue_cell_base = pass_position[issue_slot][7:5];
      issue_extent = slot_extent[issue_slot];
      issue_visits = visits[issue_slot];
      issue_pass = slot_pass[issue_slot];
      issue_shift = pass_shift[issue_slot];
      issue_visit = issue_next;
      issue_ok = !transition[issue_slot];
    end else begin
      issue_slot = setup_target;
      issue_cell_base = setup_position[7:5];
      issue_extent = setup_extent;
      issue_visits = setup_visits;
      issue_pass = !slot_pass[setup_target];
      issue_shift = setup_shift;
      issue_visit = '0;
      issue_ok = setup_now & setup_fetch;
    end
    issue_ok = issue_ok & !(egress_held & rotate_valid);
  end

  assign issue_last = issue_visit + 4'd1 == issue_visits;
  // The first visit of a pass always reads, so only the ring's registers
  // decide a visit without a read.
  assign issue_dummy = issue_from_ring & issue_next >= pass_cells[issue_slot];
  assign issue_cell = issue_cell_base + issue_visit[2:0];
  assign issue_bank = issue_cell[1:0] + issue_extent[1:0];
  assign request_load = request_free & issue_ok;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      issue_lanes[b] = issue_ok & !issue_dummy & issue_bank == 2'(b);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
      reader_request <= '0;
    end else begin
      request_valid <= issue_ok | (request_valid & !request_granted);
      if (request_free) begin
        reader_request <= issue_lanes;
      end
    end
  end

  // Loaded whenever the request is free, since a request that is not
  // issued leaves them unused.
  always_ff @(posedge clk) begin
    if (request_free) begin
      request_bank <= issue_bank;
      request_dummy <= issue_dummy;
      request_row <= {issue_extent, issue_cell[2]};
      request_visit <= issue_visit;
      request_generation <= generation;
      request_slot <= issue_slot;
      request_pass <= issue_pass;
      request_shift <= issue_shift;
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      reader_row[b] = request_row;
    end
  end

  // ARRIVALS
  // The grant-to-data delay is fixed, so a short shift register names the
  // cell that each returning read belongs to.
  logic [2:0] flight_valid;
  logic [2:0] flight_dummy;
  logic [2:0][1:0] flight_bank;
  logic [2:0][3:0] flight_visit;
  logic [2:0][2:0] flight_generation;
  walk_t [2:0] flight_slot;
  logic [2:0] flight_pass;
  logic [2:0][4:0] flight_shift;

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], request_granted};
    end
  end

  always_ff @(posedge clk) begin
    flight_bank <= {flight_bank[1:0], request_bank};
    flight_dummy <= {flight_dummy[1:0], request_dummy};
    flight_visit <= {flight_visit[1:0], request_visit};
    flight_generation <= {flight_generation[1:0], request_generation};
    flight_slot <= {flight_slot[1:0], request_slot};
    flight_pass <= {flight_pass[1:0], request_pass};
    flight_shift <= {flight_shift[1:0], request_shift};
  end

  // The bank and the coarse rotation of an arriving cell are also kept
  // one-hot, a copy for every four byte lanes, because one select for all
  // 256 bits is too slow on its buffer tree at placement.
  localparam int SELECT_COPIES = 8;

  logic [SELECT_COPIES-1:0][3:0] arrival_bank;
  logic [SELECT_COPIES-1:0][3:0] arrival_quarter;

  (* keep *)
  always_ff @(posedge clk) begin
    for (int copy = 0; copy < SELECT_COPIES; copy++) begin
      for (int b = 0; b < 4; b++) begin
        arrival_bank[copy][b] <= flight_bank[1] == 2'(b);
        arrival_quarter[copy][b] <= flight_shift[1][4:3] == 2'(b);
      end
    end
  end

  // A cell of a pass that was decided early is dropped quietly. A cell of
  // the head pass that finds the rotate stage full rewinds the requests to
  // it, since every later cell would arrive out of place.
  logic arrival_live;
  logic rotate_free;
  logic rotate_consume;
  logic [255:0] arrival_data;

  assign arrival_live = flight_valid[2] & (reader_read_valid[flight_bank[2]] | flight_dummy[2])
                      & flight_generation[2] == generation
                      & ring_count != '0 & flight_slot[2] == head_slot & flight_pass[2] == slot_pass[head_slot]
                      & !transition[head_slot];
  assign arrival_accept = arrival_live & flight_visit[2] == expect_next & rotate_free;
  assign arrival_drop = arrival_live & !arrival_accept;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      arrival_data[8*i +: 8] = '0;
      for (int b = 0; b < 4; b++) begin
        arrival_data[8*i +: 8] = arrival_data[8*i +: 8] | ({8{arrival_bank[i / 4][b]}} & rb_read_data[b][8*i +: 8]);
      end
    end
  end

  assign head_done = arrival_accept & expect_next + 4'd1 == visits[head_slot];
  assign ring_pop = ring_count != '0 & (head_done | transition[head_slot]);
  assign ring_push = setup_now & setup_fetch;

  always_ff @(posedge clk) begin
    if (reset) begin
      ring_count <= '0;
    end else begin
      ring_count <= ring_count - 3'(ring_pop) + 3'(ring_push);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < WALKS; i++) begin
      logic [2:0] place_after;
      place_after = ring_count - 3'(ring_pop);
      if (ring_push & place_after == 3'(i)) begin
        ring[i] <= setup_target;
      end else if (ring_pop & i < WALKS - 1) begin
        ring[i] <= ring[i + 1];
      end
    end
  end

  logic [2:0] offset_after_pop;

  assign offset_after_pop = issue_offset - 3'(ring_pop & issue_offset != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_offset <= '0;
      issue_next <= '0;
      expect_next <= '0;
      generation <= '0;
    end else begin
      if (arrival_drop) begin
        issue_offset <= '0;
        issue_next <= expect_next;
        generation <= generation + 3'd1;
      end else if (request_load & issue_last) begin
        issue_offset <= offset_after_pop + 3'd1;
        issue_next <= '0;
      end else if (request_load) begin
        issue_offset <= offset_after_pop;
        issue_next <= issue_visit + 4'd1;
      end else begin
        issue_offset <= offset_after_pop;
        if (ring_pop & issue_offset == '0) begin
          issue_next <= '0;
        end
      end
      if (ring_pop) begin
        expect_next <= '0;
      end else if (arrival_accept) begin
        expect_next <= expect_next + 4'd1;
      end
    end
  end

  // ROTATE STAGE
  logic rotate_clk;
  logic [255:0] rotate_data;
  logic [3:0] rotate_visit;
  walk_t rotate_slot;
  logic rotate_pass;
  logic [4:0] rotate_shift;
  logic [4:0] header_shift;                       // copy of rotate_shift for the header lanes alone
  logic [4:0] pick_shift;                         // copy of rotate_shift for the prefix picks alone
  walk_t egress_slot;                             // copy of rotate_slot for the egress context alone
  logic [WALKS-1:0] rotate_select;                // rotate_slot, one-hot, for the slot captures
  logic [WALKS-1:0] stage_select;                 // rotate_slot, one-hot, for the slot fields
  logic [255:0] coarse;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      coarse[8*i +: 8] = '0;
      for (int q = 0; q < 4; q++) begin
        coarse[8*i +: 8] = coarse[8*i +: 8] | ({8{arrival_quarter[i / 4][q]}} & arrival_data[8*((i + 8*q) % 32) +: 8]);
      end
    end
  end

  toe_clock_gate rotate_gate (
    .clk(clk),
    .enable(arrival_accept),
    .test_enable(test_enable),
    .gated_clk(rotate_clk)
  );

  (* keep *)
  always_ff @(posedge rotate_clk) begin
    rotate_data <= coarse;
    rotate_visit <= flight_visit[2];
    rotate_slot <= flight_slot[2];
    rotate_pass <= flight_pass[2];
    rotate_shift <= flight_shift[2];
  end

  (* keep *)
  always_ff @(posedge rotate_clk) begin
    header_shift <= flight_shift[2];
  end

  (* keep *)
  always_ff @(posedge rotate_clk) begin
    pick_shift <= flight_shift[2];
  end

  (* keep *)
  always_ff @(posedge rotate_clk) begin
    egress_slot <= flight_slot[2];
    for (int s = 0; s < WALKS; s++) begin
      rotate_select[s] <= flight_slot[2] == walk_t'(s);
      stage_select[s] <= flight_slot[2] == walk_t'(s);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_valid <= 1'b0;
    end else if (arrival_accept) begin
      rotate_valid <= 1'b1;
    end else if (rotate_consume) begin
      rotate_valid <= 1'b0;
    end
  end

  // MERGE AND PARSE
  logic [255:0] fine;
  logic [255:0] rotate_previous;
  logic [255:0] merged;
  logic [31:0] take_previous;
  logic rotate_live;
  logic emitted_valid;
  logic rejected_valid;
  walk_t emitted_slot;
  logic [7:0] stage_length;
  logic [1:0] stage_offset;
  logic stage_query_ok;
  logic stage_done;
  logic stage_target_own;
  logic stage_captured;
  logic [7:0] stage_high_byte;
  logic [8:0] stage_remaining;
  logic [3:0] stage_visit_last;
  logic [3:0] stage_visit_high;
  logic [3:0] stage_visit_low;
  logic [4:0] stage_lane_low;
  logic stage_active;
  logic in_query;
  logic at_first;
  logic at_last;
  logic header_ok;
  logic emit_want;
  logic egress_ready;
  logic stage_take;
  logic egress_load;

  // The slot fields are picked by AND-OR on the one-hot copy.
  logic stage_fetch;
  logic stage_pass;
  logic stage_transition;

  always_comb begin
    stage_fetch = 1'b0;
    stage_pass = 1'b0;
    stage_transition = 1'b0;
    stage_length = '0;
    stage_offset = '0;
    stage_query_ok = 1'b0;
    stage_done = 1'b0;
    stage_target_own = 1'b0;
    stage_captured = 1'b0;
    stage_high_byte = '0;
    stage_remaining = '0;
    stage_visit_last = '0;
    stage_visit_high = '0;
    stage_visit_low = '0;
    stage_lane_low = '0;
    for (int s = 0; s < WALKS; s++) begin
      if (stage_select[s]) begin
        stage_fetch = stage_fetch | slot_state[s] == SLOT_FETCH;
        stage_pass = stage_pass | slot_pass[s];
        stage_transition = stage_transition | transition[s];
        stage_length = stage_length | pass_length[s];
        stage_offset = stage_offset | beat_offset[s];
        stage_query_ok = stage_query_ok | query_ok[s];
        stage_done = stage_done | a_done[s];
        stage_target_own = stage_target_own | target_own[s];
        stage_captured = stage_captured | next_captured[s];
        stage_high_byte = stage_high_byte | high_byte[s];
        stage_remaining = stage_remaining | pass_remaining[s];
        stage_visit_last = stage_visit_last | visit_last[s];
        stage_visit_high = stage_visit_high | visit_high[s];
        stage_visit_low = stage_visit_low | visit_low[s];
        stage_lane_low = stage_lane_low | pass_lane_low[s];
      end
    end
  end

  assign rotate_live = rotate_valid & stage_fetch & stage_pass == rotate_pass & !stage_transition
                     & !(rejected_valid & emitted_slot == rotate_slot);

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      fine[8*i +: 8] = rotate_data[8*((i + int'(rotate_shift[2:0])) % 32) +: 8];
      take_previous[i] = rotate_shift != '0 & 6'(i) + {1'b0, rotate_shift} <= 6'd31;
      merged[8*i +: 8] = take_previous[i] ? rotate_previous[8*i +: 8] : fine[8*i +: 8];
    end
  end

  assign stage_active = rotate_live;
  assign in_query = stage_query_ok & !stage_done & rotate_visit >= {2'b0, stage_offset} & rotate_visit <= stage_visit_last;
  assign at_first = rotate_visit == {2'b0, stage_offset};
  assign at_last = rotate_visit == stage_visit_last;

  // QR 0, opcode 0, QDCOUNT 1, ANCOUNT 0, NSCOUNT 0, ARCOUNT at most 1.
  // Lanes 2 to 11 are merged again from their own copy of the shift, which
  // keeps the check off the shift's fan-out to the whole rotator.
  logic [95:0] header_lanes;

  always_comb begin
    header_lanes = '0;
    for (int i = 2; i < 12; i++) begin
      header_lanes[8*i +: 8] = header_shift != '0 & 6'(i) + {1'b0, header_shift} <= 6'd31
                             ? rotate_previous[8*i +: 8]
                             : rotate_data[8*((i + int'(header_shift[2:0])) % 32) +: 8];
    end
  end

  assign header_ok = (header_lanes[23:16] & 8'hF8) == 8'h00
                   & {header_lanes[39:32], header_lanes[47:40]} == 16'd1
                   & {header_lanes[55:48], header_lanes[63:56]} == 16'd0
                   & {header_lanes[71:64], header_lanes[79:72]} == 16'd0
                   & {header_lanes[87:80], header_lanes[95:88]} <= 16'd1;

  assign egress_ready = !m_axis_tvalid | m_axis_tready;

  // A held egress holds the rotate stage whether or not its beat is a query
  // beat, so the captures and the arrival do not wait for the query decode.
  // A cell refused then is read again.
  assign rotate_free = !rotate_valid | egress_ready;
  assign rotate_consume = rotate_valid & egress_ready;
  assign stage_take = stage_active & egress_ready;
  assign emit_want = stage_active & in_query;
  assign egress_load = emit_want & egress_ready & (!at_first | header_ok);

  // EMISSION RECORD
  // The end of a sent query and a failed header check reach the slot
  // registers a cycle later, so the header check does not feed them. A slot
  // with a failed check waiting here takes no further beat.
  always_ff @(posedge clk) begin
    if (reset) begin
      emitted_valid <= 1'b0;
      rejected_valid <= 1'b0;
    end else begin
      emitted_valid <= egress_load & at_last;
      rejected_valid <= stage_take & in_query & at_first & !header_ok;
    end
  end

  always_ff @(posedge clk) begin
    emitted_slot <= egress_slot;
  end

  logic previous_clk;

  toe_clock_gate previous_gate (
    .clk(clk),
    .enable(stage_take),
    .test_enable(test_enable),
    .gated_clk(previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    rotate_previous <= fine;
  end

  // PREFIX CAPTURE
  // The prefix of the pass's own query sits in lanes 30 and 31 of beat -1.
  // The prefix after it is picked from the beats by its offset. The picks
  // merge their own lane again from a kept copy of the shift, which keeps
  // them off the shift's fan-out to the whole rotator.
  logic [15:0] own_value;
  logic own_take;
  logic own_length_bad;
  logic own_query_ok;
  logic [8:0] own_length_plus;
  logic [3:0] own_visit_last;
  logic [3:0] own_visit_high;
  logic [3:0] own_visit_low;
  logic next_hit_high;
  logic next_hit_low;
  logic [7:0] next_pick_high;
  logic [7:0] next_pick_low;
  logic [7:0] next_high_byte;

  assign own_value = {merged[247:240], merged[255:248]};
  assign own_take = stage_take & stage_target_own & rotate_visit + 4'd1 == {2'b0, stage_offset};
  assign own_length_bad = !length_in_range(own_value[7:0], own_value[15:8] != '0, cfg.max_query_length);
  assign own_query_ok = !own_length_bad & stage_remaining >= {1'b0, own_value[7:0]} + 9'd2;

  assign own_length_plus = {1'b0, own_value[7:0]} + 9'd1;
  assign own_visit_last = {2'b0, stage_offset} + {1'b0, 3'((own_value[7:0] - 8'd1) >> 5)};
  assign own_visit_high = {2'b0, stage_offset} + {1'b0, own_value[7:5]};
  assign own_visit_low = {2'b0, stage_offset} + own_length_plus[8:5];

  assign next_hit_high = stage_take & !stage_target_own & stage_query_ok & !stage_captured & rotate_visit == stage_visit_high;
  assign next_hit_low = stage_take & !stage_target_own & stage_query_ok & !stage_captured & rotate_visit == stage_visit_low;
  assign next_pick_high = pick_lane(rotate_data, rotate_previous, stage_length[4:0], pick_shift);
  assign next_pick_low = pick_lane(rotate_data, rotate_previous, stage_lane_low, pick_shift);
  assign next_high_byte = next_hit_high ? next_pick_high : stage_high_byte;

  // SLOT REGISTERS
  for (genvar s = 0; s < WALKS; s++) begin : g_slot
    logic dispatch_here;
    logic setup_here;
    logic take_here;
    logic emit_here;
    logic context_clk;

    assign dispatch_here = dispatch_walk & free_slot == walk_t'(s);
    assign setup_here = setup_now & setup_target == walk_t'(s);
    assign take_here = stage_take & rotate_select[s];
    assign emit_here = emitted_valid & emitted_slot == walk_t'(s);

    always_ff @(posedge clk) begin
      if (reset) begin
        slot_state[s] <= SLOT_IDLE;
        slot_pass[s] <= 1'b0;
      end else begin
        case (slot_state[s])
          SLOT_IDLE: begin
            if (dispatch_here) begin
              slot_state[s] <= SLOT_FETCH;
            end
          end
          SLOT_FETCH: begin
            if (transition[s]) begin
              slot_state[s] <= restart[s] ? SLOT_SETUP : SLOT_FINISH;
            end
          end
          SLOT_SETUP: begin
            slot_state[s] <= SLOT_FETCH;
          end
          default: begin
            if (finish_fire & finish_chosen[s]) begin
              slot_state[s] <= SLOT_IDLE;
            end
          end
        endcase
        if (setup_here) begin
          slot_pass[s] <= !slot_pass[s];
        end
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
      slot_fin[s] <= head.fin;
      slot_acknowledge[s] <= head.acknowledge;
      slot_client_address[s] <= head.client_address;
      slot_client_port[s] <= head.client_port;
      slot_resolver[s] <= head.resolver;
      slot_ack[s] <= head.ack;
      slot_first[s] <= class_first;
      slot_room[s] <= 9'd256 - class_remaining;
      slot_queries[s] <= class_queries;
    end

    // Pass registers follow a setup, a restart at the next prefix and the
    // merge stage's captures for this slot.
    always_ff @(posedge clk) begin
      if (setup_here) begin
        pass_position[s] <= setup_position;
        pass_remaining[s] <= setup_remaining;
        have_length[s] <= setup_have;
        pass_length[s] <= setup_length;
        too_long[s] <= 1'b0;
        length_bad[s] <= setup_length_bad;
        query_ok[s] <= setup_query_ok;
        pass_shift[s] <= setup_shift;
        beat_offset[s] <= setup_offset;
        visit_last[s] <= setup_visit_last;
        visit_high[s] <= setup_visit_high;
        visit_low[s] <= setup_visit_low;
        pass_lane_low[s] <= setup_length_plus[4:0];
        visits[s] <= setup_visits;
        pass_cells[s] <= setup_cells;
        target_own[s] <= !setup_have;
        next_captured[s] <= 1'b0;
        a_done[s] <= 1'b0;
        header_bad[s] <= 1'b0;
      end else if (advance[s]) begin
        pass_position[s] <= pass_position[s] + {1'b0, pass_length[s]} + 9'd2;
        pass_remaining[s] <= leftover[s];
        have_length[s] <= 1'b1;
        pass_length[s] <= next_low[s];
        too_long[s] <= next_high[s];
      end else if (take_here) begin
        if (own_take) begin
          have_length[s] <= 1'b1;
          pass_length[s] <= own_value[7:0];
          visit_last[s] <= own_visit_last;
          visit_high[s] <= own_visit_high;
          visit_low[s] <= own_visit_low;
          pass_lane_low[s] <= own_length_plus[4:0];
          too_long[s] <= own_value[15:8] != '0;
          length_bad[s] <= own_length_bad;
          query_ok[s] <= own_query_ok;
          target_own[s] <= 1'b0;
        end
        if (next_hit_high) begin
          high_byte[s] <= next_pick_high;
        end
        if (next_hit_low) begin
          next_captured[s] <= 1'b1;
          next_low[s] <= next_pick_low;
          next_high[s] <= next_high_byte != '0;
        end
      end
      if (rejected_valid & emitted_slot == walk_t'(s)) begin
        header_bad[s] <= 1'b1;
      end
      if (emit_here) begin
        a_done[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (setup_here) begin
        next_checked[s] <= 1'b0;
      end else if (next_captured[s]) begin
        next_checked[s] <= 1'b1;
      end
      next_bad[s] <= !length_in_range(next_low[s], next_high[s], cfg.max_query_length);
      next_fits[s] <= length_in_range(next_low[s], next_high[s], cfg.max_query_length)
                    & leftover[s] >= {1'b0, next_low[s]} + 9'd2;
    end

    // Walk totals
    always_ff @(posedge clk) begin
      if (dispatch_here) begin
        consumed[s] <= '0;
        served[s] <= '0;
        admit[s] <= 1'b0;
        admitted_now[s] <= class_admitted;
      end else if (emit_here) begin
        consumed[s] <= consumed[s] + {1'b0, pass_length[s]} + 9'd2;
        served[s] <= served[s] + 4'd1;
        admit[s] <= admit[s] | !admitted_now[s];
        admitted_now[s] <= 1'b1;
      end
    end

    always_ff @(posedge clk) begin
      if (transition[s]) begin
        outcome[s] <= outcome_next[s];
        walk_cache[s] <= cache_next[s];
      end
    end
  end

  // QUERY EGRESS
  logic egress_clk;
  logic [31:0] last_keep;
  egress_user_t egress_user;
  logic [1:0] egress_resolver;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      last_keep[i] = stage_length[4:0] == '0 | 5'(i) < stage_length[4:0];
    end
  end

  assign egress_resolver = slot_resolver[egress_slot];

  always_comb begin
    egress_user.reserved = '0;
    egress_user.index = slot_index[egress_slot];
    egress_user.resolver = egress_resolver;
    egress_user.length = stage_length;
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
    m_axis_tdata <= merged;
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

  // FINISH
  // One finishing slot is chosen a cycle ahead, and its small results are
  // computed into registers then, so that the finish sees only flops and
  // the wide context behind a registered select.
  logic [8:0] finish_first;
  logic [8:0] finish_room;
  logic [7:0] finish_length;
  logic [8:0] finish_end;
  close_action_t finish_close;
  logic finish_needs_delta;
  logic finish_send;
  seq_t finish_ack;                               // rcv_nxt, plus one when the FIN-ACK acknowledges the FIN
  logic [3:0] finish_queries;
  logic [8:0] finish_consumed;
  logic [3:0] finish_served;
  logic finish_admit;
  logic finish_admitted;
  logic finish_invalid;
  logic finish_behind;
  logic finish_ready;
  response_t finish_descriptor;
  logic [1:0] finish_resolver;
  logic [31:0] finish_client_address;

  logic pick_any;
  walk_t pick_slot;
  logic [WALKS-1:0] pick_select;                  // pick_slot, one-hot
  close_action_t pick_close;
  logic [8:0] pick_first;

  always_comb begin
    logic lower;
    lower = 1'b0;
    pick_slot = '0;
    for (int s = 0; s < WALKS; s++) begin
      logic candidate;
      candidate = slot_state[s] == SLOT_FINISH & !(finish_valid & finish_chosen[s]);
      pick_select[s] = candidate & !lower;
      pick_slot = pick_slot | (pick_select[s] ? walk_t'(s) : '0);
      lower = lower | candidate;
    end
    pick_any = lower;
  end

  // The picked slot's context is read by AND-OR on the one-hot pick.
  logic [4:0] pick_entry;
  logic [8:0] pick_slot_first;
  logic [8:0] pick_room;
  logic [7:0] pick_length;
  outcome_t pick_outcome;
  logic pick_fin;
  logic pick_acknowledge;
  seq_t pick_rcv_nxt;
  seq_t pick_rcv_plus;
  logic [3:0] pick_queries;
  logic [8:0] pick_consumed;
  logic [3:0] pick_served;
  logic pick_admit;
  logic pick_admitted;
  logic pick_cache;

  always_comb begin
    pick_entry = '0;
    pick_slot_first = '0;
    pick_room = '0;
    pick_length = '0;
    pick_outcome = END_NORMAL;
    pick_fin = 1'b0;
    pick_acknowledge = 1'b0;
    pick_rcv_nxt = '0;
    pick_rcv_plus = '0;
    pick_queries = '0;
    pick_consumed = '0;
    pick_served = '0;
    pick_admit = 1'b0;
    pick_admitted = 1'b0;
    pick_cache = 1'b0;
    for (int s = 0; s < WALKS; s++) begin
      if (pick_select[s]) begin
        pick_entry = pick_entry | slot_entry[s];
        pick_slot_first = pick_slot_first | slot_first[s];
        pick_room = pick_room | slot_room[s];
        pick_length = pick_length | pass_length[s];
        pick_outcome = outcome_t'(pick_outcome | outcome[s]);
        pick_fin = pick_fin | slot_fin[s];
        pick_acknowledge = pick_acknowledge | slot_acknowledge[s];
        pick_rcv_nxt = pick_rcv_nxt | slot_rcv_nxt[s];
        pick_rcv_plus = pick_rcv_plus | slot_rcv_plus[s];
        pick_queries = pick_queries | slot_queries[s];
        pick_consumed = pick_consumed | consumed[s];
        pick_served = pick_served | served[s];
        pick_admit = pick_admit | admit[s];
        pick_admitted = pick_admitted | admitted_now[s];
        pick_cache = pick_cache | walk_cache[s];
      end
    end
  end

  always_comb begin
    if (pick_outcome == END_INVALID | pick_outcome == END_SPLIT) begin
      pick_close = CLOSE_RESET;
    end else if (pick_outcome == END_LIMIT | pick_fin) begin
      pick_close = CLOSE_FIN;
    end else begin
      pick_close = CLOSE_NONE;
    end
  end

  assign pick_first = pick_slot_first + pick_consumed;

  always_ff @(posedge clk) begin
    if (reset) begin
      finish_valid <= 1'b0;
    end else if (!finish_valid | finish_fire) begin
      finish_valid <= pick_any;
    end
  end

  always_ff @(posedge clk) begin
    if (finish_load) begin
      finish_slot <= pick_slot;
      finish_chosen <= pick_select;
      finish_entry <= pick_entry;
      finish_first <= pick_first;
      finish_room <= pick_room;
      finish_length <= pick_length;
      finish_close <= pick_close;
      finish_needs_delta <= pick_consumed != '0 | pick_close != CLOSE_NONE;
      finish_send <= pick_consumed != '0 | pick_close != CLOSE_NONE | pick_acknowledge;
      finish_ack <= pick_close == CLOSE_FIN & pick_fin ? pick_rcv_plus : pick_rcv_nxt;
      finish_queries <= pick_queries + pick_served;
      finish_consumed <= pick_consumed;
      finish_served <= pick_served;
      finish_admit <= pick_admit;
      finish_admitted <= pick_admitted;
      finish_cache <= pick_cache;
      finish_invalid <= pick_outcome == END_INVALID;
    end
  end

  assign finish_end = finish_first + {1'b0, finish_length} + 9'd2;
  assign finish_index = slot_index[finish_slot];
  assign finish_extent = slot_extent[finish_slot];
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

  // The wait places that hold the finishing walk's entry are marked when the
  // finish register loads and follow the queue's shifts after that, so the
  // finish compares no entries. No event of that connection is dispatched
  // while its walk holds a slot, so no push can match it.
  logic [WAITS-1:0] wait_finish;

  assign finish_load = !finish_valid | finish_fire;
  assign finish_behind = |wait_finish;

  always_ff @(posedge clk) begin
    for (int i = 0; i < WAITS; i++) begin
      logic valid_after;
      logic [4:0] entry_after;
      logic mark_after;
      if (i < WAITS - 1) begin
        valid_after = wait_pop ? wait_valid[i + 1] : wait_valid[i];
        entry_after = wait_pop ? wait_entry[i + 1] : wait_entry[i];
        mark_after = wait_pop ? wait_finish[i + 1] : wait_finish[i];
      end else begin
        valid_after = wait_valid[i] & !wait_pop;
        entry_after = wait_entry[i];
        mark_after = wait_finish[i] & !wait_pop;
      end
      if (finish_load) begin
        wait_finish[i] <= valid_after & entry_after == pick_entry;
      end else begin
        wait_finish[i] <= mark_after;
      end
    end
  end

  always_comb begin
    if (finish_needs_delta) begin
      finish_ready = wait_room & delta_room;
    end else if (finish_behind) begin
      finish_ready = wait_room;
    end else begin
      finish_ready = !finish_send | (response_free & !wait_to_response);
    end
    finish_ready = finish_valid & finish_ready & track_write_ready & (admission_free | !finish_admit);
  end

  // Dispatch yields to a finishing walk that wants the same resource, ready
  // or not, so that its fire never waits for the finish's ready chain.
  assign finish_claims_wait = finish_valid & track_write_ready & (finish_needs_delta | finish_behind);
  assign finish_claims_response = finish_valid & track_write_ready & !finish_needs_delta & finish_send & !finish_behind;

  assign finish_fire = finish_ready;
  assign finish_delta = finish_fire & finish_needs_delta;
  assign finish_queue = finish_fire & !finish_needs_delta & finish_behind;
  assign finish_push = finish_delta | finish_queue;
  assign finish_response = finish_fire & !finish_needs_delta & finish_send & !finish_behind;

  assign track_write_valid = finish_fire;
  assign track_write_first = finish_first;
  assign track_write_end = finish_end;
  assign track_write_queries = finish_queries;
  assign track_write_admitted = finish_admitted;
  assign track_write_closing = finish_close != CLOSE_NONE;

  assign release_valid[1] = finish_fire & !finish_needs_delta & !finish_behind;
  assign release_entry[1] = finish_entry;

  // WRITE-BACK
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
      case (class_category)
        CLASS_SILENT: delta_next.close = CLOSE_SILENT;
        CLASS_SPLIT: delta_next.close = CLOSE_RESET;
        default: delta_next.close = CLOSE_FIN;
      endcase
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

  // DESCRIPTORS WAITING FOR THEIR DELTA
  // A descriptor that follows a delta leaves only after the delta's result,
  // so the window it advertises is never ahead of the control block. An event
  // queued behind its connection's descriptor enters as already returned.
  logic wait_push;
  logic push_returned;
  logic push_send;
  logic [4:0] push_entry;
  response_t push_descriptor;

  assign wait_push = finish_push | dispatch_delta | dispatch_queue;
  assign wait_pop = wait_valid[0] & wait_returned[0] & (!wait_send[0] | response_free);
  assign push_returned = finish_queue | dispatch_queue;
  assign push_send = finish_push ? finish_send
                                 : class_category == CLASS_ACK | class_category == CLASS_SPLIT | class_category == CLASS_FIN;
  assign push_entry = finish_push ? finish_entry : head.entry;
  assign push_descriptor = finish_push ? finish_descriptor : dispatch_descriptor;

  // A returning delta belongs to the oldest descriptor still waiting for one.
  logic [WAITS-1:0] wait_mark;
  logic [WAITS-1:0] returned_marked;
  logic [WAITS-1:0] shifted_valid;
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
    for (int i = 0; i < WAITS; i++) begin
      if (i < WAITS - 1) begin
        shifted_valid[i] = wait_pop ? wait_valid[i + 1] : wait_valid[i];
        load_shift[i] = wait_pop & wait_valid[i + 1];
      end else begin
        shifted_valid[i] = wait_valid[i] & !wait_pop;
        load_shift[i] = 1'b0;
      end
    end
    for (int i = 0; i < WAITS; i++) begin
      load_push[i] = wait_push & !shifted_valid[i] & (i == 0 || shifted_valid[i - 1]);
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
      end else begin
        wait_valid[i] <= shifted_valid[i] | load_push[i];
        wait_returned[i] <= load_push[i] ? push_returned : returned_next;
      end
    end

    toe_clock_gate wait_gate (
      .clk(clk),
      .enable(load_push[i] | load_shift[i]),
      .test_enable(test_enable),
      .gated_clk(wait_clk)
    );

    if (i < WAITS - 1) begin : g_data
      always_ff @(posedge wait_clk) begin
        wait_send[i] <= load_push[i] ? push_send : wait_send[i + 1];
        wait_entry[i] <= load_push[i] ? push_entry : wait_entry[i + 1];
        wait_descriptor[i] <= load_push[i] ? push_descriptor : wait_descriptor[i + 1];
      end
    end else begin : g_data_last
      always_ff @(posedge wait_clk) begin
        wait_send[i] <= push_send;
        wait_entry[i] <= push_entry;
        wait_descriptor[i] <= push_descriptor;
      end
    end
  end

  assign release_valid[2] = wait_pop;

  // HEAD MATCHES
  // Whether the head's connection holds a slot or has a descriptor waiting
  // is registered. Both events that can be the head in the next cycle are
  // compared with the slots and wait places as they will be then, and the
  // dispatch picks one, so the dispatch itself compares no entries.
  logic [1:0] next_slot_held;
  logic [1:0] next_descriptor_waits;

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      logic head_match;
      logic push_match;
      head_match = head.entry == place[c].entry;
      push_match = finish_push ? finish_entry == place[c].entry : head_match;
      next_slot_held[c] = 1'b0;
      for (int s = 0; s < WALKS; s++) begin
        logic taken;
        logic kept;
        taken = dispatch_walk & free_slot == walk_t'(s);
        kept = slot_state[s] != SLOT_IDLE & !(finish_fire & finish_chosen[s]);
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
  assign release_entry[2] = wait_entry[0];

  // RESPONSES
  logic response_load;
  response_t response_next;

  assign response_load = wait_to_response | finish_response | dispatch_response;

  always_comb begin
    if (wait_to_response) begin
      response_next = wait_descriptor[0];
    end else if (finish_response) begin
      response_next = finish_descriptor;
    end else begin
      response_next = dispatch_descriptor;
    end
  end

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
