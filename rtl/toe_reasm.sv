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
  output logic hole_available,
  output hole_index_t hole_next,
  input  logic hole_take,

  // VERDICT STREAMS
  input  logic checksum_valid,
  input  logic checksum_pass,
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

endmodule
