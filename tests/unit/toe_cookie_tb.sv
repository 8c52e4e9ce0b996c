// Unit testbench of the SYN cookie unit against a software SipHash-2-4.
module toe_cookie_tb;
  import toe_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  config_t cfg;
  logic cookie_valid = 1'b0;
  logic cookie_ready;
  cookie_request_t cookie_request;
  logic syn_checksum_valid = 1'b0;
  logic syn_checksum_pass = 1'b0;
  logic verdict_valid;
  logic verdict_pass;
  logic synack_valid;
  logic synack_ready = 1'b1;
  response_t synack;
  logic [COUNTERS-1:0] count;

  toe_cookie dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .cfg(cfg),
    .cookie_valid(cookie_valid),
    .cookie_ready(cookie_ready),
    .cookie_request(cookie_request),
    .syn_checksum_valid(syn_checksum_valid),
    .syn_checksum_pass(syn_checksum_pass),
    .verdict_valid(verdict_valid),
    .verdict_pass(verdict_pass),
    .synack_valid(synack_valid),
    .synack_ready(synack_ready),
    .synack(synack),
    .count(count)
  );

  always #5 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL %s", what);
    end
  endtask

  // SOFTWARE REFERENCE
  function automatic logic [63:0] rotl(input logic [63:0] value, input int amount);
    return (value << amount) | (value >> (64 - amount));
  endfunction

  function automatic void sip_round(inout logic [63:0] v0, inout logic [63:0] v1, inout logic [63:0] v2, inout logic [63:0] v3);
    v0 = v0 + v1;
    v1 = rotl(v1, 13);
    v1 ^= v0;
    v0 = rotl(v0, 32);
    v2 = v2 + v3;
    v3 = rotl(v3, 16);
    v3 ^= v2;
    v0 = v0 + v3;
    v3 = rotl(v3, 21);
    v3 ^= v0;
    v2 = v2 + v1;
    v1 = rotl(v1, 17);
    v1 ^= v2;
    v2 = rotl(v2, 32);
  endfunction

  // Key byte i is secret bits 8i+7:8i, message byte i is message[i].
  function automatic logic [63:0] siphash(input logic [127:0] secret, input logic [7:0] message [16], input int length);
    logic [63:0] k0;
    logic [63:0] k1;
    logic [63:0] v0;
    logic [63:0] v1;
    logic [63:0] v2;
    logic [63:0] v3;
    logic [63:0] word;
    int blocks;
    k0 = secret[63:0];
    k1 = secret[127:64];
    v0 = k0 ^ 64'h736f6d6570736575;
    v1 = k1 ^ 64'h646f72616e646f6d;
    v2 = k0 ^ 64'h6c7967656e657261;
    v3 = k1 ^ 64'h7465646279746573;
    blocks = length / 8;
    for (int block = 0; block <= blocks; block++) begin
      word = 64'd0;
      if (block < blocks) begin
        for (int i = 0; i < 8; i++) word[8*i +: 8] = message[8*block + i];
      end else begin
        for (int i = 0; i < length % 8; i++) word[8*i +: 8] = message[8*block + i];
        word[63:56] = 8'(length);
      end
      v3 ^= word;
      for (int round = 0; round < 2; round++) sip_round(v0, v1, v2, v3);
      v0 ^= word;
    end
    v2 ^= 64'hff;
    for (int round = 0; round < 4; round++) sip_round(v0, v1, v2, v3);
    return v0 ^ v1 ^ v2 ^ v3;
  endfunction

  function automatic logic [63:0] tuple_hash(input logic [127:0] secret, input logic [31:0] client_address, input logic [31:0] server_address,
                                             input logic [15:0] client_port, input logic [15:0] server_port, input logic [31:0] isn);
    logic [7:0] message [16];
    logic [127:0] tuple;
    tuple = {client_address, server_address, client_port, server_port, isn};
    for (int i = 0; i < 16; i++) message[i] = tuple[127 - 8*i -: 8];
    return siphash(secret, message, 16);
  endfunction

  // PUBLISHED VECTORS
  // SipHash-2-4 outputs for key 00 01 .. 0f and message 00 01 .. of each
  // length, as 64-bit values (the byte lists of the reference read
  // little-endian). Length 15 is the worked example of the SipHash paper.
  logic [63:0] published [16];

  initial begin
    published[0] = 64'h726fdb47dd0e0e31;
    published[1] = 64'h74f839c593dc67fd;
    published[2] = 64'h0d6c8009d9a94f5a;
    published[3] = 64'h85676696d7fb7e2d;
    published[4] = 64'hcf2794e0277187b7;
    published[5] = 64'h18765564cd99a68d;
    published[6] = 64'hcbc9466e58fee3ce;
    published[7] = 64'hab0200f58b01d137;
    published[8] = 64'h93f5f5799a932462;
    published[9] = 64'h9e0082df0ba9e4b0;
    published[10] = 64'h7a5dbbc594ddb9f3;
    published[11] = 64'hf4b32f46226bada7;
    published[12] = 64'h751e8fbc860ee5fb;
    published[13] = 64'h14ea5627c0843d90;
    published[14] = 64'hf723ca908e7af2ee;
    published[15] = 64'ha129ca6149be45e5;
  end

  // SYN CHECKSUM VERDICTS
  // SYNs are numbered in request order from the last reset. A verdict comes
  // a few cycles after its SYN was taken, long after it, or up to five SYNs
  // ahead of the requests, as when the ingress still queues them.
  typedef enum int {VERDICT_PROMPT, VERDICT_LATE, VERDICT_AHEAD} verdict_mode_t;
  verdict_mode_t verdict_mode = VERDICT_PROMPT;
  int fail_percent = 0;
  bit syn_plan [$];                             // checksum outcome of each SYN
  int syn_taken = 0;
  int syn_verdicts = 0;
  int syn_due [$];                              // cycle at which each taken SYN's verdict is given
  int late_synacks = 0;
  int dropped_synacks = 0;

  function automatic bit syn_outcome(input int index);
    while (syn_plan.size() <= index) syn_plan.push_back($urandom_range(0, 99) >= fail_percent);
    return syn_plan[index];
  endfunction

  always @(posedge clk) begin
    bit give;
    syn_checksum_valid <= 1'b0;
    if (!reset) begin
      if (verdict_mode == VERDICT_AHEAD) begin
        give = syn_verdicts < syn_taken + 5;
      end else begin
        give = syn_verdicts < syn_taken && cycle >= syn_due[syn_verdicts];
      end
      if (give) begin
        syn_checksum_valid <= 1'b1;
        syn_checksum_pass <= syn_outcome(syn_verdicts);
        syn_verdicts++;
      end
    end
  end

  // SCOREBOARD
  response_t expected_synack [$];
  int expected_index [$];
  logic expected_verdict [$];
  int accepted_cycle [$];
  int cycle = 0;
  int worst_latency = 0;
  int best_latency = 1000;
  int synacks_sent = 0;
  int syn_counted = 0;
  int stalled_offers = 0;
  bit pressure = 1'b0;
  bit request_pending = 1'b0;
  cookie_request_t next_request;

  logic reset_seen = 1'b1;

  always @(posedge clk) cycle <= cycle + 1;
  always @(posedge clk) reset_seen <= reset;

  function automatic logic [31:0] cookie_of(input logic [127:0] secret, input logic key, input cookie_request_t request);
    logic [63:0] hash;
    hash = tuple_hash(secret, request.client_address, request.server_address, request.client_port, request.server_port, request.seq);
    return {key, hash[30:0]};
  endfunction

  // Expectations are taken when the transfer is seen, half a cycle ahead of its edge.
  always @(negedge clk) begin
    if (!reset && cookie_valid && cookie_ready) begin
      logic key;
      logic [31:0] cookie;
      logic [31:0] ack_less;
      cookie_request_t original;
      ack_less = cookie_request.ack - 1;
      original = cookie_request;
      key = cookie_request.syn ? cfg.key_select : ack_less[31];
      if (!cookie_request.syn) original.seq = cookie_request.seq - 1;
      cookie = cookie_of(key ? cfg.cookie_secret_1 : cfg.cookie_secret_0, key, original);
      if (cookie_request.syn) begin
        response_t response;
        syn_due.push_back(cycle + (verdict_mode == VERDICT_LATE ? $urandom_range(30, 40) : $urandom_range(0, 6)));
        response.seq = cookie;
        response.ack = cookie_request.seq + 1;
        response.client_address = cookie_request.client_address;
        response.client_port = cookie_request.client_port;
        response.reserved = 3'd0;
        response.window = 9'd256;
        response.resolver = cookie_request.resolver;
        response.kind = RSP_SYN_ACK;
        if (syn_outcome(syn_taken)) begin
          expected_synack.push_back(response);
          expected_index.push_back(syn_taken);
        end else begin
          dropped_synacks++;
        end
        syn_taken++;
      end else begin
        expected_verdict.push_back(cookie == ack_less);
        accepted_cycle.push_back(cycle + 1);
      end
    end
    if (!reset && cookie_valid && !cookie_ready) stalled_offers++;

    if (!reset && synack_valid && synack_ready) begin
      if (expected_synack.size() == 0) begin
        check(1'b0, "SYN-ACK without a request");
      end else begin
        response_t want;
        int index;
        want = expected_synack.pop_front();
        index = expected_index.pop_front();
        check(synack == want, $sformatf("SYN-ACK %h, expected %h", synack, want));
        check(syn_verdicts > index, $sformatf("SYN-ACK of SYN %0d ahead of its checksum verdict", index));
        if (verdict_mode == VERDICT_LATE) late_synacks++;
      end
      synacks_sent++;
    end

    if (!reset && verdict_valid) begin
      if (expected_verdict.size() == 0) begin
        check(1'b0, "verdict without a request");
      end else begin
        logic want;
        int latency;
        want = expected_verdict.pop_front();
        latency = cycle + 1 - accepted_cycle.pop_front();
        check(verdict_pass == want, $sformatf("verdict %0d, expected %0d", verdict_pass, want));
        if (!pressure) begin
          if (latency > worst_latency) worst_latency = latency;
          if (latency < best_latency) best_latency = latency;
        end
      end
    end

    if (!reset && count[COUNT_SYN]) syn_counted++;
    if (reset && reset_seen) begin
      check(!synack_valid && !verdict_valid && !cookie_ready, "valid or ready during reset");
    end
  end

  // STIMULUS
  function automatic cookie_request_t random_tuple();
    cookie_request_t request;
    request.syn = 1'b0;
    request.client_address = $urandom();
    request.server_address = $urandom();
    request.client_port = 16'($urandom());
    request.server_port = 16'($urandom());
    request.seq = $urandom();
    request.ack = $urandom();
    request.resolver = 2'($urandom());
    return request;
  endfunction

  // An ACK that returns a cookie issued with either secret, or a damaged one.
  function automatic cookie_request_t random_ack();
    cookie_request_t request;
    logic key;
    logic [31:0] cookie;
    int choice;
    request = random_tuple();
    key = 1'($urandom());
    cookie = cookie_of(key ? cfg.cookie_secret_1 : cfg.cookie_secret_0, key, request);
    choice = $urandom_range(0, 7);
    if (choice < 4) begin
      request.ack = cookie + 1;
    end else if (choice == 4) begin
      request.ack = (cookie ^ (32'd1 << $urandom_range(0, 31))) + 1;
    end else if (choice == 5) begin
      request.ack = 32'd0;
    end
    request.seq = request.seq + 1;
    return request;
  endfunction

  task automatic send(input cookie_request_t request, input int gap);
    cookie_request = request;
    cookie_valid = 1'b1;
    @(posedge clk);
    for (int wait_cycles = 0; !cookie_ready_at_edge; wait_cycles++) begin
      if (wait_cycles == 2000) begin
        check(1'b0, "request refused for 2000 cycles");
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
      end
      @(posedge clk);
    end
    #1;
    cookie_valid = 1'b0;
    repeat (gap) @(posedge clk);
    #1;
  endtask

  // cookie_ready as the DUT saw it at the last edge
  logic cookie_ready_at_edge;
  always @(negedge clk) cookie_ready_at_edge = cookie_ready;

  task automatic drain();
    int guard;
    guard = 0;
    while ((expected_synack.size() != 0 || expected_verdict.size() != 0 || syn_verdicts < syn_taken) && guard < 2000) begin
      @(posedge clk);
      guard++;
    end
    repeat (4) @(posedge clk);
    #1;
  endtask

  task automatic run_phase(input int requests, input int syn_percent, input int min_gap, input int max_gap, input bit back_pressure);
    pressure = back_pressure;
    for (int i = 0; i < requests; i++) begin
      cookie_request_t request;
      if ($urandom_range(0, 99) < syn_percent) begin
        request = random_tuple();
        request.syn = 1'b1;
      end else begin
        request = random_ack();
      end
      send(request, $urandom_range(min_gap, max_gap));
    end
    drain();
    pressure = 1'b0;
  endtask

  int hold_cycles = 0;
  int held_ahead = 0;
  int held_taken = 0;
  int hold_start = 0;

  int peak_held = 0;

  always @(posedge clk) begin
    int held;
    held = int'(4'(dut.checksum_write - dut.checksum_read)) + int'(dut.head_valid);
    if (!reset && held > peak_held) peak_held = held;
    if (hold_cycles != 0) begin
      hold_cycles <= hold_cycles - 1;
      held_ahead <= syn_verdicts - syn_taken;
      held_taken <= syn_taken;
    end
  end

  always @(posedge clk) begin
    if (hold_cycles != 0) begin
      synack_ready <= 1'b0;
    end else if (pressure) begin
      synack_ready <= ($urandom_range(0, 99) < 60);
    end else begin
      synack_ready <= 1'b1;
    end
  end

  initial begin
    logic [7:0] message [16];
    logic [127:0] counting_key;
    cookie_request_t request;
    int waits_before;
    int irregular_latency;
    logic [63:0] full_hash;

    for (int i = 0; i < 16; i++) message[i] = 8'(i);
    for (int i = 0; i < 16; i++) counting_key[8*i +: 8] = 8'(i);

    // Reference against the published outputs
    for (int length = 0; length < 16; length++) begin
      logic [63:0] hash;
      hash = siphash(counting_key, message, length);
      check(hash == published[length], $sformatf("reference length %0d: %h, published %h", length, hash, published[length]));
    end

    cfg = '0;
    cfg.cookie_secret_0 = counting_key;
    cfg.cookie_secret_1 = {$urandom(), $urandom(), $urandom(), $urandom()};
    cfg.key_select = 1'b0;
    cookie_request = '0;
    repeat (4) @(posedge clk);
    #1;
    reset = 1'b0;
    repeat (2) @(posedge clk);
    #1;

    // The 16-byte counting message through the unit, both as SYN and as ACK
    request = '0;
    request.syn = 1'b1;
    request.client_address = 32'h00010203;
    request.server_address = 32'h04050607;
    request.client_port = 16'h0809;
    request.server_port = 16'h0a0b;
    request.seq = 32'h0c0d0e0f;
    request.resolver = 2'd2;
    send(request, 3);
    request.syn = 1'b0;
    request.seq = 32'h0c0d0e10;
    full_hash = siphash(counting_key, message, 16);
    request.ack = {1'b0, full_hash[30:0]} + 1;
    send(request, 3);
    drain();

    // Random tuples, both secrets, ingress pacing of one request in two cycles
    fail_percent = 25;
    for (int round = 0; round < 4; round++) begin
      cfg.cookie_secret_0 = {$urandom(), $urandom(), $urandom(), $urandom()};
      cfg.cookie_secret_1 = {$urandom(), $urandom(), $urandom(), $urandom()};
      cfg.key_select = 1'(round);
      waits_before = stalled_offers;
      run_phase(150, 50, 1, 1, 1'b0);
      check(stalled_offers == waits_before, $sformatf("paced requests waited %0d cycles", stalled_offers - waits_before));
    end
    check(worst_latency == 13 && best_latency == 13, $sformatf("verdict latency %0d to %0d cycles", best_latency, worst_latency));

    // Irregular gaps, then a request in every cycle
    worst_latency = 0;
    run_phase(300, 30, 1, 3, 1'b0);
    check(worst_latency <= 15, $sformatf("verdict latency up to %0d cycles with irregular gaps", worst_latency));
    irregular_latency = worst_latency;
    run_phase(200, 50, 0, 0, 1'b0);

    // SYN-ACK backpressure
    cfg.key_select = 1'b1;
    run_phase(300, 70, 0, 2, 1'b1);
    run_phase(200, 100, 0, 0, 1'b1);

    // SYN verdicts long after their SYNs hold the exit and the ACK verdicts
    // behind it
    verdict_mode = VERDICT_LATE;
    run_phase(120, 50, 1, 3, 1'b0);
    check(late_synacks > 0, "no SYN-ACK waited for a late verdict");
    verdict_mode = VERDICT_PROMPT;

    // SYNs back to back, a third of them failing, at the ingress pace
    fail_percent = 33;
    waits_before = stalled_offers;
    run_phase(200, 100, 1, 1, 1'b0);
    check(stalled_offers == waits_before, $sformatf("back-to-back SYNs waited %0d cycles", stalled_offers - waits_before));

    // SYNs behind a held response queue, their verdicts up to five SYNs
    // ahead of the requests
    verdict_mode = VERDICT_AHEAD;
    fail_percent = 0;
    waits_before = stalled_offers;
    hold_start = syn_taken;
    hold_cycles = 200;
    run_phase(80, 80, 0, 1, 1'b0);
    check(stalled_offers > waits_before && held_ahead == 5,
          $sformatf("held ring: %0d waits, %0d verdicts ahead", stalled_offers - waits_before, held_ahead));
    verdict_mode = VERDICT_PROMPT;
    fail_percent = 25;

    // Reset in mid-traffic
    fork
      run_phase(60, 50, 1, 2, 1'b1);
      begin
        repeat (40) @(posedge clk);
        #1;
        reset = 1'b1;
      end
    join_any
    disable fork;
    cookie_valid = 1'b0;
    synack_ready = 1'b1;
    pressure = 1'b0;
    repeat (8) @(posedge clk);
    #1;
    expected_synack.delete();
    expected_verdict.delete();
    expected_index.delete();
    syn_plan.delete();
    syn_due.delete();
    syn_taken = 0;
    syn_verdicts = 0;
    synacks_sent = 0;
    syn_counted = 0;
    accepted_cycle.delete();
    reset = 1'b0;
    run_phase(100, 50, 1, 2, 1'b0);

    check(expected_synack.size() == 0 && expected_verdict.size() == 0, "results missing at the end");
    check(syn_counted == synacks_sent, $sformatf("SYN counter %0d, SYN-ACKs %0d", syn_counted, synacks_sent));
    check(dropped_synacks > 0, "no SYN failed its checksum");
    $display("cookie: verdict latency 13 cycles paced, up to %0d with irregular gaps, %0d SYN-ACKs after the reset",
             irregular_latency, synacks_sent);
    $display("cookie: %0d SYN-ACKs dropped on failing checksums, %0d after a late verdict, %0d SYNs taken in the held ring, at most %0d verdicts held",
             dropped_synacks, late_synacks, held_taken - hold_start, peak_held);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
