// Connection table update pipeline over eight control-block banks.
module toe_table
  import toe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  config_t cfg,
  input  logic outputs_held,
  output logic clear_done,

  // HEADER OPS
  input  logic header_valid,
  output logic header_ready,
  input  header_op_t header_op,
  input  logic header_space,
  output logic plan_valid,
  output write_plan_t plan,
  output logic result_valid,
  output header_result_t result,

  // ALLOCATORS
  input  logic extent_available,
  input  extent_t extent_next,
  output logic extent_take,
  input  logic hole_available,
  input  hole_index_t hole_next,
  output logic hole_take,

  // INTERNAL OPS
  input  logic reasm_op_valid,
  output logic reasm_op_ready,
  input  internal_op_t reasm_op,
  input  logic delta_valid,
  output logic delta_ready,
  input  internal_op_t delta_op,
  output logic internal_valid,
  output internal_result_t internal_result,

  output logic [COUNTERS-1:0] count
);

  localparam int BANKS = 8;
  localparam int WAIT_LIMIT = 8;

  typedef struct packed {
    logic header;
    internal_kind_t kind;
    conn_index_t index;
    flow_tag_t tag;
    seq_t word;                                   // header: sequence number, internal: value
    logic [15:0] length;
    logic fin;
    logic rst;
    hole_index_t hole;
    logic drop_open;
    logic [8:0] consumed;
    logic [3:0] served;
    logic admit;
    close_action_t close;
  } table_op_t;

  // PHASE AND INITIAL CLEAR
  logic even;
  logic [7:0] clear_row;

  always_ff @(posedge clk) begin
    if (reset) begin
      even <= 1'b1;
      clear_row <= 8'd0;
      clear_done <= 1'b0;
    end else begin
      even <= !even;
      if (!clear_done) begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'd255) begin
          clear_done <= 1'b1;
        end
      end
    end
  end

  // EPOCH
  logic [15:0] epoch_cycle;
  epoch_t epoch;

  // Time stands still while an output is held off, so an event that waits
  // behind the backpressure can never outlive the age limit of its block.
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_cycle <= 16'd0;
      epoch <= 4'd0;
    end else if (outputs_held) begin
      epoch_cycle <= epoch_cycle;
    end else if (epoch_cycle >= cfg.epoch_cycles - 16'd1) begin
      epoch_cycle <= 16'd0;
      epoch <= epoch + 4'd1;
    end else begin
      epoch_cycle <= epoch_cycle + 16'd1;
    end
  end

  // PIPELINE REGISTERS
  logic read_valid;                               // address in the wrapper registers
  logic read_sweep;
  logic read_did;
  table_op_t read_op;

  logic first_valid;                              // read data arrives
  logic first_sweep;
  logic first_from_done;
  logic [BANKS-1:0] first_bank;
  table_op_t first_op;

  logic second_valid;                             // update
  logic second_sweep;
  logic second_bypass;
  logic second_tag_match;
  seq_t second_end;
  cb_t second_cb;
  table_op_t second_op;

  logic done_valid;                               // result register
  logic done_header;
  logic done_write;
  internal_kind_t done_kind;
  conn_index_t done_index;
  cb_t done_cb;
  segment_kind_t done_segment_kind;
  logic done_tracked;
  logic done_opened;
  logic done_fin;
  logic done_rst;
  logic done_carried;
  seq_t done_rcv_before;
  logic done_hole_taken;
  hole_index_t done_hole;
  seq_t done_hole_start;
  seq_t done_hole_end;
  logic done_extent_taken;
  logic done_plan_write;
  logic [7:0] done_position;
  logic [15:0] done_skip;
  logic [8:0] done_count;
  logic done_applied;
  logic done_merged;
  logic [HOLES_PER_CONN-1:0] done_freed_mask;
  logic done_extent_freed;

  // BANK OCCUPANCY
  // An odd-cycle op or a sweep read may use a bank only while none of its
  // ops is in flight, which keeps the two-entry buffer from overflowing when
  // header ops follow on every even cycle.
  logic [BANKS-1:0] bank_busy;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_busy[b] = read_valid && read_op.index[2:0] == 3'(b)
                        || first_valid && first_op.index[2:0] == 3'(b)
                        || second_valid && second_op.index[2:0] == 3'(b)
                        || done_valid && done_index[2:0] == 3'(b);
    end
  end

  // HEADER ADMISSION
  logic [3:0] waited;
  logic starved;
  logic header_take;

  assign starved = waited >= 4'(WAIT_LIMIT);
  assign header_ready = even && clear_done && header_space && !starved;
  assign header_take = header_valid && header_ready;

  // INTERNAL ARBITRATION
  // Even cycles without a header op take an internal op on any bank.
  logic age_valid;
  conn_index_t age_index;
  flow_tag_t age_tag;
  logic internal_slot;
  logic reasm_eligible;
  logic delta_eligible;
  logic age_eligible;
  logic prefer_delta;
  logic grant_reasm;
  logic grant_delta;
  logic grant_age;
  logic internal_take;

  assign internal_slot = clear_done && !header_take;
  assign reasm_eligible = reasm_op_valid && internal_slot && (even || !bank_busy[reasm_op.index[2:0]]);
  assign delta_eligible = delta_valid && internal_slot && (even || !bank_busy[delta_op.index[2:0]]);
  assign age_eligible = age_valid && internal_slot && (even || !bank_busy[age_index[2:0]]);
  assign grant_reasm = reasm_eligible && (!delta_eligible || !prefer_delta);
  assign grant_delta = delta_eligible && !grant_reasm;
  assign grant_age = age_eligible && !reasm_eligible && !delta_eligible;
  assign internal_take = grant_reasm || grant_delta || grant_age;
  assign reasm_op_ready = grant_reasm;
  assign delta_ready = grant_delta;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_delta <= 1'b0;
      waited <= 4'd0;
    end else begin
      if (grant_reasm) begin
        prefer_delta <= 1'b1;
      end else if (grant_delta) begin
        prefer_delta <= 1'b0;
      end
      if (internal_take || !(reasm_op_valid || delta_valid || age_valid)) begin
        waited <= 4'd0;
      end else if (!starved) begin
        waited <= waited + 4'd1;
      end
    end
  end

  // SWEEP
  conn_index_t sweep_index;
  logic sweep_take;
  logic sweep_rewind;

  assign sweep_take = clear_done && !header_take && !internal_take && !age_valid
                      && !bank_busy[sweep_index[2:0]];

  // ISSUE
  table_op_t internal_op;
  table_op_t issue_op;
  logic issue_valid;
  logic issue_hit;
  logic issue_read;
  logic [BANKS-1:0] buffer_hit;
  logic done_hit;

  always_comb begin
    internal_op = '0;
    if (grant_reasm) begin
      internal_op.kind = reasm_op.kind;
      internal_op.index = reasm_op.index;
      internal_op.tag = reasm_op.tag;
      internal_op.word = reasm_op.value;
      internal_op.hole = reasm_op.hole;
      internal_op.drop_open = reasm_op.drop_open;
      internal_op.consumed = reasm_op.consumed;
      internal_op.served = reasm_op.served;
      internal_op.admit = reasm_op.admit;
      internal_op.close = reasm_op.close;
    end else if (grant_delta) begin
      internal_op.kind = delta_op.kind;
      internal_op.index = delta_op.index;
      internal_op.tag = delta_op.tag;
      internal_op.word = delta_op.value;
      internal_op.hole = delta_op.hole;
      internal_op.drop_open = delta_op.drop_open;
      internal_op.consumed = delta_op.consumed;
      internal_op.served = delta_op.served;
      internal_op.admit = delta_op.admit;
      internal_op.close = delta_op.close;
    end else begin
      internal_op.kind = OP_AGE;
      internal_op.index = grant_age ? age_index : sweep_index;
      internal_op.tag = age_tag;
    end
  end

  always_comb begin
    issue_op = internal_op;
    if (header_take) begin
      issue_op = '0;
      issue_op.header = 1'b1;
      issue_op.index = header_op.index;
      issue_op.tag = header_op.tag;
      issue_op.word = header_op.seq;
      issue_op.length = header_op.length;
      issue_op.fin = header_op.fin;
      issue_op.rst = header_op.rst;
    end
  end

  // An op whose block waits in a buffer or in the result register takes it
  // from there and leaves the bank free for a drain.
  assign issue_valid = header_take || internal_take;
  assign done_hit = done_write && done_index == issue_op.index;
  assign issue_hit = buffer_hit != '0 || done_hit;
  assign issue_read = issue_valid && !issue_hit || sweep_take;

  // BANKS
  logic [BANKS-1:0][CB_BITS-1:0] bank_data;
  logic [BANKS-1:0] forward_hit;
  cb_t [BANKS-1:0] forward_data;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic here;
    logic bank_read;
    logic drain;
    logic [7:0] drain_row;
    cb_t drain_data;
    logic enable;
    logic write_enable;
    logic [7:0] address;

    assign here = issue_op.index[2:0] == 3'(b);
    assign bank_read = issue_read && here;

    toe_table_buffer write_buffer (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .issue_here(issue_valid && here),
      .issue_row(issue_op.index[10:3]),
      .bank_read(bank_read),
      .hit(buffer_hit[b]),
      .pending_here(read_valid && read_op.index[2:0] == 3'(b)),
      .pending_row(read_op.index[10:3]),
      .fill(done_write && done_index[2:0] == 3'(b)),
      .fill_row(done_index[10:3]),
      .fill_data(done_cb),
      .drain(drain),
      .drain_row(drain_row),
      .drain_data(drain_data),
      .lookup_here(first_valid && first_op.index[2:0] == 3'(b)),
      .lookup_row(first_op.index[10:3]),
      .forward_hit(forward_hit[b]),
      .forward_data(forward_data[b])
    );

    // The buffers are empty during the clear, so the drain data is zero.
    assign enable = !clear_done || bank_read || drain;
    assign write_enable = !clear_done || drain;

    always_comb begin
      if (!clear_done) begin
        address = clear_row;
      end else if (bank_read) begin
        address = issue_op.index[10:3];
      end else begin
        address = drain_row;
      end
    end

    toe_sram_256x128 sram (
      .clk(clk),
      .enable(enable),
      .write_enable(write_enable),
      .address(address),
      .write_data(drain_data),
      .read_data(bank_data[b])
    );
  end

  // READ STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_sweep <= 1'b0;
      read_did <= 1'b0;
    end else begin
      read_valid <= issue_valid;
      read_sweep <= sweep_take && !sweep_rewind;
      read_did <= issue_read;
    end
  end

  always_ff @(posedge clk) begin
    read_op <= issue_op;
  end

  // FIRST STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
      first_sweep <= 1'b0;
      first_bank <= '0;
    end else begin
      first_valid <= read_valid;
      first_sweep <= read_sweep && !sweep_rewind;
      for (int b = 0; b < BANKS; b++) begin
        first_bank[b] <= read_did && read_op.index[2:0] == 3'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    first_op <= read_op;
    first_from_done <= second_valid && second_op.index == read_op.index;
  end

  // The bank mux is an AND-OR tree whose first level is placed in each macro
  // channel: banks 0 and 1, banks 2 to 5, banks 6 and 7.
  logic [2:0][CB_BITS-1:0] channel_data;
  cb_t macro_cb;
  cb_t buffered_cb;
  cb_t first_cb;

  always_comb begin
    channel_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (b < 2) begin
        channel_data[0] = channel_data[0] | bank_data[b] & {CB_BITS{first_bank[b]}};
      end else if (b < 6) begin
        channel_data[1] = channel_data[1] | bank_data[b] & {CB_BITS{first_bank[b]}};
      end else begin
        channel_data[2] = channel_data[2] | bank_data[b] & {CB_BITS{first_bank[b]}};
      end
    end
  end

  always_comb begin
    buffered_cb = '0;
    for (int b = 0; b < BANKS; b++) begin
      buffered_cb = buffered_cb | forward_data[b];
    end
  end

  assign macro_cb = channel_data[0] | channel_data[1] | channel_data[2];

  // FORWARD
  always_comb begin
    if (first_from_done) begin
      first_cb = done_cb;
    end else if (forward_hit != '0) begin
      first_cb = buffered_cb;
    end else begin
      first_cb = macro_cb;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
      second_sweep <= 1'b0;
    end else begin
      second_valid <= first_valid;
      second_sweep <= first_sweep && !sweep_rewind;
    end
  end

  always_ff @(posedge clk) begin
    second_op <= first_op;
    second_cb <= first_cb;
    second_tag_match <= first_cb.tag == first_op.tag;
    second_end <= first_op.word + 32'(first_op.length);
    second_bypass <= second_valid && second_op.index == first_op.index;
  end

  // SECOND STAGE
  // The result register holds the op one cycle ahead, so it replaces the
  // block that was forwarded a cycle earlier.
  cb_t update_cb;
  logic update_tag_match;
  cb_t next_cb;
  logic next_write;
  logic next_extent_take;
  logic next_hole_take;
  segment_kind_t next_segment_kind;
  logic next_tracked;
  logic next_opened;
  logic next_fin;
  logic next_rst;
  logic next_carried;
  seq_t next_rcv_before;
  seq_t next_hole_end;
  logic next_plan_write;
  logic [7:0] next_position;
  logic [15:0] next_skip;
  logic [8:0] next_count;
  logic next_applied;
  logic next_merged;
  logic [HOLES_PER_CONN-1:0] next_freed_mask;
  logic next_extent_freed;

  assign update_cb = second_bypass ? done_cb : second_cb;
  assign update_tag_match = second_bypass ? done_cb.tag == second_op.tag : second_tag_match;

  toe_table_update update (
    .header(second_op.header),
    .kind(second_op.kind),
    .tag(second_op.tag),
    .word(second_op.word),
    .segment_end(second_end),
    .length(second_op.length),
    .fin(second_op.fin),
    .rst(second_op.rst),
    .hole(second_op.hole),
    .drop_open(second_op.drop_open),
    .consumed(second_op.consumed),
    .served(second_op.served),
    .admit(second_op.admit),
    .close(second_op.close),
    .cb(update_cb),
    .tag_match(update_tag_match),
    .epoch(epoch),
    .age_limit(cfg.age_limit),
    .extent_available(extent_available),
    .extent_next(extent_next),
    .hole_available(hole_available),
    .hole_next(hole_next),
    .cb_next(next_cb),
    .write(next_write),
    .extent_take(next_extent_take),
    .hole_take(next_hole_take),
    .segment_kind(next_segment_kind),
    .tracked(next_tracked),
    .opened(next_opened),
    .fin_accepted(next_fin),
    .rst_accepted(next_rst),
    .carried(next_carried),
    .rcv_before(next_rcv_before),
    .hole_end(next_hole_end),
    .plan_write(next_plan_write),
    .plan_position(next_position),
    .plan_skip(next_skip),
    .plan_count(next_count),
    .applied(next_applied),
    .merged(next_merged),
    .freed_mask(next_freed_mask),
    .extent_freed(next_extent_freed)
  );

  assign extent_take = second_valid && next_extent_take;
  assign hole_take = second_valid && next_hole_take;

  // SWEEP CHECK
  // A block found old is proposed for OP_AGE. The sweep reads behind it are
  // dropped and the walk resumes after it, or at it when the proposal
  // register is still full.
  logic sweep_old;

  assign sweep_old = update_cb.state != CB_FREE && epoch - update_cb.epoch >= cfg.age_limit;
  assign sweep_rewind = second_sweep && sweep_old;

  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_index <= '0;
      age_valid <= 1'b0;
    end else begin
      if (sweep_rewind) begin
        sweep_index <= age_valid ? second_op.index : second_op.index + 11'd1;
      end else if (sweep_take) begin
        sweep_index <= sweep_index + 11'd1;
      end
      if (sweep_rewind && !age_valid) begin
        age_valid <= 1'b1;
      end else if (grant_age) begin
        age_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_rewind && !age_valid) begin
      age_index <= second_op.index;
      age_tag <= update_cb.tag;
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
      done_write <= 1'b0;
    end else begin
      done_valid <= second_valid;
      done_write <= second_valid && next_write;
    end
  end

  always_ff @(posedge clk) begin
    done_header <= second_op.header;
    done_kind <= second_op.kind;
    done_index <= second_op.index;
    done_cb <= next_cb;
    done_segment_kind <= next_segment_kind;
    done_tracked <= next_tracked;
    done_opened <= next_opened;
    done_fin <= next_fin;
    done_rst <= next_rst;
    done_carried <= next_carried;
    done_rcv_before <= next_rcv_before;
    done_hole_taken <= next_hole_take;
    done_hole <= hole_next;
    done_hole_start <= second_op.word;
    done_hole_end <= next_hole_end;
    done_extent_taken <= next_extent_take;
    done_plan_write <= next_plan_write;
    done_position <= next_position;
    done_skip <= next_skip;
    done_count <= next_count;
    done_applied <= next_applied;
    done_merged <= next_merged;
    done_freed_mask <= next_freed_mask;
    done_extent_freed <= next_extent_freed;
  end

  // OUTPUTS
  snapshot_t done_snapshot;

  assign done_snapshot.state = done_cb.state;
  assign done_snapshot.tag = done_cb.tag;
  assign done_snapshot.rcv_nxt = done_cb.rcv_nxt;
  assign done_snapshot.held = done_cb.held;
  assign done_snapshot.extent_valid = done_cb.extent_valid;
  assign done_snapshot.extent = done_cb.extent;
  assign done_snapshot.hole_count = done_cb.hole_count;
  assign done_snapshot.hole_slot = done_cb.hole_slot;
  assign done_snapshot.queries = done_cb.queries;
  assign done_snapshot.admitted = done_cb.admitted;

  assign plan_valid = done_valid && done_header;
  assign plan.write = done_plan_write;
  assign plan.extent = done_cb.extent;
  assign plan.position = done_position;
  assign plan.skip = done_skip;
  assign plan.count = done_count;

  assign result_valid = done_valid && done_header;
  assign result.index = done_index;
  assign result.kind = done_segment_kind;
  assign result.tracked = done_tracked;
  assign result.opened = done_opened;
  assign result.fin = done_fin;
  assign result.rst = done_rst;
  assign result.carried = done_carried;
  assign result.rcv_before = done_rcv_before;
  assign result.hole_taken = done_hole_taken;
  assign result.hole = done_hole;
  assign result.hole_start = done_hole_start;
  assign result.hole_end = done_hole_end;
  assign result.extent_taken = done_extent_taken;
  assign result.after = done_snapshot;

  assign internal_valid = done_valid && !done_header;
  assign internal_result.kind = done_kind;
  assign internal_result.index = done_index;
  assign internal_result.applied = done_applied;
  assign internal_result.merged = done_merged;
  assign internal_result.holes_freed_valid = done_freed_mask;
  assign internal_result.holes_freed = done_cb.hole_slot;
  assign internal_result.extent_freed = done_extent_freed;
  assign internal_result.extent = done_cb.extent;
  assign internal_result.rcv_before = done_rcv_before;
  assign internal_result.after = done_snapshot;

  // COUNTERS
  always_comb begin
    count = '0;
    count[COUNT_AGED] = internal_valid && done_kind == OP_AGE && done_applied;
  end

endmodule
