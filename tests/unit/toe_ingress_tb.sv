// Unit testbench of the ingress parser, checksum, flow hash and writer.
module toe_ingress_tb;
  import toe_pkg::*;

  // CLOCK AND DEVICE
  logic clk = 1'b0;
  always #1 clk = ~clk;

  logic reset;
  config_t cfg;
  logic clear_done;
  logic s_axis_tvalid;
  logic s_axis_tready;
  logic [255:0] s_axis_tdata;
  logic [31:0] s_axis_tkeep;
  logic s_axis_tlast;
  logic [199:0] s_axis_tuser;
  logic header_valid;
  logic header_ready;
  header_op_t header_op;
  segment_info_t header_info;
  logic plan_valid;
  write_plan_t plan;
  logic checksum_valid;
  logic checksum_pass;
  logic written_valid;
  logic cookie_valid;
  logic cookie_ready;
  cookie_request_t cookie_request;
  logic syn_checksum_valid;
  logic syn_checksum_pass;
  logic [3:0] writer_request;
  logic [3:0] writer_grant;
  logic [3:0] writer_write;
  logic [3:0][7:0] writer_row;
  logic [3:0][255:0] writer_data;
  logic [3:0] writer_read_valid;
  logic [3:0][255:0] rb_read_data;
  logic [COUNTERS-1:0] count;
  logic header_frame_open;
  logic frame_end;
  logic [VERDICT_RING-1:0] verdict_ring;
  logic ring_failure;
  logic test_enable = 1'b0;

  toe_ingress dut (.*);

  // FRAMES
  class Frame;
    byte unsigned data[$];
    logic [199:0] user;
    int kind;                                     // 0 no resolver, 1 SYN, 2 header op, 3 other
    bit pass;
    logic [31:0] client_address;
    logic [31:0] server_address;
    logic [15:0] client_port;
    logic [15:0] server_port;
    logic [31:0] seq;
    logic [31:0] ack;
    logic [7:0] flags;
    int resolver;
    int payload_offset;
    int payload_length;
    int pause;                                    // cycles without tvalid before the last beat
    int end_cycle = -1;                           // cycle in which the last beat was taken
    write_plan_t plan;
  endclass

  int cycle = 0;
  int errors = 0;
  int passed = 0;
  int failed = 0;
  string test_name;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic void error(string message);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    end
  endfunction

  // REFERENCE MODELS
  function automatic logic [31:0] toeplitz(logic [95:0] flow, logic [127:0] key);
    logic [31:0] hash;
    hash = '0;
    for (int i = 0; i < 32; i++) begin
      for (int j = 0; j < 96; j++) begin
        if (flow[95 - j] && key[96 + i - j]) begin
          hash[i] = ~hash[i];
        end
      end
    end
    return hash;
  endfunction

  function automatic logic [15:0] fold(int unsigned sum);
    while (sum > 32'hffff) begin
      sum = (sum & 32'hffff) + (sum >> 16);
    end
    return 16'(sum);
  endfunction

  function automatic byte unsigned stream_byte(int extent, int position);
    return 8'((extent * 29 + position * 7 + (position >> 8) * 101 + 3) & 255);
  endfunction

  // FRAME BUILDER
  // A frame is Ethernet (plus prefix bytes), IPv4 with options, TCP with
  // options and the payload, padded to 60 bytes and optionally cut short.
  function automatic Frame build(logic [31:0] client_address, logic [31:0] server_address,
                                 logic [15:0] client_port, logic [15:0] server_port,
                                 logic [31:0] seq, logic [31:0] ack, logic [7:0] flags,
                                 byte unsigned payload[$], int tcp_options, int ip_options,
                                 int prefix, bit corrupt, int cut);
    Frame frame;
    int tcp_offset;
    int segment_length;
    int unsigned sum;
    logic [15:0] checksum;
    frame = new;
    frame.client_address = client_address;
    frame.server_address = server_address;
    frame.client_port = client_port;
    frame.server_port = server_port;
    frame.seq = seq;
    frame.ack = ack;
    frame.flags = flags;
    for (int i = 0; i < 14 + prefix; i++) begin
      frame.data.push_back(8'(i == 12 ? 8 : 16 + i));
    end
    frame.data.push_back(8'h45 + 8'(ip_options / 4));
    for (int i = 1; i < 20 + ip_options; i++) begin
      frame.data.push_back(8'(i * 3));
    end
    tcp_offset = frame.data.size();
    segment_length = 20 + tcp_options + payload.size();
    for (int i = 0; i < 2; i++) frame.data.push_back(client_port[15 - 8*i -: 8]);
    for (int i = 0; i < 2; i++) frame.data.push_back(server_port[15 - 8*i -: 8]);
    for (int i = 0; i < 4; i++) frame.data.push_back(seq[31 - 8*i -: 8]);
    for (int i = 0; i < 4; i++) frame.data.push_back(ack[31 - 8*i -: 8]);
    frame.data.push_back(8'((5 + tcp_options / 4) << 4));
    frame.data.push_back(flags);
    frame.data.push_back(8'h10);
    frame.data.push_back(8'h00);
    frame.data.push_back(8'h00);
    frame.data.push_back(8'h00);
    frame.data.push_back(8'h00);
    frame.data.push_back(8'h00);
    for (int i = 0; i < tcp_options; i++) begin
      frame.data.push_back(8'(i == 0 ? 2 : 40 + i));
    end
    frame.payload_offset = frame.data.size();
    frame.payload_length = payload.size();
    foreach (payload[i]) frame.data.push_back(payload[i]);

    sum = 32'(client_address[31:16]) + 32'(client_address[15:0]) + 32'(server_address[31:16])
        + 32'(server_address[15:0]) + 6 + 32'(segment_length);
    for (int i = 0; i < segment_length; i += 2) begin
      sum += 32'(frame.data[tcp_offset + i]) << 8;
      if (i + 1 < segment_length) begin
        sum += 32'(frame.data[tcp_offset + i + 1]);
      end
    end
    checksum = ~fold(sum);
    if (corrupt) begin
      checksum = checksum ^ 16'h0100;
    end
    frame.data[tcp_offset + 16] = checksum[15:8];
    frame.data[tcp_offset + 17] = checksum[7:0];

    while (frame.data.size() < 60) frame.data.push_back(8'h00);
    for (int i = 0; i < cut; i++) void'(frame.data.pop_back());

    frame.user = {16'(segment_length), 8'(frame.payload_offset), 8'(tcp_offset), flags, ack, seq,
                  server_port, client_port, server_address, client_address};
    frame.pass = !corrupt && cut == 0;
    frame.resolver = -1;
    for (int r = 3; r >= 0; r--) begin
      if (cfg.resolver_valid[r] && cfg.resolver_address[r] == server_address && cfg.resolver_port[r] == server_port) begin
        frame.resolver = r;
      end
    end
    if (frame.resolver < 0) frame.kind = 0;
    else if (flags[1] && !flags[4]) frame.kind = 1;
    else if (flags[4] && !flags[1]) frame.kind = 2;
    else frame.kind = 3;
    frame.plan = '0;
    frame.pause = 0;
    return frame;
  endfunction

  // SCOREBOARD
  Frame send_queue[$];
  Frame expect_ops[$];
  Frame expect_cookies[$];
  bit expect_verdicts[$];
  bit expect_syn_verdicts[$];
  int expect_counts[COUNTERS];
  int seen_counts[COUNTERS];
  int ops_accepted;
  int written_seen;
  int check_due[$];
  int check_op[$];
  byte unsigned golden [128][256];
  int owner [128][256];
  logic [255:0] rb_memory [4][256];
  int frames_sent;
  int beats_taken;
  int headers_taken;

  // Connections hand out stream positions, and their bytes repeat the
  // position function, so a stale merge shows as a wrong byte.
  int conn_extent [256];
  int conn_next [256];

  task automatic queue_frame(Frame frame);
    send_queue.push_back(frame);
    expect_counts[COUNT_SEGMENTS]++;
    if (frame.kind == 0) begin
      expect_counts[COUNT_NOT_RESOLVER]++;
      return;
    end
    if (!frame.pass) expect_counts[COUNT_CHECKSUM_FAIL]++;
    if (frame.kind == 1) begin
      expect_cookies.push_back(frame);
      expect_syn_verdicts.push_back(frame.pass);
    end
    if (frame.kind == 2) begin
      expect_ops.push_back(frame);
      expect_cookies.push_back(frame);
      expect_verdicts.push_back(frame.pass);
    end
    if (frame.kind == 3 && frame.pass) expect_counts[COUNT_UNKNOWN]++;
  endtask

  // A data segment of a connection, written in full at its next position
  // unless a plan is given.
  function automatic Frame data_frame(int conn, int length, int tcp_options, int ip_options,
                                      int prefix, bit corrupt, int cut);
    byte unsigned payload[$];
    Frame frame;
    int start;
    start = conn_next[conn];
    for (int i = 0; i < length; i++) payload.push_back(stream_byte(conn_extent[conn], start + i));
    frame = build(32'h0a010000 + 32'(conn), cfg.resolver_address[conn % 4], 16'(1024 + conn),
                  cfg.resolver_port[conn % 4], 32'(1000 + start), 32'h5000, 8'h18, payload,
                  tcp_options, ip_options, prefix, corrupt, cut);
    frame.plan.write = length != 0;
    frame.plan.extent = 7'(conn_extent[conn]);
    frame.plan.position = 8'(start);
    frame.plan.skip = '0;
    frame.plan.count = 9'(length > 256 ? 256 : length);
    conn_next[conn] = start + length;
    return frame;
  endfunction

  // DRIVER
  Frame drive_frame;
  int last_beat_cycles[$];
  int latency_min = 1000, latency_max = 0;
  int drive_beat;
  int drive_pause;
  int bubble_percent;
  int syn_ends;                                   // SYN frames whose last beat was taken

  always @(posedge clk) begin
    if (reset) begin
      drive_frame = null;
      s_axis_tvalid <= 1'b0;
    end else begin
      if (s_axis_tvalid && s_axis_tready) begin
        beats_taken++;
        if (s_axis_tlast) begin
          drive_frame.end_cycle = cycle;
          if (drive_frame.kind == 2) last_beat_cycles.push_back(cycle);
          if (drive_frame.kind == 1) syn_ends++;
          drive_frame = null;
          frames_sent++;
        end else begin
          drive_beat++;
        end
      end
      if (drive_frame == null && send_queue.size() != 0) begin
        drive_frame = send_queue.pop_front();
        drive_beat = 0;
        drive_pause = drive_frame.pause;
      end
      if (drive_frame != null && drive_pause != 0 && (drive_beat + 1) * 32 >= drive_frame.data.size()) begin
        drive_pause--;
        s_axis_tvalid <= 1'b0;
      end else if (drive_frame != null && !(bubble_percent != 0 && $urandom_range(99) < bubble_percent)) begin
        s_axis_tvalid <= 1'b1;
        for (int i = 0; i < 32; i++) begin
          int index;
          index = drive_beat * 32 + i;
          s_axis_tdata[8*i +: 8] <= index < drive_frame.data.size() ? drive_frame.data[index] : 8'hx;
          s_axis_tkeep[i] <= index < drive_frame.data.size();
        end
        s_axis_tlast <= (drive_beat + 1) * 32 >= drive_frame.data.size();
        s_axis_tuser <= drive_frame.user;
      end else begin
        s_axis_tvalid <= 1'b0;
      end
    end
  end

  // TABLE MODEL
  // Header ops are taken on even cycles and each returns its plan five
  // cycles after its acceptance, as the table does without contention.
  // An op held in the table's input register returns its plan two cycles
  // later for each header slot that it is held, and no op is taken meanwhile.
  int header_stall_percent;
  int hold_every;
  int hold_slots[$];
  int held_through;
  int plan_due[$];
  write_plan_t plan_queue[$];

  // The table keeps a flag for the op it took last, set from
  // header_frame_open at the take and cleared by frame_end, and reads the
  // op's checksum verdict from the ring two cycles after the first cycle
  // that follows the take with the flag low. The flag may be high only
  // while the op's frame still has beats to come. A beat reaches the parser
  // one cycle after it is taken.
  Frame armed_frame;
  int armed_slot;
  logic armed_open;
  int ring_read_cycle[$];
  int ring_read_slot[$];
  bit ring_read_pass[$];
  int ring_reads;
  int failure_reads;                              // failed verdicts seen flagged as they left
  int failure_last;                               // cycle of the last failed verdict to leave
  int open_cycles;
  bit needs_open_take;

  task automatic ring_check();
    if (reset) begin
      armed_frame = null;
      ring_read_cycle.delete();
      ring_read_slot.delete();
      ring_read_pass.delete();
    end else begin
      if (armed_frame != null) begin
        if (armed_open) begin
          open_cycles++;
          if (armed_frame.end_cycle >= 0 && armed_frame.end_cycle + 1 < cycle) begin
            error($sformatf("frame flag high %0d cycles after the frame of the op taken last ended",
                            cycle - armed_frame.end_cycle - 1));
          end
        end else begin
          ring_read_cycle.push_back(cycle + 2);
          ring_read_slot.push_back(armed_slot);
          ring_read_pass.push_back(armed_frame.pass);
          armed_frame = null;
        end
      end
      if (frame_end) begin
        armed_open = 1'b0;
      end
      if (ring_read_cycle.size() != 0 && ring_read_cycle[0] == cycle) begin
        ring_reads++;
        if (verdict_ring[ring_read_slot[0]] != ring_read_pass[0]) begin
          error($sformatf("verdict ring slot %0d holds %0d when the table reads it, the checksum %s",
                          ring_read_slot[0], verdict_ring[ring_read_slot[0]],
                          ring_read_pass[0] ? "passed" : "failed"));
        end
        void'(ring_read_cycle.pop_front());
        void'(ring_read_slot.pop_front());
        void'(ring_read_pass.pop_front());
      end
    end
  endtask

  always @(posedge clk) begin
    ring_check();
    header_ready <= !reset && ((cycle + 1) % 2 == 0) && cycle + 1 > held_through
                 && !(header_stall_percent != 0 && $urandom_range(99) < header_stall_percent);
    plan_valid <= 1'b0;
    if (reset) begin
      plan_due.delete();
      plan_queue.delete();
    end else begin
      if (header_valid && header_ready) begin
        Frame frame;
        logic [31:0] hash;
        headers_taken++;
        if (expect_ops.size() == 0) begin
          error("unexpected header op");
        end else begin
          frame = expect_ops.pop_front();
          hash = toeplitz({frame.client_address, frame.server_address, frame.client_port, frame.server_port},
                          cfg.flow_key);
          if (header_op.index != hash[10:0] || header_op.tag != hash[26:11]) begin
            error($sformatf("hash %h/%h, expected %h/%h", header_op.index, header_op.tag, hash[10:0], hash[26:11]));
          end
          if (header_op.seq != frame.seq || header_op.length != 16'(frame.payload_length)
              || header_op.fin != frame.flags[0] || header_op.rst != frame.flags[2]) begin
            error($sformatf("header op fields seq %h length %0d", header_op.seq, header_op.length));
          end
          if (int'(header_op.verdict_slot) != (headers_taken - 1) % VERDICT_RING) begin
            error($sformatf("op %0d carries verdict slot %0d", headers_taken - 1, header_op.verdict_slot));
          end
          armed_frame = frame;
          armed_slot = header_op.verdict_slot;
          armed_open = header_frame_open && !frame_end;
          if (header_info.client_address != frame.client_address || header_info.client_port != frame.client_port
              || header_info.resolver != 2'(frame.resolver) || header_info.ack != frame.ack) begin
            error("segment info fields");
          end
          if (hold_every != 0 && ops_accepted % hold_every == hold_every - 1) begin
            int slots;
            slots = hold_slots[(ops_accepted / hold_every) % hold_slots.size()];
            held_through = cycle + 2 * slots;
            plan_due.push_back(cycle + 5 + 2 * slots);
          end else begin
            plan_due.push_back(cycle + 5);
          end
          plan_queue.push_back(frame.plan);
          if (frame.plan.write) begin
            for (int i = 0; i < frame.plan.count; i++) begin
              int position;
              int source;
              position = (frame.plan.position + i) % 256;
              source = frame.payload_offset + frame.plan.skip + i;
              // Bytes that a cut frame never carried are left unchecked.
              golden[frame.plan.extent][position] = source < frame.data.size() ? frame.data[source] : 8'h00;
              owner[frame.plan.extent][position] = source < frame.data.size() ? ops_accepted : -1;
            end
          end
          ops_accepted++;
        end
      end
      if (plan_due.size() != 0 && plan_due[0] == cycle + 1) begin
        plan_valid <= 1'b1;
        plan <= plan_queue.pop_front();
        void'(plan_due.pop_front());
      end
    end
  end

  // COOKIE MODEL
  // The unit takes one request in two cycles at most, like the cookie ring.
  int cookie_stall_percent;
  bit cookie_held;
  int syn_requests;
  int syn_verdicts;
  int syn_verdicts_ahead;                         // verdicts seen before their SYN's request
  bit requests_first;

  always @(posedge clk) begin
    cookie_ready <= !reset && !(cookie_valid && cookie_ready) && !cookie_held
                 && !(cookie_stall_percent != 0 && $urandom_range(99) < cookie_stall_percent);
    if (!reset && cookie_valid && cookie_ready) begin
      Frame frame;
      if (cookie_request.syn) begin
        if (syn_requests >= syn_ends) error("SYN cookie request before the SYN's last beat");
        syn_requests++;
      end
      if (expect_cookies.size() == 0) begin
        error("unexpected cookie request");
      end else begin
        frame = expect_cookies.pop_front();
        if (cookie_request.syn != (frame.kind == 1) || cookie_request.client_address != frame.client_address
            || cookie_request.server_address != frame.server_address || cookie_request.client_port != frame.client_port
            || cookie_request.server_port != frame.server_port || cookie_request.seq != frame.seq
            || (frame.kind == 2 && cookie_request.ack != frame.ack) || cookie_request.resolver != 2'(frame.resolver)) begin
          error($sformatf("cookie request syn %0d seq %h", cookie_request.syn, cookie_request.seq));
        end
      end
    end
  end

  // VERDICT AND COUNT MONITORS
  always @(posedge clk) begin
    if (!reset) begin
      // The flag is registered from the count of failed verdicts in the
      // ring, so it is high in the cycle after a failed verdict leaves, and
      // never high without one.
      if (cycle == failure_last + 1) begin
        failure_reads++;
        if (!ring_failure) error("ring_failure low in the cycle after a failed verdict left the ring");
      end
      if (ring_failure && cycle > failure_last + 2) begin
        bit any_failed = 1'b0;
        foreach (expect_verdicts[k]) any_failed |= !expect_verdicts[k];
        if (!any_failed) error("ring_failure high with no failed verdict in the ring");
      end
      if (checksum_valid) begin
        if (!checksum_pass) failure_last = cycle;
        if (expect_verdicts.size() == 0) begin
          error("unexpected checksum verdict");
        end else if (expect_verdicts.pop_front() != checksum_pass) begin
          error("checksum verdict");
        end
      end
      if (syn_checksum_valid) begin
        if (expect_syn_verdicts.size() == 0) begin
          error("unexpected SYN checksum verdict");
        end else if (expect_syn_verdicts.pop_front() != syn_checksum_pass) begin
          error("SYN checksum verdict");
        end
        if (syn_verdicts >= syn_requests) syn_verdicts_ahead++;
        syn_verdicts++;
      end
      if (written_valid) begin
        if (written_seen >= ops_accepted) begin
          error("written report ahead of its header op");
        end
        if (last_beat_cycles.size() != 0) begin
          int latency;
          latency = cycle - last_beat_cycles.pop_front();
          if (test_name == "merge" || test_name == "rate") begin
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
          end
        end
        check_due.push_back(cycle + 3);
        check_op.push_back(written_seen);
        written_seen++;
      end
      for (int i = 0; i < COUNTERS; i++) begin
        if (count[i]) seen_counts[i]++;
      end
      while (check_due.size() != 0 && check_due[0] <= cycle) begin
        int op;
        void'(check_due.pop_front());
        op = check_op.pop_front();
        for (int e = 0; e < 128; e++) begin
          for (int p = 0; p < 256; p++) begin
            if (owner[e][p] == op && memory_byte(e, p) != golden[e][p]) begin
              error($sformatf("op %0d byte extent %0d position %0d is %h, expected %h",
                              op, e, p, memory_byte(e, p), golden[e][p]));
            end
          end
        end
      end
    end
  end

  // REASSEMBLY BUFFER MODEL
  // The extractor takes a bank after waiting three cycles, and random
  // refusals stand for further grant stalls.
  int grant_stall_percent;
  int extractor_percent;
  logic [3:0] refuse;
  logic [3:0] extractor_waiting;
  int extractor_wait [4];
  logic [3:0] stage_valid;
  logic [3:0] stage_write;
  logic [3:0][7:0] stage_row;
  logic [3:0][255:0] stage_data;
  logic [3:0] read_valid;
  logic [3:0][255:0] read_register;

  assign writer_grant = writer_request & ~refuse;

  function automatic byte unsigned memory_byte(int extent, int position);
    int cell_index;
    int bank;
    int row;
    cell_index = position >> 5;
    bank = ((cell_index & 3) + (extent & 3)) & 3;
    row = extent * 2 + (cell_index >> 2);
    return rb_memory[bank][row][8 * (position & 31) +: 8];
  endfunction

  always @(posedge clk) begin
    if (reset) begin
      refuse <= '0;
      extractor_waiting <= '0;
      stage_valid <= '0;
      read_valid <= '0;
      writer_read_valid <= '0;
      for (int b = 0; b < 4; b++) extractor_wait[b] = 0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        logic served;
        served = extractor_waiting[b] && (refuse[b] || !writer_request[b]);
        if (served) begin
          extractor_waiting[b] <= 1'b0;
          extractor_wait[b] = 0;
        end else if (extractor_waiting[b]) begin
          extractor_wait[b]++;
        end else if (extractor_percent != 0 && $urandom_range(99) < extractor_percent) begin
          extractor_waiting[b] <= 1'b1;
          extractor_wait[b] = 0;
        end
        refuse[b] <= (extractor_waiting[b] && !served && extractor_wait[b] >= 3)
                  || (grant_stall_percent != 0 && $urandom_range(99) < grant_stall_percent);
        stage_valid[b] <= writer_grant[b];
        stage_write[b] <= writer_write[b];
        stage_row[b] <= writer_row[b];
        stage_data[b] <= writer_data[b];
        read_valid[b] <= stage_valid[b] && !stage_write[b];
        if (stage_valid[b] && stage_write[b]) begin
          rb_memory[b][stage_row[b]] <= stage_data[b];
        end
        if (stage_valid[b] && !stage_write[b]) begin
          read_register[b] <= rb_memory[b][stage_row[b]];
        end
        writer_read_valid[b] <= read_valid[b];
        rb_read_data[b] <= read_register[b];
      end
    end
  end

  // TEST CONTROL
  task automatic start(string name);
    test_name = name;
    errors = 0;
    needs_open_take = 1'b0;
    ring_reads = 0;
    failure_reads = 0;
    failure_last = -10;
    open_cycles = 0;
    reset = 1'b1;
    clear_done = 1'b0;
    bubble_percent = 0;
    header_stall_percent = 0;
    cookie_stall_percent = 0;
    cookie_held = 1'b0;
    requests_first = 1'b0;
    grant_stall_percent = 0;
    extractor_percent = 0;
    hold_every = 0;
    hold_slots.delete();
    held_through = 0;
    send_queue.delete();
    last_beat_cycles.delete();
    expect_ops.delete();
    expect_cookies.delete();
    expect_verdicts.delete();
    expect_syn_verdicts.delete();
    check_due.delete();
    check_op.delete();
    for (int i = 0; i < COUNTERS; i++) begin
      expect_counts[i] = 0;
      seen_counts[i] = 0;
    end
    ops_accepted = 0;
    written_seen = 0;
    frames_sent = 0;
    beats_taken = 0;
    headers_taken = 0;
    syn_requests = 0;
    syn_ends = 0;
    syn_verdicts = 0;
    syn_verdicts_ahead = 0;
    for (int e = 0; e < 128; e++) begin
      for (int p = 0; p < 256; p++) begin
        owner[e][p] = -1;
      end
    end
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 256; r++) begin
        rb_memory[b][r] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
    end
    for (int c = 0; c < 256; c++) begin
      conn_extent[c] = (c * 37 + 5) % 128;
      conn_next[c] = c * 13;
    end
    cfg = '0;
    cfg.flow_key = {$urandom, $urandom, $urandom, $urandom};
    cfg.resolver_valid = 4'b1111;
    cfg.resolver_address[0] = 32'hc0a80035;
    cfg.resolver_address[1] = 32'hc0a80135;
    cfg.resolver_address[2] = 32'hc0a80235;
    cfg.resolver_address[3] = 32'hc0a80335;
    cfg.resolver_port[0] = 16'd53;
    cfg.resolver_port[1] = 16'd53;
    cfg.resolver_port[2] = 16'd853;
    cfg.resolver_port[3] = 16'd5353;
    repeat (4) @(posedge clk);
    reset <= 1'b0;
    repeat (3) @(posedge clk);
    clear_done <= 1'b1;
  endtask

  task automatic finish();
    int timeout;
    timeout = 0;
    while ((send_queue.size() != 0 || drive_frame != null || expect_ops.size() != 0
            || expect_cookies.size() != 0 || expect_verdicts.size() != 0 || expect_syn_verdicts.size() != 0
            || written_seen != ops_accepted
            || check_due.size() != 0) && timeout < 20000) begin
      @(posedge clk);
      timeout++;
    end
    repeat (8) @(posedge clk);
    if (ring_read_cycle.size() != 0) begin
      error($sformatf("%0d verdict ring reads not made", ring_read_cycle.size()));
    end
    if (needs_open_take) begin
      $display("- %s: %0d ring reads, frame flag high in %0d cycles, %0d failed verdicts flagged",
               test_name, ring_reads, open_cycles, failure_reads);
      if (open_cycles == 0 || ring_reads != headers_taken || failure_reads == 0) begin
        error("no op was taken before its frame ended, no failed verdict was flagged, or ring reads are missing");
      end
    end
    if (timeout >= 20000) begin
      error($sformatf("timeout: %0d ops, %0d cookies, %0d verdicts, %0d SYN verdicts, %0d of %0d written",
                      expect_ops.size(), expect_cookies.size(), expect_verdicts.size(), expect_syn_verdicts.size(),
                      written_seen, ops_accepted));
    end
    if (requests_first && syn_verdicts_ahead != 0) begin
      error($sformatf("%0d of %0d SYN verdicts came before their cookie requests", syn_verdicts_ahead, syn_verdicts));
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (seen_counts[i] != expect_counts[i]) begin
        error($sformatf("counter %0d counted %0d, expected %0d", i, seen_counts[i], expect_counts[i]));
      end
    end
    for (int e = 0; e < 128; e++) begin
      for (int p = 0; p < 256; p++) begin
        if (owner[e][p] >= 0 && memory_byte(e, p) != golden[e][p]) begin
          error($sformatf("final byte extent %0d position %0d is %h, expected %h", e, p, memory_byte(e, p), golden[e][p]));
        end
      end
    end
    if (errors == 0) begin
      passed++;
      $display("PASS %s", test_name);
    end else begin
      failed++;
      $display("FAIL %s (%0d errors)", test_name, errors);
    end
  endtask

  // TESTS
  task automatic test_checksum();
    Frame frame;
    start("checksum");
    for (int i = 0; i < 48; i++) begin
      int length;
      length = (i * 7) % 61 + (i % 5 == 0 ? 0 : 1);
      frame = data_frame(i % 8, length, (i % 4) * 4 + (i % 3 == 0 ? 20 : 0), (i % 3) * 4, (i % 7 == 0) ? 1 : 0,
                         i % 4 == 1, 0);
      queue_frame(frame);
    end
    // Frames that end before their last segment byte.
    for (int i = 0; i < 6; i++) begin
      frame = data_frame(8 + i, 40 + i, 0, 0, 0, 1'b0, i < 4 ? 1 + i * 5 : 20 + i * 10);
      queue_frame(frame);
    end
    bubble_percent = 20;
    finish();
  endtask

  // RSTs with and without payload, intact, corrupted and cut short, among
  // data frames. Each op's verdict must be in the ring when the table reads
  // it, also for ops taken before their frame ended, and an RST longer than
  // the payload store must not stall the ingress.
  task automatic test_rst_verdict();
    Frame frame;
    byte unsigned payload[$];
    int lengths[6] = '{0, 0, 12, 40, 600, 1400};
    start("rst_verdict");
    for (int i = 0; i < 36; i++) begin
      if (i % 3 == 1) begin
        payload.delete();
        for (int b = 0; b < lengths[i % 6]; b++) payload.push_back(8'(b * 13 + i));
        frame = build(32'h0a020000 + 32'(i), cfg.resolver_address[i % 4], 16'(2048 + i), cfg.resolver_port[i % 4],
                      32'(7000 + i), 32'h5000, 8'h14, payload, (i % 2) * 8, 0, 0, i % 4 == 1, i % 9 == 4 ? 3 : 0);
      end else begin
        frame = data_frame(30 + i % 5, 20 + i, 0, 0, 0, 1'b0, 0);
      end
      queue_frame(frame);
    end
    bubble_percent = 10;
    needs_open_take = 1'b1;
    finish();
  endtask

  task automatic test_hash();
    Frame frame;
    byte unsigned payload[$];
    start("hash");
    for (int i = 0; i < 120; i++) begin
      int r;
      r = $urandom_range(3);
      frame = build($urandom, cfg.resolver_address[r], 16'($urandom), cfg.resolver_port[r], $urandom, $urandom,
                    8'h10, payload, 0, 0, 0, 1'b0, 0);
      queue_frame(frame);
    end
    finish();
  endtask

  task automatic test_resolver();
    Frame frame;
    byte unsigned payload[$];
    start("resolver");
    cfg.resolver_valid = 4'b1011;
    payload.push_back(8'h41);
    for (int i = 0; i < 40; i++) begin
      logic [31:0] server;
      logic [15:0] port;
      logic [7:0] flags;
      int r;
      r = i % 4;
      server = cfg.resolver_address[r];
      port = cfg.resolver_port[r];
      if (i % 5 == 1) server = server ^ 32'h00010000;
      if (i % 5 == 2) port = port + 16'd1;
      flags = (i % 3 == 0) ? 8'h18 : (i % 3 == 1) ? 8'h12 : 8'h01;
      frame = build(32'h0b000000 + 32'(i), server, 16'(2000 + i), port, 32'(i * 100), 32'h77, flags, payload,
                    0, 0, 0, i % 7 == 3, 0);
      if (frame.kind == 2) begin
        frame.plan.write = 1'b0;
      end
      queue_frame(frame);
    end
    finish();
  endtask

  task automatic test_syn();
    Frame frame;
    byte unsigned payload[$];
    start("syn");
    cookie_stall_percent = 30;
    for (int i = 0; i < 60; i++) begin
      int r;
      r = i % 4;
      if (i % 3 != 2) begin
        frame = build(32'h0c000000 + 32'(i), cfg.resolver_address[r], 16'(3000 + i), cfg.resolver_port[r],
                      32'(i * 977), 32'h0, 8'h02, payload, (i % 2) * 12, 0, 0, i % 4 == 1, 0);
      end else begin
        frame = build(32'h0c000000 + 32'(i), cfg.resolver_address[r], 16'(3000 + i), cfg.resolver_port[r],
                      32'(i * 977 + 1), 32'h8000_1234 + 32'(i), 8'h10, payload, 0, 0, 0, i % 5 == 0, 0);
      end
      queue_frame(frame);
    end
    finish();
  endtask

  // Plans that skip bytes, wrap modulo 256, fill whole extents and write
  // nothing, on payloads that cross beats.
  task automatic test_plans();
    Frame frame;
    byte unsigned payload[$];
    start("plans");
    for (int i = 0; i < 40; i++) begin
      int conn;
      int length;
      int skip;
      int count;
      conn = 20 + i % 5;
      length = (i % 8 == 0) ? 300 : 30 + (i * 37) % 150;
      frame = data_frame(conn, length, (i % 3) * 8, 0, 0, 1'b0, 0);
      skip = (i * 53) % (length + 1);
      if (i % 6 == 0) skip = 0;
      count = length - skip;
      if (count > 256) count = 256;
      if (i % 5 == 3) count = count / 2;
      frame.plan.skip = 16'(skip);
      frame.plan.count = 9'(count);
      frame.plan.write = count != 0 && i % 9 != 4;
      frame.plan.position = 8'(250 + i * 11);
      queue_frame(frame);
    end
    // A whole window from an unaligned position, and a pure ACK.
    payload.delete();
    for (int i = 0; i < 180; i++) payload.push_back(8'(i * 5 + 1));
    for (int i = 0; i < 4; i++) begin
      frame = build(32'h0d000001, cfg.resolver_address[0], 16'd4001, cfg.resolver_port[0], 32'(5000 + i), 32'h1, 8'h10,
                    payload, 0, 0, 0, 1'b0, 0);
      frame.plan.write = 1'b1;
      frame.plan.extent = 7'(90 + i);
      frame.plan.position = 8'(17 + i * 60);
      frame.plan.skip = 16'(i * 3);
      frame.plan.count = 9'(177 - i * 3);
      queue_frame(frame);
    end
    payload.delete();
    frame = build(32'h0d000002, cfg.resolver_address[1], 16'd4002, cfg.resolver_port[1], 32'd7, 32'h2, 8'h10,
                  payload, 0, 0, 0, 1'b0, 0);
    queue_frame(frame);
    finish();
  endtask

  // Consecutive short segments of one connection merge into the same cells.
  task automatic test_merge(string name, int stall, int extractor);
    Frame frame;
    start(name);
    grant_stall_percent = stall;
    extractor_percent = extractor;
    for (int i = 0; i < 160; i++) begin
      int conn;
      conn = (i < 80) ? 40 : 40 + (i % 3);
      frame = data_frame(conn, 1 + (i * 7) % 14, 0, 0, 0, 1'b0, 0);
      queue_frame(frame);
    end
    finish();
  endtask

  // Two-beat segments every second cycle over many connections.
  task automatic test_rate();
    Frame frame;
    int first_cycle;
    int last_cycle;
    int first_beats;
    int first_headers;
    start("rate");
    extractor_percent = 5;
    repeat (4) @(posedge clk);
    for (int i = 0; i < 1200; i++) begin
      frame = data_frame(64 + (i * 11) % 96, 6 + i % 5, 0, 0, 0, 1'b0, 0);
      queue_frame(frame);
    end
    repeat (100) @(posedge clk);
    first_cycle = cycle;
    first_beats = beats_taken;
    first_headers = headers_taken;
    repeat (2000) @(posedge clk);
    last_cycle = cycle;
    $display("FIGURE beats_per_kcycle %0d", (beats_taken - first_beats) * 1000 / (last_cycle - first_cycle));
    $display("FIGURE headers_per_kcycle %0d", (headers_taken - first_headers) * 1000 / (last_cycle - first_cycle));
    if (beats_taken - first_beats < (last_cycle - first_cycle) - 2) begin
      error($sformatf("%0d beats in %0d cycles", beats_taken - first_beats, last_cycle - first_cycle));
    end
    if (2 * (headers_taken - first_headers) < (last_cycle - first_cycle) - 4) begin
      error($sformatf("%0d headers in %0d cycles", headers_taken - first_headers, last_cycle - first_cycle));
    end
    finish();
  endtask

  // Two-beat segments every second cycle that each straddle two cells, so
  // the writer reads and writes one cell in every cycle.
  task automatic test_straddle();
    Frame frame;
    int first_cycle;
    int first_beats;
    int first_headers;
    int cycles;
    start("straddle");
    repeat (4) @(posedge clk);
    for (int i = 0; i < 1200; i++) begin
      int conn;
      conn = 64 + (i * 11) % 96;
      conn_next[conn] = (conn_next[conn] + 31) / 32 * 32 + 23 + i % 9;
      frame = data_frame(conn, 10, 0, 0, 0, 1'b0, 0);
      queue_frame(frame);
    end
    repeat (100) @(posedge clk);
    first_cycle = cycle;
    first_beats = beats_taken;
    first_headers = headers_taken;
    repeat (2000) @(posedge clk);
    cycles = cycle - first_cycle;
    $display("FIGURE straddle_beats_per_kcycle %0d", (beats_taken - first_beats) * 1000 / cycles);
    $display("FIGURE straddle_headers_per_kcycle %0d", (headers_taken - first_headers) * 1000 / cycles);
    if (beats_taken - first_beats < cycles - 2) begin
      error($sformatf("%0d beats in %0d cycles", beats_taken - first_beats, cycles));
    end
    if (2 * (headers_taken - first_headers) < cycles - 4) begin
      error($sformatf("%0d headers in %0d cycles", headers_taken - first_headers, cycles));
    end
    finish();
  endtask

  // Segments at one beat a cycle with payload in two of three beats, seven
  // of eight or eleven of twelve, while the extractor takes a bank now and
  // then. Each payload beat waits for its plan in the delay line, one cycle
  // longer when its segment starts in the cycle parity that misses the
  // table's even slot.
  task automatic test_payload_line(string name, int length, int segments, int parity);
    Frame frame;
    int first_cycle;
    int first_beats;
    int cycles;
    start(name);
    extractor_percent = 5;
    repeat (4) @(posedge clk);
    while (cycle % 2 != parity) @(posedge clk);
    for (int i = 0; i < segments; i++) begin
      frame = data_frame(64 + (i * 11) % 96, length, 0, 0, 0, 1'b0, 0);
      queue_frame(frame);
    end
    repeat (100) @(posedge clk);
    first_cycle = cycle;
    first_beats = beats_taken;
    repeat (2000) @(posedge clk);
    cycles = cycle - first_cycle;
    $display("FIGURE %s_beats_per_kcycle %0d", name, (beats_taken - first_beats) * 1000 / cycles);
    if (beats_taken - first_beats < cycles - 2) begin
      error($sformatf("%0d beats in %0d cycles", beats_taken - first_beats, cycles));
    end
    finish();
  endtask

  // Sixteen-beat segments at one beat a cycle from an odd cycle, the line's
  // sizing case, with every fourth op held in the table for one header slot
  // and now and then for two or six. A hold leaves more beats waiting than
  // the line has places, so s_axis_tready must fall until the late plan
  // comes, and every byte must still be written.
  task automatic test_late_plan();
    Frame frame;
    int first_cycle;
    int first_beats;
    int cycles;
    int refused;
    start("payload_line_late_plan");
    extractor_percent = 5;
    hold_every = 4;
    hold_slots = '{1, 1, 1, 6, 1, 2, 1, 1};
    repeat (4) @(posedge clk);
    while (cycle % 2 != 1) @(posedge clk);
    for (int i = 0; i < 160; i++) begin
      frame = data_frame(64 + (i * 11) % 96, 458, 0, 0, 0, 1'b0, 0);
      queue_frame(frame);
    end
    repeat (100) @(posedge clk);
    first_cycle = cycle;
    first_beats = beats_taken;
    refused = 0;
    repeat (2000) begin
      @(posedge clk);
      if (s_axis_tvalid && !s_axis_tready) refused++;
    end
    cycles = cycle - first_cycle;
    $display("FIGURE payload_line_late_plan_beats_per_kcycle %0d", (beats_taken - first_beats) * 1000 / cycles);
    $display("- payload_line_late_plan: s_axis_tready low in %0d of %0d cycles with a beat offered", refused, cycles);
    if (refused == 0) begin
      error("s_axis_tready never fell while late plans held the payload line");
    end
    if (beats_taken - first_beats + refused < cycles - 2) begin
      error($sformatf("%0d beats and %0d refused cycles in %0d cycles", beats_taken - first_beats, refused, cycles));
    end
    finish();
  endtask

  // Backpressure from the table and the cookie unit fills every queue.
  task automatic test_backpressure();
    Frame frame;
    byte unsigned payload[$];
    start("backpressure");
    header_stall_percent = 85;
    cookie_stall_percent = 70;
    grant_stall_percent = 20;
    for (int i = 0; i < 120; i++) begin
      if (i % 4 == 3) begin
        frame = build(32'h0e000000 + 32'(i), cfg.resolver_address[1], 16'(6000 + i), cfg.resolver_port[1],
                      32'(i), 32'h0, 8'h02, payload, 0, 0, 0, i % 8 == 7, 0);
      end else begin
        frame = data_frame(100 + i % 7, 1 + (i * 13) % 90, 0, 0, 0, i % 11 == 5, 0);
      end
      queue_frame(frame);
    end
    finish();
  endtask

  // SYNs go to the cookie unit after their last beat and ahead of their
  // checksum verdicts, passing or failing, with two and three beats, with 450
  // data bytes in 16 beats, or with a 12-cycle pause before the last beat.
  task automatic test_syn_ahead();
    Frame frame;
    byte unsigned payload[$];
    byte unsigned data[$];
    start("syn_ahead");
    for (int i = 0; i < 450; i++) data.push_back(8'(i * 13 + 7));
    for (int i = 0; i < 40; i++) begin
      int r;
      r = i % 4;
      frame = build(32'h0f000000 + 32'(i), cfg.resolver_address[r], 16'(7000 + i), cfg.resolver_port[r],
                    32'(i * 7919), 32'h0, 8'h02, i % 8 == 6 ? data : payload, (i % 3) * 12, (i % 2) * 8, 0,
                    i % 3 == 1 || i % 16 == 6, 0);
      if (i % 8 == 3) frame.pause = 12;
      queue_frame(frame);
      if (i % 5 == 4) begin
        frame = data_frame(110 + i % 3, 5 + i, 0, 0, 0, 1'b0, 0);
        queue_frame(frame);
      end
    end
    bubble_percent = 30;
    requests_first = 1'b1;
    finish();
  endtask

  // Two-beat SYNs and data segments back to back, one every second cycle,
  // keep every beat while the cookie unit takes one request in two cycles.
  task automatic test_syn_back_to_back();
    Frame frame;
    byte unsigned payload[$];
    int first_cycle;
    int first_beats;
    int cycles;
    start("syn_back_to_back");
    repeat (4) @(posedge clk);
    for (int i = 0; i < 500; i++) begin
      int r;
      r = i % 4;
      if (i % 3 == 2) begin
        frame = data_frame(64 + (i * 7) % 40, 6, 0, 0, 0, i % 11 == 3, 0);
      end else begin
        frame = build(32'h10000000 + 32'(i), cfg.resolver_address[r], 16'(8000 + i), cfg.resolver_port[r],
                      32'(i * 104729), 32'h0, 8'h02, payload, 0, 0, 0, i % 4 == 1, 0);
      end
      queue_frame(frame);
    end
    repeat (100) @(posedge clk);
    first_cycle = cycle;
    first_beats = beats_taken;
    repeat (600) @(posedge clk);
    cycles = cycle - first_cycle;
    $display("FIGURE syn_beats_per_kcycle %0d", (beats_taken - first_beats) * 1000 / cycles);
    if (beats_taken - first_beats < cycles - 2) begin
      error($sformatf("%0d beats in %0d cycles", beats_taken - first_beats, cycles));
    end
    finish();
  endtask

  // With the cookie side held, SYN verdicts still leave in order while the
  // SYNs wait, and every request follows once the cookie unit takes them.
  task automatic test_syn_stalled();
    Frame frame;
    byte unsigned payload[$];
    start("syn_stalled_ring");
    cookie_held = 1'b1;
    for (int i = 0; i < 30; i++) begin
      int r;
      r = i % 4;
      if (i % 6 == 5) begin
        frame = data_frame(120 + i % 4, 12, 0, 0, 0, 1'b0, 0);
      end else begin
        frame = build(32'h11000000 + 32'(i), cfg.resolver_address[r], 16'(9000 + i), cfg.resolver_port[r],
                      32'(i * 31337), 32'h0, 8'h02, payload, (i % 2) * 12, 0, 0, i % 3 == 0, 0);
      end
      queue_frame(frame);
    end
    repeat (120) @(posedge clk);
    $display("- syn_stalled_ring: %0d SYN verdicts, %0d SYN requests, %0d beats while held",
             syn_verdicts, syn_requests, beats_taken);
    if (syn_requests != 0 || syn_verdicts < 4) begin
      error($sformatf("%0d SYN verdicts and %0d SYN requests while the cookie side was held", syn_verdicts, syn_requests));
    end
    cookie_held = 1'b0;
    cookie_stall_percent = 40;
    finish();
  endtask

  initial begin
    reset = 1'b1;
    clear_done = 1'b0;
    test_checksum();
    test_rst_verdict();
    test_hash();
    test_resolver();
    test_syn();
    test_syn_ahead();
    test_syn_back_to_back();
    test_syn_stalled();
    test_plans();
    test_merge("merge", 0, 0);
    test_merge("grant_stall", 30, 20);
    test_backpressure();
    test_rate();
    test_straddle();
    test_payload_line("payload_line", 40, 800, 0);
    test_payload_line("payload_line_long", 200, 300, 0);
    test_payload_line("payload_line_even", 330, 200, 0);
    test_payload_line("payload_line_odd", 330, 200, 1);
    test_late_plan();
    $display("FIGURE last_beat_to_written_cycles %0d to %0d", latency_min, latency_max);
    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
