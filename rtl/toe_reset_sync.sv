// Reset synchronizer giving an active-high synchronous reset.
module toe_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset
);

  logic [1:0] stage;

  // The raw reset is sampled as data, so assertion and release both take
  // three edges and the clock must run during reset.
  always_ff @(posedge clk) begin
    stage[0] <= ~reset_n;
    stage[1] <= stage[0];
    reset <= stage[1];
  end

endmodule
