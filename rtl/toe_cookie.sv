// SipHash-2-4 SYN cookie generator and checker.
module toe_cookie
  import toe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  config_t cfg,

  // REQUESTS
  input  logic cookie_valid,
  output logic cookie_ready,
  input  cookie_request_t cookie_request,

  // VERDICTS FOR HEADER OPS
  output logic verdict_valid,
  output logic verdict_pass,

  // SYN-ACK DESCRIPTORS
  output logic synack_valid,
  input  logic synack_ready,
  output response_t synack,

  output logic [COUNTERS-1:0] count
);

endmodule
