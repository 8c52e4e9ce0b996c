// Prefix walk, DNS header check and query egress.
module toe_extract
  import toe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  config_t cfg,

  // TRACKING
  input  logic result_valid,
  input  header_result_t result,
  input  logic internal_valid,
  input  internal_result_t internal_result,

  // EVENTS
  input  logic event_valid,
  output logic event_ready,
  input  event_t event_in,

  // WRITE-BACK
  output logic delta_valid,
  input  logic delta_ready,
  output internal_op_t delta_op,

  // REASSEMBLY BUFFER READER
  output logic [3:0] reader_request,
  input  logic [3:0] reader_grant,
  output logic [3:0][7:0] reader_row,
  input  logic [3:0] reader_read_valid,
  input  logic [3:0][255:0] rb_read_data,

  // QUERY EGRESS
  output logic m_axis_tvalid,
  input  logic m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0] m_axis_tkeep,
  output logic m_axis_tlast,
  output logic [127:0] m_axis_tuser,

  // DESCRIPTORS AND ADMISSIONS
  output logic response_valid,
  input  logic response_ready,
  output response_t response,
  output logic admission_valid,
  input  logic admission_ready,
  output admission_t admission,

  output logic [COUNTERS-1:0] count
);

endmodule
