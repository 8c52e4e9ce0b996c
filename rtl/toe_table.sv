// Connection table update pipeline over eight control-block banks.
module toe_table
  import toe_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_enable,
  input  config_t cfg,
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

endmodule
