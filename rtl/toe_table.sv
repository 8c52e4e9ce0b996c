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
  input  logic header_frame_open,
  input  logic frame_end,
  input  logic [VERDICT_RING-1:0] verdict_ring,
  input  logic failure_pending,                   // a failed checksum verdict waits for its rollback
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
  localparam int WAIT_LIMIT = 16;
  localparam int SWEEP_LIMIT = 32;                // cycles a sweep row may wait
  localparam int SELECT_COPIES = 4;
  localparam int SLICE_BITS = CB_BITS / SELECT_COPIES;
  localparam int SOURCES = 4;                     // header entry, reassembly, delta, age

  typedef struct packed {
    logic header;
    internal_kind_t kind;
    conn_index_t index;
    conn_tag_t tag;                               // header: flow tag alone
    seq_t word;                                   // header: sequence number, internal: value
    logic [15:0] length;
    logic fin;
    logic rst;
    logic [$clog2(VERDICT_RING)-1:0] verdict_slot;
    logic frame_ended;                            // header: its frame had ended at issue
    hole_index_t hole;
    logic drop_open;
    logic [8:0] consumed;
    logic [3:0] served;
    logic admit;
    close_action_t close;
  } table_op_t;

  // TAG SEEN BY AN OP
  // Snapshots report the block's incarnation above the flow tag, and every
  // internal op carries the tag of a snapshot. An op of an earlier
  // connection on the slot, even of the same flow, then finds another tag.
  // Header ops carry the flow tag alone.
  function automatic conn_tag_t seen_tag(flow_tag_t tag, logic [INCARNATION_BITS-1:0] incarnation,
                                         logic header);
    seen_tag = {incarnation & {INCARNATION_BITS{!header}}, tag};
  endfunction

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
  // The epoch has one bit more than the age limit, so a block stays old
  // from the limit up to 31 epochs behind, which gives the sweep 19 epochs
  // at the highest limit to reach it.
  logic [15:0] epoch_cycle;
  logic [15:0] epoch_last;
  cb_epoch_t epoch;

  // The last count is registered, so a new epoch length applies one cycle
  // later and the compare sees no subtractor.
  always_ff @(posedge clk) begin
    epoch_last <= cfg.epoch_cycles - 16'd1;
  end

  // Time stands still while an output is held off, so an event that waits
  // behind the backpressure can never outlive the age limit of its block.
  always_ff @(posedge clk) begin
    if (reset) begin
      epoch_cycle <= 16'd0;
      epoch <= '0;
    end else if (outputs_held) begin
      epoch_cycle <= epoch_cycle;
    end else if (epoch_cycle >= epoch_last) begin
      epoch_cycle <= 16'd0;
      epoch <= epoch + 1'b1;
    end else begin
      epoch_cycle <= epoch_cycle + 16'd1;
    end
  end

  // PIPELINE REGISTERS
  logic read_valid;                               // address in the wrapper registers
  logic read_did;
  table_op_t read_op;

  logic first_valid;                              // read data arrives
  logic first_from_done;
  logic [BANKS-1:0][SELECT_COPIES-1:0] first_select;
  table_op_t first_op;
  seq_t first_end;

  logic second_valid;                             // update
  logic second_bypass;
  logic second_tag_match;
  logic bypass_tag_match;                         // against the block of the op ahead
  seq_t second_end;
  cb_t second_read;
  cb_t second_cb;
  logic [8:0] second_window;                      // 256 minus held of second_cb
  table_op_t second_taken;
  table_op_t second_op;
  seq_t second_rcv;
  seq_t second_word;
  seq_t compare_rcv;
  seq_t compare_word;

  logic done_valid;                               // result register
  logic done_header;
  logic done_write;
  internal_kind_t done_kind;
  conn_index_t done_index;
  cb_t done_cb;
  logic [8:0] done_window;
  cb_t bypass_cb;                                 // copy of done_cb for the bypass
  logic [8:0] bypass_window;
  segment_kind_t done_segment_kind;
  logic done_tracked;
  logic done_opened;
  logic done_fin;
  logic done_rst;
  logic done_fin_close;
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
  // An op outside a header slot may use a bank only while none of its ops is
  // in flight, or while one is in the second stage or the result register
  // and the buffer is empty. That keeps the two-entry buffer from
  // overflowing when header ops fill every header slot. The occupancy is
  // registered from the ops issued and in the read, first and second stages.
  logic [BANKS-1:0] bank_busy;
  logic [BANKS-1:0] bank_recent;                  // an op in the read or first stage
  logic [BANKS-1:0] bank_paired;                  // ops in the second stage and the result register
  logic [BANKS-1:0] bank_open;
  logic [BANKS-1:0] sweep_ready;                  // read by the sweep if no op issues
  logic [BANKS-1:0][1:0] buffer_valid;
  logic [BANKS-1:0][1:0][7:0] buffer_row;
  logic issue_valid;
  table_op_t issue_op;

  for (genvar b = 0; b < BANKS; b++) begin : bank_room
    logic [3:0] here;

    assign here = {issue_valid && issue_op.index[2:0] == 3'(b),
                   read_valid && read_op.index[2:0] == 3'(b),
                   first_valid && first_op.index[2:0] == 3'(b),
                   second_valid && second_op.index[2:0] == 3'(b)};

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_busy[b] <= 1'b0;
        bank_recent[b] <= 1'b0;
        bank_paired[b] <= 1'b0;
      end else begin
        bank_busy[b] <= here != 4'b0000;
        bank_recent[b] <= here[3] || here[2];
        bank_paired[b] <= here[1] && here[0];
      end
    end

    assign bank_open[b] = !bank_busy[b] || !bank_recent[b] && !bank_paired[b] && buffer_valid[b] == 2'b00;
  end

  // HEADER ENTRY
  // A header op is accepted in an even cycle and issued from the entry
  // register in the next one, so the odd cycles are the header issue slots.
  // An op held at issue stays in the register for a later slot, and nothing
  // is accepted behind it, so the hold reaches header_ready only through
  // entry_valid.
  logic [4:0] waited;
  logic waited_out;
  logic [BANKS-1:0] limit_bank;                   // followed op's bank once the count is at the limit
  logic sweep_holds;
  logic sweep_late;
  logic sweep_mixed;
  logic age_valid;
  logic header_take;
  logic header_slot;
  logic header_hold;
  logic header_issue;
  logic entry_valid;
  logic entry_gated_clk;
  header_op_t entry_op;
  logic [BANKS-1:0] entry_bank;                   // one-hot bank of entry_op
  logic entry_frame_open;                         // entry_op's frame has beats to come
  logic entry_verdict_wait;                       // entry_op is an RST or a FIN without data

  assign waited_out = waited >= 5'(WAIT_LIMIT);
  assign sweep_holds = sweep_late && (sweep_mixed || age_valid);
  assign header_ready = even && clear_done && header_space && !entry_valid;
  assign header_take = header_valid && header_ready;
  assign header_slot = !even;
  assign header_issue = entry_valid && header_slot && !header_hold;

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= 1'b0;
      entry_frame_open <= 1'b0;
    end else begin
      entry_valid <= header_take || entry_valid && !header_issue;
      if (header_take) begin
        entry_frame_open <= header_frame_open && !frame_end;
      end else if (frame_end) begin
        entry_frame_open <= 1'b0;
      end
    end
  end

  toe_clock_gate entry_gate (
    .clk(clk),
    .enable(!entry_valid),
    .test_enable(test_enable),
    .gated_clk(entry_gated_clk)
  );

  always_ff @(posedge entry_gated_clk) begin
    entry_op <= header_op;
    entry_bank <= BANKS'(1) << header_op.index[2:0];
    entry_verdict_wait <= header_op.rst || header_op.fin && header_op.length == 16'd0;
  end

  // DELTA ENTRY
  // A delta op waits one cycle in an entry register before it competes for
  // issue, so that the extractor's request ends in a flop beside the table.
  logic delta_entry_valid;
  internal_op_t delta_entry;
  logic grant_delta;

  assign delta_ready = (clear_done && !delta_entry_valid) || grant_delta;

  always_ff @(posedge clk) begin
    if (reset) begin
      delta_entry_valid <= 1'b0;
    end else if (delta_ready) begin
      delta_entry_valid <= delta_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (delta_ready) begin
      delta_entry <= delta_op;
    end
  end

  // REASSEMBLY ENTRY
  // A reassembly op also waits in an entry register, so that the request
  // from the verdict queue ends in a flop beside the table.
  logic reasm_entry_valid;
  internal_op_t reasm_entry;
  logic grant_reasm;

  assign reasm_op_ready = (clear_done && !reasm_entry_valid) || grant_reasm;

  always_ff @(posedge clk) begin
    if (reset) begin
      reasm_entry_valid <= 1'b0;
    end else if (reasm_op_ready) begin
      reasm_entry_valid <= reasm_op_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reasm_op_ready) begin
      reasm_entry <= reasm_op;
    end
  end

  // INTERNAL ARBITRATION
  // A header slot that issues no header op takes an internal op on any
  // bank. In the other slots an op also goes on a busy bank when the op
  // issued one cycle earlier has its block and nothing else of the bank is in
  // flight or buffered. It takes the block by the bypass and reads nothing,
  // and its result can only take the one buffer entry of its own row, so the
  // buffer holds at most that row when the next header op of the bank
  // arrives. A merge is left out, because its order compares cannot follow a
  // header op. An aging op goes first, since the sweep stops until it is
  // issued and a steady stream of deltas would otherwise hold it back for
  // good.
  conn_index_t age_index;
  logic internal_slot;
  logic reasm_eligible;
  logic delta_eligible;
  logic age_eligible;
  logic prefer_delta;
  logic grant_age;
  logic internal_take;
  logic [SOURCES-1:0] source_alone;
  logic reasm_alone;
  logic delta_alone;

  assign internal_slot = clear_done && !header_issue && !(sweep_late && !age_valid);
  assign reasm_alone = source_alone[1] && reasm_entry.kind != OP_MERGE;
  assign delta_alone = source_alone[2];
  assign reasm_eligible = reasm_entry_valid && internal_slot
                          && (header_slot || bank_open[reasm_entry.index[2:0]] || reasm_alone);
  assign delta_eligible = delta_entry_valid && internal_slot
                          && (header_slot || bank_open[delta_entry.index[2:0]] || delta_alone);
  assign age_eligible = age_valid && internal_slot && (header_slot || bank_open[age_index[2:0]]);
  assign grant_age = age_eligible;
  assign grant_reasm = reasm_eligible && !age_eligible && (!delta_eligible || !prefer_delta);
  assign grant_delta = delta_eligible && !age_eligible && !grant_reasm;
  assign internal_take = grant_reasm || grant_delta || grant_age;

  always_ff @(posedge clk) begin
    if (reset) begin
      prefer_delta <= 1'b0;
    end else if (grant_reasm) begin
      prefer_delta <= 1'b1;
    end else if (grant_delta) begin
      prefer_delta <= 1'b0;
    end
  end

  // WAIT COUNT
  // The count follows one waiting op and restarts only when that op is
  // granted, so that the limit bounds the wait of every source and not only
  // the time between any two internal issues. On a restart it follows the op
  // still waiting, a delta first, then a reassembly op, then an aging op.
  logic [2:0] waiting;                            // aging, delta, reassembly
  logic [2:0] granted;
  logic [2:0] remaining;
  logic [2:0] followed;
  logic [2:0] follow_next;
  logic [2:0] followed_bank;

  assign waiting = {age_valid, delta_entry_valid, reasm_entry_valid};
  assign granted = {grant_age, grant_delta, grant_reasm};
  assign remaining = waiting & ~granted;

  always_comb begin
    follow_next = 3'b000;
    if (remaining[1]) begin
      follow_next = 3'b010;
    end else if (remaining[0]) begin
      follow_next = 3'b001;
    end else if (remaining[2]) begin
      follow_next = 3'b100;
    end
  end

  always_comb begin
    followed_bank = age_index[2:0];
    if (followed[0]) begin
      followed_bank = reasm_entry.index[2:0];
    end else if (followed[1]) begin
      followed_bank = delta_entry.index[2:0];
    end
  end

  // The bank is noted as the count reaches the limit, so that the hold at
  // issue compares two one-hot registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      followed <= 3'b000;
      waited <= 5'd0;
      limit_bank <= '0;
    end else if (followed == 3'b000 || (followed & granted) != 3'b000) begin
      followed <= follow_next;
      waited <= 5'(followed == 3'b000 && follow_next != 3'b000 && !sweep_holds);
      limit_bank <= '0;
    end else if (!waited_out && !sweep_holds) begin
      waited <= waited + 5'd1;
      if (waited == 5'(WAIT_LIMIT - 1)) begin
        limit_bank <= BANKS'(1) << followed_bank;
      end
    end
  end

  // SWEEP
  // In a cycle that issues no op, the sweep reads its row in every bank
  // whose ops in flight and buffered blocks all belong to one row. The
  // buffer then holds at most that row, so the lost drain cannot overflow
  // it. When that row is the sweep's own, the macro holds an older copy,
  // which can only look older, and OP_AGE checks the block again. The blocks
  // are checked at the banks. The row is left when all eight banks are read
  // and checked.
  logic [7:0] sweep_row;
  logic [BANKS-1:0] sweep_done;                   // banks of the row read
  logic [BANKS-1:0] sweep_bank;                   // banks read in this cycle
  logic sweep_take;
  logic sweep_next;
  logic propose;
  logic [5:0] sweep_waited;
  logic [3:0] stage_valid;
  conn_index_t [3:0] stage_index;
  logic [3:0][3:0] stage_apart;                   // same bank, other row
  logic [BANKS-1:0] bank_mixed;

  // Stages in flight
  assign stage_valid = {done_valid, second_valid, first_valid, read_valid};
  assign stage_index = {done_index, second_op.index, first_op.index, read_op.index};

  for (genvar i = 0; i < 4; i++) begin : stage_pair
    for (genvar j = 0; j < 4; j++) begin : other
      assign stage_apart[i][j] = stage_valid[i] && stage_valid[j]
                                 && stage_index[i][2:0] == stage_index[j][2:0]
                                 && stage_index[i][10:3] != stage_index[j][10:3];
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : sweep_pick
    logic [3:0] stage_here;
    logic [3:0] stage_other;

    for (genvar i = 0; i < 4; i++) begin : stage_check
      assign stage_here[i] = stage_valid[i] && stage_index[i][2:0] == 3'(b);
      assign stage_other[i] = stage_here[i] && (stage_apart[i] != '0
                              || buffer_valid[b][0] && buffer_row[b][0] != stage_index[i][10:3]
                              || buffer_valid[b][1] && buffer_row[b][1] != stage_index[i][10:3]);
    end

    assign bank_mixed[b] = buffer_valid[b] == 2'b11 || stage_other != '0;
    assign sweep_ready[b] = clear_done && !age_valid && !sweep_done[b] && !bank_mixed[b];
  end

  assign sweep_bank = sweep_ready & {BANKS{!issue_valid}};
  assign sweep_take = sweep_bank != '0;

  // Sweep wait limit
  // A row that has waited SWEEP_LIMIT cycles holds off internal ops, so that
  // a cycle without an op comes. While a bank it needs holds two rows, or its
  // aging op waits, it also holds header ops of the banks it still needs
  // until the bank has settled or the op has issued. Without this one flow
  // at the full header rate, or a few flows on one bank, stop aging for the
  // whole table.
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_waited <= '0;
      sweep_late <= 1'b0;
      sweep_mixed <= 1'b0;
    end else begin
      if (sweep_next) begin
        sweep_waited <= '0;
      end else if (clear_done && sweep_waited != 6'(SWEEP_LIMIT)) begin
        sweep_waited <= sweep_waited + 6'd1;
      end
      sweep_late <= sweep_waited == 6'(SWEEP_LIMIT) && !sweep_next
                    && ((sweep_done | sweep_bank) != '1 || age_valid || propose);
      sweep_mixed <= (bank_mixed & ~sweep_done) != '0;
    end
  end

  // HEADER HOLD
  // An RST or a FIN without data also stays until its frame has ended, so
  // that its checksum verdict is in the ring when the first stage reads it.
  // A header op stays in the entry register at issue when its bank is the
  // one that the followed op has waited the limit for, or one that a late
  // sweep still needs: a bank of the row not yet read, or that of its aging
  // op. The slot then takes an internal op of any bank. Header ops of other
  // banks issue as before, since they cannot keep those banks busy.
  logic [BANKS-1:0] age_bank;
  logic [BANKS-1:0] sweep_needs;

  assign age_bank = {BANKS{age_valid}} & (BANKS'(1) << age_index[2:0]);
  assign sweep_needs = {BANKS{sweep_holds}} & (~sweep_done | age_bank);
  assign header_hold = (entry_bank & (limit_bank | sweep_needs)) != '0 || entry_verdict_wait && entry_frame_open;

  // ISSUE
  table_op_t internal_op;
  logic issue_hit;
  logic issue_read;

  always_comb begin
    internal_op = '0;
    if (grant_reasm) begin
      internal_op.kind = reasm_entry.kind;
      internal_op.index = reasm_entry.index;
      internal_op.tag = reasm_entry.tag;
      internal_op.word = reasm_entry.value;
      internal_op.hole = reasm_entry.hole;
      internal_op.drop_open = reasm_entry.drop_open;
      internal_op.consumed = reasm_entry.consumed;
      internal_op.served = reasm_entry.served;
      internal_op.admit = reasm_entry.admit;
      internal_op.close = reasm_entry.close;
    end else if (grant_delta) begin
      internal_op.kind = delta_entry.kind;
      internal_op.index = delta_entry.index;
      internal_op.tag = delta_entry.tag;
      internal_op.word = delta_entry.value;
      internal_op.hole = delta_entry.hole;
      internal_op.drop_open = delta_entry.drop_open;
      internal_op.consumed = delta_entry.consumed;
      internal_op.served = delta_entry.served;
      internal_op.admit = delta_entry.admit;
      internal_op.close = delta_entry.close;
    end else begin
      internal_op.kind = OP_AGE;
      internal_op.index = grant_age ? age_index : {sweep_row, 3'd0};
    end
  end

  always_comb begin
    issue_op = internal_op;
    if (header_issue) begin
      issue_op = '0;
      issue_op.header = 1'b1;
      issue_op.index = entry_op.index;
      issue_op.tag = conn_tag_t'(entry_op.tag);
      issue_op.word = entry_op.seq;
      issue_op.length = entry_op.length;
      issue_op.fin = entry_op.fin;
      issue_op.rst = entry_op.rst;
      issue_op.verdict_slot = entry_op.verdict_slot;
      issue_op.frame_ended = !entry_frame_open;
    end
  end

  // ISSUE HITS
  // An op whose block waits in a buffer or in the result register takes it
  // from there and leaves the bank free for a drain, as does an op right
  // behind an op of the same block, which takes the bypass. The buffers, the
  // result register and the read stage are compared with every op source in
  // parallel with the arbitration, so that the grant only picks a finished
  // compare.
  conn_index_t [SOURCES-1:0] source_index;
  logic [SOURCES-1:0] pick;
  logic [SOURCES-1:0][BANKS-1:0] source_bank;
  logic [SOURCES-1:0][BANKS-1:0][1:0] source_match;
  logic [SOURCES-1:0] source_hit;
  logic [SOURCES-1:0] source_behind;
  logic [BANKS-1:0] issue_bank;

  assign source_index[0] = entry_op.index;
  assign source_index[1] = reasm_entry.index;
  assign source_index[2] = delta_entry.index;
  assign source_index[3] = age_index;
  assign pick[0] = header_issue;
  assign pick[1] = grant_reasm;
  assign pick[2] = grant_delta;
  assign pick[3] = grant_age;

  // Every buffered row is compared, so no bank mux sits in front of the compare.
  for (genvar source = 0; source < SOURCES; source++) begin : source_compare
    for (genvar b = 0; b < BANKS; b++) begin : decode
      assign source_bank[source][b] = source_index[source][2:0] == 3'(b);

      for (genvar entry = 0; entry < 2; entry++) begin : held
        assign source_match[source][b][entry] = source_bank[source][b]
                                                && buffer_valid[b][entry]
                                                && buffer_row[b][entry] == source_index[source][10:3];
      end
    end

    assign source_behind[source] = read_valid && read_op.index == source_index[source];
    assign source_hit[source] = source_match[source] != '0
                                || done_write && done_index == source_index[source]
                                || source_behind[source];

    // Nothing of another row of the bank in the first stage, the second
    // stage, the result register or the buffer.
    logic first_other;
    logic second_other;
    logic done_other;
    logic buffer_other;

    assign first_other = first_valid && first_op.index[2:0] == source_index[source][2:0]
                         && first_op.index != source_index[source];
    assign second_other = second_valid && second_op.index[2:0] == source_index[source][2:0]
                          && second_op.index != source_index[source];
    assign done_other = done_valid && done_index[2:0] == source_index[source][2:0]
                        && done_index != source_index[source];

    always_comb begin
      buffer_other = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        buffer_other = buffer_other || source_bank[source][b] && (buffer_valid[b] & ~source_match[source][b]) != '0;
      end
    end

    assign source_alone[source] = source_behind[source] && !first_other && !second_other && !done_other
                                  && !buffer_other;
  end

  always_comb begin
    issue_bank = '0;
    for (int source = 0; source < SOURCES; source++) begin
      issue_bank = issue_bank | source_bank[source] & {BANKS{pick[source]}};
    end
  end

  assign issue_valid = header_issue || internal_take;
  assign issue_hit = (pick & source_hit) != '0;
  assign issue_read = issue_valid && !issue_hit;

  // BANKS
  logic [BANKS-1:0][CB_BITS-1:0] bank_data;
  logic [BANKS-1:0] forward_hit;
  cb_t [BANKS-1:0] forward_data;

  for (genvar b = 0; b < BANKS; b++) begin : bank
    logic [1:0] issue_match;
    logic bank_read;
    logic drain;
    logic [7:0] drain_row;
    cb_t drain_data;
    logic enable;
    logic write_enable;
    logic [7:0] address;

    always_comb begin
      issue_match = 2'b00;
      for (int source = 0; source < SOURCES; source++) begin
        issue_match = issue_match | source_match[source][b] & {2{pick[source]}};
      end
    end

    assign bank_read = issue_valid ? issue_read && issue_bank[b] : sweep_ready[b];

    toe_table_buffer write_buffer (
      .clk(clk),
      .reset(reset),
      .test_enable(test_enable),
      .issue_match(issue_match),
      .bank_read(bank_read),
      .entry_valid(buffer_valid[b]),
      .entry_row(buffer_row[b]),
      .pending_here(read_valid && read_op.index[2:0] == 3'(b)),
      .pending_row(read_op.index[10:3]),
      .fill(done_write && done_index[2:0] == 3'(b)),
      .fill_row(done_index[10:3]),
      .fill_data(done_cb),
      .drain(drain),
      .drain_row(drain_row),
      .drain_data(drain_data),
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
      read_did <= 1'b0;
    end else begin
      read_valid <= issue_valid;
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
    end else begin
      first_valid <= read_valid;
    end
  end

  // The bank select is registered once per slice of the block, so that each
  // flop drives a quarter of a bank's read bits near the macro pins. The
  // copies are kept so that synthesis does not merge them.
  for (genvar b = 0; b < BANKS; b++) begin : bank_select
    for (genvar slice = 0; slice < SELECT_COPIES; slice++) begin : slice_select
      logic selected;

      (* keep *)
      always_ff @(posedge clk) begin
        if (reset) begin
          selected <= 1'b0;
        end else begin
          selected <= read_did && read_op.index[2:0] == 3'(b);
        end
      end

      assign first_select[b][slice] = selected;
    end
  end

  always_ff @(posedge clk) begin
    first_op <= read_op;
    first_end <= read_op.word + 32'(read_op.length);
    first_from_done <= second_valid && second_op.index == read_op.index;
  end

  // The bank mux is an AND-OR tree whose first level is placed in each macro
  // channel: banks 0 and 1, banks 2 to 5, banks 6 and 7.
  logic [BANKS-1:0][CB_BITS-1:0] first_mask;
  logic [2:0][CB_BITS-1:0] channel_data;
  cb_t macro_cb;
  cb_t buffered_cb;
  cb_t first_cb;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int slice = 0; slice < SELECT_COPIES; slice++) begin
        first_mask[b][slice * SLICE_BITS +: SLICE_BITS] = {SLICE_BITS{first_select[b][slice]}};
      end
    end
  end

  always_comb begin
    channel_data = '0;
    for (int b = 0; b < BANKS; b++) begin
      if (b < 2) begin
        channel_data[0] = channel_data[0] | bank_data[b] & first_mask[b];
      end else if (b < 6) begin
        channel_data[1] = channel_data[1] | bank_data[b] & first_mask[b];
      end else begin
        channel_data[2] = channel_data[2] | bank_data[b] & first_mask[b];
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
  // Each source is compared with the tag before the select. The read tag is
  // compared at every bank, so that one match bit per bank reaches the select
  // instead of the tag through the bank mux. The tag lies in the first slice.
  logic [BANKS-1:0] bank_tag_match;
  logic macro_tag_match;
  logic first_tag_match;

  for (genvar b = 0; b < BANKS; b++) begin : bank_tag
    cb_t read_cb;

    assign read_cb = bank_data[b];
    assign bank_tag_match[b] = first_select[b][0]
                               && seen_tag(read_cb.tag, read_cb.incarnation, first_op.header) == first_op.tag;
  end

  assign macro_tag_match = bank_tag_match != '0;

  // WINDOW
  // The window is formed at every bank before the select, like the tag
  // match, and rides with the block into the second stage. Held lies in the
  // second slice.
  logic [BANKS-1:0][8:0] bank_window;
  logic [8:0] macro_window;
  logic [8:0] first_window;

  for (genvar b = 0; b < BANKS; b++) begin : bank_held
    cb_t read_cb;

    assign read_cb = bank_data[b];
    assign bank_window[b] = (9'd256 - read_cb.held) & {9{first_select[b][1]}};
  end

  always_comb begin
    macro_window = '0;
    for (int b = 0; b < BANKS; b++) begin
      macro_window = macro_window | bank_window[b];
    end
  end

  always_comb begin
    if (first_from_done) begin
      first_cb = done_cb;
      first_tag_match = seen_tag(done_cb.tag, done_cb.incarnation, first_op.header) == first_op.tag;
      first_window = done_window;
    end else if (forward_hit != '0) begin
      first_cb = buffered_cb;
      first_tag_match = seen_tag(buffered_cb.tag, buffered_cb.incarnation, first_op.header) == first_op.tag;
      first_window = 9'd256 - buffered_cb.held;
    end else begin
      first_cb = macro_cb;
      first_tag_match = macro_tag_match;
      first_window = macro_window;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  // A failed RST changes nothing, and a failed FIN does not free its block.
  // Their verdicts are read here rather than waited for in front of the
  // table, so neither costs the header path more than any other segment. A
  // FIN whose frame had not ended at issue may read a verdict that is not
  // its own, so it is kept open. A FIN is also kept open while any failed
  // verdict waits for its rollback, because the failed segment may be the
  // one that advanced rcv_nxt to the FIN. A kept FIN closes by a delta.
  logic second_rst_failed;
  logic second_fin_kept;

  always_ff @(posedge clk) begin
    second_taken <= first_op;
    second_rst_failed <= first_op.rst && !verdict_ring[first_op.verdict_slot];
    second_fin_kept <= first_op.fin && (!verdict_ring[first_op.verdict_slot] || !first_op.frame_ended
                                        || failure_pending);
    second_read <= first_cb;
    second_window <= first_window;
    second_tag_match <= first_tag_match;
    second_end <= first_end;
    second_bypass <= second_valid && second_op.index == first_op.index;
  end

  // The sequence compares take rcv_nxt and the sequence number from copies
  // of their own, since the compares start the longest paths of the stage and
  // the copies for the update logic drive about 30 loads per bit. Both copies
  // are kept, or synthesis merges them.
  (* keep *)
  always_ff @(posedge clk) begin
    second_rcv <= first_cb.rcv_nxt;
    second_word <= first_op.word;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    compare_rcv <= first_cb.rcv_nxt;
    compare_word <= first_op.word;
  end

  // Each update takes its own copy of the header flag, which selects in
  // nearly every part of it.
  logic [1:0] update_header;

  for (genvar source = 0; source < 2; source++) begin : header_copy
    logic header;

    (* keep *)
    always_ff @(posedge clk) begin
      header <= first_op.header;
    end

    assign update_header[source] = header;
  end

  always_comb begin
    second_cb = second_read;
    second_cb.rcv_nxt = second_rcv;
    second_op = second_taken;
    second_op.word = second_word;
  end

  // SECOND STAGE
  // The update is computed for the forwarded block and for the block in the
  // result register side by side, and the bypass selects the outcome. The
  // sequence compares of the bypassed block are made a cycle early, so the
  // loop through the result register holds the next-state logic and a mux.
  typedef struct packed {
    cb_t cb;
    logic [8:0] window;
    logic write;
    logic rcv_from_word;
    logic extent_take;
    logic hole_take;
    segment_kind_t segment_kind;
    logic tracked;
    logic opened;
    logic fin;
    logic rst;
    logic fin_close;
    logic carried;
    seq_t rcv_before;
    seq_t hole_end;
    logic plan_write;
    logic [7:0] position;
    logic [15:0] skip;
    logic [8:0] count;
    logic applied;
    logic merged;
    logic [HOLES_PER_CONN-1:0] freed_mask;
    logic extent_freed;
  } outcome_t;

  typedef struct packed {
    logic start_at_or_below;
    logic end_at_or_below;
    logic truncated;
    logic start_inside;
    logic at_rcv_nxt;
  } order_t;

  cb_t [1:0] source_cb;
  logic [1:0][8:0] source_window;
  logic [1:0] source_tag_match;
  order_t [1:0] source_order;
  outcome_t [1:0] outcome;
  outcome_t chosen;

  assign source_cb[0] = second_cb;
  assign source_cb[1] = bypass_cb;
  assign source_window[0] = second_window;
  assign source_window[1] = bypass_window;
  assign source_tag_match[0] = second_tag_match;
  assign source_tag_match[1] = bypass_tag_match;

  // SEQUENCE COMPARES
  // Each compare is the sign of one difference in serial arithmetic. Against
  // the forwarded block they are made here from registers.
  seq_t start_distance;
  seq_t end_distance;
  seq_t edge_beyond_end;
  seq_t start_beyond_edge;

  assign start_distance = compare_rcv - compare_word;
  assign end_distance = compare_rcv - second_end;
  assign edge_beyond_end = compare_rcv + 32'(second_window) - second_end;
  assign start_beyond_edge = compare_word - compare_rcv - 32'(second_window);
  assign source_order[0].start_at_or_below = !start_distance[31];
  assign source_order[0].end_at_or_below = !end_distance[31];
  assign source_order[0].truncated = edge_beyond_end[31];
  assign source_order[0].start_inside = start_beyond_edge[31];
  assign source_order[0].at_rcv_nxt = compare_word == compare_rcv;

  // BYPASS COMPARES
  // Only an internal op other than a merge can follow a header op one cycle
  // behind, and it needs no sequence compare. Every other op that takes the
  // bypass follows an internal op. The block that an internal op hands over
  // keeps the tag and rcv_nxt of its own block, which is the forwarded block
  // or, when it took the bypass itself, the bypass copy, or it takes rcv_nxt
  // from its value. The three choices are compared here with the op in the
  // first stage, and the compares against the right edge keep bits 30 to 9
  // reduced and the low nine bits, so that the window of the handed block
  // only adds a 9-bit carry in the second stage. A header op ahead that
  // opens its block hands over its own tag.
  localparam int RCV_CHOICES = 3;

  typedef struct packed {
    logic start_sign;                             // rcv_nxt - word
    logic at_word;
    logic end_sign;                               // rcv_nxt - segment end
    logic end_ones;
    logic [8:0] end_low;
    logic edge_sign;                              // word - rcv_nxt
    logic edge_zeros;
    logic [8:0] edge_low;
  } partial_t;

  seq_t [RCV_CHOICES-1:0] rcv_value;
  partial_t [RCV_CHOICES-1:0] partial;
  partial_t [RCV_CHOICES-1:0] bypass_partial;
  logic [RCV_CHOICES-1:0] rcv_choice;
  logic [RCV_CHOICES-1:0] bypass_choice;
  flow_tag_t ahead_tag;
  logic [INCARNATION_BITS-1:0] ahead_incarnation;

  assign rcv_value[0] = second_cb.rcv_nxt;
  assign rcv_value[1] = second_op.word;
  assign rcv_value[2] = bypass_cb.rcv_nxt;

  for (genvar choice = 0; choice < RCV_CHOICES; choice++) begin : candidate
    seq_t below_start;
    seq_t below_end;
    seq_t above;

    assign below_start = rcv_value[choice] - first_op.word;
    assign below_end = rcv_value[choice] - first_end;
    assign above = first_op.word - rcv_value[choice];
    assign partial[choice].start_sign = below_start[31];
    assign partial[choice].at_word = rcv_value[choice] == first_op.word;
    assign partial[choice].end_sign = below_end[31];
    assign partial[choice].end_ones = &below_end[30:9];
    assign partial[choice].end_low = below_end[8:0];
    assign partial[choice].edge_sign = above[31];
    assign partial[choice].edge_zeros = above[30:9] == '0;
    assign partial[choice].edge_low = above[8:0];
  end

  assign rcv_choice[0] = !second_bypass && !chosen.rcv_from_word;
  assign rcv_choice[1] = chosen.rcv_from_word;
  assign rcv_choice[2] = second_bypass && !chosen.rcv_from_word;
  assign ahead_tag = second_bypass ? bypass_cb.tag : second_cb.tag;
  assign ahead_incarnation = second_bypass ? bypass_cb.incarnation : second_cb.incarnation;

  always_ff @(posedge clk) begin
    bypass_partial <= partial;
    bypass_choice <= rcv_choice;
    bypass_tag_match <= seen_tag(chosen.opened ? flow_tag_t'(second_op.tag) : ahead_tag, ahead_incarnation, first_op.header)
                        == first_op.tag;
  end

  // The order is finished for both choices of rcv_nxt and picked last,
  // so that the choice drives five bits instead of the partial compares.
  order_t [RCV_CHOICES-1:0] choice_order;
  order_t bypass_order;

  for (genvar choice = 0; choice < RCV_CHOICES; choice++) begin : choice_compare
    partial_t part;
    logic [9:0] end_low_sum;
    logic [9:0] edge_low_difference;

    assign part = bypass_partial[choice];
    assign end_low_sum = {1'b0, part.end_low} + {1'b0, bypass_window};
    assign edge_low_difference = {1'b0, part.edge_low} - {1'b0, bypass_window};
    assign choice_order[choice].start_at_or_below = !part.start_sign;
    assign choice_order[choice].end_at_or_below = !part.end_sign;
    assign choice_order[choice].truncated = part.end_sign ^ (part.end_ones && end_low_sum[9]);
    assign choice_order[choice].start_inside = part.edge_sign ^ (part.edge_zeros && edge_low_difference[9]);
    assign choice_order[choice].at_rcv_nxt = part.at_word;
  end

  always_comb begin
    bypass_order = '0;
    for (int choice = 0; choice < RCV_CHOICES; choice++) begin
      bypass_order = bypass_order | choice_order[choice] & {$bits(order_t){bypass_choice[choice]}};
    end
  end

  assign source_order[1] = bypass_order;

  for (genvar source = 0; source < 2; source++) begin : update
    toe_table_update logic_unit (
      .header(update_header[source]),
      .kind(second_op.kind),
      .tag(flow_tag_t'(second_op.tag)),
      .word(second_op.word),
      .segment_end(second_end),
      .length(second_op.length),
      .fin(second_op.fin),
      .rst(second_op.rst),
      .rst_failed(second_rst_failed),
      .fin_kept(second_fin_kept),
      .hole(second_op.hole),
      .drop_open(second_op.drop_open),
      .consumed(second_op.consumed),
      .served(second_op.served),
      .admit(second_op.admit),
      .close(second_op.close),
      .cb(source_cb[source]),
      .window(source_window[source]),
      .tag_match(source_tag_match[source]),
      .start_at_or_below(source_order[source].start_at_or_below),
      .end_at_or_below(source_order[source].end_at_or_below),
      .truncated(source_order[source].truncated),
      .start_inside(source_order[source].start_inside),
      .at_rcv_nxt(source_order[source].at_rcv_nxt),
      .epoch(epoch),
      .age_limit(cfg.age_limit),
      .extent_available(extent_available),
      .extent_next(extent_next),
      .hole_available(hole_available),
      .hole_next(hole_next),
      .cb_next(outcome[source].cb),
      .window_next(outcome[source].window),
      .write(outcome[source].write),
      .rcv_from_word(outcome[source].rcv_from_word),
      .extent_take(outcome[source].extent_take),
      .hole_take(outcome[source].hole_take),
      .segment_kind(outcome[source].segment_kind),
      .tracked(outcome[source].tracked),
      .opened(outcome[source].opened),
      .fin_accepted(outcome[source].fin),
      .rst_accepted(outcome[source].rst),
      .fin_close(outcome[source].fin_close),
      .carried(outcome[source].carried),
      .rcv_before(outcome[source].rcv_before),
      .hole_end(outcome[source].hole_end),
      .plan_write(outcome[source].plan_write),
      .plan_position(outcome[source].position),
      .plan_skip(outcome[source].skip),
      .plan_count(outcome[source].count),
      .applied(outcome[source].applied),
      .merged(outcome[source].merged),
      .freed_mask(outcome[source].freed_mask),
      .extent_freed(outcome[source].extent_freed)
    );
  end

  assign chosen = second_bypass ? outcome[1] : outcome[0];
  assign extent_take = second_valid && chosen.extent_take;
  assign hole_take = second_valid && chosen.hole_take;

  // SWEEP CHECK
  // Each bank read by the sweep is checked at the bank and the outcome is
  // registered. The first old block is then proposed for OP_AGE, and any
  // other old block of the read is marked unread so that a later read
  // proposes it.
  logic [BANKS-1:0] read_sweep_bank;
  logic [BANKS-1:0] first_sweep_bank;
  logic [BANKS-1:0] old_bank;
  logic [7:0] read_sweep_row;
  logic [7:0] first_sweep_row;
  logic [7:0] old_row;
  logic [BANKS-1:0] bank_old;
  logic [BANKS-1:0] old_first;
  logic [2:0] old_index;
  logic [BANKS-1:0] sweep_retry;

  for (genvar b = 0; b < BANKS; b++) begin : age_check
    cb_t read_cb;

    assign read_cb = bank_data[b];
    assign bank_old[b] = first_sweep_bank[b] && read_cb.state != CB_FREE
                         && epoch - read_cb.epoch >= cfg.age_limit;
  end

  always_comb begin
    old_first = '0;
    old_index = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (old_bank[b]) begin
        old_first = '0;
        old_first[b] = 1'b1;
        old_index = 3'(b);
      end
    end
  end

  assign propose = old_bank != '0 && !age_valid;
  assign sweep_next = sweep_done == '1 && read_sweep_bank == '0 && first_sweep_bank == '0 && old_bank == '0;
  assign sweep_retry = old_bank & ~(old_first & {BANKS{propose}});

  always_ff @(posedge clk) begin
    if (reset) begin
      read_sweep_bank <= '0;
      first_sweep_bank <= '0;
      old_bank <= '0;
      sweep_row <= '0;
      sweep_done <= '0;
      age_valid <= 1'b0;
    end else begin
      read_sweep_bank <= sweep_bank;
      first_sweep_bank <= read_sweep_bank;
      old_bank <= bank_old;
      if (sweep_next) begin
        sweep_row <= sweep_row + 8'd1;
        sweep_done <= '0;
      end else begin
        sweep_done <= (sweep_done | sweep_bank) & ~sweep_retry;
      end
      if (propose) begin
        age_valid <= 1'b1;
      end else if (grant_age) begin
        age_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_sweep_row <= sweep_row;
    first_sweep_row <= read_sweep_row;
    old_row <= first_sweep_row;
    if (propose) begin
      age_index <= {old_row, old_index};
    end
  end

  // RESULT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      done_valid <= 1'b0;
      done_write <= 1'b0;
    end else begin
      done_valid <= second_valid;
      done_write <= second_valid && chosen.write;
    end
  end

  always_ff @(posedge clk) begin
    done_header <= second_op.header;
    done_kind <= second_op.kind;
    done_index <= second_op.index;
    done_segment_kind <= chosen.segment_kind;
    done_tracked <= chosen.tracked;
    done_opened <= chosen.opened;
    done_fin <= chosen.fin;
    done_rst <= chosen.rst;
    done_fin_close <= chosen.fin_close;
    done_carried <= chosen.carried;
    done_rcv_before <= chosen.rcv_before;
    done_hole_taken <= chosen.hole_take;
    done_hole <= hole_next;
    done_hole_start <= second_op.word;
    done_hole_end <= chosen.hole_end;
    done_extent_taken <= chosen.extent_take;
    done_plan_write <= chosen.plan_write;
    done_position <= chosen.position;
    done_skip <= chosen.skip;
    done_count <= chosen.count;
    done_applied <= chosen.applied;
    done_merged <= chosen.merged;
    done_freed_mask <= chosen.freed_mask;
    done_extent_freed <= chosen.extent_freed;
  end

  // The bypass takes its own copy of the block, so that the loop through
  // the second stage stays apart from the long wires to the bank buffers.
  // Both copies are kept, or synthesis merges them.
  (* keep *)
  always_ff @(posedge clk) begin
    done_cb <= chosen.cb;
    done_window <= chosen.window;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    bypass_cb <= chosen.cb;
    bypass_window <= chosen.window;
  end

  // OUTPUTS
  // The snapshot of an RST or FIN that freed its block shows the
  // incarnation that it ended, so that its entry carries the old
  // connection's tag and misses a connection that the flow has opened since.
  snapshot_t done_snapshot;
  logic [INCARNATION_BITS-1:0] snapshot_incarnation;

  assign snapshot_incarnation = done_cb.incarnation - INCARNATION_BITS'(done_rst | done_fin_close);
  assign done_snapshot.state = done_cb.state;
  assign done_snapshot.tag = seen_tag(done_cb.tag, snapshot_incarnation, 1'b0);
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
  assign result.fin_close = done_fin_close;
  assign result.carried = done_carried;
  assign result.rcv_before = done_rcv_before;
  assign result.hole_taken = done_hole_taken;
  assign result.hole = done_hole;
  assign result.hole_start = done_hole_start;
  assign result.hole_end = done_hole_end;
  assign result.extent_taken = done_extent_taken;
  assign result.holes_freed_valid = done_freed_mask;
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
