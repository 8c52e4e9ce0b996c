// Ingress parser, checksum, flow hash and reassembly writer.
module toe_ingress
  import toe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  config_t cfg,
  input  logic clear_done,

  // AXI4-STREAM SLAVE
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic [199:0] s_axis_tuser,

  // HEADER OPS
  output logic header_valid,
  input  logic header_ready,
  output header_op_t header_op,
  output segment_info_t header_info,
  output logic header_frame_open,                 // the offered op's frame has beats to come
  output logic frame_end,                         // a frame's last beat is in the parser
  output logic [VERDICT_RING-1:0] verdict_ring,
  output logic ring_failure,                      // a failed verdict is in the ring
  input  logic plan_valid,
  input  write_plan_t plan,

  // VERDICT STREAMS
  output logic checksum_valid,
  output logic checksum_pass,
  output logic written_valid,

  // COOKIE REQUESTS
  output logic cookie_valid,
  input  logic cookie_ready,
  output cookie_request_t cookie_request,
  output logic syn_checksum_valid,
  output logic syn_checksum_pass,

  // REASSEMBLY BUFFER WRITER
  output logic [3:0] writer_request,
  input  logic [3:0] writer_grant,
  output logic [3:0] writer_write,
  output logic [3:0][7:0] writer_row,
  output logic [3:0][255:0] writer_data,
  input  logic [3:0] writer_read_valid,
  input  logic [3:0][255:0] rb_read_data,

  output logic [COUNTERS-1:0] count
);

  localparam int QUEUE_DEPTH = 4;
  localparam int PAYLOAD_DEPTH = 15;
  localparam int PLAN_DEPTH = 6;
  localparam int VERDICT_DEPTH = VERDICT_RING;

  typedef enum logic [1:0] {
    FRAME_DROP = 2'd0,                            // no enabled resolver
    FRAME_SYN = 2'd1,                             // SYN without ACK
    FRAME_OP = 2'd2,                              // ACK without SYN
    FRAME_OTHER = 2'd3
  } frame_class_t;

  // CARRY-SAVE STEP
  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = a ^ b ^ c;
    carry = ((a & b) | (a & c) | (b & c)) << 1;
    return {carry, sum};
  endfunction

  // BEAT REGISTERS
  logic ready_q;
  logic beat_valid;
  logic [255:0] beat_data;
  logic [31:0] beat_keep;
  logic beat_last;
  logic [199:0] beat_user;

  always_ff @(posedge clk) begin
    if (reset) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= s_axis_tvalid && ready_q;
    end
  end

  always_ff @(posedge clk) begin
    beat_data <= s_axis_tdata;
    beat_keep <= s_axis_tkeep;
    beat_last <= s_axis_tlast;
    beat_user <= s_axis_tuser;
  end

  assign s_axis_tready = ready_q;

  // TUSER FIELDS
  logic [31:0] user_client_address;
  logic [31:0] user_server_address;
  logic [15:0] user_client_port;
  logic [15:0] user_server_port;
  logic [31:0] user_seq;
  logic [31:0] user_ack;
  logic [7:0] user_flags;
  logic [7:0] user_tcp_offset;
  logic [7:0] user_payload_offset;
  logic [15:0] user_segment_length;

  assign user_client_address = beat_user[31:0];
  assign user_server_address = beat_user[63:32];
  assign user_client_port = beat_user[79:64];
  assign user_server_port = beat_user[95:80];
  assign user_seq = beat_user[127:96];
  assign user_ack = beat_user[159:128];
  assign user_flags = beat_user[167:160];
  assign user_tcp_offset = beat_user[175:168];
  assign user_payload_offset = beat_user[183:176];
  assign user_segment_length = beat_user[199:184];

  // FRAME BOUNDARIES
  logic frame_open;
  logic first_beat;
  logic later_beat;

  assign first_beat = beat_valid && !frame_open;
  assign later_beat = beat_valid && frame_open;

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_open <= 1'b0;
    end else if (beat_valid) begin
      frame_open <= !beat_last;
    end
  end

  // RESOLVER MATCH
  logic [3:0][31:0] resolver_address;
  logic [3:0][15:0] resolver_port;
  logic [3:0] resolver_valid;
  logic [3:0] resolver_hit;
  logic [1:0] start_resolver;

  assign resolver_address = cfg.resolver_address;
  assign resolver_port = cfg.resolver_port;
  assign resolver_valid = cfg.resolver_valid;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      resolver_hit[r] = resolver_valid[r]
                     && user_server_address == resolver_address[r]
                     && user_server_port == resolver_port[r];
    end
    start_resolver = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      if (resolver_hit[r]) begin
        start_resolver = 2'(r);
      end
    end
  end

  // FIRST BEAT DECODE
  // Because every frame carries Ethernet and IPv4 ahead of TCP, the first
  // beat holds no checksummed byte. An offset that breaks this fails the frame.
  frame_class_t start_class;
  logic [16:0] segment_end;
  logic [16:0] segment_last_byte;
  logic [17:0] payload_bytes;
  logic start_malformed;
  logic [15:0] start_length;
  logic start_payload;

  always_comb begin
    if (resolver_hit == 4'd0) begin
      start_class = FRAME_DROP;
    end else if (user_flags[1] && !user_flags[4]) begin
      start_class = FRAME_SYN;
    end else if (user_flags[4] && !user_flags[1]) begin
      start_class = FRAME_OP;
    end else begin
      start_class = FRAME_OTHER;
    end
  end

  assign segment_end = 17'(user_tcp_offset) + 17'(user_segment_length);
  assign segment_last_byte = segment_end - 17'd1;
  assign payload_bytes = 18'(segment_end) - 18'(user_payload_offset);
  assign start_malformed = user_tcp_offset[7:5] == 3'd0
                        || user_segment_length == 16'd0
                        || user_payload_offset < user_tcp_offset
                        || payload_bytes[17];
  assign start_length = start_malformed ? 16'd0 : payload_bytes[15:0];
  assign start_payload = start_class == FRAME_OP && start_length != 16'd0 && !user_flags[2];

  // PSEUDO-HEADER SUM
  // Words are summed as they sit in the frame. An odd TCP offset swaps every
  // data word, and the pseudo-header words are swapped to match.
  logic [15:0] pseudo_word [6];
  logic [63:0] pseudo_level1 [2];
  logic [63:0] pseudo_level2;
  logic [63:0] pseudo_level3;

  always_comb begin
    pseudo_word[0] = user_client_address[31:16];
    pseudo_word[1] = user_client_address[15:0];
    pseudo_word[2] = user_server_address[31:16];
    pseudo_word[3] = user_server_address[15:0];
    pseudo_word[4] = 16'd6;
    pseudo_word[5] = user_segment_length;
    if (user_tcp_offset[0]) begin
      for (int w = 0; w < 6; w++) begin
        pseudo_word[w] = {pseudo_word[w][7:0], pseudo_word[w][15:8]};
      end
    end
    pseudo_level1[0] = compress(32'(pseudo_word[0]), 32'(pseudo_word[1]), 32'(pseudo_word[2]));
    pseudo_level1[1] = compress(32'(pseudo_word[3]), 32'(pseudo_word[4]), 32'(pseudo_word[5]));
    pseudo_level2 = compress(pseudo_level1[0][31:0], pseudo_level1[0][63:32], pseudo_level1[1][31:0]);
    pseudo_level3 = compress(pseudo_level2[31:0], pseudo_level2[63:32], pseudo_level1[1][63:32]);
  end

  // FRAME CONTEXT
  // Beat positions are kept as signed distances to the beat that holds the
  // TCP header start, the payload start and the last segment byte.
  frame_class_t frame_class;
  logic frame_malformed;
  logic frame_payload;
  logic frame_fresh;                              // the next beat is the second of the frame
  logic frame_stored_end;
  logic [31:0] start_lanes;                       // lanes at or above the TCP header start
  logic [31:0] end_lanes;                         // lanes at or below the last segment byte
  logic [31:0] pseudo_sum;
  logic [31:0] pseudo_carry;
  logic [47:0] hash_tail;
  logic [3:0] start_distance;
  logic [3:0] payload_distance;
  logic [12:0] end_distance;
  logic start_at;
  logic start_past;
  logic payload_reached;
  logic end_at;
  logic end_ahead;
  logic store_valid;
  logic store_last;
  logic [3:0] payload_after;
  logic context_clk;

  toe_clock_gate context_gate (
    .clk(clk),
    .enable(first_beat),
    .test_enable(test_enable),
    .gated_clk(context_clk)
  );

  always_ff @(posedge context_clk) begin
    frame_malformed <= start_malformed;
    for (int lane = 0; lane < 32; lane++) begin
      start_lanes[lane] <= 5'(lane) >= user_tcp_offset[4:0];
      end_lanes[lane] <= 5'(lane) <= segment_last_byte[4:0];
    end
    pseudo_sum <= pseudo_level3[31:0];
    pseudo_carry <= pseudo_level3[63:32];
    hash_tail <= {user_server_address[15:0], user_client_port, user_server_port};
  end

  logic [3:0] start_next;
  logic [3:0] payload_next;
  logic [12:0] end_next;

  always_comb begin
    if (first_beat) begin
      start_next = 4'(user_tcp_offset[7:5]) - 4'd1;
      payload_next = 4'(user_payload_offset[7:5]) - 4'd1;
      end_next = 13'(segment_last_byte[16:5]) - 13'd1;
    end else begin
      start_next = start_distance[3] ? start_distance : start_distance - 4'd1;
      payload_next = payload_distance[3] ? payload_distance : payload_distance - 4'd1;
      end_next = end_distance[12] ? end_distance : end_distance - 13'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_class <= FRAME_DROP;
      frame_payload <= 1'b0;
      frame_fresh <= 1'b0;
      frame_stored_end <= 1'b0;
      start_distance <= '0;
      payload_distance <= '0;
      end_distance <= '0;
      start_at <= 1'b0;
      start_past <= 1'b0;
      payload_reached <= 1'b0;
      end_at <= 1'b0;
      end_ahead <= 1'b0;
    end else if (beat_valid) begin
      if (first_beat) begin
        frame_class <= start_class;
        frame_payload <= start_payload;
        frame_stored_end <= 1'b0;
      end else if (store_valid && store_last) begin
        frame_stored_end <= 1'b1;
      end
      frame_fresh <= first_beat;
      start_distance <= start_next;
      payload_distance <= payload_next;
      end_distance <= end_next;
      start_at <= start_next == 4'd0;
      start_past <= start_next[3];
      payload_reached <= payload_next == 4'd0 || payload_next[3];
      end_at <= end_next == 13'd0;
      end_ahead <= !end_next[12] && end_next != 13'd0;
    end
  end

  // CHECKSUM, BEAT SUM
  logic [31:0] sum_lanes;
  logic [31:0] beat_word [16];
  logic [63:0] sum_level1 [5];
  logic [63:0] sum_level2 [3];
  logic [63:0] sum_level3 [2];
  logic [63:0] sum_level4 [2];
  logic [63:0] sum_level5;
  logic [63:0] sum_level6;
  logic length_ok;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      sum_lanes[lane] = beat_keep[lane]
                     && (start_past || (start_at && start_lanes[lane]))
                     && (end_ahead || (end_at && end_lanes[lane]));
    end
    for (int w = 0; w < 16; w++) begin
      beat_word[w] = {16'd0,
                      beat_data[16*w +: 8] & {8{sum_lanes[2*w]}},
                      beat_data[16*w+8 +: 8] & {8{sum_lanes[2*w+1]}}};
    end
    for (int g = 0; g < 5; g++) begin
      sum_level1[g] = compress(beat_word[3*g], beat_word[3*g+1], beat_word[3*g+2]);
    end
    sum_level2[0] = compress(sum_level1[0][31:0], sum_level1[0][63:32], sum_level1[1][31:0]);
    sum_level2[1] = compress(sum_level1[1][63:32], sum_level1[2][31:0], sum_level1[2][63:32]);
    sum_level2[2] = compress(sum_level1[3][31:0], sum_level1[3][63:32], sum_level1[4][31:0]);
    sum_level3[0] = compress(sum_level2[0][31:0], sum_level2[0][63:32], sum_level2[1][31:0]);
    sum_level3[1] = compress(sum_level2[1][63:32], sum_level2[2][31:0], sum_level2[2][63:32]);
    sum_level4[0] = compress(sum_level3[0][31:0], sum_level3[0][63:32], sum_level3[1][31:0]);
    sum_level4[1] = compress(sum_level3[1][63:32], sum_level1[4][63:32], beat_word[15]);
    sum_level5 = compress(sum_level4[0][31:0], sum_level4[0][63:32], sum_level4[1][31:0]);
    sum_level6 = compress(sum_level5[31:0], sum_level5[63:32], sum_level4[1][63:32]);
  end

  // A frame that ends before its last segment byte fails.
  assign length_ok = !end_ahead && !(end_at && (end_lanes & ~beat_keep) != 32'd0);

  logic sum_valid;
  logic sum_first;
  logic sum_end;
  frame_class_t sum_class;
  logic sum_ok;
  logic [19:0] sum_vector;
  logic [19:0] carry_vector;

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      sum_end <= 1'b0;
    end else begin
      sum_valid <= beat_valid && !(first_beat && !beat_last);
      sum_end <= beat_valid && beat_last;
    end
  end

  always_ff @(posedge clk) begin
    sum_first <= frame_fresh;
    if (first_beat) begin
      sum_class <= start_class;
    end else begin
      sum_class <= frame_class;
    end
    sum_ok <= !first_beat && !frame_malformed && length_ok;
    sum_vector <= sum_level6[19:0];
    carry_vector <= sum_level6[51:32];
  end

  // CHECKSUM, ACCUMULATE
  logic [31:0] accumulator;
  logic [63:0] accumulate_level1;
  logic [63:0] accumulate_level2;
  logic fold_valid;
  frame_class_t fold_class;
  logic fold_ok;

  always_comb begin
    accumulate_level1 = compress(sum_first ? pseudo_sum : accumulator,
                                 sum_first ? pseudo_carry : 32'd0,
                                 32'(sum_vector));
    accumulate_level2 = compress(accumulate_level1[31:0], accumulate_level1[63:32], 32'(carry_vector));
  end

  always_ff @(posedge clk) begin
    if (sum_valid) begin
      accumulator <= accumulate_level2[31:0] + accumulate_level2[63:32];
    end
    fold_class <= sum_class;
    fold_ok <= sum_ok;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fold_valid <= 1'b0;
    end else begin
      fold_valid <= sum_valid && sum_end;
    end
  end

  // CHECKSUM, FOLD
  // The folded sum is all ones exactly when the 17-bit sum of the halves is
  // 0x0FFFF, or 0x1FFFE before its end-around carry.
  logic [16:0] fold_sum;
  logic fold_pass;

  assign fold_sum = 17'(accumulator[15:0]) + 17'(accumulator[31:16]);
  assign fold_pass = fold_ok && (fold_sum == 17'h0ffff || fold_sum == 17'h1fffe);

  // FLOW HASH
  // The first half is taken on the first beat and the second half one cycle
  // later from the saved fields. One array serves both, because frames start
  // at most every second cycle.
  logic hash_busy;
  logic [1:0] hash_slot;
  logic [26:0] hash_partial;
  logic [47:0] hash_bits;
  logic [73:0] hash_window;
  logic [26:0] hash_out;
  logic [26:0] hash_result;

  assign hash_bits = hash_busy ? hash_tail : {user_client_address, user_server_address[31:16]};
  assign hash_window = hash_busy ? cfg.flow_key[74:1] : cfg.flow_key[122:49];

  toe_ingress_hash hash (
    .bits(hash_bits),
    .window(hash_window),
    .partial(hash_out)
  );

  assign hash_result = hash_partial ^ hash_out;

  // SEGMENT QUEUE
  // One queue keeps SYN frames and header ops in frame order. The table reads
  // header ops from it and skips SYN entries, the cookie unit reads both.
  logic [2:0] queue_in;
  logic [2:0] header_out;
  logic [2:0] cookie_out;
  logic queue_push;
  logic [2:0] header_used;
  logic [2:0] cookie_used;
  logic [2:0] queue_used;

  typedef struct packed {
    logic [31:0] client_address;
    logic [15:0] client_port;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [1:0] resolver;
    logic [15:0] length;
    logic fin;
    logic rst;
    logic [4:0] lane;
  } segment_entry_t;

  logic entry_syn [QUEUE_DEPTH];
  logic entry_hashed [QUEUE_DEPTH];
  segment_entry_t entry [QUEUE_DEPTH];
  logic [26:0] entry_hash [QUEUE_DEPTH];

  assign queue_push = first_beat && (start_class == FRAME_SYN || start_class == FRAME_OP);

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : queue_entry
    logic fields_clk;
    logic hash_clk;

    toe_clock_gate fields_gate (
      .clk(clk),
      .enable(queue_push && queue_in[1:0] == 2'(i)),
      .test_enable(test_enable),
      .gated_clk(fields_clk)
    );

    toe_clock_gate hash_gate (
      .clk(clk),
      .enable(hash_busy && hash_slot == 2'(i)),
      .test_enable(test_enable),
      .gated_clk(hash_clk)
    );

    segment_entry_t fields;
    logic [26:0] hash_value;

    always_ff @(posedge fields_clk) begin
      fields.client_address <= user_client_address;
      fields.client_port <= user_client_port;
      fields.seq <= user_seq;
      fields.ack <= user_ack;
      fields.resolver <= start_resolver;
      fields.length <= start_length;
      fields.fin <= user_flags[0];
      fields.rst <= user_flags[2];
      fields.lane <= user_payload_offset[4:0];
    end

    always_ff @(posedge hash_clk) begin
      hash_value <= hash_result;
    end

    assign entry[i] = fields;
    assign entry_hash[i] = hash_value;

    always_ff @(posedge clk) begin
      if (reset) begin
        entry_syn[i] <= 1'b0;
        entry_hashed[i] <= 1'b0;
      end else if (queue_push && queue_in[1:0] == 2'(i)) begin
        entry_syn[i] <= start_class == FRAME_SYN;
        entry_hashed[i] <= 1'b0;
      end else if (hash_busy && hash_slot == 2'(i)) begin
        entry_hashed[i] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      hash_busy <= 1'b0;
      hash_slot <= '0;
    end else begin
      hash_busy <= first_beat && start_class == FRAME_OP;
      hash_slot <= queue_in[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (first_beat) begin
      hash_partial <= hash_out;
    end
  end

  logic frame_queued;                             // the newest entry's frame has more beats to come

  always_ff @(posedge clk) begin
    if (reset) begin
      frame_queued <= 1'b0;
    end else if (queue_push) begin
      frame_queued <= !beat_last;
    end else if (beat_valid && beat_last) begin
      frame_queued <= 1'b0;
    end
  end

  assign header_used = queue_in - header_out;
  assign cookie_used = queue_in - cookie_out;
  assign queue_used = header_used > cookie_used ? header_used : cookie_used;

  // HEADER OP ISSUE
  // The op leaves from its own register. An entry hashed in this cycle goes
  // straight in, so the op is offered two cycles after the first beat.
  logic [1:0] header_slot;
  logic header_present;
  logic header_skip;
  logic header_hashing;
  logic header_candidate;
  logic header_load;
  logic header_accept;
  logic header_taken;                             // op taken in the previous cycle
  logic header_empty;
  logic [4:0] header_lane;
  logic taken_empty;
  logic [4:0] taken_lane;
  logic [2:0] segment_pending;
  logic [3:0] segment_flight;
  logic [26:0] header_hash;

  segment_entry_t header_entry;
  logic header_entry_open;
  logic [$clog2(VERDICT_DEPTH)-1:0] op_slot;

  assign header_slot = header_out[1:0];
  assign header_entry = entry[header_slot];
  assign header_present = header_out != queue_in;
  assign header_skip = header_present && entry_syn[header_slot];
  assign header_hashing = hash_busy && hash_slot == header_slot;
  assign header_hash = entry_hashed[header_slot] ? entry_hash[header_slot] : hash_result;
  assign segment_flight = 4'(segment_pending) + 4'(header_taken) + 4'(header_valid);
  assign header_candidate = header_present
                         && !entry_syn[header_slot]
                         && (entry_hashed[header_slot] || header_hashing)
                         && segment_flight < 4'(PLAN_DEPTH);
  assign header_load = header_candidate && (!header_valid || header_ready);
  assign header_accept = header_valid && header_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_valid <= 1'b0;
      header_taken <= 1'b0;
      op_slot <= '0;
    end else begin
      header_valid <= header_load || (header_valid && !header_ready);
      header_taken <= header_accept;
      if (header_load) begin
        op_slot <= op_slot + 1'b1;
      end
    end
  end

  // RST FRAME END
  // The table reads an RST's checksum verdict two cycles after issue and
  // holds the op at issue while its frame still has beats to come. Only the
  // newest queue entry can be in that state, and only the frame's own last
  // beat ends it. The table keeps its own copy of the flag for the op it
  // took, so that the hold at issue starts from a local register.
  assign frame_end = beat_valid && beat_last;
  assign header_entry_open = header_out + 3'd1 == queue_in && frame_queued && !frame_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      header_frame_open <= 1'b0;
    end else if (header_load) begin
      header_frame_open <= header_entry_open;
    end else if (frame_end) begin
      header_frame_open <= 1'b0;
    end
  end

  logic header_clk;

  toe_clock_gate header_gate (
    .clk(clk),
    .enable(header_load),
    .test_enable(test_enable),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_op.index <= header_hash[10:0];
    header_op.tag <= header_hash[26:11];
    header_op.seq <= header_entry.seq;
    header_op.length <= header_entry.length;
    header_op.fin <= header_entry.fin;
    header_op.rst <= header_entry.rst;
    header_op.verdict_slot <= op_slot;
    header_info.client_address <= header_entry.client_address;
    header_info.client_port <= header_entry.client_port;
    header_info.resolver <= header_entry.resolver;
    header_info.ack <= header_entry.ack;
    header_empty <= header_entry.length == 16'd0 || header_entry.rst;
    header_lane <= header_entry.lane;
  end

  always_ff @(posedge clk) begin
    taken_empty <= header_empty;
    taken_lane <= header_lane;
  end

  // COOKIE REQUEST ISSUE
  // A SYN leaves once its last beat is taken, without waiting for its
  // checksum, so that its verdict always reaches the ring exit ahead of it.
  // The resolver's own address and port stand for the destination, which
  // matched them on the first beat.
  logic [1:0] cookie_slot;
  logic cookie_present;
  logic cookie_syn;
  logic cookie_newest;
  logic cookie_open;
  logic cookie_load;

  segment_entry_t cookie_entry;

  assign cookie_slot = cookie_out[1:0];
  assign cookie_entry = entry[cookie_slot];
  assign cookie_present = cookie_out != queue_in;
  assign cookie_syn = entry_syn[cookie_slot];
  assign cookie_newest = cookie_out + 3'd1 == queue_in;
  assign cookie_open = cookie_syn && cookie_newest && frame_queued && !(beat_valid && beat_last);
  assign cookie_load = cookie_present && !cookie_open && (!cookie_valid || cookie_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      cookie_valid <= 1'b0;
    end else begin
      cookie_valid <= cookie_load || (cookie_valid && !cookie_ready);
    end
  end

  logic cookie_clk;

  toe_clock_gate cookie_gate (
    .clk(clk),
    .enable(cookie_load),
    .test_enable(test_enable),
    .gated_clk(cookie_clk)
  );

  always_ff @(posedge cookie_clk) begin
    cookie_request.syn <= cookie_syn;
    cookie_request.client_address <= cookie_entry.client_address;
    cookie_request.server_address <= resolver_address[cookie_entry.resolver];
    cookie_request.client_port <= cookie_entry.client_port;
    cookie_request.server_port <= resolver_port[cookie_entry.resolver];
    cookie_request.seq <= cookie_entry.seq;
    cookie_request.ack <= cookie_entry.ack;
    cookie_request.resolver <= cookie_entry.resolver;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_in <= '0;
      header_out <= '0;
      cookie_out <= '0;
    end else begin
      if (queue_push) begin
        queue_in <= queue_in + 3'd1;
      end
      if (header_load || header_skip) begin
        header_out <= header_out + 3'd1;
      end
      if (cookie_load) begin
        cookie_out <= cookie_out + 3'd1;
      end
    end
  end

  // SYN VERDICTS
  always_ff @(posedge clk) begin
    if (reset) begin
      syn_checksum_valid <= 1'b0;
    end else begin
      syn_checksum_valid <= fold_valid && fold_class == FRAME_SYN;
    end
  end

  always_ff @(posedge clk) begin
    syn_checksum_pass <= fold_pass;
  end

  // CHECKSUM VERDICTS
  // A verdict leaves only after its header op was taken, to keep it behind
  // its entry in the verdict queue. The ring also stays readable by the
  // table, since a verdict is overwritten only eight ops later.
  logic verdict_bits [VERDICT_DEPTH];
  logic [2:0] verdict_in;
  logic [2:0] verdict_out;
  logic [3:0] verdict_count;
  logic [3:0] accepted_count;
  logic verdict_push;

  assign verdict_push = fold_valid && fold_class == FRAME_OP;
  assign checksum_valid = verdict_count != 0 && accepted_count != 0;
  assign checksum_pass = verdict_bits[verdict_out];

  for (genvar slot = 0; slot < VERDICT_DEPTH; slot++) begin : ring_out
    assign verdict_ring[slot] = verdict_bits[slot];
  end

  always_ff @(posedge clk) begin
    if (verdict_push) begin
      verdict_bits[verdict_in] <= fold_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_in <= '0;
      verdict_out <= '0;
      verdict_count <= '0;
      accepted_count <= '0;
    end else begin
      if (verdict_push) begin
        verdict_in <= verdict_in + 3'd1;
      end
      if (checksum_valid) begin
        verdict_out <= verdict_out + 3'd1;
      end
      verdict_count <= verdict_count + 4'(verdict_push) - 4'(checksum_valid);
      accepted_count <= accepted_count + 4'(header_taken) - 4'(checksum_valid);
    end
  end

  // Failed verdicts in the ring
  logic [3:0] failed_count;

  always_ff @(posedge clk) begin
    if (reset) begin
      failed_count <= '0;
      ring_failure <= 1'b0;
    end else begin
      failed_count <= failed_count + 4'(verdict_push && !fold_pass) - 4'(checksum_valid && !checksum_pass);
      ring_failure <= failed_count != '0;
    end
  end

  // PAYLOAD STORE
  // Beats from the payload start to the last segment byte are kept. A frame
  // cut short still stores its last beat to mark the end of the segment for
  // the writer.
  always_comb begin
    if (first_beat) begin
      store_valid = beat_last && start_payload;
      store_last = 1'b1;
    end else begin
      store_valid = later_beat && frame_payload && !frame_stored_end
                 && ((payload_reached && (end_ahead || end_at)) || beat_last);
      store_last = end_at || beat_last;
    end
  end

  toe_ingress_writer #(
    .PAYLOAD_DEPTH(PAYLOAD_DEPTH),
    .PLAN_DEPTH(PLAN_DEPTH)
  ) writer (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .store_valid(store_valid),
    .store_data(beat_data),
    .store_last(store_last),
    .payload_after(payload_after),
    .segment_push(header_taken),
    .segment_empty(taken_empty),
    .segment_lane(taken_lane),
    .segment_pending(segment_pending),
    .plan_valid(plan_valid),
    .plan(plan),
    .written_valid(written_valid),
    .writer_request(writer_request),
    .writer_grant(writer_grant),
    .writer_write(writer_write),
    .writer_row(writer_row),
    .writer_data(writer_data),
    .writer_read_valid(writer_read_valid),
    .rb_read_data(rb_read_data)
  );

  // INGRESS READY
  // Because the ready register looks one beat ahead, room is kept for the
  // beat that may be taken now and the one after it. The delay line keeps two
  // more entries free for the beats that the writer has popped but not yet read.
  logic queue_room;
  logic payload_room;

  assign queue_room = 4'(queue_used) + 4'(queue_push) + 4'd1 <= 4'(QUEUE_DEPTH);
  assign payload_room = 5'(payload_after) + 5'(ready_q) + 5'd1 <= 5'(PAYLOAD_DEPTH - 2);

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= clear_done && queue_room && payload_room;
    end
  end

  // EVENT COUNTS
  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= '0;
      count[COUNT_SEGMENTS] <= beat_valid && beat_last;
      count[COUNT_NOT_RESOLVER] <= first_beat && start_class == FRAME_DROP;
      count[COUNT_CHECKSUM_FAIL] <= fold_valid && fold_class != FRAME_DROP && !fold_pass;
      count[COUNT_UNKNOWN] <= fold_valid && fold_class == FRAME_OTHER && fold_pass;
    end
  end

endmodule
