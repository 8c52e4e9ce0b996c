// Unit testbench of the extractor with stand-ins for the table, the buffer and the reader port.
module toe_extract_tb;
  import toe_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic reset = 1'b1;

  always #5 clk = ~clk;

  // DUT PORTS
  config_t cfg;
  logic result_valid;
  header_result_t result;
  logic internal_valid;
  internal_result_t internal_result;
  logic event_valid;
  logic event_ready;
  event_t event_in;
  logic delta_valid;
  logic delta_ready;
  internal_op_t delta_op;
  logic close_extent_valid;
  extent_t close_extent;
  logic [3:0] reader_request;
  logic [3:0] reader_grant;
  logic [3:0][7:0] reader_row;
  logic [3:0] reader_read_valid;
  logic [3:0][255:0] rb_read_data;
  logic m_axis_tvalid;
  logic m_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0] m_axis_tkeep;
  logic m_axis_tlast;
  logic [127:0] m_axis_tuser;
  logic response_valid;
  logic response_ready;
  response_t response;
  logic admission_valid;
  logic admission_ready;
  admission_t admission;
  logic [COUNTERS-1:0] count;

  toe_extract dut (
    .clk(clk),
    .reset(reset),
    .test_enable(1'b0),
    .cfg(cfg),
    .result_valid(result_valid),
    .result(result),
    .internal_valid(internal_valid),
    .internal_result(internal_result),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_in(event_in),
    .delta_valid(delta_valid),
    .delta_ready(delta_ready),
    .delta_op(delta_op),
    .close_extent_valid(close_extent_valid),
    .close_extent(close_extent),
    .reader_request(reader_request),
    .reader_grant(reader_grant),
    .reader_row(reader_row),
    .reader_read_valid(reader_read_valid),
    .rb_read_data(rb_read_data),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tuser(m_axis_tuser),
    .response_valid(response_valid),
    .response_ready(response_ready),
    .response(response),
    .admission_valid(admission_valid),
    .admission_ready(admission_ready),
    .admission(admission),
    .count(count)
  );

  // KNOBS
  int grant_percent = 100;
  int odd_bank_wait = 0;                          // odd banks grant only after waiting this long
  int egress_percent = 100;
  int response_percent = 100;
  int admission_percent = 100;
  int delta_percent = 100;
  int event_delay = 2;
  int event_jitter = 3;
  int event_lag [CONNECTIONS];                    // further delay of one connection's events
  int delta_latency = 4;
  int zero_window_watch = -1;
  int early_watch = -1;
  int segment_gap = 2;
  int pending_limit = VERDICT_PLACES - 1;
  bit release_extents = 0;
  int cycle = 0;
  int errors = 0;
  bit verbose = 0;

  // REASSEMBLY BUFFER MODEL
  logic [255:0] buffer [4][256];

  function automatic int bank_of(int extent, int position);
    int slot;
    slot = (position >> 5) & 7;
    return ((slot & 3) + (extent & 3)) & 3;
  endfunction

  function automatic int row_of(int extent, int position);
    int slot;
    slot = (position >> 5) & 7;
    return ((extent & 127) << 1) | ((slot >> 2) & 1);
  endfunction

  function automatic void put_byte(int extent, int position, logic [7:0] value);
    int p;
    p = position & 255;
    buffer[bank_of(extent, p)][row_of(extent, p)][8*(p & 31) +: 8] = value;
  endfunction

  function automatic logic [7:0] get_byte(int extent, int position);
    int p;
    p = position & 255;
    return buffer[bank_of(extent, p)][row_of(extent, p)][8*(p & 31) +: 8];
  endfunction

  // READER PORT STAND-IN
  logic [3:0] allow;
  int waited [4];
  logic [3:0] pipe_valid [3];
  logic [7:0] pipe_row [3][4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      reader_grant[b] = reader_request[b] & (b % 2 == 1 && odd_bank_wait > 0 ? waited[b] >= odd_bank_wait
                                                                             : allow[b] | waited[b] >= 3);
      reader_read_valid[b] = pipe_valid[2][b];
      rb_read_data[b] = buffer[b][pipe_row[2][b]];
    end
  end

  always @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      waited[b] <= reader_request[b] & !reader_grant[b] ? waited[b] + 1 : 0;
      pipe_row[0][b] <= reader_row[b];
      pipe_row[1][b] <= pipe_row[0][b];
      pipe_row[2][b] <= pipe_row[1][b];
    end
    pipe_valid[0] <= reader_grant;
    pipe_valid[1] <= pipe_valid[0];
    pipe_valid[2] <= pipe_valid[1];
  end

  // CONNECTIONS
  localparam int CONNECTIONS = 40;
  localparam int MIX = 24;                        // connections of the random mixes

  int conn_index [CONNECTIONS];
  int conn_extent [CONNECTIONS];
  logic [15:0] conn_tag [CONNECTIONS];
  logic [31:0] conn_address [CONNECTIONS];
  logic [15:0] conn_port [CONNECTIONS];
  logic [1:0] conn_resolver [CONNECTIONS];
  bit conn_live [CONNECTIONS];
  bit conn_opened [CONNECTIONS];
  bit conn_fin [CONNECTIONS];
  bit conn_fin_alone [CONNECTIONS];               // the FIN comes in a segment of its own
  bit conn_fin_freed [CONNECTIONS];               // the FIN freed the block, so later deltas miss it
  bit conn_rst [CONNECTIONS];
  bit conn_rst_alone [CONNECTIONS];               // the RST comes in a segment of its own
  int conn_rst_verdict [CONNECTIONS];             // the RST's event passes (0), failed (1) or is voided (2)
  int silent_releases [CONNECTIONS];              // direct releases of the connection's extent after its RST or FIN
  bit conn_no_extent [CONNECTIONS];               // the block holds no extent, so the RST releases none
  int conn_probes [CONNECTIONS];
  int conn_after [CONNECTIONS];                   // sends nothing before this connection's extent is released
  bit conn_released [CONNECTIONS];
  byte unsigned stream_data [CONNECTIONS][4096];
  int stream_head [CONNECTIONS];
  int stream_tail [CONNECTIONS];
  int index_owner [2048];
  // Keyed by connection rather than a fixed array of CONNECTIONS queues,
  // because Verilator 5.046 corrupts a fixed array of queues whose size is
  // not a power of two when it is indexed by a variable.
  int size_plan [int][$];                         // sizes of the next segments, before segment_size applies

  // control block as the table holds it
  logic [31:0] cb_rcv_nxt [CONNECTIONS];
  int cb_held [CONNECTIONS];
  logic [3:0] cb_queries [CONNECTIONS];
  bit cb_admitted [CONNECTIONS];
  bit cb_closed [CONNECTIONS];

  // reference state of the extractor
  logic [31:0] ref_first [CONNECTIONS];
  int ref_served [CONNECTIONS];
  bit ref_admitted [CONNECTIONS];
  bit ref_closing [CONNECTIONS];

  // expected outputs
  byte unsigned expect_data [CONNECTIONS][4096];
  int expect_head [CONNECTIONS];
  int expect_tail [CONNECTIONS];
  int expect_length [CONNECTIONS][64];
  int length_head [CONNECTIONS];
  int length_tail [CONNECTIONS];
  logic [74:0] expect_response [CONNECTIONS][64];
  int expect_deltas [CONNECTIONS][64];            // deltas of the connection returned before the descriptor may leave
  int ref_deltas [CONNECTIONS];
  int returned_deltas [CONNECTIONS];
  int response_head [CONNECTIONS];
  int response_tail [CONNECTIONS];
  int expect_admission [CONNECTIONS];
  int delta_return_cycle [CONNECTIONS];
  int expect_count [COUNTERS];
  int seen_count [COUNTERS];
  int queries_seen = 0;

  // QUERY BUILDER
  function automatic void push_stream(int c, byte unsigned value);
    stream_data[c][stream_tail[c]] = value;
    stream_tail[c]++;
  endfunction

  task automatic add_query(int c, int length, int flaw);
    byte unsigned body [$];
    body.delete();
    for (int i = 0; i < length; i++) begin
      body.push_back(8'($urandom));
    end
    if (length >= 12) begin
      body[2] = 8'h01;
      body[3] = 8'h00;
      body[4] = 8'h00;
      body[5] = 8'h01;
      body[6] = 8'h00;
      body[7] = 8'h00;
      body[8] = 8'h00;
      body[9] = 8'h00;
      body[10] = 8'h00;
      body[11] = 8'($urandom_range(0, 1));
      case (flaw)
        1: body[5] = 8'h02;
        2: body[2] = 8'h81;
        3: body[11] = 8'h02;
        4: body[2] = 8'h09;
        5: body[7] = 8'h01;
        6: body[9] = 8'h01;
        default: ;
      endcase
    end
    push_stream(c, 8'(length >> 8));
    push_stream(c, 8'(length));
    foreach (body[i]) begin
      push_stream(c, body[i]);
    end
  endtask

  task automatic open_connection(int c);
    conn_index[c] = (c * 83 + 7) & 2047;
    conn_extent[c] = (c * 5 + 3) & 127;
    conn_tag[c] = 16'($urandom);
    conn_address[c] = $urandom;
    conn_port[c] = 16'($urandom);
    conn_resolver[c] = 2'($urandom);
    conn_live[c] = 1'b1;
    conn_opened[c] = 1'b0;
    conn_fin[c] = 1'b0;
    conn_fin_alone[c] = 1'b0;
    conn_fin_freed[c] = 1'b0;
    conn_rst[c] = 1'b0;
    conn_rst_alone[c] = 1'b0;
    conn_rst_verdict[c] = 0;
    conn_probes[c] = 0;
    conn_no_extent[c] = 1'b0;
    conn_after[c] = -1;
    conn_released[c] = 1'b0;
    stream_head[c] = 0;
    stream_tail[c] = 0;
    index_owner[conn_index[c]] = c;
    cb_rcv_nxt[c] = $urandom;
    cb_held[c] = 0;
    cb_queries[c] = '0;
    cb_admitted[c] = 1'b0;
    cb_closed[c] = 1'b0;
    ref_first[c] = cb_rcv_nxt[c];
    ref_served[c] = 0;
    ref_admitted[c] = 1'b0;
    ref_closing[c] = 1'b0;
  endtask

  // PENDING EVENTS
  event_t pending_event [$];
  int pending_time [$];
  int pending_owner [$];

  // DELTAS IN THE TABLE
  internal_op_t delta_queue [$];
  int delta_time [$];

  // REFERENCE EXTRACTOR
  task automatic expect_descriptor(int c, response_kind_t kind, logic [31:0] ack, int window, logic [31:0] seq);
    expect_response[c][response_tail[c]] = {kind, ack, 9'(window), seq};
    expect_deltas[c][response_tail[c]] = ref_deltas[c];
    response_tail[c]++;
    if (kind == RSP_RST) begin
      expect_count[COUNT_RESETS]++;
    end
    if (kind == RSP_FIN_ACK) begin
      expect_count[COUNT_CLOSED]++;
    end
  endtask

  task automatic reference_event(int c, event_t e);
    logic [31:0] position;
    int remaining;
    int length;
    int consumed;
    bit closed;
    bit reset_sent;
    bit header_good;
    int held;

    // The table freed the block of an accepted RST and left its extent taken,
    // so the extractor releases it whatever the event's verdict and whether
    // or not a close of the connection is in work, and sends no delta. A FIN
    // without data that freed the block does the same when it is voided or
    // meets a close, and otherwise sends its FIN-ACK without a delta.
    if (c >= 0 && e.rst && e.tracked) begin
      ref_closing[c] = 1'b1;
      return;
    end
    if (c >= 0 && e.fin_close && e.tracked && (!e.pass || e.void_entry || ref_closing[c])) begin
      ref_closing[c] = 1'b1;
      return;
    end
    if (c < 0 || !e.pass || e.void_entry || ref_closing[c]) begin
      return;
    end
    if (verbose) begin
      $display("cycle %0d: event of %0d rcv_nxt %h first %h fin %0d rst %0d", cycle, c, e.after.rcv_nxt, ref_first[c], e.fin, e.rst);
    end
    if (e.opened) begin
      ref_first[c] = e.after.rcv_nxt - 32'(e.after.held);
      ref_served[c] = int'(e.after.queries);
      ref_admitted[c] = e.after.admitted;
    end
    consumed = 0;
    closed = 1'b0;
    reset_sent = 1'b0;
    forever begin
      position = ref_first[c];
      remaining = int'(e.after.rcv_nxt - position);
      if (remaining == 1) begin
        reset_sent = 1'b1;
        break;
      end
      if (remaining < 2) begin
        break;
      end
      // a walk at a lowered limit takes no query
      if (consumed == 0 && ref_served[c] >= int'(cfg.queries_per_connection)) begin
        closed = 1'b1;
        break;
      end
      length = {get_byte(conn_extent[c], int'(position)), get_byte(conn_extent[c], int'(position + 1))};
      if (verbose) begin
        $display("  prefix at %h length %0d remaining %0d", position, length, remaining);
      end
      if (length < 17 || length > int'(cfg.max_query_length)) begin
        reset_sent = 1'b1;
        expect_count[COUNT_INVALID_QUERY]++;
        break;
      end
      if (remaining < length + 2) begin
        break;
      end
      header_good = (get_byte(conn_extent[c], int'(position + 4)) & 8'hF8) == 0
                  && {get_byte(conn_extent[c], int'(position + 6)), get_byte(conn_extent[c], int'(position + 7))} == 16'd1
                  && {get_byte(conn_extent[c], int'(position + 8)), get_byte(conn_extent[c], int'(position + 9))} == 16'd0
                  && {get_byte(conn_extent[c], int'(position + 10)), get_byte(conn_extent[c], int'(position + 11))} == 16'd0
                  && {get_byte(conn_extent[c], int'(position + 12)), get_byte(conn_extent[c], int'(position + 13))} <= 16'd1;
      if (!header_good) begin
        reset_sent = 1'b1;
        expect_count[COUNT_INVALID_QUERY]++;
        break;
      end
      for (int i = 0; i < length; i++) begin
        expect_data[c][expect_tail[c]] = get_byte(conn_extent[c], int'(position + 2 + 32'(i)));
        expect_tail[c]++;
      end
      expect_length[c][length_tail[c]] = length;
      length_tail[c]++;
      expect_count[COUNT_QUERIES]++;
      ref_first[c] = position + 32'(length) + 2;
      consumed += length + 2;
      ref_served[c]++;
      if (!ref_admitted[c]) begin
        ref_admitted[c] = 1'b1;
        expect_admission[c]++;
        expect_count[COUNT_ADMITTED]++;
      end
      if (ref_served[c] >= int'(cfg.queries_per_connection)) begin
        closed = 1'b1;
        break;
      end
    end
    held = int'(e.after.rcv_nxt - ref_first[c]);
    if (!e.fin_close && (reset_sent || closed || e.fin || consumed > 0)) begin
      ref_deltas[c]++;
    end
    if (reset_sent) begin
      ref_closing[c] = 1'b1;
      expect_descriptor(c, RSP_RST, e.after.rcv_nxt, 0, e.info.ack);
    end else if (closed || e.fin) begin
      ref_closing[c] = 1'b1;
      expect_descriptor(c, RSP_FIN_ACK, e.after.rcv_nxt + 32'(e.fin), 256 - held, e.info.ack);
    end else if (consumed > 0 || (e.carried && !e.merge)) begin
      expect_descriptor(c, RSP_ACK, e.after.rcv_nxt, 256 - held, e.info.ack);
    end
  endtask

  // SEGMENT SOURCE
  function automatic snapshot_t snapshot_of(int c);
    snapshot_t s;
    s = '0;
    s.state = CB_OPEN;
    s.tag = conn_tag[c];
    s.rcv_nxt = cb_rcv_nxt[c];
    s.held = 9'(cb_held[c]);
    s.extent_valid = !conn_no_extent[c];
    s.extent = 7'(conn_extent[c]);
    s.queries = cb_queries[c];
    s.admitted = cb_admitted[c];
    return s;
  endfunction

  task automatic queue_event(int c, header_result_t r, logic pass, logic void_entry);
    event_t e;
    e = '0;
    e.index = r.index;
    e.void_entry = void_entry;
    e.pass = pass;
    e.kind = r.kind;
    e.opened = r.opened;
    e.fin = r.fin;
    e.rst = r.rst;
    e.fin_close = r.fin_close;
    e.carried = r.carried;
    e.tracked = r.tracked;
    e.after = r.after;
    if (c >= 0) begin
      e.info.client_address = conn_address[c];
      e.info.client_port = conn_port[c];
      e.info.resolver = conn_resolver[c];
    end
    e.info.ack = $urandom;
    pending_event.push_back(e);
    pending_time.push_back(cycle + event_delay + (c >= 0 ? event_lag[c] : 0) + int'($urandom_range(0, event_jitter)));
    pending_owner.push_back(c);
  endtask

  // Sends one segment of up to size bytes; returns 0 when nothing was sent.
  function automatic int send_segment(int c, int size, output header_result_t r);
    int n;
    r = '0;
    if (!conn_live[c] || cb_closed[c] || ref_closing[c]) begin
      return 0;
    end
    if (conn_after[c] >= 0 && !conn_released[conn_after[c]]) begin
      return 0;
    end
    n = stream_tail[c] - stream_head[c];
    if (n > size) begin
      n = size;
    end
    if (n > 256 - cb_held[c]) begin
      n = 256 - cb_held[c];
    end
    // a pure ACK below rcv_nxt, which the table marks as carried
    if (n == 0 && conn_probes[c] > 0 && conn_opened[c]) begin
      conn_probes[c]--;
      r.index = 11'(conn_index[c]);
      r.kind = SEG_IN_ORDER;
      r.tracked = 1'b1;
      r.carried = 1'b1;
      r.after = snapshot_of(c);
      return 1;
    end
    if (n == 0 && !(stream_tail[c] == stream_head[c] && (conn_fin[c] || conn_rst[c]))) begin
      return 0;
    end
    for (int i = 0; i < n; i++) begin
      put_byte(conn_extent[c], int'(cb_rcv_nxt[c]) + i, stream_data[c][stream_head[c]]);
      stream_head[c]++;
    end
    if (verbose) begin
      $display("  sent %0d bytes at %h first %h row %0d", n, cb_rcv_nxt[c], get_byte(conn_extent[c], int'(cb_rcv_nxt[c]) + 1), row_of(conn_extent[c], int'(cb_rcv_nxt[c])));
    end
    cb_rcv_nxt[c] += 32'(n);
    cb_held[c] += n;
    r.index = 11'(conn_index[c]);
    r.kind = SEG_IN_ORDER;
    r.tracked = 1'b1;
    r.opened = !conn_opened[c];
    r.carried = n > 0;
    conn_opened[c] = 1'b1;
    if (stream_tail[c] == stream_head[c] && conn_fin[c] && !(conn_fin_alone[c] && n > 0)) begin
      r.fin = 1'b1;
      r.carried = 1'b1;
      conn_live[c] = 1'b0;
      // a FIN without data frees the block in the table
      if (n == 0 && !r.opened) begin
        r.fin_close = 1'b1;
        conn_fin_freed[c] = 1'b1;
      end
    end else if (stream_tail[c] == stream_head[c] && conn_rst[c] && !(conn_rst_alone[c] && n > 0)) begin
      r.rst = 1'b1;
      conn_live[c] = 1'b0;
    end
    r.after = snapshot_of(c);
    return 1;
  endfunction

  // CYCLE DRIVER
  header_result_t next_result;
  logic next_result_valid;
  logic event_taken;
  logic delta_taken;
  internal_op_t delta_taken_op;
  int event_accept_cycle [$];

  task automatic drive_cycle();
    @(negedge clk);
    cycle++;
    m_axis_tready = int'($urandom_range(0, 99)) < egress_percent;
    response_ready = int'($urandom_range(0, 99)) < response_percent;
    admission_ready = int'($urandom_range(0, 99)) < admission_percent;
    delta_ready = int'($urandom_range(0, 99)) < delta_percent;
    for (int b = 0; b < 4; b++) begin
      allow[b] = int'($urandom_range(0, 99)) < grant_percent;
    end

    // event handshake
    if (event_valid && event_taken) begin
      reference_event(pending_owner[0], pending_event[0]);
      if (pending_owner[0] >= 0 && accept_cycle_of[pending_owner[0]] < 0) begin
        accept_cycle_of[pending_owner[0]] = cycle;
      end
      pending_event.pop_front();
      pending_time.pop_front();
      pending_owner.pop_front();
      event_accept_cycle.push_back(cycle);
    end
    event_valid = 1'b0;
    if (pending_event.size() > 0 && pending_time[0] <= cycle) begin
      event_valid = 1'b1;
      event_in = pending_event[0];
    end

    // deltas come back on odd cycles, header results on even ones
    if (delta_taken) begin
      if (verbose) begin
        $display("cycle %0d: delta of %0d consumed %0d served %0d close %0d", cycle, index_owner[delta_taken_op.index],
                 delta_taken_op.consumed, delta_taken_op.served, delta_taken_op.close);
      end
      delta_queue.push_back(delta_taken_op);
      delta_time.push_back(cycle + delta_latency);
    end
    internal_valid = 1'b0;
    result_valid = 1'b0;
    if (cycle % 2 == 1) begin
      if (delta_queue.size() > 0 && delta_time[0] <= cycle) begin
        internal_op_t op;
        int c;
        op = delta_queue.pop_front();
        delta_time.pop_front();
        c = index_owner[op.index];
        if (delta_return_cycle[c] < 0) begin
          delta_return_cycle[c] = cycle;
        end
        returned_deltas[c]++;
        if (op.kind != OP_DELTA || op.tag != conn_tag[c]) begin
          $display("ERROR cycle %0d: delta op kind %0d tag %h for connection %0d", cycle, op.kind, op.tag, c);
          errors++;
        end
        // A delta that reaches a block that its FIN freed misses it.
        if (conn_fin_freed[c]) begin
          op.consumed = '0;
          op.served = '0;
          op.admit = 1'b0;
        end
        cb_held[c] -= int'(op.consumed);
        if (cb_held[c] < 0) begin
          $display("ERROR cycle %0d: held of connection %0d below zero", cycle, c);
          errors++;
        end
        cb_queries[c] += op.served;
        cb_admitted[c] |= op.admit;
        if (op.close != CLOSE_NONE) begin
          cb_closed[c] = 1'b1;
        end
        internal_valid = 1'b1;
        internal_result = '0;
        internal_result.kind = OP_DELTA;
        internal_result.index = op.index;
        internal_result.applied = !conn_fin_freed[c];
        internal_result.after = snapshot_of(c);
        if (release_extents && cb_held[c] == 0 && !conn_fin_freed[c]) begin
          internal_result.extent_freed = 1'b1;
          internal_result.extent = 7'(conn_extent[c]);
          conn_released[c] = 1'b1;
        end
      end
    end else if (next_result_valid) begin
      result_valid = 1'b1;
      result = next_result;
    end
    next_result_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    if (verbose && dut.dispatch_fire) begin
      $display("cycle %0d: dispatch %0d entry %0d class %0d remaining %0d known %0d span %0d first %h", cycle,
               index_owner[dut.head.index], dut.head.entry, dut.class_category, dut.class_remaining, dut.class_length_known,
               dut.class_span, dut.class_first);
    end
    if (verbose && dut.track.take_valid) begin
      $display("cycle %0d: order push %0d entry %0d hit %0d count %0d", cycle, index_owner[dut.track.take_index],
               dut.track.any_hit ? dut.track.hit_entry : dut.track.free_entry, dut.track.any_hit, dut.track.order_count);
    end
    if (verbose && event_valid && event_ready) begin
      $display("cycle %0d: event accept %0d entry %0d", cycle, index_owner[event_in.index], dut.order_entry);
    end
    if (verbose && dut.finish_fire) begin
      $display("cycle %0d: finish %0d slot %0d entry %0d close %0d consumed %0d", cycle,
               index_owner[dut.finish_index], dut.finish_slot, dut.finish_entry, dut.finish_close, dut.finish_consumed);
    end
    event_taken <= event_valid & event_ready;
    delta_taken <= delta_valid & delta_ready;
    delta_taken_op <= delta_op;
  end

  // OUTPUT CHECKS
  int beat_owner = -1;
  int beat_number = 0;
  int beat_length = 0;
  int first_beat_cycle [$];
  int accept_cycle_of [CONNECTIONS];
  int beat_cycle_of [CONNECTIONS];
  int grants_seen = 0;
  int replays_seen = 0;
  int replay_beats_seen = 0;
  int third_banks_seen = 0;
  int split_grants_seen = 0;
  int writeback_waits = 0;
  int allocation_meets_writeback = 0;
  int unknown_grant_cycle [8];
  int length_rewinds = 0;
  int rewind_delay = 0;
  int rewind_delay_most = 0;
  int writeback_order [$];
  int watch = 0;                                  // connection whose walk timing is recorded
  int first_writeback_cycle = -1;
  int first_finish_cycle = -1;
  int last_writeback_cycle = -1;
  int spacing_least = -1;                         // fewest cycles from a write-back of watch to its next dispatch
  int visits_total = 0;
  int zero_dispatches [$];
  int silent_behind_walk = 0;
  int events_held = 0;                            // cycles with an event offered and not taken
  int freed_writebacks = 0;                       // walks of a FIN that freed the block, released at write-back
  int fin_silent = 0;                             // FINs that freed the block and closed silently
  int silent_meets_writeback = 0;
  int limit_walk_meets_writeback = 0;
  int visits_seen = 0;                            // cell visits issued, with or without a read
  int rewinds_seen = 0;

  always @(posedge clk) begin
    if (!reset) begin
      for (int i = 0; i < COUNTERS; i++) begin
        seen_count[i] += int'(count[i]);
      end
    end
    if (!reset && m_axis_tvalid && m_axis_tready) begin
      egress_user_t u;
      int c;
      int lanes;
      u = m_axis_tuser;
      c = index_owner[u.index];
      if (beat_number == 0) begin
        first_beat_cycle.push_back(cycle);
        if (c >= 0 && beat_cycle_of[c] < 0) begin
          beat_cycle_of[c] = cycle;
        end
        if (length_head[c] == length_tail[c]) begin
          $display("ERROR cycle %0d: unexpected query from connection %0d", cycle, c);
          errors++;
          beat_length = 0;
        end else begin
          beat_length = expect_length[c][length_head[c]];
          length_head[c]++;
        end
        beat_owner = c;
        if (int'(u.length) != beat_length || u.client_address != conn_address[c]
            || u.client_port != conn_port[c] || u.resolver != conn_resolver[c]
            || u.server_address != cfg.resolver_address[conn_resolver[c]]
            || u.server_port != cfg.resolver_port[conn_resolver[c]] || u.reserved != '0) begin
          $display("ERROR cycle %0d: egress tuser %h for connection %0d length %0d", cycle, m_axis_tuser, c, beat_length);
          errors++;
        end
      end
      if (c != beat_owner) begin
        $display("ERROR cycle %0d: beat of connection %0d inside a query of %0d", cycle, c, beat_owner);
        errors++;
      end
      lanes = beat_length - 32 * beat_number;
      if (lanes > 32) begin
        lanes = 32;
      end
      for (int i = 0; i < 32; i++) begin
        if (m_axis_tkeep[i] != (i < lanes)) begin
          $display("ERROR cycle %0d: tkeep %h with %0d lanes", cycle, m_axis_tkeep, lanes);
          errors++;
          break;
        end
      end
      for (int i = 0; i < lanes; i++) begin
        byte unsigned want;
        want = 8'hxx;
        if (expect_head[c] < expect_tail[c]) begin
          want = expect_data[c][expect_head[c]];
          expect_head[c]++;
        end
        if (m_axis_tdata[8*i +: 8] != want) begin
          $display("ERROR cycle %0d: connection %0d beat %0d lane %0d data %h expected %h", cycle, c, beat_number, i, m_axis_tdata[8*i +: 8], want);
          errors++;
        end
      end
      if (m_axis_tlast != (beat_length - 32 * beat_number <= 32)) begin
        $display("ERROR cycle %0d: tlast %0d on beat %0d of %0d bytes", cycle, m_axis_tlast, beat_number, beat_length);
        errors++;
      end
      if (m_axis_tlast) begin
        beat_number = 0;
        queries_seen++;
      end else begin
        beat_number++;
      end
    end
    if (!reset && response_valid && response_ready) begin
      int c;
      logic [74:0] got;
      c = index_owner[conn_index_of(response)];
      got = {response.kind, response.ack, response.window, response.seq};
      if (c < 0 || response_head[c] == response_tail[c]) begin
        $display("ERROR cycle %0d: unexpected descriptor %h", cycle, response);
        errors++;
      end else if (returned_deltas[c] < expect_deltas[c][response_head[c]]) begin
        $display("ERROR cycle %0d: descriptor %h of connection %0d ahead of its delta (%0d of %0d returned)", cycle,
                 response, c, returned_deltas[c], expect_deltas[c][response_head[c]]);
        errors++;
      end else if (expect_response[c][response_head[c]] != got || response.client_address != conn_address[c]
                   || response.client_port != conn_port[c] || response.resolver != conn_resolver[c]
                   || response.reserved != '0) begin
        $display("ERROR cycle %0d: descriptor %h for connection %0d, expected %h", cycle, response, c, expect_response[c][response_head[c]]);
        errors++;
      end
      if (c >= 0 && c == zero_window_watch && length_head[c] > 0 && response.kind == RSP_ACK && response.window == '0) begin
        $display("ERROR cycle %0d: zero window after the first query of connection %0d", cycle, c);
        errors++;
      end
      if (c >= 0 && c == early_watch && zero_window_watch >= 0 && delta_return_cycle[zero_window_watch] >= 0) begin
        $display("ERROR cycle %0d: descriptor of connection %0d waited for a delta of connection %0d", cycle, c, zero_window_watch);
        errors++;
      end
      if (c >= 0 && response_head[c] != response_tail[c]) begin
        response_head[c]++;
      end
    end
    if (!reset && admission_valid && admission_ready) begin
      int c;
      c = index_owner[admission.index];
      if (expect_admission[c] == 0 || admission.client_address != conn_address[c]
          || admission.resolver != conn_resolver[c] || admission.reason != ADMIT_FIRST_QUERY
          || admission.reserved != '0) begin
        $display("ERROR cycle %0d: admission %h", cycle, admission);
        errors++;
      end else begin
        expect_admission[c]--;
      end
    end
  end

  // The extent of an RST or of a FIN that freed the block comes back
  // straight from the extractor, once, and only while no walk of its
  // connection is in work. A block that its FIN freed is closed without a
  // delta, at the event's dispatch or at its walk's write-back.
  always @(posedge clk) begin
    if (!reset && close_extent_valid) begin
      int owner;
      owner = -1;
      for (int c = 0; c < CONNECTIONS; c++) begin
        if ((conn_rst[c] || conn_fin_freed[c]) && !conn_live[c] && !conn_no_extent[c]
            && conn_extent[c] == int'(close_extent)) begin
          owner = c;
        end
      end
      if (owner < 0) begin
        $display("ERROR cycle %0d: extent %0d released, which no RST left taken", cycle, close_extent);
        errors++;
      end else begin
        silent_releases[owner]++;
        conn_released[owner] = 1'b1;
      end
      for (int s = 0; s < dut.WALKS; s++) begin
        if (dut.slot_state[s] == 1 && dut.slot_extent[s] == close_extent) begin
          $display("ERROR cycle %0d: extent %0d released while slot %0d walks it", cycle, close_extent, s);
          errors++;
        end
      end
    end
  end

  always @(posedge clk) begin
    if (!reset) begin
      if ((dut.dispatch_delta && dut.head.fin_close) || (dut.finish_delta && dut.slot_freed[dut.finish_slot])) begin
        $display("ERROR cycle %0d: delta sent for a block that its FIN freed", cycle);
        errors++;
      end
      freed_writebacks += int'(dut.writeback_fire && dut.writeback_release);
      fin_silent += int'(dut.dispatch_silent && dut.head.fin_close);
    end
  end

  // Two walks of one connection would break its order.
  always @(posedge clk) begin
    if (!reset) begin
      grants_seen += $countones(reader_grant);
      visits_seen += int'(dut.request_valid & dut.request_granted);
      for (int s = 0; s < dut.WALKS; s++) begin
        for (int t = s + 1; t < dut.WALKS; t++) begin
          if (dut.slot_state[s] == 1 && dut.slot_state[t] == 1 && dut.slot_entry[s] == dut.slot_entry[t]) begin
            $display("ERROR cycle %0d: slots %0d and %0d both walk entry %0d", cycle, s, t, dut.slot_entry[s]);
            errors++;
          end
        end
      end
    end
  end

  // Lost tracking entries and descriptors are reported where they happen,
  // since the outputs show them only many cycles later.
  int wait_full_cycles = 0;
  int entries_peak = 0;
  int meet_release = 0;
  int meet_delta = 0;
  int rewinds = 0;
  int deltas_seen = 0;
  int walks_seen = 0;

  always @(posedge clk) begin
    if (!reset) begin
      if (dut.track.take_valid && dut.track.take_counted && !dut.track.any_hit && dut.track.free_first == '0) begin
        $display("ERROR cycle %0d: no free tracking entry for connection %0d", cycle, index_owner[dut.track.take_index]);
        errors++;
      end
      if (dut.wait_push && dut.load_push == '0) begin
        $display("ERROR cycle %0d: descriptor pushed into a full wait queue", cycle);
        errors++;
      end
      if (&dut.wait_valid) begin
        wait_full_cycles++;
      end
      if ($countones(dut.track.entry_valid) > entries_peak) begin
        entries_peak = $countones(dut.track.entry_valid);
      end
      if (dut.track.take_valid && dut.track.take_counted && dut.track.any_hit && dut.track_write_valid
          && dut.track.hit_entry == dut.track_write_entry) begin
        if (!dut.writeback_delta) begin
          meet_release++;
        end else begin
          meet_delta++;
        end
      end
      for (int i = 0; i < int'(dut.event_count); i++) begin
        if (dut.place[i].counted && (!dut.track.entry_valid[dut.place[i].entry]
                                     || dut.track.entry_index[dut.place[i].entry] != dut.place[i].index)) begin
          $display("ERROR cycle %0d: queued event of connection %0d holds entry %0d, which is free or another's", cycle,
                   index_owner[dut.place[i].index], dut.place[i].entry);
          errors++;
        end
      end
      for (int s = 0; s < dut.WALKS; s++) begin
        if (dut.slot_state[s] != 0 && (!dut.track.entry_valid[dut.slot_entry[s]]
                                       || dut.track.entry_index[dut.slot_entry[s]] != dut.slot_index[s])) begin
          $display("ERROR cycle %0d: walk of connection %0d holds entry %0d, which is free or another's", cycle,
                   index_owner[dut.slot_index[s]], dut.slot_entry[s]);
          errors++;
        end
      end
      rewinds += int'(dut.arrival_drop);
      rewinds_seen += int'(dut.rewind);
      replays_seen += int'(dut.replay_query);
      replay_beats_seen += int'(dut.replay_beat);
      third_banks_seen += int'(dut.request_load && $countones(dut.issue_lanes) == 3);
      split_grants_seen += int'(dut.request_valid && (dut.reader_request & dut.reader_grant) != '0 && !dut.request_granted);
      writeback_waits += int'((dut.writeback_ready & dut.walk_place) != '0 && !dut.wait_room);
      allocation_meets_writeback += int'(dut.track.allocate && dut.track_write_valid);
      if (dut.request_granted && dut.request_visit == '0 && dut.request_unknown) begin
        unknown_grant_cycle[dut.request_slot] = cycle;
      end
      if (dut.length_rewind) begin
        length_rewinds++;
        rewind_delay = cycle - unknown_grant_cycle[dut.coarse_slot];
        if (rewind_delay > rewind_delay_most) begin
          rewind_delay_most = rewind_delay;
        end
      end
      // walks finish in the order of their write-backs
      for (int s = 0; s < dut.WALKS; s++) begin
        if (dut.writeback_select[s]) begin
          writeback_order.push_back(s);
          if (index_owner[dut.slot_index[s]] == watch && first_writeback_cycle < 0) begin
            first_writeback_cycle = cycle;
          end
          if (index_owner[dut.slot_index[s]] == watch) begin
            last_writeback_cycle = cycle;
          end
        end
      end
      if (dut.dispatch_fire && index_owner[dut.head.index] == watch) begin
        zero_dispatches.push_back(cycle);
        if (last_writeback_cycle >= 0 && (cycle - last_writeback_cycle < spacing_least || spacing_least < 0)) begin
          spacing_least = cycle - last_writeback_cycle;
        end
      end
      visits_total += int'(dut.request_load);
      if (dut.finish_fire && index_owner[dut.finish_index] == watch && first_finish_cycle < 0) begin
        first_finish_cycle = cycle;
      end
      if (dut.finish_fire) begin
        if (writeback_order.size() == 0 || writeback_order[0] != int'(dut.finish_slot)) begin
          $display("ERROR cycle %0d: slot %0d finishes out of write-back order", cycle, dut.finish_slot);
          errors++;
        end else begin
          void'(writeback_order.pop_front());
        end
      end
      silent_meets_writeback += int'(dut.class_valid && dut.class_category == 3 && dut.writeback_waiting);
      limit_walk_meets_writeback += int'(dut.dispatch_walk && dut.dispatch_over_limit && dut.writeback_fire);
      if (dut.dispatch_silent) begin
        for (int s = 0; s < dut.WALKS; s++) begin
          if (dut.slot_state[s] == 2 && dut.slot_entry[s] == dut.head.entry) begin
            silent_behind_walk++;
          end
        end
      end
      events_held += int'(event_valid && !event_ready);
      deltas_seen += int'(delta_valid & delta_ready);
      walks_seen += int'(dut.dispatch_walk);
    end
  end

  // Descriptors carry no connection index, so the client address finds it.
  function automatic int conn_index_of(response_t r);
    for (int c = 0; c < CONNECTIONS; c++) begin
      if (conn_address[c] == r.client_address && conn_port[c] == r.client_port) begin
        return conn_index[c];
      end
    end
    return 2047;
  endfunction

  // SCENARIO RUNNER
  int passed = 0;
  int failed = 0;
  int segment_size = 10;
  int segment_floor = 1;                          // smallest random segment
  bit fixed_size = 0;
  int extra_percent = 0;
  bit last_passed = 1'b0;
  int last_offer;

  function automatic bit all_drained();
    for (int c = 0; c < CONNECTIONS; c++) begin
      if (length_head[c] != length_tail[c] || response_head[c] != response_tail[c] || expect_admission[c] != 0) begin
        return 1'b0;
      end
    end
    return pending_event.size() == 0 && delta_queue.size() == 0 && !delta_valid
        && !response_valid && !admission_valid && !m_axis_tvalid;
  endfunction

  function automatic bit streams_empty();
    for (int c = 0; c < CONNECTIONS; c++) begin
      if (conn_live[c] && !cb_closed[c] && !ref_closing[c]
          && (stream_tail[c] != stream_head[c] || conn_fin[c] || conn_rst[c] || conn_probes[c] > 0)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic run_traffic(string name, int limit);
    int start_errors;
    int start_cycle;
    int turn;
    int events_before;
    start_errors = errors;
    start_cycle = cycle;
    turn = 0;
    last_offer = -1000;
    while (!streams_empty() && cycle - start_cycle < limit) begin
      drive_cycle();
      // the verdict queue holds at most 16 segments between result and event
      if (cycle % 2 == 1 && pending_event.size() < pending_limit && cycle - last_offer >= segment_gap) begin
        // choose the next segment for the coming even cycle
        for (int k = 0; k < CONNECTIONS; k++) begin
          int c;
          int size;
          header_result_t r;
          c = (turn + k) % CONNECTIONS;
          size = fixed_size ? segment_size : int'($urandom_range(segment_floor, segment_size));
          if (size_plan[c].size() > 0 && conn_live[c] && stream_tail[c] != stream_head[c]) begin
            size = size_plan[c][0];
          end
          if (send_segment(c, size, r) != 0) begin
            if (size_plan[c].size() > 0) begin
              void'(size_plan[c].pop_front());
            end
            next_result = r;
            next_result_valid = 1'b1;
            queue_event(c, r, !(r.rst && conn_rst_verdict[c] != 0), r.rst && conn_rst_verdict[c] == 2);
            turn = c + 1;
            last_offer = cycle;
            break;
          end
        end
        if (!next_result_valid && int'($urandom_range(0, 99)) < extra_percent) begin
          header_result_t r;
          int c;
          c = int'($urandom_range(0, MIX - 1));
          r = '0;
          if ($urandom_range(0, 1) == 0 && conn_opened[c] && !cb_closed[c]) begin
            // a voided segment of a tracked connection
            r.index = 11'(conn_index[c]);
            r.kind = SEG_IN_ORDER;
            r.tracked = 1'b1;
            r.carried = 1'b1;
            r.after = snapshot_of(c);
            next_result = r;
            next_result_valid = 1'b1;
            queue_event(c, r, 1'b0, 1'b1);
          end else begin
            // a collision, never tracked
            r.index = 11'(conn_index[c] ^ 11'h400);
            r.kind = SEG_COLLISION;
            next_result = r;
            next_result_valid = 1'b1;
            queue_event(-1, r, 1'b0, 1'b0);
          end
        end
      end
    end
    while (!all_drained() && cycle - start_cycle < limit + 4000) begin
      drive_cycle();
    end
    repeat (20) drive_cycle();
    if (!all_drained()) begin
      $display("  slots %b wait %b/%b delta %0d rsp %0d events %0d class %0d pending %0d deltas %0d egress %0d",
               dut.slot_state, dut.wait_valid, dut.wait_returned, delta_valid, response_valid, dut.event_count,
               dut.class_valid, pending_event.size(), delta_queue.size(), m_axis_tvalid);
      for (int c = 0; c < CONNECTIONS; c++) begin
        if (length_head[c] != length_tail[c] || response_head[c] != response_tail[c] || expect_admission[c] != 0) begin
          $display("  connection %0d queries %0d descriptors %0d admissions %0d", c, length_tail[c] - length_head[c],
                   response_tail[c] - response_head[c], expect_admission[c]);
        end
      end
      $display("ERROR %s: outputs did not drain", name);
      errors++;
    end
    if (dut.track.entry_valid != '0) begin
      $display("ERROR %s: tracking entries still held %h", name, dut.track.entry_valid);
      errors++;
    end
    for (int i = 0; i < COUNTERS; i++) begin
      if (seen_count[i] != expect_count[i]) begin
        $display("ERROR %s: counter %0d is %0d, expected %0d", name, i, seen_count[i], expect_count[i]);
        errors++;
      end
    end
    last_passed = errors == start_errors;
    if (last_passed) begin
      $display("PASS %s (%0d cycles)", name, cycle - start_cycle);
      passed++;
    end else begin
      $display("FAIL %s", name);
      failed++;
    end
  endtask

  // A check made after a scenario's run turns its pass into a fail.
  task automatic late_failure(string name, string text);
    $display("ERROR %s: %s", name, text);
    errors++;
    if (last_passed) begin
      $display("FAIL %s", name);
      passed--;
      failed++;
      last_passed = 1'b0;
    end
  endtask

  task automatic clear_connections();
    for (int c = 0; c < CONNECTIONS; c++) begin
      conn_live[c] = 1'b0;
      stream_head[c] = 0;
      stream_tail[c] = 0;
      expect_head[c] = 0;
      expect_tail[c] = 0;
      length_head[c] = 0;
      length_tail[c] = 0;
      response_head[c] = 0;
      response_tail[c] = 0;
      expect_admission[c] = 0;
      delta_return_cycle[c] = -1;
      size_plan[c] = {};
      event_lag[c] = 0;
      ref_deltas[c] = 0;
      returned_deltas[c] = 0;
      silent_releases[c] = 0;
      accept_cycle_of[c] = -1;
      beat_cycle_of[c] = -1;
    end
    first_writeback_cycle = -1;
    last_writeback_cycle = -1;
    first_finish_cycle = -1;
    zero_dispatches.delete();
    for (int i = 0; i < COUNTERS; i++) begin
      expect_count[i] = 0;
      seen_count[i] = 0;
    end
  endtask

  // Connection 0 sends a 200-byte query and the prefix and first bytes of a
  // 100-byte one; connection 1 probes once both segments are sent.
  task automatic window_order(string name, bit check_early);
    clear_connections();
    open_connection(0);
    open_connection(1);
    cb_rcv_nxt[0] = 32'd1000;
    ref_first[0] = 32'd1000;
    conn_opened[0] = 1'b1;
    conn_opened[1] = 1'b1;
    add_query(0, 200, 0);
    add_query(0, 100, 0);
    segment_size = 202;
    fixed_size = 1;
    zero_window_watch = 0;
    early_watch = check_early ? 1 : -1;
    fork
      begin
        while (stream_head[0] < 256) begin
          @(negedge clk);
        end
        conn_probes[1] = 1;
      end
    join_none
    run_traffic(name, 2000);
    early_watch = -1;
  endtask

  // SCENARIOS
  initial begin
    cfg = '0;
    cfg.max_query_length = 8'd254;
    cfg.queries_per_connection = 4'd4;
    for (int r = 0; r < 4; r++) begin
      cfg.resolver_address[r] = 32'h0A000001 + 32'(r);
      cfg.resolver_port[r] = 16'd53 + 16'(r);
    end
    for (int i = 0; i < 2048; i++) begin
      index_owner[i] = -1;
    end
    result_valid = 1'b0;
    internal_valid = 1'b0;
    event_valid = 1'b0;
    next_result_valid = 1'b0;
    result = '0;
    internal_result = '0;
    event_in = '0;
    allow = '1;
    m_axis_tready = 1'b1;
    response_ready = 1'b1;
    admission_ready = 1'b1;
    delta_ready = 1'b1;
    for (int b = 0; b < 4; b++) begin
      for (int r = 0; r < 256; r++) begin
        buffer[b][r] = {8{$urandom}};
      end
    end
    repeat (5) @(negedge clk);
    reset = 1'b0;
    verbose = $test$plusargs("verbose");

    // latency of a short query with no contention
    clear_connections();
    open_connection(0);
    add_query(0, 30, 0);
    segment_size = 64;
    fixed_size = 1;
    event_delay = 2;
    event_accept_cycle.delete();
    first_beat_cycle.delete();
    run_traffic("latency", 200);
    if (first_beat_cycle.size() > 0 && event_accept_cycle.size() > 0) begin
      $display("FIGURE extract_latency_cycles %0d", first_beat_cycle[0] - event_accept_cycle[0]);
      if (first_beat_cycle[0] - event_accept_cycle[0] > 10) begin
        $display("ERROR latency above 10 cycles");
        errors++;
        failed++;
      end
    end

    fixed_size = 0;

    // several queries in one event, at every lane
    clear_connections();
    for (int c = 0; c < 8; c++) begin
      open_connection(c);
      add_query(c, 17 + c, 0);
      add_query(c, 40 + 3 * c, 0);
      add_query(c, 20, 0);
    end
    segment_size = 256;
    run_traffic("several_queries_one_event", 3000);

    // queries spanning events, with alignment swept by small segments
    clear_connections();
    for (int c = 0; c < 8; c++) begin
      open_connection(c);
      add_query(c, 100 + 7 * c, 0);
      add_query(c, 33, 0);
      add_query(c, 254, 0);
    end
    segment_size = 10;
    run_traffic("query_spanning_events", 20000);

    // split prefix resets the connection
    clear_connections();
    open_connection(0);
    add_query(0, 30, 0);
    push_stream(0, 8'h00);
    segment_size = 64;
    run_traffic("split_prefix", 400);

    // invalid headers and lengths
    clear_connections();
    for (int c = 0; c < 7; c++) begin
      open_connection(c);
      add_query(c, 25, 0);
      add_query(c, c == 6 ? 12 : 40, c == 6 ? 0 : c + 1);
      add_query(c, 25, 0);
    end
    segment_size = 48;
    run_traffic("invalid_headers", 4000);

    // query limit, FIN and RST
    clear_connections();
    for (int c = 0; c < 3; c++) begin
      open_connection(c);
    end
    for (int i = 0; i < 6; i++) begin
      add_query(0, 20 + i, 0);
    end
    add_query(1, 50, 0);
    conn_fin[1] = 1'b1;
    add_query(2, 50, 0);
    push_stream(2, 8'h00);
    push_stream(2, 8'h30);
    conn_rst[2] = 1'b1;
    segment_size = 24;
    run_traffic("limit_fin_rst", 4000);

    // An RST at rcv_nxt freed its block in the table, so its event must
    // release the extent when it passed, failed its checksum, was voided, or
    // met the close of an invalid query in work.
    clear_connections();
    for (int c = 0; c < 5; c++) begin
      open_connection(c);
      add_query(c, 20 + c, c == 3 ? 1 : 0);
      conn_rst[c] = 1'b1;
      conn_rst_alone[c] = 1'b1;
    end
    conn_rst_verdict[1] = 1;
    conn_rst_verdict[2] = 2;
    conn_rst_verdict[4] = 1;
    // Connection 3's events wait long enough for its RST to be sent behind
    // the invalid query.
    event_lag[3] = 24;
    segment_size = 30;
    fixed_size = 1;
    run_traffic("rst_releases_extent", 3000);
    fixed_size = 0;
    for (int c = 0; c < 5; c++) begin
      if (silent_releases[c] != 1) begin
        late_failure("rst_releases_extent", $sformatf("connection %0d released its extent %0d times, expected 1", c,
                                                      silent_releases[c]));
      end
    end

    // Twenty-four connections close by RST at rcv_nxt, the RSTs two cycles
    // apart. The even ones first hold 10 bytes of a 40-byte query in their
    // extent, the odd ones hold no extent. Events follow their results by
    // eight cycles, as they would behind the verdict queue. No RST may send
    // a delta, every event must be taken when offered, and each extent must
    // come back exactly once, straight from the extractor.
    clear_connections();
    for (int c = 0; c < 24; c++) begin
      open_connection(c);
      conn_opened[c] = 1'b1;
      conn_rst[c] = 1'b1;
      conn_rst_alone[c] = 1'b1;
      if (c % 2 == 0) begin
        push_stream(c, 8'h00);
        push_stream(c, 8'd40);
        for (int i = 0; i < 8; i++) begin
          push_stream(c, 8'($urandom));
        end
      end else begin
        conn_no_extent[c] = 1'b1;
      end
    end
    segment_size = 10;
    fixed_size = 1;
    event_delay = 8;
    event_jitter = 0;
    deltas_seen = 0;
    events_held = 0;
    run_traffic("rst_close_run", 2000);
    event_delay = 2;
    event_jitter = 3;
    fixed_size = 0;
    $display("FIGURE extract_rst_close_run %0d deltas %0d held", deltas_seen, events_held);
    if (deltas_seen != 0 || events_held != 0) begin
      late_failure("rst_close_run", $sformatf("%0d deltas sent, events held off in %0d cycles", deltas_seen,
                                              events_held));
    end
    for (int c = 0; c < 24; c++) begin
      if (silent_releases[c] != int'(c % 2 == 0)) begin
        late_failure("rst_close_run", $sformatf("connection %0d released its extent %0d times", c, silent_releases[c]));
      end
    end

    // The same with a FIN alone at rcv_nxt, which frees the block in the
    // table. The 10 held bytes are not walked again, since their length is
    // known. Each FIN-ACK must leave without a delta.
    clear_connections();
    for (int c = 0; c < 24; c++) begin
      open_connection(c);
      conn_opened[c] = 1'b1;
      conn_fin[c] = 1'b1;
      conn_fin_alone[c] = 1'b1;
      if (c % 2 == 0) begin
        push_stream(c, 8'h00);
        push_stream(c, 8'd40);
        for (int i = 0; i < 8; i++) begin
          push_stream(c, 8'($urandom));
        end
      end else begin
        conn_no_extent[c] = 1'b1;
      end
    end
    segment_size = 10;
    fixed_size = 1;
    event_delay = 8;
    event_jitter = 0;
    deltas_seen = 0;
    events_held = 0;
    run_traffic("fin_close_run", 2000);
    event_delay = 2;
    event_jitter = 3;
    fixed_size = 0;
    $display("FIGURE extract_fin_close_run %0d deltas %0d held", deltas_seen, events_held);
    if (deltas_seen != 0 || events_held != 0) begin
      late_failure("fin_close_run", $sformatf("%0d deltas sent, events held off in %0d cycles", deltas_seen,
                                              events_held));
    end
    for (int c = 0; c < 24; c++) begin
      if (silent_releases[c] != int'(c % 2 == 0)) begin
        late_failure("fin_close_run", $sformatf("connection %0d released its extent %0d times", c, silent_releases[c]));
      end
    end

    // Eight connections hold 10 bytes of a 40-byte query, and a new length
    // limit makes the extractor forget the length. Each FIN alone at rcv_nxt
    // is then walked, and its walk must release the extent at its write-back
    // and send its FIN-ACK without a delta.
    clear_connections();
    for (int c = 0; c < 8; c++) begin
      open_connection(c);
      conn_opened[c] = 1'b1;
      push_stream(c, 8'h00);
      push_stream(c, 8'd40);
      for (int i = 0; i < 8; i++) begin
        push_stream(c, 8'($urandom));
      end
    end
    segment_size = 10;
    fixed_size = 1;
    run_traffic("fin_close_walked_data", 2000);
    cfg.max_query_length = 8'd200;
    repeat (4) drive_cycle();
    for (int c = 0; c < 8; c++) begin
      conn_fin[c] = 1'b1;
      conn_fin_alone[c] = 1'b1;
    end
    deltas_seen = 0;
    freed_writebacks = 0;
    run_traffic("fin_close_walked", 2000);
    cfg.max_query_length = 8'd254;
    repeat (4) drive_cycle();
    fixed_size = 0;
    $display("FIGURE extract_fin_close_walked %0d deltas %0d write-back releases", deltas_seen, freed_writebacks);
    if (deltas_seen != 0 || freed_writebacks != 8) begin
      late_failure("fin_close_walked", $sformatf("%0d deltas sent, %0d walks released at write-back", deltas_seen,
                                                 freed_writebacks));
    end
    for (int c = 0; c < 8; c++) begin
      if (silent_releases[c] != 1) begin
        late_failure("fin_close_walked", $sformatf("connection %0d released its extent %0d times", c,
                                                   silent_releases[c]));
      end
    end

    // A FIN alone right behind the segment that sends the last allowed query
    // meets the close of that walk in work. The FIN freed the block, so the
    // walk's delta misses it, and the FIN's event must return the extent and
    // send nothing.
    clear_connections();
    cfg.queries_per_connection = 4'd1;
    for (int c = 0; c < 3; c++) begin
      open_connection(c);
      conn_opened[c] = 1'b1;
      add_query(c, 20, 0);
      conn_fin[c] = 1'b1;
      conn_fin_alone[c] = 1'b1;
    end
    segment_size = 22;
    fixed_size = 1;
    event_delay = 8;
    event_jitter = 0;
    fin_silent = 0;
    run_traffic("fin_after_limit", 2000);
    cfg.queries_per_connection = 4'd4;
    event_delay = 2;
    event_jitter = 3;
    fixed_size = 0;
    $display("FIGURE extract_fin_after_limit %0d silent", fin_silent);
    if (fin_silent != 3) begin
      late_failure("fin_after_limit", $sformatf("%0d FINs closed silently, expected 3", fin_silent));
    end
    for (int c = 0; c < 3; c++) begin
      if (silent_releases[c] != 1) begin
        late_failure("fin_after_limit", $sformatf("connection %0d released its extent %0d times", c,
                                                  silent_releases[c]));
      end
    end

    // backpressure on every output and slow reader grants
    clear_connections();
    for (int c = 0; c < 12; c++) begin
      open_connection(c);
      for (int i = 0; i < 3; i++) begin
        add_query(c, int'($urandom_range(17, 120)), 0);
      end
      conn_fin[c] = c % 3 == 0;
    end
    egress_percent = 40;
    response_percent = 50;
    admission_percent = 30;
    delta_percent = 50;
    grant_percent = 40;
    segment_size = 40;
    run_traffic("backpressure", 40000);

    // voided and untracked events between tracked ones
    clear_connections();
    for (int c = 0; c < 12; c++) begin
      open_connection(c);
      for (int i = 0; i < 2; i++) begin
        add_query(c, int'($urandom_range(17, 90)), 0);
      end
    end
    egress_percent = 90;
    response_percent = 90;
    admission_percent = 90;
    delta_percent = 90;
    grant_percent = 70;
    extra_percent = 60;
    segment_size = 30;
    run_traffic("voided_events", 40000);
    extra_percent = 0;

    // second event fills the window before the first one's delta returns,
    // then another connection's probe must not wait for that delta
    window_order("window_order", 1'b1);

    // the same with slow deltas, so the second event's walk ends first
    delta_latency = 24;
    window_order("window_order_slow_delta", 1'b0);
    delta_latency = 4;

    // window probes while a full window waits for its delta
    clear_connections();
    open_connection(0);
    add_query(0, 254, 0);
    add_query(0, 50, 0);
    conn_probes[0] = 2;
    segment_size = 128;
    run_traffic("window_probe", 2000);
    zero_window_watch = -1;
    fixed_size = 0;

    egress_percent = 100;
    response_percent = 100;
    admission_percent = 100;
    delta_percent = 100;
    grant_percent = 100;

    // A 200-byte query in 10-byte segments: once the first walk has read the
    // prefix, only the completing event reads the buffer (2 cells for the
    // prefix, and two cells for each of the query's seven visits).
    clear_connections();
    open_connection(0);
    add_query(0, 200, 0);
    segment_size = 10;
    fixed_size = 1;
    grants_seen = 0;
    run_traffic("events_without_read", 2000);
    if (grants_seen > 16) begin
      late_failure("events_without_read", $sformatf("%0d cells read, at most 16 expected", grants_seen));
    end

    // The same with 60 cycles between segments, so the tracking entry is
    // freed after every event and each new entry must take the known length
    // from the store by extent.
    clear_connections();
    open_connection(0);
    add_query(0, 200, 0);
    segment_size = 10;
    fixed_size = 1;
    segment_gap = 60;
    grants_seen = 0;
    run_traffic("known_length_from_store", 4000);
    segment_gap = 2;
    if (grants_seen > 16) begin
      late_failure("known_length_from_store", $sformatf("%0d cells read, at most 16 expected", grants_seen));
    end

    // Two connections complete a query each in events two cycles apart. The
    // second walk overlaps the first, so its first beat follows its event as
    // soon as the first's did, plus the first query's beat.
    clear_connections();
    open_connection(0);
    open_connection(1);
    add_query(0, 30, 0);
    add_query(1, 30, 0);
    segment_size = 64;
    fixed_size = 1;
    event_delay = 2;
    run_traffic("overlapping_walks", 400);
    begin
      int first_latency;
      int second_latency;
      first_latency = beat_cycle_of[0] - accept_cycle_of[0];
      second_latency = beat_cycle_of[1] - accept_cycle_of[1];
      $display("FIGURE extract_overlap_latency_cycles %0d %0d", first_latency, second_latency);
      if (beat_cycle_of[1] < 0 || second_latency > first_latency + 4) begin
        late_failure("overlapping_walks", $sformatf("second walk took %0d cycles after %0d for the first",
                                                    second_latency, first_latency));
      end
    end

    // One connection sends a complete query in every event, back to back, so
    // each walk must wait for the one before; a second connection interleaves.
    clear_connections();
    cfg.queries_per_connection = 4'd15;
    open_connection(0);
    open_connection(1);
    for (int i = 0; i < 12; i++) begin
      add_query(0, 30, 0);
    end
    for (int i = 0; i < 6; i++) begin
      add_query(1, 62, 0);
    end
    segment_size = 32;
    fixed_size = 1;
    run_traffic("same_connection_order", 3000);
    cfg.queries_per_connection = 4'd4;
    fixed_size = 0;

    // One connection sends 40-byte queries in 10-byte segments every two
    // cycles while deltas take 31 cycles or more. The events after a
    // completing walk are acknowledged behind its descriptor, so the six
    // wait places fill and the next event must wait for a place.
    clear_connections();
    cfg.queries_per_connection = 4'd15;
    open_connection(0);
    for (int i = 0; i < 12; i++) begin
      add_query(0, 40, 0);
    end
    segment_size = 10;
    fixed_size = 1;
    delta_latency = 30;
    wait_full_cycles = 0;
    begin
      int start;
      start = cycle;
      run_traffic("descriptor_queue_full", 4000);
      $display("FIGURE extract_wait_full_cycles %0d of %0d", wait_full_cycles, cycle - start);
    end
    if (wait_full_cycles == 0) begin
      late_failure("descriptor_queue_full", "the wait queue never filled");
    end
    delta_latency = 4;
    cfg.queries_per_connection = 4'd4;
    fixed_size = 0;

    // Six walks wait for late deltas in the descriptor places, five more
    // hold the slots because no place is free, a silent close waits at the
    // head of the event queue with four events behind it, and sixteen
    // results wait for the event queue: 32 connections, the most the
    // tracking table can be asked for.
    clear_connections();
    cfg.queries_per_connection = 4'd4;
    for (int c = 0; c < 32; c++) begin
      open_connection(c);
      if (c == 11) begin
        conn_rst[c] = 1'b1;
      end else begin
        add_query(c, 30, 0);
      end
    end
    segment_size = 32;
    fixed_size = 1;
    delta_latency = 150;
    pending_limit = VERDICT_PLACES;
    entries_peak = 0;
    writeback_waits = 0;
    run_traffic("tracking_bound", 3000);
    $display("FIGURE extract_tracking_peak %0d", entries_peak);
    $display("FIGURE extract_writeback_waits %0d", writeback_waits);
    if (writeback_waits == 0) begin
      late_failure("tracking_bound", "no write-back waited for a descriptor place");
    end
    if (entries_peak != 32) begin
      late_failure("tracking_bound", $sformatf("%0d entries held at most, 32 expected", entries_peak));
    end
    pending_limit = VERDICT_PLACES - 1;
    delta_latency = 4;
    fixed_size = 0;

    // A walk's write-back and a header result of its own connection reach
    // the tracking entry in the same cycle, with and without a delta, as
    // the segment spacing is swept.
    meet_release = 0;
    meet_delta = 0;
    for (int gap = 2; gap <= 16; gap += 2) begin
      clear_connections();
      cfg.queries_per_connection = 4'd15;
      open_connection(0);
      open_connection(1);
      for (int i = 0; i < 6; i++) begin
        add_query(0, 40, 0);
        add_query(1, 18, 0);
      end
      segment_size = 10;
      fixed_size = 1;
      segment_gap = gap;
      run_traffic($sformatf("writeback_meets_result_%0d", gap), 6000);
    end
    segment_gap = 2;
    $display("FIGURE extract_writeback_meets %0d %0d", meet_release, meet_delta);
    if (meet_release == 0 || meet_delta == 0) begin
      late_failure("writeback_meets_result_16", "no write-back met a result of its connection");
    end
    cfg.queries_per_connection = 4'd4;
    fixed_size = 0;

    // Connections 8 to 15 take the extents of 0 to 7 once those are released
    // and write them at once, while the egress stalls often enough for reads
    // to be rewound. A read issued for a finished walk would return the new
    // owner's bytes. Segments carry at least two bytes, because a first
    // segment of one byte splits the prefix and resets its connection, which
    // then keeps its extent.
    clear_connections();
    for (int c = 0; c < 16; c++) begin
      open_connection(c);
      add_query(c, c < 8 ? 40 : 30, 0);
      if (c >= 8) begin
        conn_extent[c] = conn_extent[c - 8];
        conn_after[c] = c - 8;
      end
    end
    open_connection(16);
    add_query(16, 200, 0);
    segment_size = 64;
    segment_floor = 2;
    fixed_size = 0;
    egress_percent = 30;
    grant_percent = 70;
    release_extents = 1'b1;
    rewinds = 0;
    run_traffic("extent_reuse_after_hold", 8000);
    segment_floor = 1;
    $display("FIGURE extract_rewinds %0d", rewinds);
    if (rewinds == 0) begin
      late_failure("extent_reuse_after_hold", "no read was rewound");
    end
    for (int c = 0; c < 8; c++) begin
      if (!conn_released[c]) begin
        late_failure("extent_reuse_after_hold", $sformatf("extent of connection %0d was never released", c));
      end
    end
    release_extents = 1'b0;
    egress_percent = 100;
    grant_percent = 100;

    // 18-byte queries in 10-byte segments over eight connections: every
    // event walks, but only the walks that consume a query send a delta.
    clear_connections();
    for (int c = 0; c < 8; c++) begin
      open_connection(c);
      for (int i = 0; i < 3; i++) begin
        add_query(c, 18, 0);
      end
    end
    segment_size = 10;
    fixed_size = 1;
    deltas_seen = 0;
    walks_seen = 0;
    run_traffic("delta_per_query", 3000);
    $display("FIGURE extract_deltas_walks %0d %0d", deltas_seen, walks_seen);
    if (deltas_seen != 24) begin
      late_failure("delta_per_query", $sformatf("%0d deltas for 24 queries", deltas_seen));
    end
    fixed_size = 0;

    // Eight connections send their first query in one segment each while
    // the allow-list takes a message in ten cycles, so a message waits behind
    // the held one and its walk finishes without waiting.
    clear_connections();
    for (int c = 0; c < 8; c++) begin
      open_connection(c);
      add_query(c, 20, 0);
    end
    segment_size = 64;
    fixed_size = 1;
    admission_percent = 10;
    run_traffic("admission_spare", 4000);
    admission_percent = 100;
    fixed_size = 0;

    // Eight connections start with a 10-byte segment at lane 0, too short for
    // any query, and complete a 30-byte query three segments later. The first
    // walk reads its prefix cell alone (one visit) and the second reads the
    // query's cell and clocks its beat (two visits).
    clear_connections();
    for (int c = 0; c < 8; c++) begin
      open_connection(c);
      cb_rcv_nxt[c] = 32'(4096 * (c + 1));
      ref_first[c] = cb_rcv_nxt[c];
      add_query(c, 30, 0);
    end
    segment_size = 10;
    fixed_size = 1;
    visits_seen = 0;
    run_traffic("prefix_only_walks", 2000);
    $display("FIGURE extract_prefix_only_visits %0d", visits_seen);
    if (visits_seen > 24) begin
      late_failure("prefix_only_walks", $sformatf("%0d cell visits, at most 24 expected", visits_seen));
    end

    // Four connections open with two 18-byte queries in one 40-byte segment
    // at lane 0, as the workload's clients do. The length is unknown when
    // the first pass starts, so it visits both cells and one beat beyond the
    // held bytes. The second pass takes two visits.
    clear_connections();
    for (int c = 0; c < 4; c++) begin
      open_connection(c);
      cb_rcv_nxt[c] = 32'(4096 * (c + 1));
      ref_first[c] = cb_rcv_nxt[c];
      add_query(c, 18, 0);
      add_query(c, 18, 0);
    end
    segment_size = 40;
    fixed_size = 1;
    visits_seen = 0;
    run_traffic("held_back_visit", 2000);
    $display("FIGURE extract_held_back_visits %0d", visits_seen);
    if (visits_seen > 20) begin
      late_failure("held_back_visit", $sformatf("%0d cell visits, at most 20 expected", visits_seen));
    end

    // The same beside connections whose 38-byte first query fills its
    // segment, at every start lane and with slow grants and egress, so that
    // reads are issued again behind other passes.
    clear_connections();
    for (int c = 0; c < 16; c++) begin
      open_connection(c);
      cb_rcv_nxt[c] = 32'(4096 * (c + 1) + 2 * c);
      ref_first[c] = cb_rcv_nxt[c];
      if (c % 2 == 0) begin
        add_query(c, 18, 0);
        add_query(c, 18, 0);
      end else begin
        add_query(c, 38, 0);
      end
      add_query(c, 20, 0);
    end
    segment_size = 40;
    fixed_size = 1;
    grant_percent = 70;
    egress_percent = 60;
    rewinds_seen = 0;
    run_traffic("held_back_visit_needed", 6000);
    $display("FIGURE extract_held_back_rewinds %0d", rewinds_seen);
    grant_percent = 100;
    egress_percent = 100;
    fixed_size = 0;

    // Twenty-four connections in turn send one 40-byte query in each 42-byte
    // segment from random start lanes, with every grant and egress beat
    // ready. No walk knows its length before its first visit reads it, so
    // the second visit is requested five cycles after the first, and every
    // visit issued in between is issued again: seven request cycles a walk.
    clear_connections();
    cfg.queries_per_connection = 4'd15;
    begin
      int start;
      int spent;
      int spanned;
      spanned = 0;
      for (int c = 0; c < MIX; c++) begin
        open_connection(c);
        cb_rcv_nxt[c] = 32'(4096 * (c + 1) + int'($urandom_range(0, 255)));
        ref_first[c] = cb_rcv_nxt[c];
        for (int i = 0; i < 12; i++) begin
          add_query(c, 40, 0);
          spanned += (((int'(cb_rcv_nxt[c]) + 42 * i) & 31) + 42 + 31) / 32;
        end
      end
      segment_size = 42;
      fixed_size = 1;
      grants_seen = 0;
      start = cycle;
      run_traffic("one_query_per_segment", 8000);
      spent = cycle - start;
      $display("FIGURE extract_one_query_cycles_grants %0d %0d of %0d cells", spent, grants_seen, spanned);
      if (spent > 7 * 12 * MIX + 100) begin
        late_failure("one_query_per_segment", $sformatf("%0d cycles for %0d walks", spent, 12 * MIX));
      end
    end
    cfg.queries_per_connection = 4'd4;
    fixed_size = 0;

    // Every connection opens with its first prefix in lane c of cell 3, so
    // that each visit reads across the row change to cell 4, and prefixes in
    // lanes 30 and 31 take the cell before as a third bank. Odd banks grant
    // two cycles after even ones, so one cell of each visit waits in its half
    // of the window register for the other.
    clear_connections();
    for (int c = 0; c < 32; c++) begin
      open_connection(c);
      cb_rcv_nxt[c] = 32'(4096 * (c + 1) + 96 + c);
      ref_first[c] = cb_rcv_nxt[c];
      if (c % 2 == 0) begin
        add_query(c, 17, 0);
        add_query(c, 40, 0);
      end else begin
        add_query(c, 30, 0);
        add_query(c, 17, 0);
      end
    end
    segment_size = 61;
    fixed_size = 1;
    odd_bank_wait = 2;
    third_banks_seen = 0;
    split_grants_seen = 0;
    run_traffic("every_lane_visits", 4000);
    odd_bank_wait = 0;
    $display("FIGURE extract_third_banks_split_grants %0d %0d", third_banks_seen, split_grants_seen);
    if (third_banks_seen == 0 || split_grants_seen == 0) begin
      late_failure("every_lane_visits", "no visit of three banks or no visit granted apart");
    end

    // One- and two-beat queries from every start lane in segments of random
    // size, with the egress held on about half the cycles.
    clear_connections();
    for (int c = 0; c < 32; c++) begin
      open_connection(c);
      cb_rcv_nxt[c] = 32'(4096 * (c + 1) + c);
      ref_first[c] = cb_rcv_nxt[c];
      add_query(c, 17, 0);
      add_query(c, 40, 0);
      add_query(c, 32, 0);
      add_query(c, 33, 0);
    end
    segment_size = 60;
    segment_floor = 8;
    fixed_size = 0;
    egress_percent = 50;
    run_traffic("every_lane_beats", 8000);
    egress_percent = 100;
    segment_floor = 1;

    // Two 17-byte queries in one segment, first prefix in lanes 0, 16 and
    // 26. At a query limit of 1 the replay must not start and the second
    // query never leaves; at a limit of 2 both leave, the second from the
    // replay.
    for (int limit = 1; limit <= 2; limit++) begin
      clear_connections();
      cfg.queries_per_connection = 4'(limit);
      for (int c = 0; c < 3; c++) begin
        open_connection(c);
        cb_rcv_nxt[c] = 32'(4096 * (c + 1) + (c == 0 ? 0 : c == 1 ? 16 : 26));
        ref_first[c] = cb_rcv_nxt[c];
        add_query(c, 17, 0);
        add_query(c, 17, 0);
      end
      segment_size = 38;
      fixed_size = 1;
      replays_seen = 0;
      run_traffic($sformatf("replay_limit_%0d", limit), 1000);
      $display("FIGURE extract_replays_at_limit_%0d %0d", limit, replays_seen);
      if (limit == 1 && replays_seen != 0) begin
        late_failure("replay_limit_1", "a replay started at the query limit");
      end
      if (limit == 2 && replays_seen != 3) begin
        late_failure("replay_limit_2", $sformatf("%0d replays, 3 expected", replays_seen));
      end
    end
    cfg.queries_per_connection = 4'd4;

    // A first query with QR set and a valid one behind it in the same
    // segment: the replay of the second starts before the header check of
    // the first is known, and its beat must be dropped.
    clear_connections();
    for (int c = 0; c < 3; c++) begin
      open_connection(c);
      cb_rcv_nxt[c] = 32'(4096 * (c + 1) + (c == 0 ? 0 : c == 1 ? 16 : 26));
      ref_first[c] = cb_rcv_nxt[c];
      add_query(c, 17, 2);
      add_query(c, 17, 0);
    end
    segment_size = 38;
    fixed_size = 1;
    replays_seen = 0;
    run_traffic("replay_after_failed_check", 1000);
    if (replays_seen == 0) begin
      late_failure("replay_after_failed_check", "no replay was started behind the failed check");
    end

    // Three 17-byte queries in 57 bytes take two replays of one visit, at a
    // limit of 2 (the third never leaves) and of 4.
    for (int limit = 2; limit <= 4; limit += 2) begin
      clear_connections();
      cfg.queries_per_connection = 4'(limit);
      for (int c = 0; c < 4; c++) begin
        open_connection(c);
        cb_rcv_nxt[c] = 32'(4096 * (c + 1) + 2 * c);
        ref_first[c] = cb_rcv_nxt[c];
        for (int i = 0; i < 3; i++) begin
          add_query(c, 17, 0);
        end
      end
      segment_size = 57;
      fixed_size = 1;
      replays_seen = 0;
      run_traffic($sformatf("second_replay_limit_%0d", limit), 1000);
      $display("FIGURE extract_second_replays_%0d %0d", limit, replays_seen);
      if (replays_seen != (limit == 2 ? 4 : 8)) begin
        late_failure($sformatf("second_replay_limit_%0d", limit), $sformatf("%0d replays", replays_seen));
      end
    end
    cfg.queries_per_connection = 4'd4;

    // A 17-byte query and a 40-byte one in 61 bytes from lanes 0 and 2: the
    // second lies whole in the visit's cells and leaves in two replayed
    // beats, with the egress held between them on about half the cycles.
    clear_connections();
    for (int c = 0; c < 8; c++) begin
      open_connection(c);
      cb_rcv_nxt[c] = 32'(4096 * (c + 1) + 2 * (c % 2));
      ref_first[c] = cb_rcv_nxt[c];
      add_query(c, 17, 0);
      add_query(c, 40, 0);
    end
    segment_size = 61;
    fixed_size = 1;
    egress_percent = 50;
    replay_beats_seen = 0;
    run_traffic("two_beat_replay", 2000);
    egress_percent = 100;
    $display("FIGURE extract_replayed_second_beats %0d", replay_beats_seen);
    if (replay_beats_seen != 8) begin
      late_failure("two_beat_replay", $sformatf("%0d replayed second beats, 8 expected", replay_beats_seen));
    end

    // A 40-byte first query whose length its own first visit reads, with
    // other walks' visits issued behind that visit. Its second visit is
    // requested five cycles after the first was granted, and the visits
    // issued in between are issued again behind it.
    clear_connections();
    for (int c = 0; c < 8; c++) begin
      open_connection(c);
      cb_rcv_nxt[c] = 32'(4096 * (c + 1) + 3 * c);
      ref_first[c] = cb_rcv_nxt[c];
      add_query(c, c % 2 == 0 ? 40 : 17, 0);
      add_query(c, 17, 0);
    end
    segment_size = 42;
    fixed_size = 1;
    length_rewinds = 0;
    rewind_delay_most = 0;
    run_traffic("long_first_query", 2000);
    $display("FIGURE extract_length_rewinds_delay %0d %0d", length_rewinds, rewind_delay_most);
    if (length_rewinds == 0 || rewind_delay_most != 5) begin
      late_failure("long_first_query", $sformatf("%0d rewinds, at most %0d cycles after the first grant",
                                                 length_rewinds, rewind_delay_most));
    end

    // The same with the egress held on most cycles, so that the first beat
    // often waits in the coarse register until the second visit's cells are
    // in the window: the second beat must still take the length just read.
    clear_connections();
    for (int c = 0; c < 8; c++) begin
      open_connection(c);
      cb_rcv_nxt[c] = 32'(4096 * (c + 1) + 3 * c);
      ref_first[c] = cb_rcv_nxt[c];
      add_query(c, c % 2 == 0 ? 40 : 17, 0);
      add_query(c, 17, 0);
    end
    segment_size = 42;
    fixed_size = 1;
    egress_percent = 20;
    run_traffic("long_first_query_held", 4000);
    egress_percent = 100;

    // Three 17-byte queries in segments whose first prefix starts in lanes
    // 25, 26, 30 and 31, with grants and the egress held often: every query
    // leaves exactly once (design review rows 54 and 55).
    for (int split = 0; split < 2; split++) begin
      clear_connections();
      for (int c = 0; c < 8; c++) begin
        int lanes [4] = '{25, 26, 30, 31};
        open_connection(c);
        cb_rcv_nxt[c] = 32'(4096 * (c + 1) + lanes[c % 4]);
        ref_first[c] = cb_rcv_nxt[c];
        for (int i = 0; i < 6; i++) begin
          add_query(c, 17, 0);
        end
        if (split == 1) begin
          size_plan[c] = '{40, 17, 40, 17};
        end
      end
      cfg.queries_per_connection = 4'd8;
      segment_size = 57;
      fixed_size = 1;
      grant_percent = 40;
      egress_percent = 40;
      run_traffic($sformatf("three_queries_late_lanes_%0d", split), 4000);
      grant_percent = 100;
      egress_percent = 100;
      cfg.queries_per_connection = 4'd4;
    end

    // A walk completes a 30-byte query and reads the prefix and one byte of
    // a 40-byte one; the connection's next segment brings 10 more bytes. Two
    // other connections' first queries ahead of it fill the admission output
    // and its spare while adm_ready is held low, so the walk's finish waits
    // after its write-back. The segment spacing and the length of the hold
    // sweep the next event over the cycles from the write-back to the finish:
    // its ACK must follow the walk's descriptor, advertise the window of the
    // written entry, and find the entry still held (design review row 61).
    begin
      int between;
      int offsets [int];
      between = 0;
      for (int hold = 0; hold <= 12; hold += 6) begin
        for (int gap = 8; gap <= 28; gap += 2) begin
          clear_connections();
          for (int c = 0; c < 3; c++) begin
            open_connection(c);
            cb_rcv_nxt[c] = 32'(4096 * (c + 1) + 5);
            ref_first[c] = cb_rcv_nxt[c];
          end
          add_query(0, 20, 0);
          add_query(1, 20, 0);
          add_query(2, 30, 0);
          add_query(2, 40, 0);
          size_plan[0] = '{22};
          size_plan[1] = '{22};
          size_plan[2] = '{35, 10};
          segment_size = 40;
          fixed_size = 1;
          segment_gap = gap;
          watch = 2;
          admission_percent = hold == 0 ? 100 : 0;
          fork
            begin
              repeat (30 + hold) @(negedge clk);
              admission_percent = 100;
            end
          join_none
          run_traffic($sformatf("writeback_then_ack_%0d_%0d", hold, gap), 1000);
          if (zero_dispatches.size() > 1 && first_writeback_cycle >= 0) begin
            offsets[zero_dispatches[1] - first_writeback_cycle] = 1;
            if (zero_dispatches[1] > first_writeback_cycle && zero_dispatches[1] <= first_finish_cycle) begin
              between++;
            end
          end
        end
      end
      watch = 0;
      admission_percent = 100;
      segment_gap = 2;
      $display("FIGURE extract_row61_between %0d offsets %p", between, offsets);
      if (between == 0) begin
        late_failure("writeback_then_ack_12_28", "no event was dispatched between the write-back and the finish");
      end
    end

    // Walks of two connections write back in one order while the first would
    // finish last, because the admission output and its spare are full; a
    // third connection's RST reaches the head between its walk's write-back
    // and finish, and its close is dispatched there, since the walk reads
    // nothing more. Every walk finishes in write-back order, and every
    // descriptor leaves after its own delta's result.
    clear_connections();
    for (int c = 0; c < 6; c++) begin
      open_connection(c);
      cb_rcv_nxt[c] = 32'(4096 * (c + 1));
      ref_first[c] = cb_rcv_nxt[c];
      add_query(c, 20, 0);
    end
    // connection 4 is admitted already, connection 5 sends an RST behind its query
    cb_admitted[4] = 1'b1;
    ref_admitted[4] = 1'b1;
    conn_rst[5] = 1'b1;
    conn_rst_alone[5] = 1'b1;
    segment_size = 22;
    fixed_size = 1;
    admission_percent = 0;
    delta_latency = 12;
    silent_behind_walk = 0;
    fork
      begin
        repeat (80) @(negedge clk);
        admission_percent = 100;
      end
    join_none
    run_traffic("finish_in_writeback_order", 2000);
    admission_percent = 100;
    delta_latency = 4;
    $display("FIGURE extract_silent_behind_walk %0d", silent_behind_walk);
    if (silent_behind_walk == 0) begin
      late_failure("finish_in_writeback_order", "no RST was dispatched between its walk's write-back and finish");
    end
    fixed_size = 0;

    // An RST and a walk at a lowered limit reach the head of the event queue
    // in the cycle of another connection's write-back, as the spacing is
    // swept: the RST waits a cycle in the class register, both entries are
    // written, and places and deltas keep the write-back order.
    silent_meets_writeback = 0;
    limit_walk_meets_writeback = 0;
    event_jitter = 0;
    for (int run = 0; run < 64; run++) begin
      clear_connections();
      cfg.queries_per_connection = 4'd2;
      for (int c = 0; c < 2; c++) begin
        open_connection(c);
        conn_opened[c] = 1'b1;
      end
      add_query(0, 20, 0);
      if (run % 2 == 0) begin
        conn_rst[1] = 1'b1;
      end else begin
        cb_queries[1] = 4'd2;
        ref_served[1] = 2;
        add_query(1, 20, 0);
      end
      event_lag[1] = (run / 2) % 2;
      segment_size = 22;
      fixed_size = 1;
      segment_gap = 2 + 2 * (run / 4);
      run_traffic($sformatf("dispatch_write_back_%0d", run), 1000);
    end
    event_jitter = 3;
    segment_gap = 2;
    cfg.queries_per_connection = 4'd4;
    $display("FIGURE extract_dispatch_meets_writeback %0d %0d", silent_meets_writeback, limit_walk_meets_writeback);
    if (silent_meets_writeback == 0 || limit_walk_meets_writeback == 0) begin
      late_failure("dispatch_write_back_63", "no RST or lowered-limit walk met a write-back");
    end

    // A walk of a connection whose served queries already reach a lowered
    // limit takes no query and closes with FIN-ACK, and one a query below it
    // takes one.
    clear_connections();
    cfg.queries_per_connection = 4'd2;
    for (int c = 0; c < 4; c++) begin
      open_connection(c);
      conn_opened[c] = 1'b1;
      cb_queries[c] = 4'(c);
      ref_served[c] = c;
      add_query(c, 20, 0);
      add_query(c, 20, 0);
    end
    segment_size = 44;
    fixed_size = 1;
    run_traffic("lowered_limit", 1000);
    cfg.queries_per_connection = 4'd4;
    fixed_size = 0;

    // A query whose length an earlier segment read and whose header has QR
    // set takes both its visits back to back; its second beat reaches the
    // fine stage before the failed check reaches the slot and must be
    // dropped (design review row 77). A later query that a replay read and
    // that takes its own pass fails the same way.
    clear_connections();
    for (int c = 0; c < 8; c++) begin
      open_connection(c);
      cb_rcv_nxt[c] = 32'(4096 * (c + 1) + 3 * c);
      ref_first[c] = cb_rcv_nxt[c];
      if (c % 2 == 0) begin
        add_query(c, 40, 2);
        size_plan[c] = '{10, 32};
      end else begin
        add_query(c, 17, 0);
        add_query(c, 40, 2);
        size_plan[c] = '{61};
      end
    end
    segment_size = 40;
    fixed_size = 1;
    egress_percent = 60;
    run_traffic("failed_long_query", 3000);
    egress_percent = 100;

    // A 40-byte first query of unknown length with a 17-byte query behind it
    // in the same segment: the second prefix lies in the first visit's cells,
    // but no replay is made before the long query's last beat, so the long
    // query's beats leave together and the short one follows from a replay
    // of the second visit (design review row 76). Each walk takes two visits.
    clear_connections();
    for (int c = 0; c < 8; c++) begin
      open_connection(c);
      cb_rcv_nxt[c] = 32'(4096 * (c + 1) + c);
      ref_first[c] = cb_rcv_nxt[c];
      add_query(c, 40, 0);
      add_query(c, 17, 0);
    end
    segment_size = 61;
    fixed_size = 1;
    visits_total = 0;
    run_traffic("long_then_replay", 2000);
    $display("FIGURE extract_long_then_replay_visits %0d", visits_total);
    if (visits_total > 8 * 2 + 8 * 5) begin
      late_failure("long_then_replay", $sformatf("%0d visits for 8 walks of two visits", visits_total));
    end

    // Four-beat segments with a 17-byte query from lane 0 and a 33-byte one
    // behind it and nothing after: one empty cycle is kept, the replay reads
    // the length 33, and the second query takes a pass of two visits
    // (design review row 78). Three visits a walk.
    clear_connections();
    for (int c = 0; c < 8; c++) begin
      open_connection(c);
      cb_rcv_nxt[c] = 32'(4096 * (c + 1));
      ref_first[c] = cb_rcv_nxt[c];
      add_query(c, 17, 0);
      add_query(c, 33, 0);
    end
    segment_size = 54;
    fixed_size = 1;
    visits_total = 0;
    run_traffic("two_beat_later_query", 2000);
    $display("FIGURE extract_two_beat_later_visits %0d", visits_total);
    if (visits_total != 24) begin
      late_failure("two_beat_later_query", $sformatf("%0d visits, 24 expected", visits_total));
    end

    // A 17-byte query from lane 28 and a 75-byte one behind it in one
    // segment: the replay after the first query reads the second's length,
    // so its three visits go at once and no visit is issued again (design
    // review row 68).
    clear_connections();
    for (int c = 0; c < 4; c++) begin
      open_connection(c);
      cb_rcv_nxt[c] = 32'(4096 * (c + 1) + 28);
      ref_first[c] = cb_rcv_nxt[c];
      add_query(c, 17, 0);
      add_query(c, 75, 0);
    end
    segment_size = 96;
    fixed_size = 1;
    length_rewinds = 0;
    visits_total = 0;
    run_traffic("long_later_query", 2000);
    $display("FIGURE extract_long_later_visits_rewinds %0d %0d", visits_total, length_rewinds);
    if (length_rewinds != 0 || visits_total != 16) begin
      late_failure("long_later_query", $sformatf("%0d visits and %0d rewinds", visits_total, length_rewinds));
    end

    // Walk A's first query has QR set and a valid one to replay behind it;
    // walk B's visit follows A's empty cycle by 0 to 3 cycles, and B's own
    // replay must still be sent (design review row 66).
    for (int lag = 0; lag < 4; lag++) begin
      clear_connections();
      for (int c = 0; c < 2; c++) begin
        open_connection(c);
        cb_rcv_nxt[c] = 32'(4096 * (c + 1));
        ref_first[c] = cb_rcv_nxt[c];
        add_query(c, 17, c == 0 ? 2 : 0);
        add_query(c, 17, 0);
      end
      event_jitter = 0;
      event_lag[1] = lag;
      segment_size = 38;
      fixed_size = 1;
      run_traffic($sformatf("failed_then_replay_%0d", lag), 1000);
      event_jitter = 3;
    end

    // Two connections each send a segment of two 17-byte queries every 8
    // cycles, so the next one arrives before the walk ahead has written back
    // and waits at the head: it is dispatched two cycles after that
    // write-back, which leaves one cycle of the 12 that row 56 gives a
    // connection (design review rows 67 and 72).
    clear_connections();
    cfg.queries_per_connection = 4'd15;
    for (int c = 0; c < 2; c++) begin
      open_connection(c);
      cb_rcv_nxt[c] = 32'(4096 * (c + 1));
      ref_first[c] = cb_rcv_nxt[c];
      for (int i = 0; i < 12; i++) begin
        add_query(c, 17, 0);
      end
    end
    segment_size = 38;
    fixed_size = 1;
    segment_gap = 4;
    event_jitter = 0;
    watch = 0;
    spacing_least = -1;
    run_traffic("connection_spacing", 2000);
    event_jitter = 3;
    segment_gap = 2;
    cfg.queries_per_connection = 4'd4;
    $display("FIGURE extract_connection_spacing %0d", spacing_least);
    if (spacing_least != 2) begin
      late_failure("connection_spacing", $sformatf("next event %0d cycles after the write-back", spacing_least));
    end
    fixed_size = 0;

    // random mix at the workload rate
    clear_connections();
    egress_percent = 100;
    response_percent = 100;
    admission_percent = 100;
    delta_percent = 100;
    grant_percent = 60;
    for (int c = 0; c < MIX; c++) begin
      open_connection(c);
      for (int i = 0; i < 3; i++) begin
        add_query(c, int'($urandom_range(17, 60)), int'($urandom_range(0, 30)) == 0 ? 1 : 0);
      end
      conn_fin[c] = $urandom_range(0, 1);
    end
    segment_size = 10;
    event_accept_cycle.delete();
    allocation_meets_writeback = 0;
    begin
      int start;
      start = cycle;
      run_traffic("workload", 40000);
      $display("FIGURE extract_events_per_kcycle %0d", event_accept_cycle.size() * 1000 / (cycle - start));
    end
    $display("FIGURE extract_allocation_meets_writeback %0d", allocation_meets_writeback);
    if (allocation_meets_writeback == 0) begin
      late_failure("workload", "no allocation met a write-back in the same cycle");
    end

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
