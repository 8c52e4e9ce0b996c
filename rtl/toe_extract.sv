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
    WALK_IDLE = 2'd0,
    WALK_SETUP = 2'd1,
    WALK_FETCH = 2'd2,
    WALK_FINISH = 2'd3
  } walk_state_t;

  typedef enum logic [1:0] {
    END_NORMAL = 2'd0,
    END_INVALID = 2'd1,
    END_SPLIT = 2'd2,
    END_LIMIT = 2'd3
  } outcome_t;

  localparam int QUEUE_PLACES = EVENT_PLACES;

  function automatic logic length_in_range(input logic [7:0] length, input logic high, input logic [7:0] limit);
    return !high & length >= 8'd17 & length <= limit;
  endfunction

  // TRACKING TABLE
  logic delta_returned;
  logic order_available;
  logic order_counted;
  logic [4:0] order_entry;
  logic [4:0] lookup_entry;
  logic [8:0] lookup_first;
  logic lookup_length_known;
  logic [8:0] lookup_end;
  logic [3:0] lookup_queries;
  logic lookup_admitted;
  logic lookup_closing;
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
  logic [4:0] walk_entry;
  conn_index_t walk_index;
  extent_t walk_extent;
  logic walk_cache;
  logic [7:0] pass_length;
  logic [8:0] finish_first;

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
    .write_entry(walk_entry),
    .write_index(walk_index),
    .write_first(track_write_first),
    .write_length_known(walk_cache),
    .write_end(track_write_end),
    .write_extent(walk_extent),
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
  logic [8:0] class_end;
  logic [3:0] class_queries;
  logic class_admitted;

  queued_event_t source;
  logic source_exists;
  logic [8:0] source_first;
  logic source_length_known;
  logic source_closing;
  logic [3:0] source_queries;
  logic source_admitted;
  logic [8:0] source_remaining;
  logic [8:0] source_behind;
  logic source_walk;
  class_t source_category;
  logic class_load;

  assign source = class_valid ? place[1] : place[0];
  assign source_exists = class_valid ? event_count >= 4'd2 : event_count >= 4'd1;
  assign lookup_entry = source.entry;

  always_comb begin
    if (source.opened) begin
      source_first = source.first;
      source_length_known = 1'b0;
      source_closing = 1'b0;
      source_queries = source.queries;
      source_admitted = source.admitted;
    end else begin
      source_first = lookup_first;
      source_length_known = lookup_length_known;
      source_closing = lookup_closing;
      source_queries = lookup_queries;
      source_admitted = lookup_admitted;
    end
  end

  assign source_remaining = source.rcv_nxt[8:0] - source_first;
  assign source_behind = source.rcv_nxt[8:0] - lookup_end;
  assign source_walk = source.opened | (source_remaining[8:1] != '0 & (!source_length_known | !source_behind[8]));

  always_comb begin
    if (!source.counted) begin
      source_category = CLASS_DROP;
    end else if (!source.good | source_closing) begin
      source_category = CLASS_RETIRE;
    end else if (source.rst) begin
      source_category = CLASS_SILENT;
    end else if (source_walk) begin
      source_category = CLASS_WALK;
    end else if (source_remaining == 9'd1) begin
      source_category = CLASS_SPLIT;
    end else if (source.fin) begin
      source_category = CLASS_FIN;
    end else if (source.acknowledge) begin
      source_category = CLASS_ACK;
    end else begin
      source_category = CLASS_RETIRE;
    end
  end

  assign class_load = !class_valid | dispatch_fire;

  // A write-back or close of the looked-up entry makes the class stale. An
  // allocation never does, because a counted event's entry is held by it.
  logic source_changed;
  logic head_changed;

  assign source_changed = (track_write_valid & track_write_ready & walk_entry == source.entry)
                        | (close_valid & head.entry == source.entry);
  assign head_changed = (track_write_valid & track_write_ready & walk_entry == place[0].entry)
                      | (close_valid & head.entry == place[0].entry);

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
      class_end <= lookup_end;
      class_queries <= source_queries;
      class_admitted <= source_admitted;
    end
  end

  // SHARED OUTPUT STATE
  walk_state_t walk_state;
  logic [1:0] wait_valid;
  logic [1:0] wait_returned;
  logic [1:0] wait_send;
  logic [1:0][4:0] wait_entry;
  response_t [1:0] wait_descriptor;
  logic wait_room;
  logic response_free;
  logic admission_free;
  logic wait_to_response;
  logic finish_fire;
  logic finish_delta;
  logic finish_queue;
  logic finish_push;
  logic finish_response;
  logic finish_claims_wait;
  logic finish_claims_response;

  assign wait_room = !wait_valid[1];
  assign response_free = !response_valid | response_ready;
  assign admission_free = !admission_valid | admission_ready;
  assign wait_to_response = wait_valid[0] & wait_returned[0] & wait_send[0] & response_free;

  // DISPATCH
  // An ACK or retire of a connection with a descriptor still waiting joins
  // the wait queue behind it instead of stalling the head, so the
  // connection's descriptors keep their order and other connections' events
  // go on. Its pending count is then released only by the pop, never in the
  // same cycle as another release of its entry.
  logic head_conflict;
  logic head_waits;
  logic dispatch_allowed;
  logic dispatch_delta;
  logic dispatch_queue;
  logic dispatch_response;
  logic dispatch_walk;
  response_t dispatch_descriptor;

  assign head = place[0];
  assign head_conflict = head.counted & walk_state != WALK_IDLE & walk_entry == head.entry;
  assign head_waits = head.counted
                    & ((wait_valid[0] & wait_entry[0] == head.entry)
                     | (wait_valid[1] & wait_entry[1] == head.entry));

  always_comb begin
    case (class_category)
      CLASS_ACK: dispatch_allowed = head_waits ? wait_room & !finish_claims_wait
                                               : response_free & !wait_to_response & !finish_claims_response;
      CLASS_SILENT, CLASS_SPLIT, CLASS_FIN: dispatch_allowed = wait_room & !finish_claims_wait;
      CLASS_WALK: dispatch_allowed = walk_state == WALK_IDLE;
      CLASS_RETIRE: dispatch_allowed = !head_waits | (wait_room & !finish_claims_wait);
      default: dispatch_allowed = 1'b1;
    endcase
  end

  assign dispatch_fire = class_valid & !head_conflict & dispatch_allowed;
  assign dispatch_delta = dispatch_fire
                        & (class_category == CLASS_SILENT | class_category == CLASS_SPLIT | class_category == CLASS_FIN);
  assign dispatch_queue = dispatch_fire & head_waits & (class_category == CLASS_ACK | class_category == CLASS_RETIRE);
  assign dispatch_response = dispatch_fire & class_category == CLASS_ACK & !head_waits;
  assign dispatch_walk = dispatch_fire & class_category == CLASS_WALK;
  assign close_valid = dispatch_delta;

  assign release_valid[0] = dispatch_fire & !head_waits & (class_category == CLASS_RETIRE | class_category == CLASS_ACK);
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
      dispatch_descriptor.ack = head.rcv_nxt + 32'd1;
    end
  end

  // WALK CONTEXT
  logic walk_clk;
  conn_index_t walk_index_q;
  flow_tag_t walk_tag;
  seq_t walk_rcv_nxt;
  logic walk_fin;
  logic walk_acknowledge;
  logic [31:0] walk_client_address;
  logic [15:0] walk_client_port;
  logic [1:0] walk_resolver;
  seq_t walk_ack;
  logic [4:0] walk_entry_q;
  logic [8:0] walk_first;
  logic [8:0] walk_total;
  logic [3:0] walk_queries;

  toe_clock_gate walk_gate (
    .clk(clk),
    .enable(dispatch_walk),
    .test_enable(test_enable),
    .gated_clk(walk_clk)
  );

  always_ff @(posedge walk_clk) begin
    walk_entry_q <= head.entry;
    walk_index_q <= head.index;
    walk_tag <= head.tag;
    walk_rcv_nxt <= head.rcv_nxt;
    walk_extent <= head.extent;
    walk_fin <= head.fin;
    walk_acknowledge <= head.acknowledge;
    walk_client_address <= head.client_address;
    walk_client_port <= head.client_port;
    walk_resolver <= head.resolver;
    walk_ack <= head.ack;
    walk_first <= class_first;
    walk_total <= class_remaining;
    walk_queries <= class_queries;
  end

  assign walk_entry = walk_entry_q;
  assign walk_index = walk_index_q;

  // PASS SETUP
  // A pass reads the cells from one prefix on, rotated so that the query
  // behind that prefix starts in lane 0.
  logic setup_now;
  logic [8:0] setup_position;
  logic [8:0] setup_remaining;
  logic setup_have;
  logic [7:0] setup_length;
  logic setup_too_long;
  extent_t setup_extent;
  logic [4:0] setup_shift;
  logic [1:0] setup_offset;
  logic [3:0] setup_visits;
  logic setup_length_bad;
  logic setup_query_ok;
  logic setup_fetch;

  logic [8:0] pass_position;
  logic [8:0] pass_remaining;
  logic have_length;
  logic too_long;
  logic length_bad;
  logic query_ok;
  logic [4:0] rotate_shift;
  logic [1:0] beat_offset;
  logic [3:0] visits;

  assign setup_now = dispatch_walk | walk_state == WALK_SETUP;

  always_comb begin
    if (walk_state == WALK_SETUP) begin
      setup_position = pass_position;
      setup_remaining = pass_remaining;
      setup_have = have_length;
      setup_length = pass_length;
      setup_too_long = too_long;
      setup_extent = walk_extent;
    end else begin
      setup_position = class_first;
      setup_remaining = class_remaining;
      setup_have = class_length_known;
      setup_length = 8'(class_end - class_first - 9'd2);
      setup_too_long = 1'b0;
      setup_extent = head.extent;
    end
  end

  assign setup_shift = setup_position[4:0] + 5'd2;
  assign setup_offset = setup_shift == 5'd1 ? 2'd2 : 2'd1;
  assign setup_length_bad = setup_have & !length_in_range(setup_length, setup_too_long, cfg.max_query_length);
  assign setup_query_ok = setup_have & !setup_length_bad & setup_remaining >= {1'b0, setup_length} + 9'd2;
  assign setup_fetch = setup_remaining[8:1] != '0 & (!setup_have | setup_query_ok);
  assign setup_visits = setup_fetch ? 4'((setup_remaining + 9'd29) >> 5) + {2'b0, setup_offset} : 4'd0;

  // CELL REQUESTS
  logic [2:0] generation;
  logic [3:0] issue_next;
  logic [3:0] expect_next;
  logic request_valid;
  logic [1:0] request_bank;
  logic [7:0] request_row;
  logic [3:0] request_visit;
  logic [2:0] request_generation;
  logic request_granted;
  logic request_free;
  logic issue_ok;
  logic [8:0] issue_position;
  logic [3:0] issue_visit;
  extent_t issue_extent;
  logic [2:0] issue_cell;
  logic [2:0] issue_generation;
  logic [1:0] issue_bank;
  logic [3:0] issue_lanes;
  logic request_load;
  logic fetch_active;
  logic egress_held;
  logic rotate_valid;
  logic arrival_drop;
  logic walk_transition;

  assign fetch_active = walk_state == WALK_FETCH & !walk_transition;

  // The grant crosses the die, so it only selects between next states that
  // are ready before it arrives.
  assign request_granted = |(reader_grant & reader_request);
  assign request_free = !request_valid | request_granted;

  always_comb begin
    if (setup_now) begin
      issue_position = setup_position;
      issue_visit = '0;
      issue_extent = setup_extent;
      issue_generation = generation + 3'd1;
      issue_ok = setup_fetch;
    end else begin
      issue_position = pass_position;
      issue_visit = issue_next;
      issue_extent = walk_extent;
      issue_generation = generation;
      issue_ok = fetch_active & issue_next < visits & !(egress_held & rotate_valid);
    end
  end

  assign issue_cell = issue_position[7:5] + issue_visit[2:0];
  assign issue_bank = issue_cell[1:0] + issue_extent[1:0];
  assign request_load = request_free & issue_ok;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      issue_lanes[b] = issue_ok & issue_bank == 2'(b);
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
      request_row <= {issue_extent, issue_cell[2]};
      request_visit <= issue_visit;
      request_generation <= issue_generation;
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
  logic [2:0][1:0] flight_bank;
  logic [2:0][3:0] flight_visit;
  logic [2:0][2:0] flight_generation;

  always_ff @(posedge clk) begin
    if (reset) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[1:0], request_granted};
    end
  end

  always_ff @(posedge clk) begin
    flight_bank <= {flight_bank[1:0], request_bank};
    flight_visit <= {flight_visit[1:0], request_visit};
    flight_generation <= {flight_generation[1:0], request_generation};
  end

  logic arrival_current;
  logic arrival_accept;
  logic rotate_free;
  logic rotate_consume;
  logic [255:0] arrival_data;

  assign arrival_current = flight_valid[2] & reader_read_valid[flight_bank[2]]
                         & flight_generation[2] == generation & fetch_active;
  assign arrival_accept = arrival_current & flight_visit[2] == expect_next & rotate_free;
  assign arrival_drop = arrival_current & !arrival_accept;
  assign arrival_data = rb_read_data[flight_bank[2]];

  logic [3:0] issue_hold;
  logic [3:0] issue_step;

  always_comb begin
    if (setup_now) begin
      issue_hold = '0;
      issue_step = 4'd1;
    end else if (arrival_drop) begin
      issue_hold = expect_next;
      issue_step = expect_next;
    end else begin
      issue_hold = issue_next;
      issue_step = issue_next + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_next <= '0;
    end else begin
      issue_next <= request_load ? issue_step : issue_hold;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      generation <= '0;
      expect_next <= '0;
    end else if (setup_now) begin
      generation <= generation + 3'd1;
      expect_next <= '0;
    end else if (arrival_drop) begin
      generation <= generation + 3'd1;
    end else if (arrival_accept) begin
      expect_next <= expect_next + 4'd1;
    end
  end

  // ROTATE STAGE
  logic rotate_clk;
  logic [255:0] rotate_data;
  logic [3:0] rotate_visit;
  logic [255:0] coarse;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      coarse[8*i +: 8] = arrival_data[8*((i + 8*int'(rotate_shift[4:3])) % 32) +: 8];
    end
  end

  toe_clock_gate rotate_gate (
    .clk(clk),
    .enable(arrival_accept),
    .test_enable(test_enable),
    .gated_clk(rotate_clk)
  );

  always_ff @(posedge rotate_clk) begin
    rotate_data <= coarse;
    rotate_visit <= flight_visit[2];
  end

  assign rotate_free = !rotate_valid | rotate_consume;

  always_ff @(posedge clk) begin
    if (reset) begin
      rotate_valid <= 1'b0;
    end else if (!fetch_active) begin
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
  logic signed [4:0] beat;
  logic [2:0] last_beat;
  logic stage_active;
  logic in_query;
  logic at_first;
  logic at_last;
  logic header_ok;
  logic emit_want;
  logic egress_ready;
  logic rotate_hold;
  logic stage_take;
  logic egress_load;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      fine[8*i +: 8] = rotate_data[8*((i + int'(rotate_shift[2:0])) % 32) +: 8];
      take_previous[i] = rotate_shift != '0 & 6'(i) + {1'b0, rotate_shift} <= 6'd31;
      merged[8*i +: 8] = take_previous[i] ? rotate_previous[8*i +: 8] : fine[8*i +: 8];
    end
  end

  assign beat = $signed({1'b0, rotate_visit}) - $signed({3'b0, beat_offset});
  assign last_beat = 3'((pass_length - 8'd1) >> 5);
  assign stage_active = fetch_active & rotate_valid;

  logic a_done;
  logic header_bad;

  assign in_query = query_ok & !a_done & beat >= 0 & beat[3:0] <= {1'b0, last_beat};
  assign at_first = beat == 0;
  assign at_last = beat[3:0] == {1'b0, last_beat};

  // QR 0, opcode 0, QDCOUNT 1, ANCOUNT 0, NSCOUNT 0, ARCOUNT at most 1.
  assign header_ok = (merged[23:16] & 8'hF8) == 8'h00
                   & {merged[39:32], merged[47:40]} == 16'd1
                   & {merged[55:48], merged[63:56]} == 16'd0
                   & {merged[71:64], merged[79:72]} == 16'd0
                   & {merged[87:80], merged[95:88]} <= 16'd1;

  assign egress_ready = !m_axis_tvalid | m_axis_tready;
  assign emit_want = stage_active & in_query;
  assign rotate_hold = emit_want & !egress_ready;
  assign rotate_consume = rotate_valid & !rotate_hold;
  assign stage_take = stage_active & !rotate_hold;
  assign egress_load = emit_want & egress_ready & (!at_first | header_ok);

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
  // The prefix after it is picked from the beats by its offset.
  logic target_own;
  logic next_captured;
  logic [15:0] next_value;
  logic [7:0] high_byte;
  logic [15:0] own_value;
  logic own_take;
  logic own_length_bad;
  logic own_query_ok;
  logic [9:0] next_offset;
  logic [9:0] next_offset_low;
  logic signed [4:0] next_beat_high;
  logic signed [4:0] next_beat_low;
  logic next_hit_high;
  logic next_hit_low;
  logic [7:0] next_pick_high;
  logic [7:0] next_pick_low;

  assign own_value = {merged[247:240], merged[255:248]};
  assign own_take = stage_take & target_own & beat == -1;
  assign own_length_bad = !length_in_range(own_value[7:0], own_value[15:8] != '0, cfg.max_query_length);
  assign own_query_ok = !own_length_bad & pass_remaining >= {1'b0, own_value[7:0]} + 9'd2;

  assign next_offset = {2'b0, pass_length};
  assign next_offset_low = next_offset + 10'd1;
  assign next_beat_high = $signed(next_offset[9:5]);
  assign next_beat_low = $signed(next_offset_low[9:5]);
  assign next_hit_high = stage_take & !target_own & query_ok & !next_captured & beat == next_beat_high;
  assign next_hit_low = stage_take & !target_own & query_ok & !next_captured & beat == next_beat_low;
  assign next_pick_high = merged[8*next_offset[4:0] +: 8];
  assign next_pick_low = merged[8*next_offset_low[4:0] +: 8];

  // WALK CONTROL
  walk_state_t walk_state_next;
  outcome_t outcome;
  outcome_t outcome_next;
  logic [8:0] consumed;
  logic [3:0] served;
  logic admit;
  logic admitted_now;
  logic [8:0] leftover;
  logic limit_hit;
  logic cache_next;

  assign leftover = pass_remaining - {1'b0, pass_length} - 9'd2;
  assign limit_hit = walk_queries + served >= cfg.queries_per_connection;

  always_comb begin
    walk_state_next = walk_state;
    outcome_next = outcome;
    walk_transition = 1'b0;
    cache_next = 1'b0;
    case (walk_state)
      WALK_IDLE: begin
        if (dispatch_walk) begin
          walk_state_next = WALK_FETCH;
        end
      end
      WALK_SETUP: begin
        walk_state_next = WALK_FETCH;
      end
      WALK_FETCH: begin
        walk_transition = 1'b1;
        walk_state_next = WALK_FINISH;
        if (header_bad | length_bad) begin
          outcome_next = END_INVALID;
        end else if (!have_length & pass_remaining[8:1] == '0) begin
          outcome_next = pass_remaining[0] ? END_SPLIT : END_NORMAL;
        end else if (have_length & !query_ok) begin
          outcome_next = END_NORMAL;
          cache_next = 1'b1;
        end else if (a_done & limit_hit) begin
          outcome_next = END_LIMIT;
        end else if (a_done & leftover == 9'd0) begin
          outcome_next = END_NORMAL;
        end else if (a_done & leftover == 9'd1) begin
          outcome_next = END_SPLIT;
        end else if (a_done & next_captured) begin
          walk_state_next = WALK_SETUP;
        end else begin
          walk_transition = 1'b0;
          walk_state_next = WALK_FETCH;
        end
      end
      WALK_FINISH: begin
        if (finish_fire) begin
          walk_state_next = WALK_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      walk_state <= WALK_IDLE;
    end else begin
      walk_state <= walk_state_next;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_transition) begin
      outcome <= outcome_next;
      walk_cache <= cache_next;
    end
  end

  // Pass registers follow a setup, a capture of the pass's own prefix and a
  // restart at the next prefix.
  always_ff @(posedge clk) begin
    if (setup_now) begin
      pass_position <= setup_position;
      pass_remaining <= setup_remaining;
      have_length <= setup_have;
      pass_length <= setup_length;
      too_long <= setup_too_long;
      length_bad <= setup_length_bad;
      query_ok <= setup_query_ok;
      rotate_shift <= setup_shift;
      beat_offset <= setup_offset;
      visits <= setup_visits;
      target_own <= !setup_have;
      next_captured <= 1'b0;
      a_done <= 1'b0;
      header_bad <= 1'b0;
    end else if (walk_transition & walk_state_next == WALK_SETUP) begin
      pass_position <= pass_position + {1'b0, pass_length} + 9'd2;
      pass_remaining <= leftover;
      have_length <= 1'b1;
      pass_length <= next_value[7:0];
      too_long <= next_value[15:8] != '0;
    end else begin
      if (own_take) begin
        have_length <= 1'b1;
        pass_length <= own_value[7:0];
        too_long <= own_value[15:8] != '0;
        length_bad <= own_length_bad;
        query_ok <= own_query_ok;
        target_own <= 1'b0;
      end
      if (next_hit_high) begin
        high_byte <= next_pick_high;
      end
      if (next_hit_low) begin
        next_captured <= 1'b1;
        next_value <= {next_hit_high ? next_pick_high : high_byte, next_pick_low};
      end
      if (stage_take & in_query & at_first & !header_ok) begin
        header_bad <= 1'b1;
      end
      if (egress_load & at_last) begin
        a_done <= 1'b1;
      end
    end
  end

  // Walk totals
  always_ff @(posedge clk) begin
    if (dispatch_walk) begin
      consumed <= '0;
      served <= '0;
      admit <= 1'b0;
      admitted_now <= class_admitted;
    end else if (egress_load & at_last) begin
      consumed <= consumed + {1'b0, pass_length} + 9'd2;
      served <= served + 4'd1;
      admit <= admit | !admitted_now;
      admitted_now <= 1'b1;
    end
  end

  // QUERY EGRESS
  logic egress_clk;
  logic [31:0] last_keep;
  egress_user_t egress_user;

  always_comb begin
    for (int i = 0; i < 32; i++) begin
      last_keep[i] = pass_length[4:0] == '0 | 5'(i) < pass_length[4:0];
    end
  end

  always_comb begin
    egress_user.reserved = '0;
    egress_user.index = walk_index_q;
    egress_user.resolver = walk_resolver;
    egress_user.length = pass_length;
    egress_user.server_port = cfg.resolver_port[walk_resolver];
    egress_user.client_port = walk_client_port;
    egress_user.server_address = cfg.resolver_address[walk_resolver];
    egress_user.client_address = walk_client_address;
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
  close_action_t finish_close;
  logic [8:0] finish_held;
  logic finish_needs_delta;
  logic finish_send;
  logic finish_behind;
  logic finish_ready;
  response_t finish_descriptor;

  assign finish_first = walk_first + consumed;
  assign finish_held = walk_total - consumed;

  always_comb begin
    if (outcome == END_INVALID | outcome == END_SPLIT) begin
      finish_close = CLOSE_RESET;
    end else if (outcome == END_LIMIT | walk_fin) begin
      finish_close = CLOSE_FIN;
    end else begin
      finish_close = CLOSE_NONE;
    end
  end

  assign finish_needs_delta = consumed != '0 | finish_close != CLOSE_NONE;
  assign finish_send = finish_needs_delta | walk_acknowledge;

  always_comb begin
    finish_descriptor.seq = walk_ack;
    finish_descriptor.ack = walk_rcv_nxt;
    finish_descriptor.client_address = walk_client_address;
    finish_descriptor.client_port = walk_client_port;
    finish_descriptor.reserved = '0;
    finish_descriptor.window = 9'd256 - finish_held;
    finish_descriptor.resolver = walk_resolver;
    finish_descriptor.kind = RSP_ACK;
    if (finish_close == CLOSE_RESET) begin
      finish_descriptor.kind = RSP_RST;
      finish_descriptor.window = '0;
    end else if (finish_close == CLOSE_FIN) begin
      finish_descriptor.kind = RSP_FIN_ACK;
      finish_descriptor.ack = walk_rcv_nxt + {31'b0, walk_fin};
    end
  end

  assign finish_behind = (wait_valid[0] & wait_entry[0] == walk_entry_q)
                       | (wait_valid[1] & wait_entry[1] == walk_entry_q);

  always_comb begin
    if (finish_needs_delta) begin
      finish_ready = wait_room;
    end else if (finish_behind) begin
      finish_ready = wait_room;
    end else begin
      finish_ready = !finish_send | (response_free & !wait_to_response);
    end
    finish_ready = finish_ready & track_write_ready & (admission_free | !admit);
  end

  // Dispatch yields to a finishing walk that wants the same resource, ready
  // or not, so that its fire never waits for the finish's ready chain.
  assign finish_claims_wait = walk_state == WALK_FINISH & track_write_ready & (finish_needs_delta | finish_behind);
  assign finish_claims_response = walk_state == WALK_FINISH & track_write_ready & !finish_needs_delta & finish_send & !finish_behind;

  assign finish_fire = walk_state == WALK_FINISH & finish_ready;
  assign finish_delta = finish_fire & finish_needs_delta;
  assign finish_queue = finish_fire & !finish_needs_delta & finish_behind;
  assign finish_push = finish_delta | finish_queue;
  assign finish_response = finish_fire & !finish_needs_delta & finish_send & !finish_behind;

  assign track_write_valid = finish_fire;
  assign track_write_first = finish_first;
  assign track_write_end = finish_first + {1'b0, pass_length} + 9'd2;
  assign track_write_queries = walk_queries + served;
  assign track_write_admitted = admitted_now;
  assign track_write_closing = finish_close != CLOSE_NONE;

  assign release_valid[1] = finish_fire & !finish_needs_delta & !finish_behind;
  assign release_entry[1] = walk_entry_q;

  // WRITE-BACK
  // Deltas leave through two slots, so the table's late ready reaches only
  // the slot flags and the read pointer. Every delta holds a wait entry until
  // it returns, so the two slots never overflow.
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
      delta_next.index = walk_index_q;
      delta_next.tag = walk_tag;
      delta_next.consumed = consumed;
      delta_next.served = served;
      delta_next.admit = admit;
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
  logic wait_pop;
  logic push_returned;
  logic push_send;
  logic [4:0] push_entry;
  response_t push_descriptor;
  logic mark_first;
  logic mark_second;

  assign wait_push = finish_push | dispatch_delta | dispatch_queue;
  assign wait_pop = wait_valid[0] & wait_returned[0] & (!wait_send[0] | response_free);
  assign push_returned = finish_queue | dispatch_queue;
  assign push_send = finish_push ? finish_send
                                 : class_category == CLASS_ACK | class_category == CLASS_SPLIT | class_category == CLASS_FIN;
  assign push_entry = finish_push ? walk_entry_q : head.entry;
  assign push_descriptor = finish_push ? finish_descriptor : dispatch_descriptor;
  assign mark_first = delta_returned & wait_valid[0] & !wait_returned[0];
  assign mark_second = delta_returned & !mark_first & wait_valid[1];

  logic [1:0] wait_valid_next;
  logic [1:0] wait_returned_next;
  logic [1:0] wait_send_next;
  logic [1:0][4:0] wait_entry_next;
  response_t [1:0] wait_descriptor_next;

  always_comb begin
    wait_valid_next = wait_valid;
    wait_returned_next = wait_returned | {mark_second, mark_first};
    wait_send_next = wait_send;
    wait_entry_next = wait_entry;
    wait_descriptor_next = wait_descriptor;
    if (wait_pop) begin
      wait_valid_next = {1'b0, wait_valid_next[1]};
      wait_returned_next = {1'b0, wait_returned_next[1]};
      wait_send_next[0] = wait_send[1];
      wait_entry_next[0] = wait_entry[1];
      wait_descriptor_next[0] = wait_descriptor[1];
    end
    if (wait_push) begin
      if (!wait_valid_next[0]) begin
        wait_valid_next[0] = 1'b1;
        wait_returned_next[0] = push_returned;
        wait_send_next[0] = push_send;
        wait_entry_next[0] = push_entry;
        wait_descriptor_next[0] = push_descriptor;
      end else begin
        wait_valid_next[1] = 1'b1;
        wait_returned_next[1] = push_returned;
        wait_send_next[1] = push_send;
        wait_entry_next[1] = push_entry;
        wait_descriptor_next[1] = push_descriptor;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      wait_valid <= '0;
      wait_returned <= '0;
    end else begin
      wait_valid <= wait_valid_next;
      wait_returned <= wait_returned_next;
    end
  end

  always_ff @(posedge clk) begin
    wait_send <= wait_send_next;
    wait_entry <= wait_entry_next;
    wait_descriptor <= wait_descriptor_next;
  end

  assign release_valid[2] = wait_pop;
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
  logic admission_load;

  assign admission_load = finish_fire & admit;

  always_ff @(posedge clk) begin
    if (reset) begin
      admission_valid <= 1'b0;
    end else if (admission_load) begin
      admission_valid <= 1'b1;
    end else if (admission_ready) begin
      admission_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (admission_load) begin
      admission.reserved <= '0;
      admission.index <= walk_index_q;
      admission.reason <= ADMIT_FIRST_QUERY;
      admission.resolver <= walk_resolver;
      admission.client_address <= walk_client_address;
    end
  end

  // COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= '0;
      count[COUNT_QUERIES] <= egress_load & at_last;
      count[COUNT_INVALID_QUERY] <= finish_fire & outcome == END_INVALID;
      count[COUNT_RESETS] <= response_load & response_next.kind == RSP_RST;
      count[COUNT_CLOSED] <= response_load & response_next.kind == RSP_FIN_ACK;
      count[COUNT_ADMITTED] <= admission_load;
    end
  end

endmodule
