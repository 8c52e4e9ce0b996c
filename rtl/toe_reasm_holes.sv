// Hole engine that merges held ranges reached by a committed rcv_nxt.
module toe_reasm_holes
  import toe_pkg::*;
(
  input  logic clk,
  input  logic reset,

  // JOBS
  input  logic job_load,
  input  event_t job,
  output logic idle,
  output conn_index_t job_index,
  input  logic discard,                        // a rollback of the job's connection is at the head

  // DESCRIPTOR READS
  input  logic [1:0] pool_busy,                // macro taken by a descriptor write
  output logic [1:0] pool_read,
  output logic [7:0] pool_row,
  input  logic [1:0][63:0] pool_data,

  // MERGE OPS
  input  logic place_free,
  output logic merge_request,
  output internal_op_t merge_op,
  output logic merge_extra,                    // the merge needs a verdict place of its own
  input  logic merge_accept,
  output logic place_return,
  input  logic merge_result
);

  localparam int SLOT_BITS = $clog2(HOLES_PER_CONN);

  typedef enum logic [1:0] {
    ENGINE_IDLE = 2'd0,
    ENGINE_READ = 2'd1,
    ENGINE_ISSUE = 2'd2,
    ENGINE_WAIT = 2'd3
  } engine_state_t;

  engine_state_t state;

  // JOB
  conn_index_t index;
  conn_tag_t tag;
  seq_t rcv_nxt;
  logic [2:0] listed;
  hole_index_t [HOLES_PER_CONN-1:0] slot;
  logic first_place;                           // place left by the triggering event
  logic dropped;

  // DESCRIPTOR READS
  logic [2:0] requested;
  logic [SLOT_BITS-1:0] read_slot;
  hole_index_t read_hole;
  logic read_fire;
  logic [1:0] stage_valid;
  logic [1:0][SLOT_BITS-1:0] stage_slot;
  logic [1:0] stage_macro;
  logic fetched_valid;
  logic [SLOT_BITS-1:0] fetched_slot;
  logic [63:0] fetched;
  seq_t distance;
  logic reads_done;

  assign read_slot = requested[SLOT_BITS-1:0];
  assign read_hole = slot[read_slot];
  assign read_fire = (state == ENGINE_READ) & (requested < listed) & ~pool_busy[read_hole[8]];
  assign pool_read[0] = read_fire & ~read_hole[8];
  assign pool_read[1] = read_fire & read_hole[8];
  assign pool_row = read_hole[7:0];

  // A range qualifies when its start is at or below rcv_nxt in sequence space.
  assign distance = rcv_nxt - fetched[63:32];
  assign reads_done = (requested == listed) & ~|stage_valid & ~fetched_valid;

  // MERGE SELECTION
  logic [HOLES_PER_CONN-1:0] qualify;
  seq_t [HOLES_PER_CONN-1:0] range_end;
  logic pick_found;
  logic [SLOT_BITS-1:0] pick_slot;
  logic picked;
  logic [2:0] outstanding;
  logic issue;
  logic no_place;

  toe_reasm_first #(
    .WIDTH(HOLES_PER_CONN)
  ) pick (
    .bits(qualify),
    .found(pick_found),
    .onehot(),
    .index(pick_slot)
  );

  // The rollback frees the pool indices of the merges not yet issued, so
  // they are dropped. Issued ones return ahead of the rollback result.
  assign picked = pick_found & ~dropped;
  assign idle = state == ENGINE_IDLE;
  assign job_index = index;
  assign merge_request = (state == ENGINE_ISSUE) & picked & (first_place | place_free);
  assign merge_extra = ~first_place;
  assign issue = merge_request & merge_accept;
  assign no_place = (state == ENGINE_ISSUE) & picked & ~first_place & ~place_free;
  assign place_return = (state == ENGINE_ISSUE) & ~picked & first_place;

  always_comb begin
    merge_op = '0;
    merge_op.kind = OP_MERGE;
    merge_op.index = index;
    merge_op.tag = tag;
    merge_op.value = range_end[pick_slot];
    merge_op.hole = slot[pick_slot];
  end

  // STATE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= ENGINE_IDLE;
      stage_valid <= '0;
      fetched_valid <= 1'b0;
      outstanding <= '0;
    end else begin
      stage_valid <= {stage_valid[0], read_fire};
      fetched_valid <= stage_valid[1];
      outstanding <= outstanding + 3'(issue) - 3'(merge_result);

      case (state)
        ENGINE_IDLE: begin
          if (job_load) begin
            state <= ENGINE_READ;
          end
        end
        ENGINE_READ: begin
          if (reads_done) begin
            state <= ENGINE_ISSUE;
          end
        end
        ENGINE_ISSUE: begin
          if (~picked) begin
            state <= ENGINE_WAIT;
          end
        end
        default: begin
          if (outstanding == '0) begin
            state <= ENGINE_IDLE;
          end
        end
      endcase
    end
  end

  // JOB AND RANGES
  always_ff @(posedge clk) begin
    if (job_load) begin
      index <= job.index;
      tag <= job.after.tag;
      rcv_nxt <= job.after.rcv_nxt;
      listed <= job.after.hole_count;
      slot <= job.after.hole_slot;
      requested <= '0;
      qualify <= '0;
      first_place <= 1'b1;
      dropped <= 1'b0;
    end else begin
      if (discard) begin
        dropped <= 1'b1;
      end

      if (read_fire) begin
        requested <= requested + 3'd1;
      end

      if (fetched_valid) begin
        qualify[fetched_slot] <= ~distance[31];
        range_end[fetched_slot] <= fetched[31:0];
      end

      // Ranges that find no verdict place are left listed. The next merge
      // event of the connection runs the engine again and picks them up.
      if (issue) begin
        qualify[pick_slot] <= 1'b0;
        first_place <= 1'b0;
      end else if (no_place) begin
        qualify <= '0;
      end else if (place_return) begin
        first_place <= 1'b0;
      end
    end
  end

  // READ PIPELINE
  always_ff @(posedge clk) begin
    stage_slot <= {stage_slot[0], read_slot};
    stage_macro <= {stage_macro[0], read_hole[8]};

    if (stage_valid[1]) begin
      fetched_slot <= stage_slot[1];
      fetched <= pool_data[stage_macro[1]];
    end
  end

endmodule
