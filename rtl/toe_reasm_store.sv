// Register bank loaded through its own clock gate.
module toe_reasm_store #(
  parameter int WIDTH = 64
) (
  input  logic clk,
  input  logic test_enable,
  input  logic load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  toe_clock_gate gate (
    .clk(clk),
    .enable(load),
    .test_enable(test_enable),
    .gated_clk(gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    q <= d;
  end

endmodule
