`timescale 1ps / 1ps
// Unit testbench of the register port, the clock-domain bridge and the counters.
module toe_ctrl_tb;
  import toe_pkg::*;

  // CLOCKS
  logic clk = 1'b0;
  logic hclk = 1'b0;

  always begin
    #471 clk = 1'b1;
    #472 clk = 1'b0;
  end

  initial begin
    #613;
    forever begin
      #1250 hclk = ~hclk;
    end
  end

  // DEVICE UNDER TEST
  logic fabric_reset = 1'b1;
  logic core_reset = 1'b1;
  logic clear_done;
  logic [COUNTERS-1:0] count = '0;
  config_t cfg;

  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = 2'b00;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;

  toe_ctrl dut (
    .hclk(hclk),
    .fabric_reset(fabric_reset),
    .clk(clk),
    .core_reset(core_reset),
    .test_enable(1'b0),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hburst(3'd0),
    .ahb_hprot(4'd3),
    .ahb_hmastlock(1'b0),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .clear_done(clear_done),
    .count(count),
    .cfg(cfg)
  );

  // TABLE CLEAR STAND-IN
  int clear_count;

  always @(posedge clk) begin
    if (core_reset) begin
      clear_done <= 1'b0;
      clear_count <= 0;
    end else if (!clear_done) begin
      clear_count <= clear_count + 1;
      if (clear_count == 255) begin
        clear_done <= 1'b1;
      end
    end
  end

  // RESULTS
  int passed = 0;
  int failed = 0;

  task automatic check(input logic condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s at %0t", name, $time);
    end
  endtask

  // REGISTER SHADOW
  localparam int WORDS = 1024;
  logic [31:0] shadow [WORDS];
  int unsigned expected_count [COUNTERS];

  function automatic logic mapped(input int word);
    return (word <= 2) || (word >= 4 && word <= 'h1B) || (word == 'h20) || (word >= 'h40 && word <= 'h4F);
  endfunction

  function automatic logic writable(input int word);
    return (word == 1) || (word >= 4 && word <= 'h1B);
  endfunction

  function automatic logic [31:0] held(input int word, input logic [31:0] data);
    logic [31:0] value;
    value = data;
    case (word)
      1: value = {31'd0, data[0]};
      'h11, 'h13, 'h15, 'h17: value = data & 32'h8000FFFF;
      'h18: begin
        value = {24'd0, data[7:0]};
        if (value < 17) value = 17;
        if (value > 254) value = 254;
      end
      'h19: begin
        value = {28'd0, data[3:0]};
        if (value < 1) value = 1;
      end
      'h1A: begin
        value = {28'd0, data[3:0]};
        if (value < 2) value = 2;
        if (value > 12) value = 12;
      end
      'h1B: begin
        value = {16'd0, data[15:0]};
        if (value < 1024) value = 1024;
      end
      default: value = data;
    endcase
    return value;
  endfunction

  function automatic logic [31:0] expected_read(input int word);
    if (word == 0) return 32'h544F4501;
    if (word == 2) return 32'd1;
    if (word >= 4 && word <= 11) return 32'd0;
    if (word >= 'h40 && word <= 'h4F) return expected_count[word - 'h40];
    if (writable(word)) return shadow[word];
    return 32'd0;
  endfunction

  task automatic shadow_reset();
    for (int w = 0; w < WORDS; w++) begin
      shadow[w] = 32'd0;
    end
    shadow['h18] = 254;
    shadow['h19] = 4;
    shadow['h1A] = 4;
    shadow['h1B] = 65535;
    for (int i = 0; i < COUNTERS; i++) begin
      expected_count[i] = 0;
    end
  endtask

  function automatic logic cfg_matches();
    logic ok;
    logic [3:0][31:0] addresses;
    logic [3:0][15:0] ports;
    logic [3:0] valid;
    ok = 1'b1;
    ok &= cfg.cookie_secret_0 == {shadow[7], shadow[6], shadow[5], shadow[4]};
    ok &= cfg.cookie_secret_1 == {shadow[11], shadow[10], shadow[9], shadow[8]};
    ok &= cfg.flow_key == {shadow[15], shadow[14], shadow[13], shadow[12]};
    ok &= cfg.key_select == shadow[1][0];
    addresses = cfg.resolver_address;
    ports = cfg.resolver_port;
    valid = cfg.resolver_valid;
    for (int r = 0; r < 4; r++) begin
      ok &= addresses[r] == shadow['h10 + 2 * r];
      ok &= ports[r] == shadow['h11 + 2 * r][15:0];
      ok &= valid[r] == shadow['h11 + 2 * r][31];
    end
    ok &= cfg.max_query_length == shadow['h18][7:0];
    ok &= cfg.queries_per_connection == shadow['h19][3:0];
    ok &= cfg.age_limit == shadow['h1A][3:0];
    ok &= cfg.epoch_cycles == shadow['h1B][15:0];
    return ok;
  endfunction

  // AHB MASTER
  // Inputs are driven and outputs sampled at the falling edge of hclk, so a
  // cycle's values are stable around the rising edge that takes them.
  logic [31:0] last_rdata;
  logic last_error;
  logic last_shape;
  int last_waits;

  logic start_now = 1'b0;

  task automatic transfer(input logic write, input logic [11:0] address, input logic [2:0] size,
                          input logic [31:0] data);
    logic previous_resp;
    if (!start_now) begin
      @(negedge hclk);
    end
    start_now = 1'b0;
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;
    while (!ahb_hreadyout) begin
      @(negedge hclk);
    end
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    last_waits = 0;
    last_shape = 1'b1;
    previous_resp = 1'b0;
    while (!ahb_hreadyout && last_waits < 400) begin
      if (previous_resp) begin
        last_shape = 1'b0;
      end
      previous_resp = ahb_hresp;
      last_waits++;
      @(negedge hclk);
    end
    last_rdata = ahb_hrdata;
    last_error = ahb_hresp;
    if (last_error != previous_resp) begin
      last_shape = 1'b0;
    end
    if (fabric_reset) begin
      last_shape = 1'b1;
    end
    ahb_hwdata = 32'hDEADBEEF;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input string name);
    transfer(1'b1, address, 3'd2, data);
    check(!last_error && last_shape && last_waits < 400, {name, " write okay"});
    if (!last_error && writable(address[11:2])) begin
      shadow[address[11:2]] = held(address[11:2], data);
    end
  endtask

  task automatic read_register(input logic [11:0] address, input string name);
    transfer(1'b0, address, 3'd2, 32'd0);
    check(!last_error && last_shape, {name, " read okay"});
    check(last_rdata == expected_read(address[11:2]),
          $sformatf("%s read 0x%03h got %08h expected %08h", name, address, last_rdata, expected_read(address[11:2])));
  endtask

  task automatic read_all(input string name);
    for (int w = 0; w < 'h50; w++) begin
      if (mapped(w)) begin
        read_register(12'(w * 4), name);
      end
    end
    check(cfg_matches(), {name, " configuration outputs"});
  endtask

  // RESETS
  // Stimulus on the clk side changes at the falling edge, because Verilator
  // lets a gated clock see a value written by the bench at the same rising
  // edge.
  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    core_reset = 1'b1;
    repeat (cycles) @(negedge clk);
    core_reset = 1'b0;
  endtask

  task automatic fabric_reset_pulse(input int cycles);
    @(negedge hclk);
    fabric_reset = 1'b1;
    repeat (cycles) @(negedge hclk);
    fabric_reset = 1'b0;
  endtask

  // A synchronizer whose first stage goes metastable can resolve to the old
  // value. The first stage is held for one more edge to model that.
  task automatic late_core_reset_sync();
    wait (core_reset);
    force dut.core_reset_sync.first = 1'b0;
    @(posedge hclk);
    #1 release dut.core_reset_sync.first;
  endtask

  task automatic late_fabric_reset_sync();
    wait (fabric_reset);
    force dut.fabric_reset_sync.first = 1'b0;
    @(posedge clk);
    #1 release dut.fabric_reset_sync.first;
  endtask

  task automatic wait_ready();
    wait (clear_done);
    repeat (3) @(posedge hclk);
  endtask

  // COUNT EVENTS
  task automatic pulse_counts(input logic [COUNTERS-1:0] events);
    @(negedge clk);
    count = events;
    @(negedge clk);
    count = '0;
    for (int i = 0; i < COUNTERS; i++) begin
      if (events[i]) begin
        expected_count[i]++;
      end
    end
  endtask

  // MONITORS
  logic fabric_outputs_ok = 1'b1;

  always @(negedge hclk) begin
    if (fabric_reset && dut.fabric_reset_age[0] && (!ahb_hreadyout || ahb_hresp)) begin
      fabric_outputs_ok = 1'b0;
    end
  end

  int address_changes = 0;
  logic [31:0] address_before = '0;

  always @(posedge clk) begin
    if (cfg.resolver_address[0] != address_before) begin
      address_changes++;
    end
    address_before <= cfg.resolver_address[0];
  end

  int launches = 0;
  int executions = 0;
  logic replay_free = 1'b1;

  always @(posedge hclk) begin
    if (dut.launch && !fabric_reset) begin
      launches++;
    end
  end

  always @(posedge clk) begin
    if (dut.execute) begin
      executions++;
      if (executions > launches) begin
        replay_free = 1'b0;
      end
    end
  end

  logic clear_watch = 1'b0;
  logic clear_lost_ok = 1'b1;
  int clear_edges = 0;
  int after_clear = 0;

  always @(posedge clk) begin
    if (clear_watch && dut.counter_clear[9]) begin
      clear_edges++;
      if (!dut.count_q[9]) begin
        clear_lost_ok = 1'b0;
      end
    end else if (clear_watch && clear_edges > 0 && dut.count_q[9]) begin
      after_clear++;
    end
  end

  // TESTS
  logic [31:0] value;
  logic [31:0] flow_word;
  int error_count;

  initial begin
    shadow_reset();
    repeat (16) @(negedge hclk);
    fabric_reset = 1'b0;
    core_reset = 1'b0;
    wait_ready();

    // Reset values
    read_all("reset");

    // Every register written and read back
    for (int w = 0; w < 'h50; w++) begin
      if (mapped(w) && w != 'h20) begin
        write_register(12'(w * 4), $urandom(), "pattern");
      end
    end
    read_all("pattern");
    for (int w = 4; w <= 'h1B; w++) begin
      write_register(12'(w * 4), ~shadow[w] ^ {$urandom()} , "inverse");
    end
    read_all("inverse");
    check(last_waits > 0, "register transfer has wait states");

    // Held ranges
    begin
      static int unsigned lengths [10] = '{0, 1, 16, 17, 18, 200, 254, 255, 'h100, 'hFFFFFF11};
      static int unsigned nibbles [6] = '{0, 1, 2, 3, 15, 'h10};
      static int unsigned epochs [7] = '{0, 1, 1023, 1024, 1025, 65535, 'h10000};
      foreach (lengths[i]) begin
        write_register(12'h060, lengths[i], "length limit");
        read_register(12'h060, $sformatf("length limit %0d", lengths[i]));
      end
      foreach (nibbles[i]) begin
        write_register(12'h064, nibbles[i], "query limit");
        read_register(12'h064, $sformatf("query limit %0d", nibbles[i]));
        write_register(12'h068, nibbles[i], "age limit");
        read_register(12'h068, $sformatf("age limit %0d", nibbles[i]));
      end
      foreach (epochs[i]) begin
        write_register(12'h06C, epochs[i], "epoch");
        read_register(12'h06C, $sformatf("epoch %0d", epochs[i]));
      end
      check(cfg_matches(), "held ranges configuration outputs");
    end

    // ERROR responses leave the registers alone
    write_register(12'h004, 32'd0, "control clear");
    for (int size = 0; size < 8; size++) begin
      if (size != 2) begin
        transfer(1'b1, 12'h004, 3'(size), 32'd1);
        check(last_error && last_shape && last_waits == 1, $sformatf("size %0d gets two-cycle ERROR", size));
        transfer(1'b0, 12'h100, 3'(size), 32'd0);
        check(last_error && last_shape, $sformatf("size %0d read gets ERROR", size));
      end
    end
    for (int offset = 1; offset < 4; offset++) begin
      transfer(1'b1, 12'(12'h004 + offset), 3'd2, 32'd1);
      check(last_error && last_shape && last_waits == 1, $sformatf("unaligned +%0d gets ERROR", offset));
      transfer(1'b1, 12'(12'h070 + offset), 3'd2, 32'd1);
      check(last_error && last_shape, $sformatf("unaligned unmapped +%0d gets ERROR", offset));
    end
    read_register(12'h004, "control after errors");
    check(cfg.key_select == 1'b0, "errors wrote nothing");

    // Pipelined address phases
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h070;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    check(ahb_hreadyout && !ahb_hresp && ahb_hrdata == 32'd0, "pipelined unmapped read");
    ahb_haddr = 12'h000;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    last_waits = 0;
    while (!ahb_hreadyout && last_waits < 400) begin
      last_waits++;
      @(negedge hclk);
    end
    check(!ahb_hresp && ahb_hrdata == 32'h544F4501, "pipelined ID read after unmapped");

    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = 12'h004;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd0;
    @(negedge hclk);
    ahb_hsize = 3'd2;
    check(!ahb_hreadyout && ahb_hresp, "first ERROR cycle");
    @(negedge hclk);
    check(ahb_hreadyout && ahb_hresp, "second ERROR cycle takes the next address");
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = 32'd1;
    last_waits = 0;
    while (!ahb_hreadyout && last_waits < 400) begin
      last_waits++;
      @(negedge hclk);
    end
    check(!ahb_hresp && last_waits > 0, "write after ERROR served");
    repeat (4) @(posedge clk);
    check(cfg.key_select == 1'b1, "write after ERROR applied");
    write_register(12'h004, 32'd0, "control clear");

    // Unmapped addresses
    begin
      static int unsigned holes [6] = '{'h00C, 'h070, 'h07C, 'h084, 'h0FC, 'h140};
      foreach (holes[i]) begin
        transfer(1'b1, 12'(holes[i]), 3'd2, 32'hFFFFFFFF);
        check(!last_error && last_waits == 0, $sformatf("unmapped write 0x%03h zero-wait OKAY", holes[i]));
        transfer(1'b0, 12'(holes[i]), 3'd2, 32'd0);
        check(!last_error && last_waits == 0 && last_rdata == 0, $sformatf("unmapped read 0x%03h", holes[i]));
      end
      transfer(1'b0, 12'hFFC, 3'd2, 32'd0);
      check(!last_error && last_waits == 0 && last_rdata == 0, "unmapped read 0xFFC");
      check(cfg_matches(), "unmapped writes change nothing");
    end

    // IDLE and BUSY transfers
    for (int trans = 0; trans < 2; trans++) begin
      @(negedge hclk);
      ahb_hsel = 1'b1;
      ahb_haddr = 12'h004;
      ahb_htrans = 2'(trans);
      ahb_hwrite = 1'b1;
      ahb_hwdata = 32'd1;
      @(negedge hclk);
      ahb_hsel = 1'b0;
      ahb_htrans = 2'b00;
      check(ahb_hreadyout && !ahb_hresp, $sformatf("htrans %0d zero-wait OKAY", trans));
    end
    repeat (20) @(posedge hclk);
    check(cfg.key_select == 1'b0, "IDLE and BUSY wrote nothing");

    // Counters
    for (int round = 0; round < 40; round++) begin
      pulse_counts(COUNTERS'($urandom()));
      repeat ($urandom_range(0, 3)) @(posedge clk);
    end
    for (int i = 0; i < COUNTERS; i++) begin
      for (int k = 0; k < i; k++) begin
        pulse_counts(COUNTERS'(1) << i);
      end
    end
    repeat (4) @(posedge clk);
    read_all("counters");
    write_register(12'h080, 32'h0000A5C3, "counter clear");
    for (int i = 0; i < COUNTERS; i++) begin
      if (32'h0000A5C3 & (1 << i)) begin
        expected_count[i] = 0;
      end
    end
    read_all("after clear");
    pulse_counts(16'hFFFF);
    repeat (4) @(posedge clk);
    read_all("count after clear");

    // Wrap at 32 bits
    @(negedge clk);
    dut.counter[4].total = 32'hFFFFFFFE;
    expected_count[4] = 32'hFFFFFFFE;
    pulse_counts(16'h0010);
    pulse_counts(16'h0010);
    pulse_counts(16'h0010);
    repeat (4) @(posedge clk);
    read_register(12'h110, "counter wrap");

    // An event in the cycle of its clear is lost
    @(negedge clk);
    count[9] = 1'b1;
    clear_watch = 1'b1;
    transfer(1'b1, 12'h080, 3'd2, 32'h00000200);
    repeat (5) @(negedge clk);
    count[9] = 1'b0;
    repeat (4) @(posedge clk);
    clear_watch = 1'b0;
    check(clear_edges == 1 && clear_lost_ok, "event in the clear cycle is lost");
    expected_count[9] = after_clear;
    read_register(12'h124, "counter after clear with event");

    // Core reset after an odd number of transfers
    shadow_reset();
    core_reset_pulse(43);
    wait_ready();
    write_register(12'h004, 32'd1, "odd transfer");
    check(dut.request_toggle == 1'b1, "request toggle odd");
    fork
      core_reset_pulse(43);
      begin
        repeat (6) @(posedge hclk);
        transfer(1'b1, 12'h030, 3'd2, 32'h12345678);
        check(last_error && last_shape, "write during core reset gets ERROR");
        transfer(1'b0, 12'h000, 3'd2, 32'd0);
        check(last_error && last_shape, "read during core reset gets ERROR");
      end
    join
    shadow_reset();
    transfer(1'b1, 12'h030, 3'd2, 32'h87654321);
    check(last_error && last_shape, "first cycle after core reset gets ERROR");
    repeat (100) @(posedge clk);
    transfer(1'b1, 12'h030, 3'd2, 32'h87654321);
    check(last_error && last_shape, "access during the table clear gets ERROR");
    check(cfg.flow_key[31:0] == 32'd0, "ERROR during the clear wrote nothing");
    error_count = 0;
    wait (clear_done);
    transfer(1'b1, 12'h034, 3'd2, 32'h0000BEEF);
    while (last_error && error_count < 10) begin
      check(cfg.flow_key[63:32] == 32'd0, "ERROR after clear wrote nothing");
      error_count++;
      transfer(1'b1, 12'h034, 3'd2, 32'h0000BEEF);
    end
    check(!last_error && error_count <= 2, $sformatf("first access after the clear served (%0d ERRORs)", error_count));
    shadow['h0D] = 32'h0000BEEF;
    repeat (300) @(posedge clk);
    check(cfg.key_select == 1'b0, "no replay after core reset");
    read_all("after core reset");

    // Core reset in each cycle of a transfer
    // The read variant leaves STATUS in the response word first, so a
    // cleared toggle taken for an acknowledge would return it as ID.
    for (int offset = 0; offset < 24; offset++) begin
      for (int reading = 0; reading < 2; reading++) begin
        value = 32'hC0DE0000 + offset;
        if (offset % 2 == 1) begin
          write_register(12'h048, 32'h11110000 + offset, "parity");
        end
        read_register(12'h008, "status before reset");
        fork
          begin
            transfer(!reading, 12'(reading ? 12'h000 : 12'h040), 3'd2, value);
            check(last_waits < 400 && last_shape, $sformatf("transfer ends at core reset offset %0d", offset));
            check(!reading || last_error || last_rdata == 32'h544F4501,
                  $sformatf("read at core reset offset %0d is ERROR or correct", offset));
          end
          begin
            @(negedge hclk);
            repeat (offset) @(posedge clk);
            fork
              core_reset_pulse(43);
              if (offset % 3 != 0) late_core_reset_sync();
            join
          end
        join
        shadow_reset();
        wait_ready();
        repeat (100) @(posedge clk);
        check(cfg.resolver_address[0] == 32'd0, $sformatf("no replay after core reset at offset %0d", offset));
        read_register(12'h040, "resolver after core reset");
        write_register(12'h040, 32'hA0000000 + offset, "resolver after core reset");
        read_register(12'h040, "resolver after core reset");
      end
    end

    // Fabric reset in each cycle of a transfer
    write_register(12'h030, 32'h5A5A0001, "flow key kept");
    write_register(12'h040, 32'h00000000, "resolver start");
    flow_word = cfg.flow_key[31:0];
    for (int offset = 0; offset < 12; offset++) begin
      value = 32'hFAB00000 + offset;
      if (offset % 2 == 1) begin
        write_register(12'h048, 32'h22220000 + offset, "parity");
      end
      address_changes = 0;
      fork
        begin
          transfer(1'b1, 12'h040, 3'd2, value);
        end
        begin
          @(negedge hclk);
          repeat (offset) @(posedge hclk);
          fork
            fabric_reset_pulse(16);
            if (offset % 2 == 0) late_fabric_reset_sync();
          join
        end
      join
      start_now = 1'b1;
      transfer(1'b0, 12'h040, 3'd2, 32'd0);
      check(!last_error && (last_rdata == shadow['h10] || last_rdata == value),
            $sformatf("first read after fabric reset at offset %0d", offset));
      shadow['h10] = last_rdata;
      write_register(12'h040, 32'hB0000000 + offset, "resolver after fabric reset");
      repeat (200) @(posedge clk);
      check(address_changes <= 2 && cfg.resolver_address[0] == 32'hB0000000 + offset,
            $sformatf("fabric reset at offset %0d wrote at most once", offset));
      check(cfg.flow_key[31:0] == flow_word, "fabric reset keeps the core registers");
    end
    check(fabric_outputs_ok, "OKAY and ready during fabric reset");
    read_all("after fabric resets");

    // Both resets together from a busy start
    for (int trial = 0; trial < 6; trial++) begin
      fork
        transfer(1'b1, 12'h030 + 12'(4 * (trial % 4)), 3'd2, $urandom());
        begin
          repeat ($urandom_range(0, 6)) @(posedge clk);
          core_reset_pulse(43 + $urandom_range(0, 20));
        end
        begin
          repeat ($urandom_range(0, 3)) @(posedge hclk);
          fabric_reset_pulse(16 + $urandom_range(0, 4));
        end
      join
      shadow_reset();
      wait_ready();
      repeat (100) @(posedge clk);
      check(cfg_matches(), $sformatf("both resets trial %0d leave reset values", trial));
      write_register(12'h038, 32'h600D0000 + trial, "after both resets");
      read_register(12'h038, "after both resets");
    end

    check(replay_free && launches > 0, $sformatf("%0d launches, %0d executions, none replayed", launches, executions));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    $display("FAIL watchdog");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
