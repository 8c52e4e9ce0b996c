// Verdict queue, hole engine, allocators and reassembly buffer banks.
module toe_reasm
  import toe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // ACCEPTED HEADER OPS
  input  logic header_accept,
  input  segment_info_t header_info,
  output logic header_space,

  // TABLE RESULTS
  input  logic result_valid,
  input  header_result_t result,
  input  logic internal_valid,
  input  internal_result_t internal_result,

  // ALLOCATORS
  output logic extent_available,
  output extent_t extent_next,
  input  logic extent_take,
  input  logic close_extent_valid,                // the extractor releases an extent that an RST or FIN left taken
  input  extent_t close_extent,
  output logic hole_available,
  output hole_index_t hole_next,
  input  logic hole_take,

  // VERDICT STREAMS
  input  logic checksum_valid,
  input  logic checksum_pass,
  output logic queued_failure,
  input  logic written_valid,
  input  logic cookie_verdict_valid,
  input  logic cookie_verdict_pass,

  // INTERNAL OPS
  output logic reasm_op_valid,
  input  logic reasm_op_ready,
  output internal_op_t reasm_op,

  // EVENTS
  output logic event_valid,
  input  logic event_ready,
  output event_t event_out,

  // REASSEMBLY BUFFER PORTS
  input  logic [3:0] writer_request,
  output logic [3:0] writer_grant,
  input  logic [3:0] writer_write,
  input  logic [3:0][7:0] writer_row,
  input  logic [3:0][255:0] writer_data,
  output logic [3:0] writer_read_valid,
  input  logic [3:0] reader_request,
  output logic [3:0] reader_grant,
  input  logic [3:0][7:0] reader_row,
  output logic [3:0] reader_read_valid,
  output logic [3:0][255:0] rb_read_data,

  output logic [COUNTERS-1:0] count
);

  // VERDICT QUEUE
  logic engine_idle;
  conn_index_t engine_index;
  logic engine_discard;
  logic job_load;
  logic merge_request;
  internal_op_t merge_op;
  logic merge_extra;
  logic merge_accept;
  logic place_return;
  logic place_free;
  logic merge_result;

  assign merge_result = internal_valid & (internal_result.kind == OP_MERGE);

  toe_reasm_queue verdicts (
    .clk(clk),
    .reset(reset),
    .test_enable(test_enable),
    .header_accept(header_accept),
    .header_info(header_info),
    .header_space(header_space),
    .result_valid(result_valid),
    .result(result),
    .internal_valid(internal_valid),
    .internal_result(internal_result),
    .checksum_valid(checksum_valid),
    .checksum_pass(checksum_pass),
    .queued_failure(queued_failure),
    .written_valid(written_valid),
    .cookie_verdict_valid(cookie_verdict_valid),
    .cookie_verdict_pass(cookie_verdict_pass),
    .reasm_op_valid(reasm_op_valid),
    .reasm_op_ready(reasm_op_ready),
    .reasm_op(reasm_op),
    .event_valid(event_valid),
    .event_ready(event_ready),
    .event_out(event_out),
    .engine_idle(engine_idle),
    .engine_index(engine_index),
    .engine_discard(engine_discard),
    .job_load(job_load),
    .merge_request(merge_request),
    .merge_op(merge_op),
    .merge_extra(merge_extra),
    .merge_accept(merge_accept),
    .place_return(place_return),
    .place_free(place_free),
    .count(count)
  );

  // HOLE ENGINE
  logic [1:0] pool_busy;
  logic [1:0] pool_read;
  logic [7:0] pool_row;
  logic [1:0][63:0] pool_data;

  toe_reasm_holes engine (
    .clk(clk),
    .reset(reset),
    .job_load(job_load),
    .job(event_out),
    .idle(engine_idle),
    .job_index(engine_index),
    .discard(engine_discard),
    .pool_busy(pool_busy),
    .pool_read(pool_read),
    .pool_row(pool_row),
    .pool_data(pool_data),
    .place_free(place_free),
    .merge_request(merge_request),
    .merge_op(merge_op),
    .merge_extra(merge_extra),
    .merge_accept(merge_accept),
    .place_return(place_return),
    .merge_result(merge_result)
  );

  // HOLE POOL
  // Descriptors are written from the header result that took them and win
  // over an engine read of the same macro, which then waits a cycle.
  for (genvar pool = 0; pool < 2; pool++) begin : hole_pool
    logic write;

    assign write = result_valid & result.hole_taken & (result.hole[8] == pool);
    assign pool_busy[pool] = write;

    toe_sram_256x64 sram (
      .clk(clk),
      .enable(write | pool_read[pool]),
      .write_enable(write),
      .address(write ? result.hole[7:0] : pool_row),
      .write_data({result.hole_start, result.hole_end}),
      .read_data(pool_data[pool])
    );
  end

  // ALLOCATORS
  // The eight cells of an extent are always taken and released together, so
  // the free-cell bitmap keeps one flop for each extent. Extents come back
  // from internal results and from the extractor's close by RST or FIN,
  // which can meet in one cycle but never release the same extent. Holes
  // come back from internal results and from the header result of an RST or
  // FIN that freed its block, which never arrive in the same cycle.
  logic [EXTENTS-1:0] extent_release;
  logic [POOL_HOLES-1:0] hole_release;
  extent_t freed_extent;
  logic [HOLES_PER_CONN-1:0] freed_valid;
  hole_index_t [HOLES_PER_CONN-1:0] freed_hole;

  assign freed_extent = internal_result.extent;

  always_comb begin
    if (result_valid) begin
      freed_valid = result.holes_freed_valid;
      freed_hole = result.after.hole_slot;
    end else begin
      freed_valid = internal_result.holes_freed_valid & {HOLES_PER_CONN{internal_valid}};
      freed_hole = internal_result.holes_freed;
    end
  end

  always_comb begin
    extent_release = '0;
    extent_release[freed_extent] = internal_valid & internal_result.extent_freed;
    extent_release[close_extent] = extent_release[close_extent] | close_extent_valid;
  end

  always_comb begin
    hole_release = '0;
    for (int slot = 0; slot < HOLES_PER_CONN; slot++) begin
      if (freed_valid[slot]) begin
        hole_release[freed_hole[slot]] = 1'b1;
      end
    end
  end

  toe_reasm_allocator #(
    .COUNT(EXTENTS),
    .GROUP(16)
  ) extents (
    .clk(clk),
    .reset(reset),
    .take(extent_take),
    .release_mask(extent_release),
    .available(extent_available),
    .next(extent_next)
  );

  toe_reasm_allocator #(
    .COUNT(POOL_HOLES),
    .GROUP(32)
  ) holes (
    .clk(clk),
    .reset(reset),
    .take(hole_take),
    .release_mask(hole_release),
    .available(hole_available),
    .next(hole_next)
  );

  // REASSEMBLY BUFFER BANKS
  // The writer wins a bank unless the extractor has waited three cycles, so
  // the extractor gets at least one access in every four cycles. The grants
  // leave combinationally from the requests, so the wait is decoded into a
  // register one cycle ahead and the grant is a single gate on each request.
  for (genvar bank = 0; bank < 4; bank++) begin : rb_bank
    logic [1:0] waited;
    logic starved;                             // extractor waited three cycles
    logic reader_first;
    logic enable;
    logic write_enable;
    logic [7:0] address;
    logic [1:0] writer_reading;
    logic [1:0] reader_reading;
    logic [127:0] low_data;
    logic [127:0] high_data;

    assign reader_first = reader_request[bank] & starved;
    assign writer_grant[bank] = writer_request[bank] & ~reader_first;
    assign reader_grant[bank] = reader_request[bank] & (reader_first | ~writer_request[bank]);
    assign enable = writer_grant[bank] | reader_grant[bank];
    assign write_enable = writer_grant[bank] & writer_write[bank];
    assign address = reader_grant[bank] ? reader_row[bank] : writer_row[bank];

    always_ff @(posedge clk) begin
      if (reset) begin
        waited <= '0;
        starved <= 1'b0;
        writer_reading <= '0;
        reader_reading <= '0;
        writer_read_valid[bank] <= 1'b0;
        reader_read_valid[bank] <= 1'b0;
      end else begin
        if (reader_request[bank] && !reader_grant[bank]) begin
          waited <= waited + 2'd1;
          starved <= waited == 2'd2;
        end else begin
          waited <= '0;
          starved <= 1'b0;
        end

        writer_reading <= {writer_reading[0], writer_grant[bank] & ~writer_write[bank]};
        reader_reading <= {reader_reading[0], reader_grant[bank]};
        writer_read_valid[bank] <= writer_reading[1];
        reader_read_valid[bank] <= reader_reading[1];
      end
    end

    toe_sram_256x128 low (
      .clk(clk),
      .enable(enable),
      .write_enable(write_enable),
      .address(address),
      .write_data(writer_data[bank][127:0]),
      .read_data(low_data)
    );

    toe_sram_256x128 high (
      .clk(clk),
      .enable(enable),
      .write_enable(write_enable),
      .address(address),
      .write_data(writer_data[bank][255:128]),
      .read_data(high_data)
    );

    // READ DATA REGISTER
    toe_reasm_store #(
      .WIDTH(256)
    ) read_data (
      .clk(clk),
      .test_enable(test_enable),
      .load(writer_reading[1] | reader_reading[1]),
      .d({high_data, low_data}),
      .q(rb_read_data[bank])
    );
  end

endmodule
