// Response and admission queues with their arbiter.
module toe_resp
  import toe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,

  // SOURCES
  input  logic synack_valid,
  output logic synack_ready,
  input  response_t synack,
  input  logic response_valid,
  output logic response_ready,
  input  response_t response,
  input  logic admission_valid,
  output logic admission_ready,
  input  admission_t admission,

  // PORTS
  output logic rsp_valid,
  input  logic rsp_ready,
  output logic [127:0] rsp_data,
  output logic adm_valid,
  input  logic adm_ready,
  output logic [63:0] adm_data
);

endmodule
