// SipHash-2-4 SYN cookie generator and checker.
module toe_cookie
  import toe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  config_t cfg,

  // REQUESTS
  input  logic cookie_valid,
  output logic cookie_ready,
  input  cookie_request_t cookie_request,
  input  logic syn_checksum_valid,
  input  logic syn_checksum_pass,

  // VERDICTS FOR HEADER OPS
  output logic verdict_valid,
  output logic verdict_pass,

  // SYN-ACK DESCRIPTORS
  output logic synack_valid,
  input  logic synack_ready,
  output response_t synack,

  output logic [COUNTERS-1:0] count
);

  // CONSTANTS
  localparam logic [63:0] INIT0 = 64'h736f_6d65_7073_6575;
  localparam logic [63:0] INIT1 = 64'h646f_7261_6e64_6f6d;
  localparam logic [63:0] INIT2 = 64'h6c79_6765_6e65_7261;
  localparam logic [63:0] INIT3 = 64'h7465_6462_7974_6573;
  localparam logic [63:0] LENGTH_WORD = 64'h1000_0000_0000_0000;  // 16 bytes, empty tail
  localparam logic [63:0] FINAL_WORD = 64'h0000_0000_0000_00ff;
  localparam int POSITIONS = 5;

  typedef struct packed {
    logic [63:0] v0;
    logic [63:0] v1;
    logic [63:0] v2;
    logic [63:0] v3;
  } sip_state_t;

  typedef struct packed {
    logic syn;
    logic key;                                  // secret used, cookie bit 31
    logic [1:0] resolver;
    logic [31:0] word;                          // SYN: client address, ACK: expected hash bits
    logic [15:0] client_port;
    logic [15:0] server_port;
    seq_t isn;
  } operation_t;

  // Message bytes go most significant first, and SipHash reads words little-endian.
  function automatic logic [31:0] swap32(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

  function automatic logic [15:0] swap16(input logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  function automatic logic [63:0] message1(input operation_t operation);
    return {swap32(operation.isn), swap16(operation.server_port), swap16(operation.client_port)};
  endfunction

  // RING STATE
  logic [POSITIONS-1:0] valid_q;
  logic [POSITIONS-1:0] lap_q;                  // set for rounds 6 to 10
  sip_state_t state_q [POSITIONS];
  operation_t operation_q [POSITIONS];
  logic [63:0] entry_message0;                  // first message word beside position 4
  logic [63:0] round2_message0;                 // the same word beside position 0
  logic advance;
  logic returning;
  logic finishing;
  logic inject;

  assign returning = valid_q[3] && !lap_q[3];
  assign finishing = valid_q[3] && lap_q[3];

  // REQUEST REGISTER
  // The request is taken into flops before any logic, because it crosses
  // from the ingress. The register and the skid behind it hold two requests,
  // so cookie_ready depends on these flops alone.
  logic request_valid;
  cookie_request_t request;
  logic request_clock;
  logic skid_valid;
  logic skid_load;
  cookie_request_t skid;
  logic source_valid;
  cookie_request_t source;
  logic skid_clock;

  assign cookie_ready = !(request_valid && skid_valid) && !reset;

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else if (cookie_ready) begin
      request_valid <= cookie_valid;
    end else begin
      request_valid <= !inject;
    end
  end

  toe_clock_gate request_gate (
    .clk(clk),
    .enable(cookie_valid && cookie_ready),
    .test_enable(test_enable),
    .gated_clk(request_clock)
  );

  always_ff @(posedge request_clock) begin
    request <= cookie_request;
  end

  // REQUEST SKID
  // The skid holds the older request while an op returning to position 4
  // takes the entry. The key bit of an ACK is found before the skid, so
  // that the skid select meets only a one-bit mux on the way to the key.
  seq_t request_ack_less;
  logic request_ack_high;                       // bit 31 of ack - 1
  logic skid_ack_high;
  logic source_ack_high;

  assign request_ack_less = request.ack - 32'd1;
  assign request_ack_high = request_ack_less[31];

  assign source_valid = skid_valid || request_valid;
  assign source = skid_valid ? skid : request;
  assign inject = advance && source_valid && !returning;
  assign skid_load = request_valid && (skid_valid == inject);

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= !inject || request_valid;
    end else begin
      skid_valid <= request_valid && !inject;
    end
  end

  toe_clock_gate skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(test_enable),
    .gated_clk(skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid <= request;
    skid_ack_high <= request_ack_high;
  end

  assign source_ack_high = skid_valid ? skid_ack_high : request_ack_high;

  // START STATE
  seq_t ack_less;
  logic start_key;
  logic [63:0] start_message0;
  operation_t start_operation;

  assign ack_less = source.ack - 32'd1;
  assign start_key = source.syn ? cfg.key_select : source_ack_high;
  assign start_message0 = {swap32(source.server_address), swap32(source.client_address)};

  assign start_operation.syn = source.syn;
  assign start_operation.key = start_key;
  assign start_operation.resolver = source.resolver;
  assign start_operation.word = source.syn ? source.client_address : {1'b0, ack_less[30:0]};
  assign start_operation.client_port = source.client_port;
  assign start_operation.server_port = source.server_port;
  assign start_operation.isn = source.syn ? source.seq : source.seq - 32'd1;

  // Both secrets give a start state, and the key selects at the end, because
  // it waits for the skid select and the borrow of ack - 1.
  sip_state_t key_state [2];
  sip_state_t start_state;

  for (genvar k = 0; k < 2; k++) begin : key_start
    logic [127:0] secret;

    assign secret = k ? cfg.cookie_secret_1 : cfg.cookie_secret_0;
    assign key_state[k].v0 = secret[63:0] ^ INIT0;
    assign key_state[k].v1 = secret[127:64] ^ INIT1;
    assign key_state[k].v2 = secret[63:0] ^ INIT2;
    assign key_state[k].v3 = secret[127:64] ^ INIT3 ^ start_message0;
  end

  assign start_state = start_key ? key_state[1] : key_state[0];

  // ROUND UNITS
  // Unit k takes position k-1 and writes position k. An op enters at position
  // 4, goes round the ring twice and does round r in unit (r-1) mod 5.
  sip_state_t round_in [POSITIONS];
  sip_state_t round_out [POSITIONS];
  logic [63:0] mask0 [POSITIONS];
  logic [63:0] mask2 [POSITIONS];
  logic [63:0] mask3 [POSITIONS];
  logic [30:0] digest [POSITIONS];

  assign round_in[0] = state_q[4];
  assign round_in[1] = state_q[0];
  assign round_in[2] = state_q[1];
  assign round_in[3] = state_q[2];
  assign round_in[4] = state_q[3];

  // Round 6 closes the length block and opens finalization.
  assign mask0[0] = lap_q[4] ? LENGTH_WORD : 64'd0;
  assign mask2[0] = lap_q[4] ? FINAL_WORD : 64'd0;
  assign mask3[0] = 64'd0;

  // Round 2 closes the first message word and opens the second.
  assign mask0[1] = lap_q[0] ? 64'd0 : round2_message0;
  assign mask2[1] = 64'd0;
  assign mask3[1] = lap_q[0] ? 64'd0 : message1(operation_q[0]);

  assign mask0[2] = 64'd0;
  assign mask2[2] = 64'd0;
  assign mask3[2] = 64'd0;

  // Round 4 closes the second message word and opens the length block.
  assign mask0[3] = lap_q[2] ? 64'd0 : message1(operation_q[2]);
  assign mask2[3] = 64'd0;
  assign mask3[3] = lap_q[2] ? 64'd0 : LENGTH_WORD;

  assign mask0[4] = 64'd0;
  assign mask2[4] = 64'd0;
  assign mask3[4] = 64'd0;

  for (genvar k = 0; k < POSITIONS; k++) begin : unit
    toe_cookie_round #(
      .FOLD(k == 4)
    ) round (
      .v0_in(round_in[k].v0),
      .v1_in(round_in[k].v1),
      .v2_in(round_in[k].v2),
      .v3_in(round_in[k].v3),
      .mask0(mask0[k]),
      .mask2(mask2[k]),
      .mask3(mask3[k]),
      .v0_out(round_out[k].v0),
      .v1_out(round_out[k].v1),
      .v2_out(round_out[k].v2),
      .v3_out(round_out[k].v3),
      .digest(digest[k])
    );
  end

  // RING CONTROL
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
      lap_q <= '0;
    end else if (advance) begin
      valid_q[0] <= valid_q[4];
      lap_q[0] <= lap_q[4];
      valid_q[3:1] <= valid_q[2:0];
      lap_q[3:1] <= lap_q[2:0];
      valid_q[4] <= returning || inject;
      lap_q[4] <= returning;
    end
  end

  // POSITIONS 0 TO 3
  logic [3:0] position_clock;

  for (genvar k = 0; k < 4; k++) begin : position
    localparam int PREVIOUS = (k + POSITIONS - 1) % POSITIONS;

    toe_clock_gate gate (
      .clk(clk),
      .enable(advance && valid_q[PREVIOUS]),
      .test_enable(test_enable),
      .gated_clk(position_clock[k])
    );

    sip_state_t state;
    operation_t operation;

    always_ff @(posedge position_clock[k]) begin
      state <= round_out[k];
      operation <= operation_q[PREVIOUS];
    end

    assign state_q[k] = state;
    assign operation_q[k] = operation;
  end

  // POSITION 4
  // A first-lap op leaving unit 4 and a new op share the register. The
  // select comes from flops, so the round meets only the mux.
  logic entry_clock;
  sip_state_t entry_state;
  operation_t entry_operation;

  toe_clock_gate entry_gate (
    .clk(clk),
    .enable((advance && returning) || inject),
    .test_enable(test_enable),
    .gated_clk(entry_clock)
  );

  always_ff @(posedge entry_clock) begin
    entry_state <= returning ? round_out[4] : start_state;
    entry_operation <= returning ? operation_q[3] : start_operation;
  end

  assign state_q[4] = entry_state;
  assign operation_q[4] = entry_operation;

  // FIRST MESSAGE WORD
  logic entry_message_clock;
  logic round2_message_clock;

  toe_clock_gate entry_message_gate (
    .clk(clk),
    .enable(inject),
    .test_enable(test_enable),
    .gated_clk(entry_message_clock)
  );

  always_ff @(posedge entry_message_clock) begin
    entry_message0 <= start_message0;
  end

  toe_clock_gate round2_message_gate (
    .clk(clk),
    .enable(advance && valid_q[4] && !lap_q[4]),
    .test_enable(test_enable),
    .gated_clk(round2_message_clock)
  );

  always_ff @(posedge round2_message_clock) begin
    round2_message0 <= entry_message0;
  end

  // EXIT
  logic exit_valid;
  operation_t exit_operation;
  logic [30:0] exit_hash;
  seq_t exit_ack;
  logic exit_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      exit_valid <= 1'b0;
    end else if (advance) begin
      exit_valid <= finishing;
    end
  end

  toe_clock_gate exit_gate (
    .clk(clk),
    .enable(advance && finishing),
    .test_enable(test_enable),
    .gated_clk(exit_clock)
  );

  always_ff @(posedge exit_clock) begin
    exit_operation <= operation_q[3];
    exit_hash <= digest[4];
    exit_ack <= operation_q[3].isn + 32'd1;
  end

  // SYN CHECKSUM VERDICTS
  // Verdicts come in SYN order, often before the SYN itself has reached this
  // unit. At most 13 SYNs lie between the ingress segment queue and the exit
  // (four queued, three request registers, five ring positions and the exit),
  // so the queue never fills and takes no ready. The head verdict sits in a
  // register of its own to keep the queue's read mux off synack_valid.
  localparam int CHECKSUM_DEPTH = 16;

  logic checksum_bits [CHECKSUM_DEPTH];
  logic [3:0] checksum_write;
  logic [3:0] checksum_read;
  logic checksum_stored;
  logic checksum_store;
  logic head_valid;
  logic head_pass;
  logic head_free;
  logic exit_syn;

  assign exit_syn = exit_valid && exit_operation.syn;
  assign head_free = !head_valid || (advance && exit_syn);
  assign checksum_stored = checksum_write != checksum_read;
  assign checksum_store = syn_checksum_valid && (checksum_stored || !head_free);

  always_ff @(posedge clk) begin
    if (checksum_store) begin
      checksum_bits[checksum_write] <= syn_checksum_pass;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      checksum_write <= '0;
      checksum_read <= '0;
      head_valid <= 1'b0;
    end else begin
      if (checksum_store) begin
        checksum_write <= checksum_write + 4'd1;
      end
      if (head_free && checksum_stored) begin
        checksum_read <= checksum_read + 4'd1;
      end
      if (head_free) begin
        head_valid <= checksum_stored || syn_checksum_valid;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_pass <= checksum_stored ? checksum_bits[checksum_read] : syn_checksum_pass;
    end
  end

  // A SYN leaves the exit with its SYN-ACK on a passing verdict and without
  // one on a failing verdict. The ingress sends a SYN only after its last
  // beat, so its verdict is normally in before the SYN gets here. The exit
  // still waits for a missing verdict, which keeps each verdict with its own
  // SYN. A SYN-ACK that the response queue refuses holds the exit, and the
  // whole ring waits behind it.
  assign synack_valid = exit_syn && head_valid && head_pass;
  assign advance = !exit_syn || (head_valid && (!head_pass || synack_ready));

  // SYN-ACK DESCRIPTOR
  assign synack.seq = {exit_operation.key, exit_hash};
  assign synack.ack = exit_ack;
  assign synack.client_address = exit_operation.word;
  assign synack.client_port = exit_operation.client_port;
  assign synack.reserved = 3'd0;
  assign synack.window = 9'(WINDOW_BYTES);
  assign synack.resolver = exit_operation.resolver;
  assign synack.kind = RSP_SYN_ACK;

  // VERDICT
  always_ff @(posedge clk) begin
    if (reset) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= exit_valid && !exit_operation.syn;
    end
  end

  always_ff @(posedge clk) begin
    verdict_pass <= exit_hash == exit_operation.word[30:0];
  end

  // COUNTER EVENT
  logic synack_sent;

  always_ff @(posedge clk) begin
    if (reset) begin
      synack_sent <= 1'b0;
    end else begin
      synack_sent <= synack_valid && synack_ready;
    end
  end

  always_comb begin
    count = '0;
    count[COUNT_SYN] = synack_sent;
  end

endmodule
