// Payload delay line, two-stage byte rotator and reassembly-buffer cell writer.
module toe_ingress_writer
  import toe_pkg::*;
#(
  parameter int PAYLOAD_DEPTH = 8,
  parameter int PLAN_DEPTH = 6
) (
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // PAYLOAD BEATS
  input  logic store_valid,
  input  logic [255:0] store_data,
  input  logic store_last,                        // last stored beat of the segment
  output logic [3:0] payload_after,               // entries in use after this cycle, before any pop

  // SEGMENTS IN HEADER-OP ORDER
  input  logic segment_push,
  input  logic segment_empty,                     // no payload beats were stored
  input  logic [4:0] segment_lane,                // lane of the first payload byte
  output logic [2:0] segment_pending,
  input  logic plan_valid,
  input  write_plan_t plan,
  output logic written_valid,

  // REASSEMBLY BUFFER PORTS
  output logic [3:0] writer_request,
  input  logic [3:0] writer_grant,
  output logic [3:0] writer_write,
  output logic [3:0][7:0] writer_row,
  output logic [3:0][255:0] writer_data,
  input  logic [3:0] writer_read_valid,
  input  logic [3:0][255:0] rb_read_data
);

  localparam int WRITE_DEPTH = 6;                 // entries behind the head register
  localparam int SLOT_BITS = $clog2(PAYLOAD_DEPTH);
  localparam int PLAN_BITS = $clog2(PLAN_DEPTH);

  typedef enum logic [1:0] {
    STEP_DISCARD = 2'd0,                          // dropping beats before the first one used
    STEP_HEAD = 2'd1,                             // the head beat is the lower half of the next cell
    STEP_LOWER = 2'd2,                            // the saved beat, or zero, is the lower half
    STEP_DRAIN = 2'd3                             // dropping beats after the last cell
  } step_t;

  typedef enum logic [1:0] {
    SOURCE_ZERO = 2'd0,
    SOURCE_SAVED = 2'd1,
    SOURCE_HEAD = 2'd2
  } source_t;

  // PAYLOAD DELAY LINE
  // The read pointer is one-hot, since it selects the head beat's end flag in
  // the cursor decode.
  logic [255:0] payload_data [PAYLOAD_DEPTH];
  logic [PAYLOAD_DEPTH-1:0] payload_end;
  logic [SLOT_BITS-1:0] payload_write;
  logic [PAYLOAD_DEPTH-1:0] payload_read;
  logic [SLOT_BITS:0] payload_count;
  logic payload_pop;

  for (genvar i = 0; i < PAYLOAD_DEPTH; i++) begin : payload_entry
    logic entry_clk;

    toe_clock_gate gate (
      .clk(clk),
      .enable(store_valid && payload_write == SLOT_BITS'(i)),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    logic [255:0] data;
    logic last;

    always_ff @(posedge entry_clk) begin
      data <= store_data;
      last <= store_last;
    end

    assign payload_data[i] = data;
    assign payload_end[i] = last;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      payload_write <= '0;
      payload_read <= PAYLOAD_DEPTH'(1);
      payload_count <= '0;
    end else begin
      if (store_valid) begin
        payload_write <= payload_write == SLOT_BITS'(PAYLOAD_DEPTH - 1) ? '0 : payload_write + SLOT_BITS'(1);
      end
      if (payload_pop) begin
        payload_read <= {payload_read[PAYLOAD_DEPTH-2:0], payload_read[PAYLOAD_DEPTH-1]};
      end
      payload_count <= payload_count + (SLOT_BITS+1)'(store_valid) - (SLOT_BITS+1)'(payload_pop);
    end
  end

  assign payload_after = 4'(payload_count + (SLOT_BITS+1)'(store_valid));

  // PLAN AND SEGMENT QUEUES
  // Every plan is registered before the cursor reads it, because it comes
  // from across the die.
  write_plan_t plan_entry [PLAN_DEPTH];
  logic [PLAN_BITS-1:0] plan_write;
  logic [PLAN_BITS-1:0] plan_read;
  logic [PLAN_BITS:0] plan_count;
  logic [5:0] side_entry [PLAN_DEPTH];
  logic [PLAN_BITS-1:0] side_write;
  logic [PLAN_BITS-1:0] side_read;
  logic [PLAN_BITS:0] side_count;
  logic cursor_load;                              // a segment is loaded when the cursor advances
  logic load_take;

  function automatic logic [PLAN_BITS-1:0] plan_next(input logic [PLAN_BITS-1:0] pointer);
    return pointer == PLAN_BITS'(PLAN_DEPTH - 1) ? '0 : pointer + PLAN_BITS'(1);
  endfunction

  always_ff @(posedge clk) begin
    if (plan_valid) begin
      plan_entry[plan_write] <= plan;
    end
    if (segment_push) begin
      side_entry[side_write] <= {segment_empty, segment_lane};
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      plan_write <= '0;
      plan_read <= '0;
      plan_count <= '0;
      side_write <= '0;
      side_read <= '0;
      side_count <= '0;
    end else begin
      if (plan_valid) begin
        plan_write <= plan_next(plan_write);
      end
      if (load_take) begin
        plan_read <= plan_next(plan_read);
        side_read <= plan_next(side_read);
      end
      plan_count <= plan_count + (PLAN_BITS+1)'(plan_valid) - (PLAN_BITS+1)'(load_take);
      if (segment_push) begin
        side_write <= plan_next(side_write);
      end
      side_count <= side_count + (PLAN_BITS+1)'(segment_push) - (PLAN_BITS+1)'(load_take);
    end
  end

  assign segment_pending = 3'(side_count);

  // SEGMENT SETUP
  write_plan_t load_plan;
  logic load_empty;
  logic [4:0] load_lane;
  logic load_writes;
  logic [17:0] load_offset;                       // first used payload byte in stored-beat terms, minus the start lane
  logic [9:0] load_span;

  assign load_plan = plan_entry[plan_read];
  assign load_empty = side_entry[side_read][5];
  assign load_lane = side_entry[side_read][4:0];
  assign load_writes = load_plan.write && load_plan.count != 0;
  assign load_offset = 18'(load_lane) + 18'(load_plan.skip) - 18'(load_plan.position[4:0]);
  assign load_span = 10'(load_plan.position[4:0]) + 10'(load_plan.count);

  // CURSOR
  logic cursor_valid;
  step_t cursor_step;
  logic cursor_writes;
  logic cursor_lower_zero;
  logic cursor_beats_done;                        // the segment's last stored beat has been taken
  logic [11:0] cursor_discard;
  logic [3:0] cursor_cells;                       // cells left to issue
  logic cursor_first;
  logic [2:0] cursor_cell;
  logic [1:0] cursor_bank;
  extent_t cursor_extent;
  logic [4:0] cursor_start;
  logic [5:0] cursor_end;                         // lane bound of the last cell, 1 to 32
  logic [4:0] cursor_rotate;

  logic head_present;
  logic head_end;

  assign head_present = payload_count != '0;
  assign head_end = (payload_read & payload_end) != '0;

  // CELL UNDER THE CURSOR
  logic [1:0] cell_bank;
  logic [7:0] cell_row;
  logic [4:0] cell_low;
  logic [5:0] cell_high;
  logic cell_last;
  logic cell_full;
  logic cell_chain;
  logic cell_read;
  logic previous_valid;
  logic [1:0] previous_bank;
  logic [7:0] previous_row;

  assign cell_bank = cursor_bank;
  assign cell_row = {cursor_extent, cursor_cell[2]};
  assign cell_last = cursor_cells == 4'd1;
  assign cell_low = cursor_first ? cursor_start : 5'd0;
  assign cell_high = cell_last ? cursor_end : 6'd32;
  assign cell_full = cell_low == 5'd0 && cell_high == 6'd32;
  assign cell_chain = !cell_full && previous_valid && previous_bank == cell_bank && previous_row == cell_row;
  assign cell_read = !cell_full && !cell_chain;

  // STEP DECODE
  logic want_cell;
  logic drop;
  logic prime;
  source_t cell_lower;
  logic cell_upper;
  logic cell_pop;

  always_comb begin
    want_cell = 1'b0;
    drop = 1'b0;
    prime = 1'b0;
    cell_lower = SOURCE_ZERO;
    cell_upper = 1'b0;
    cell_pop = 1'b0;
    if (cursor_valid) begin
      case (cursor_step)
        STEP_DISCARD: begin
          drop = head_present;
        end
        STEP_HEAD: begin
          if (cursor_beats_done) begin
            want_cell = 1'b1;
          end else if (head_present && head_end) begin
            want_cell = 1'b1;
            cell_lower = SOURCE_HEAD;
            cell_pop = 1'b1;
          end else if (head_present) begin
            prime = 1'b1;
          end
        end
        STEP_LOWER: begin
          if (!cursor_lower_zero) begin
            cell_lower = SOURCE_SAVED;
          end
          if (cursor_beats_done) begin
            want_cell = 1'b1;
          end else if (head_present) begin
            want_cell = 1'b1;
            cell_upper = 1'b1;
            cell_pop = 1'b1;
          end
        end
        default: begin
          drop = head_present && !cursor_beats_done;
        end
      endcase
    end
  end

  // ISSUE REGISTER
  // A cell or a prime waits here until its bank grants the read. The whole
  // cursor holds while it waits, so the grant only enables registers.
  logic issue_valid;
  logic issue_cell;
  logic issue_save;
  logic issue_read;
  source_t issue_lower;
  logic issue_upper;
  logic [PAYLOAD_DEPTH-1:0] issue_slot;
  logic [4:0] issue_rotate;
  logic [1:0] issue_bank;
  logic [7:0] issue_row;
  logic [4:0] issue_low;
  logic [5:0] issue_high;
  logic issue_chain;
  logic [4:0] issue_reports;
  logic [3:0] read_alone;                         // the issue read is the only request of its bank
  logic read_granted;
  logic issue_go;
  logic advance;

  logic issue_waits;                             // the issue register holds a read

  assign issue_waits = issue_valid && issue_read;
  assign read_granted = (writer_grant & read_alone) != 4'd0;
  assign issue_go = issue_valid && (!issue_read || read_granted);
  assign advance = !issue_waits || read_granted;

  // CELL PIPELINE REGISTERS
  logic fetch_cell;
  logic fetch_save;
  source_t fetch_lower;
  logic fetch_upper;
  logic [PAYLOAD_DEPTH-1:0] fetch_slot;
  logic [4:0] fetch_rotate;
  logic [1:0] fetch_bank;
  logic [7:0] fetch_row;
  logic [4:0] fetch_low;
  logic [5:0] fetch_high;
  logic fetch_chain;
  logic [4:0] fetch_reports;

  logic [279:0] rotate_coarse;
  logic coarse_valid;
  logic [1:0] coarse_rotate;
  logic [1:0] coarse_bank;
  logic [7:0] coarse_row;
  logic [4:0] coarse_low;
  logic [5:0] coarse_high;
  logic coarse_chain;
  logic [4:0] coarse_reports;

  logic [255:0] rotate_cell;
  logic cell_valid;
  logic [1:0] merge_bank;
  logic [7:0] merge_row;
  logic [4:0] merge_low;
  logic [5:0] merge_high;
  logic merge_chain;
  logic [4:0] merge_reports;

  // WRITE QUEUE
  // The head register drives the bank ports. The cells behind it wait in
  // entries that leave in any order, so that a write can step around the
  // bank that the cursor reads next. Two copies of one cell are always
  // passed over together, so they are written in order.
  logic [255:0] write_data [WRITE_DEPTH];
  logic [1:0] write_bank [WRITE_DEPTH];
  logic [7:0] write_row [WRITE_DEPTH];
  logic [4:0] write_reports [WRITE_DEPTH];
  logic [WRITE_DEPTH-1:0] write_valid;
  logic [WRITE_DEPTH-1:0] older [WRITE_DEPTH];   // set where entry i came before entry j
  logic [3:0] write_count;                        // merged cells not yet written
  logic head_valid;
  logic [255:0] head_data;
  logic [1:0] head_bank;
  logic [7:0] head_row;
  logic [4:0] head_reports;
  logic [WRITE_DEPTH-1:0] head_older;             // entries older than the head cell
  logic write_granted;
  logic head_free;
  logic held;                                     // a merged cell waits in last_data
  logic arriving;
  logic queue_full;                               // every entry holds a cell
  logic [WRITE_DEPTH-1:0] valid_next;
  logic [1:0] skipped;
  logic hazard_seen;
  logic avoid;
  logic [WRITE_DEPTH-1:0] eligible;
  logic [WRITE_DEPTH-1:0] pick;
  logic pick_entry;
  logic pick_arriving;
  logic head_load;
  logic [WRITE_DEPTH-1:0] free_first;
  logic [WRITE_DEPTH-1:0] push_slot;
  logic queue_push;
  logic hold_next;

  assign write_granted = (writer_grant & writer_write) != 4'd0;
  assign head_free = !head_valid || write_granted;
  assign arriving = cell_valid || held;

  // HEAD SELECTION
  // The cell under the cursor is read in the next cycle, so a write is
  // picked from another bank when one is waiting. A full queue or a held
  // cell takes the oldest cell, and so does every pick after two skipped
  // cycles until the cursor issues again, which keeps writes moving while
  // the cursor waits. A cursor held by a hazard waits for a write of its
  // own cell, so no bank is avoided then.
  assign avoid = cursor_valid && !hazard_seen && skipped != 2'd2 && !held && !queue_full;

  always_comb begin
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      eligible[i] = write_valid[i] && !(avoid && write_bank[i] == cursor_bank);
    end
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      pick[i] = eligible[i];
      for (int j = 0; j < WRITE_DEPTH; j++) begin
        if (j != i && eligible[j] && older[j][i]) begin
          pick[i] = 1'b0;
        end
      end
    end
  end

  assign pick_entry = eligible != '0;
  assign pick_arriving = !pick_entry && arriving && !(avoid && merge_bank == cursor_bank);
  assign head_load = head_free && (pick_entry || pick_arriving);

  // The merged cell takes a free entry, or else the entry that moves into
  // the head in this cycle.
  always_comb begin
    free_first = '0;
    for (int i = WRITE_DEPTH - 1; i >= 0; i--) begin
      if (!write_valid[i]) begin
        free_first = '0;
        free_first[i] = 1'b1;
      end
    end
  end

  assign push_slot = queue_full ? pick : free_first;
  assign queue_push = arriving && !(head_free && pick_arriving) && (!queue_full || head_free);
  assign hold_next = arriving && !(head_free && pick_arriving) && !queue_push;

  // ADMISSION
  // Every cell in flight holds a write place, because read data comes back
  // on a fixed cycle and the merge cannot wait. The places are the head,
  // the entries and last_data, which keeps a merged cell that found the
  // queue full until an entry frees.
  logic [3:0] places_used;
  logic admit;
  logic hazard;
  logic cell_ready;
  logic cell_go;

  assign places_used = 4'(issue_valid && issue_cell) + 4'(fetch_cell) + 4'(coarse_valid) + 4'(cell_valid) + write_count;
  assign admit = places_used < 4'(WRITE_DEPTH + 2);

  // A cell that is read must see every earlier version of itself in memory.
  // Only the cell just before it is taken from the merge instead.
  always_comb begin
    hazard = issue_valid && issue_cell && issue_bank == cell_bank && issue_row == cell_row;
    hazard = hazard || (fetch_cell && fetch_bank == cell_bank && fetch_row == cell_row);
    hazard = hazard || (coarse_valid && coarse_bank == cell_bank && coarse_row == cell_row);
    hazard = hazard || (arriving && merge_bank == cell_bank && merge_row == cell_row);
    hazard = hazard || (head_valid && head_bank == cell_bank && head_row == cell_row);
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      hazard = hazard || (write_valid[i] && write_bank[i] == cell_bank && write_row[i] == cell_row);
    end
    hazard = hazard && cell_read;
  end

  assign cell_ready = want_cell && admit && !hazard;
  assign cell_go = advance && cell_ready;

  // WRITTEN REPORTS
  logic [3:0] pending_reports;                    // segments without writes, waiting behind the cells in flight
  logic [5:0] ready_reports;
  logic [5:0] reports_kept;
  logic [5:0] reports_written;
  logic [5:0] deferred;                           // reports of cells written ahead of older ones
  logic [5:0] deferred_kept;
  logic [WRITE_DEPTH-1:0] deferred_wait;          // entries that must be written first
  logic deferred_head;                            // so must the head cell
  logic deferred_release;
  logic head_ahead;
  logic outstanding;
  logic flush;
  logic segment_done;
  logic quiet_done;

  assign outstanding = issue_valid || fetch_cell || coarse_valid || cell_valid || write_count != 4'd0 || deferred != 6'd0;
  assign flush = !outstanding && !cell_ready && pending_reports != 4'd0;

  // CURSOR UPDATE
  // Decisions below assume that the cursor advances, and the registers take
  // them only when it does.
  logic pop_wanted;
  logic beats_done_next;
  logic last_wanted;

  assign pop_wanted = drop || prime || (cell_ready && cell_pop);
  assign payload_pop = advance && pop_wanted;
  assign beats_done_next = cursor_beats_done || (pop_wanted && head_end);
  assign last_wanted = cell_ready && cell_last;

  always_comb begin
    segment_done = 1'b0;
    if (cursor_valid) begin
      if (last_wanted) begin
        segment_done = beats_done_next;
      end else if (cursor_step == STEP_DRAIN) begin
        segment_done = beats_done_next && !(pending_reports == 4'hf && !cursor_writes);
      end
    end
  end

  assign quiet_done = segment_done && !cursor_writes;
  assign cursor_load = (!cursor_valid || segment_done) && plan_count != '0;
  assign load_take = advance && cursor_load;

  always_ff @(posedge clk) begin
    if (reset) begin
      cursor_valid <= 1'b0;
      cursor_step <= STEP_DRAIN;
      cursor_writes <= 1'b0;
      cursor_lower_zero <= 1'b0;
      cursor_beats_done <= 1'b0;
      cursor_discard <= '0;
      cursor_cells <= '0;
      cursor_first <= 1'b0;
      cursor_cell <= '0;
      cursor_bank <= '0;
      cursor_extent <= '0;
      cursor_start <= '0;
      cursor_end <= '0;
      cursor_rotate <= '0;
    end else if (advance) begin
      if (cursor_load) begin
        cursor_valid <= 1'b1;
        cursor_writes <= load_writes;
        cursor_beats_done <= load_empty;
        cursor_lower_zero <= 1'b1;
        cursor_discard <= load_offset[16:5];
        cursor_cells <= 4'((load_span + 10'd31) >> 5);
        cursor_first <= 1'b1;
        cursor_cell <= load_plan.position[7:5];
        cursor_bank <= load_plan.position[6:5] + load_plan.extent[1:0];
        cursor_extent <= load_plan.extent;
        cursor_start <= load_plan.position[4:0];
        cursor_end <= load_span[4:0] == 5'd0 ? 6'd32 : 6'(load_span[4:0]);
        cursor_rotate <= load_offset[4:0];
        if (!load_writes) begin
          cursor_step <= STEP_DRAIN;
        end else if (load_empty || load_offset[16:5] == 12'd0) begin
          cursor_step <= STEP_HEAD;
        end else if (load_offset[17]) begin
          cursor_step <= STEP_LOWER;
        end else begin
          cursor_step <= STEP_DISCARD;
        end
      end else if (segment_done) begin
        cursor_valid <= 1'b0;
      end else begin
        cursor_beats_done <= beats_done_next;
        case (cursor_step)
          STEP_DISCARD: begin
            if (drop) begin
              cursor_discard <= cursor_discard - 12'd1;
              if (cursor_discard == 12'd1 || head_end) begin
                cursor_step <= STEP_HEAD;
              end
            end
          end
          STEP_HEAD: begin
            if (prime) begin
              cursor_step <= STEP_LOWER;
              cursor_lower_zero <= 1'b0;
            end
          end
          STEP_LOWER: begin
            if (cell_ready) begin
              cursor_lower_zero <= 1'b0;
              if (!cell_upper) begin
                cursor_step <= STEP_HEAD;
              end
            end
          end
          default: begin
          end
        endcase
        if (cell_ready) begin
          cursor_cells <= cursor_cells - 4'd1;
          cursor_first <= 1'b0;
          cursor_cell <= cursor_cell + 3'd1;
          cursor_bank <= cursor_bank + 2'd1;
          if (cell_last) begin
            cursor_step <= STEP_DRAIN;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      previous_valid <= 1'b0;
      previous_bank <= '0;
      previous_row <= '0;
    end else if (cell_go) begin
      previous_valid <= 1'b1;
      previous_bank <= cell_bank;
      previous_row <= cell_row;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      issue_cell <= 1'b0;
      issue_save <= 1'b0;
      issue_read <= 1'b0;
    end else if (advance) begin
      issue_valid <= cell_ready || prime;
      issue_cell <= cell_ready;
      issue_save <= prime || (cell_ready && cell_upper);
      issue_read <= cell_ready && cell_read;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      issue_lower <= cell_lower;
      issue_upper <= cell_upper;
      issue_slot <= payload_read;
      issue_rotate <= cursor_rotate;
      issue_bank <= cell_bank;
      issue_row <= cell_row;
      issue_low <= cell_low;
      issue_high <= cell_high;
      issue_chain <= cell_chain;
      issue_reports <= 5'(pending_reports) + 5'(cell_last);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      pending_reports <= '0;
      ready_reports <= '0;
    end else begin
      if (advance) begin
        pending_reports <= ((cell_ready || flush) ? 4'd0 : pending_reports) + 4'(quiet_done);
      end
      if (flush) begin
        ready_reports <= write_granted ? reports_written + 6'(pending_reports) : reports_kept + 6'(pending_reports);
      end else begin
        ready_reports <= write_granted ? reports_written : reports_kept;
      end
    end
  end

  assign written_valid = ready_reports != 6'd0;

  // The grant and the flush only select between sums formed from registers.
  assign reports_kept = ready_reports - 6'(ready_reports != 6'd0) + (deferred_release ? deferred : 6'd0);
  assign reports_written = reports_kept + (head_ahead ? 6'd0 : 6'(head_reports));
  assign deferred_kept = deferred_release ? 6'd0 : deferred;

  // A report leaves only when every older cell is written, so the reports of
  // a cell written ahead wait until the entries that were older are written.
  logic [WRITE_DEPTH-1:0] wait_joined;

  assign head_ahead = head_older != '0;
  assign deferred_release = deferred != 6'd0 && deferred_wait == '0 && !deferred_head;
  assign wait_joined = deferred_wait | (write_granted && head_ahead ? head_older : '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      deferred <= '0;
      deferred_wait <= '0;
      deferred_head <= 1'b0;
    end else begin
      deferred <= write_granted && head_ahead ? deferred_kept + 6'(head_reports) : deferred_kept;
      if (head_load && pick_entry) begin
        deferred_wait <= wait_joined & ~pick;
        deferred_head <= (wait_joined & pick) != '0;
      end else begin
        deferred_wait <= wait_joined;
        deferred_head <= deferred_head && !head_free;
      end
    end
  end

  // FETCH STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_cell <= 1'b0;
      fetch_save <= 1'b0;
    end else begin
      fetch_cell <= issue_go && issue_cell;
      fetch_save <= issue_go && issue_save;
    end
  end

  always_ff @(posedge clk) begin
    fetch_lower <= issue_lower;
    fetch_upper <= issue_upper;
    fetch_slot <= issue_slot;
    fetch_rotate <= issue_rotate;
    fetch_bank <= issue_bank;
    fetch_row <= issue_row;
    fetch_low <= issue_low;
    fetch_high <= issue_high;
    fetch_chain <= issue_chain;
    fetch_reports <= issue_reports;
  end

  logic [255:0] slot_data;
  logic [255:0] saved_data;
  logic [255:0] upper_data;
  logic [255:0] lower_data;
  logic [511:0] window;
  logic saved_clk;

  always_comb begin
    slot_data = '0;
    for (int i = 0; i < PAYLOAD_DEPTH; i++) begin
      slot_data = slot_data | (fetch_slot[i] ? payload_data[i] : '0);
    end
  end

  assign upper_data = fetch_upper ? slot_data : '0;

  always_comb begin
    case (fetch_lower)
      SOURCE_HEAD: lower_data = slot_data;
      SOURCE_SAVED: lower_data = saved_data;
      default: lower_data = '0;
    endcase
  end

  assign window = {upper_data, lower_data};

  toe_clock_gate saved_gate (
    .clk(clk),
    .enable(fetch_save),
    .test_enable(test_enable),
    .gated_clk(saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    saved_data <= slot_data;
  end

  // ROTATOR, FIRST STAGE
  logic coarse_clk;

  toe_clock_gate coarse_gate (
    .clk(clk),
    .enable(fetch_cell),
    .test_enable(test_enable),
    .gated_clk(coarse_clk)
  );

  always_ff @(posedge coarse_clk) begin
    rotate_coarse <= 280'(window >> {fetch_rotate[4:2], 5'd0});
    coarse_rotate <= fetch_rotate[1:0];
    coarse_bank <= fetch_bank;
    coarse_row <= fetch_row;
    coarse_low <= fetch_low;
    coarse_high <= fetch_high;
    coarse_chain <= fetch_chain;
    coarse_reports <= fetch_reports;
  end

  // ROTATOR, SECOND STAGE
  logic cell_clk;

  toe_clock_gate cell_gate (
    .clk(clk),
    .enable(coarse_valid),
    .test_enable(test_enable),
    .gated_clk(cell_clk)
  );

  always_ff @(posedge cell_clk) begin
    rotate_cell <= 256'(rotate_coarse >> {coarse_rotate, 3'd0});
    merge_bank <= coarse_bank;
    merge_row <= coarse_row;
    merge_low <= coarse_low;
    merge_high <= coarse_high;
    merge_chain <= coarse_chain;
    merge_reports <= coarse_reports;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      coarse_valid <= 1'b0;
      cell_valid <= 1'b0;
    end else begin
      coarse_valid <= fetch_cell;
      cell_valid <= coarse_valid;
    end
  end

  // MERGE
  // The read data of a cell arrives in the cycle that the cell sits in
  // rotate_cell, and the merge result goes straight into the write queue. A
  // chained cell issued no read, so no read bus is valid for it. A held cell
  // is offered again from last_data with no lane taken from rotate_cell.
  logic [31:0] merge_mask;
  logic [255:0] read_data;
  logic [255:0] base_data;
  logic [255:0] merged;
  logic [255:0] last_data;
  logic last_clk;

  always_comb begin
    for (int lane = 0; lane < 32; lane++) begin
      merge_mask[lane] = !held && 6'(lane) >= 6'(merge_low) && 6'(lane) < merge_high;
    end
    read_data = '0;
    for (int bank = 0; bank < 4; bank++) begin
      read_data = read_data | (writer_read_valid[bank] ? rb_read_data[bank] : '0);
    end
    base_data = read_data | (merge_chain || held ? last_data : '0);
    for (int lane = 0; lane < 32; lane++) begin
      merged[8*lane +: 8] = merge_mask[lane] ? rotate_cell[8*lane +: 8] : base_data[8*lane +: 8];
    end
  end

  toe_clock_gate last_gate (
    .clk(clk),
    .enable(cell_valid),
    .test_enable(test_enable),
    .gated_clk(last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_data <= merged;
  end

  // WRITE QUEUE STORAGE
  for (genvar i = 0; i < WRITE_DEPTH; i++) begin : write_entry
    logic entry_clk;

    toe_clock_gate gate (
      .clk(clk),
      .enable(queue_push && push_slot[i]),
      .test_enable(test_enable),
      .gated_clk(entry_clk)
    );

    logic [255:0] data;
    logic [1:0] bank;
    logic [7:0] row;
    logic [4:0] reports;

    always_ff @(posedge entry_clk) begin
      data <= merged;
      bank <= merge_bank;
      row <= merge_row;
      reports <= merge_reports;
    end

    assign write_data[i] = data;
    assign write_bank[i] = bank;
    assign write_row[i] = row;
    assign write_reports[i] = reports;
  end

  // A pushed entry is younger than every other entry.
  assign valid_next = (queue_push ? push_slot : '0) | (write_valid & ~(head_free ? pick : '0));

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= '0;
      queue_full <= 1'b0;
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        older[i] <= '0;
      end
      write_count <= '0;
      held <= 1'b0;
      hazard_seen <= 1'b0;
      skipped <= '0;
    end else begin
      write_valid <= valid_next;
      queue_full <= valid_next == '1;
      for (int i = 0; i < WRITE_DEPTH; i++) begin
        for (int j = 0; j < WRITE_DEPTH; j++) begin
          if (queue_push && push_slot[j]) begin
            older[i][j] <= i != j;
          end else if (queue_push && push_slot[i]) begin
            older[i][j] <= 1'b0;
          end
        end
      end
      write_count <= write_count + 4'(cell_valid) - 4'(write_granted);
      held <= hold_next;
      hazard_seen <= hazard && want_cell;
      if (cell_go || !cursor_valid) begin
        skipped <= '0;
      end else if (head_free && !head_load && (arriving || write_valid != '0) && skipped != 2'd2) begin
        skipped <= skipped + 2'd1;
      end
    end
  end

  // HEAD REGISTER
  logic head_clk;
  logic [255:0] pick_data;
  logic [1:0] pick_bank;
  logic [3:0] pick_port;                          // bank of the picked entry, one-hot
  logic [7:0] pick_row;
  logic [4:0] pick_reports;
  logic [WRITE_DEPTH-1:0] pick_older;

  always_comb begin
    pick_data = '0;
    pick_bank = '0;
    pick_port = '0;
    pick_row = '0;
    pick_reports = '0;
    pick_older = '0;
    for (int i = 0; i < WRITE_DEPTH; i++) begin
      pick_data = pick_data | (pick[i] ? write_data[i] : '0);
      pick_bank = pick_bank | (pick[i] ? write_bank[i] : '0);
      for (int bank = 0; bank < 4; bank++) begin
        pick_port[bank] = pick_port[bank] | (pick[i] && write_bank[i] == 2'(bank));
      end
      pick_row = pick_row | (pick[i] ? write_row[i] : '0);
      pick_reports = pick_reports | (pick[i] ? write_reports[i] : '0);
      for (int j = 0; j < WRITE_DEPTH; j++) begin
        pick_older[j] = pick_older[j] | (pick[i] && older[j][i] && write_valid[j]);
      end
    end
  end

  toe_clock_gate head_gate (
    .clk(clk),
    .enable(head_free),
    .test_enable(test_enable),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pick_entry) begin
      head_data <= pick_data;
      head_bank <= pick_bank;
      head_row <= pick_row;
      head_reports <= pick_reports;
      head_older <= pick_older;
    end else begin
      head_data <= merged;
      head_bank <= merge_bank;
      head_row <= merge_row;
      head_reports <= merge_reports;
      head_older <= write_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= pick_entry || pick_arriving;
    end
  end

  // BANK REQUESTS
  // Every bank port comes from a register. The head write takes its bank
  // first, and an issue read of the same bank waits for it.
  logic [3:0] head_next;
  logic [7:0] head_next_row;
  logic [3:0] read_next;
  logic [7:0] read_next_row;

  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      if (!head_free) begin
        head_next[bank] = writer_write[bank];
      end else if (pick_entry) begin
        head_next[bank] = pick_port[bank];
      end else begin
        head_next[bank] = pick_arriving && merge_bank == 2'(bank);
      end
      if (advance) begin
        read_next[bank] = cell_ready && cell_read && cell_bank == 2'(bank);
      end else begin
        read_next[bank] = issue_read && issue_bank == 2'(bank);
      end
    end
    if (!head_free) begin
      head_next_row = head_row;
    end else if (pick_entry) begin
      head_next_row = pick_row;
    end else begin
      head_next_row = merge_row;
    end
    read_next_row = advance ? cell_row : issue_row;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      writer_request <= '0;
      writer_write <= '0;
      read_alone <= '0;
    end else begin
      writer_request <= head_next | read_next;
      writer_write <= head_next;
      read_alone <= read_next & ~head_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      writer_row[bank] <= head_next[bank] ? head_next_row : read_next_row;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : bank_data
    assign writer_data[bank] = head_data;
  end

endmodule
