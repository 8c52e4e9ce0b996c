// Ingress parser, checksum, flow hash and reassembly writer.
module toe_ingress
  import toe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  config_t cfg,
  input  logic clear_done,

  // AXI4-STREAM SLAVE
  input  logic s_axis_tvalid,
  output logic s_axis_tready,
  input  logic [255:0] s_axis_tdata,
  input  logic [31:0] s_axis_tkeep,
  input  logic s_axis_tlast,
  input  logic [199:0] s_axis_tuser,

  // HEADER OPS
  output logic header_valid,
  input  logic header_ready,
  output header_op_t header_op,
  output segment_info_t header_info,
  input  logic plan_valid,
  input  write_plan_t plan,

  // VERDICT STREAMS
  output logic checksum_valid,
  output logic checksum_pass,
  output logic written_valid,

  // COOKIE REQUESTS
  output logic cookie_valid,
  input  logic cookie_ready,
  output cookie_request_t cookie_request,

  // REASSEMBLY BUFFER WRITER
  output logic [3:0] writer_request,
  input  logic [3:0] writer_grant,
  output logic [3:0] writer_write,
  output logic [3:0][7:0] writer_row,
  output logic [3:0][255:0] writer_data,
  input  logic [3:0] writer_read_valid,
  input  logic [3:0][255:0] rb_read_data,

  output logic [COUNTERS-1:0] count
);

endmodule
