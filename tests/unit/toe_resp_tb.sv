// Unit testbench of the response and admission queues under random backpressure.
module toe_resp_tb;
  import toe_pkg::*;

  logic clk = 1'b0;
  logic reset = 1'b1;
  logic synack_valid = 1'b0;
  logic synack_ready;
  response_t synack = '0;
  logic response_valid = 1'b0;
  logic response_ready;
  response_t response = '0;
  logic admission_valid = 1'b0;
  logic admission_ready;
  admission_t admission = '0;
  logic rsp_valid;
  logic rsp_ready = 1'b0;
  logic [127:0] rsp_data;
  logic adm_valid;
  logic adm_ready = 1'b0;
  logic [63:0] adm_data;

  toe_resp dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .synack_valid(synack_valid),
    .synack_ready(synack_ready),
    .synack(synack),
    .response_valid(response_valid),
    .response_ready(response_ready),
    .response(response),
    .admission_valid(admission_valid),
    .admission_ready(admission_ready),
    .admission(admission),
    .rsp_valid(rsp_valid),
    .rsp_ready(rsp_ready),
    .rsp_data(rsp_data),
    .adm_valid(adm_valid),
    .adm_ready(adm_ready),
    .adm_data(adm_data)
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

  // KNOBS
  int synack_percent = 0;
  int response_percent = 0;
  int admission_percent = 0;
  int rsp_ready_percent = 100;
  int adm_ready_percent = 100;

  // ITEMS
  // A SYN-ACK carries kind 0 and the others kinds 1 to 3, so the kind tells
  // the source of each descriptor at the port.
  int synack_number = 0;
  int response_number = 0;
  int admission_number = 0;

  function automatic response_t make_response(input bit from_cookie, input int number);
    response_t value;
    value.seq = number;
    value.ack = $urandom();
    value.client_address = $urandom();
    value.client_port = 16'($urandom());
    value.reserved = 3'd0;
    value.window = 9'($urandom_range(0, 256));
    value.resolver = 2'($urandom());
    value.kind = from_cookie ? RSP_SYN_ACK : response_kind_t'($urandom_range(1, 3));
    return value;
  endfunction

  function automatic admission_t make_admission(input int number);
    admission_t value;
    value.reserved = 17'd0;
    value.index = 11'(number);
    value.reason = ADMIT_FIRST_QUERY;
    value.resolver = 2'($urandom());
    value.client_address = $urandom();
    return value;
  endfunction

  // SOURCES
  response_t expected_synack [$];
  response_t expected_response [$];
  admission_t expected_admission [$];
  int accepted = 0;

  always @(posedge clk) begin
    if (reset) begin
      synack_valid <= 1'b0;
      response_valid <= 1'b0;
      admission_valid <= 1'b0;
    end else begin
      if (synack_valid && synack_ready) begin
        expected_synack.push_back(synack);
        accepted++;
      end
      if (!synack_valid || synack_ready) begin
        synack_valid <= ($urandom_range(0, 99) < synack_percent);
        synack <= make_response(1'b1, synack_number);
        synack_number++;
      end

      if (response_valid && response_ready) begin
        expected_response.push_back(response);
        accepted++;
      end
      if (!response_valid || response_ready) begin
        response_valid <= ($urandom_range(0, 99) < response_percent);
        response <= make_response(1'b0, response_number);
        response_number++;
      end

      if (admission_valid && admission_ready) begin
        expected_admission.push_back(admission);
      end
      if (!admission_valid || admission_ready) begin
        admission_valid <= ($urandom_range(0, 99) < admission_percent);
        admission <= make_admission(admission_number);
        admission_number++;
      end
    end
  end

  // FAIRNESS
  // A source that waits with room in the queue is never passed over twice.
  int synack_passed_over = 0;
  int response_passed_over = 0;

  always @(posedge clk) begin
    if (!reset && !dut.response_full) begin
      if (synack_valid && !synack_ready && response_valid && response_ready) synack_passed_over++;
      if (synack_valid && synack_ready) synack_passed_over = 0;
      if (response_valid && !response_ready && synack_valid && synack_ready) response_passed_over++;
      if (response_valid && response_ready) response_passed_over = 0;
      check(synack_passed_over < 2 && response_passed_over < 2, "a waiting source was passed over twice");
    end
  end

  // SINKS
  int delivered = 0;
  int admissions_delivered = 0;

  always @(posedge clk) begin
    if (!reset && rsp_valid && rsp_ready) begin
      response_t got;
      got = rsp_data;
      if (got.kind == RSP_SYN_ACK) begin
        check(expected_synack.size() != 0 && got == expected_synack[0], $sformatf("SYN-ACK %h out of order or unknown", rsp_data));
        if (expected_synack.size() != 0) void'(expected_synack.pop_front());
      end else begin
        check(expected_response.size() != 0 && got == expected_response[0], $sformatf("response %h out of order or unknown", rsp_data));
        if (expected_response.size() != 0) void'(expected_response.pop_front());
      end
      delivered++;
    end
    if (!reset && adm_valid && adm_ready) begin
      check(expected_admission.size() != 0 && adm_data == expected_admission[0], $sformatf("admission %h out of order or unknown", adm_data));
      if (expected_admission.size() != 0) void'(expected_admission.pop_front());
      admissions_delivered++;
    end
    if (reset) begin
      rsp_ready <= 1'b0;
      adm_ready <= 1'b0;
    end else begin
      rsp_ready <= ($urandom_range(0, 99) < rsp_ready_percent);
      adm_ready <= ($urandom_range(0, 99) < adm_ready_percent);
    end
  end

  task automatic run(input int cycles, input int synacks, input int responses, input int admissions, input int rsp_pace, input int adm_pace);
    synack_percent = synacks;
    response_percent = responses;
    admission_percent = admissions;
    rsp_ready_percent = rsp_pace;
    adm_ready_percent = adm_pace;
    repeat (cycles) @(posedge clk);
  endtask

  task automatic drain();
    synack_percent = 0;
    response_percent = 0;
    admission_percent = 0;
    rsp_ready_percent = 100;
    adm_ready_percent = 100;
    repeat (40) @(posedge clk);
    check(expected_synack.size() == 0 && expected_response.size() == 0 && expected_admission.size() == 0, "items lost");
  endtask

  initial begin
    int count_before;
    int start_cycle;

    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (2) @(posedge clk);

    // Random traffic and backpressure
    run(3000, 50, 50, 40, 60, 50);
    drain();
    run(3000, 90, 90, 90, 30, 20);
    drain();
    run(3000, 20, 80, 10, 95, 95);
    drain();

    // Both sources in every cycle with a free port: one descriptor a cycle,
    // taken in turn
    count_before = delivered;
    run(400, 100, 100, 100, 100, 100);
    check(delivered - count_before >= 395, $sformatf("%0d descriptors in 400 cycles", delivered - count_before));
    drain();

    // A blocked port: the queue takes exactly eight and then holds both sources
    count_before = accepted;
    run(60, 100, 100, 100, 0, 0);
    check(accepted - count_before == 8, $sformatf("%0d taken while the port was blocked", accepted - count_before));
    check(!synack_ready && !response_ready && !admission_ready, "ready while the queues are full");
    drain();

    // Reset in mid-traffic
    run(100, 60, 60, 60, 50, 50);
    reset <= 1'b1;
    @(posedge clk);
    @(posedge clk);
    check(!rsp_valid && !adm_valid, "output valid after reset");
    check(!synack_ready && !response_ready && !admission_ready, "ready during reset");
    expected_synack.delete();
    expected_response.delete();
    expected_admission.delete();
    reset <= 1'b0;
    run(1000, 50, 50, 50, 50, 50);
    drain();

    $display("resp: %0d descriptors and %0d admission messages delivered", delivered, admissions_delivered);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
