// Kogge-Stone carry network for the 64-bit additions of a SipRound.
module toe_cookie_carry (
  input  logic [63:0] a,
  input  logic [63:0] b,
  output logic [63:0] carry                     // carry into each bit
);

  // GROUP GENERATE AND PROPAGATE
  logic [63:0] group_generate [0:6];
  logic [63:0] group_propagate [0:6];

  assign group_generate[0] = a & b;
  assign group_propagate[0] = a ^ b;

  // PREFIX LEVELS
  // Bit i of level n covers bits i-2^n+1 to i. Bits below the span pass
  // through, which the shifted-in zeros and the low mask give.
  for (genvar level = 1; level <= 6; level++) begin : prefix_level
    localparam int SPAN = 1 << (level - 1);
    localparam logic [63:0] LOW = (64'd1 << SPAN) - 64'd1;

    assign group_generate[level] = group_generate[level-1] | (group_propagate[level-1] & (group_generate[level-1] << SPAN));
    assign group_propagate[level] = group_propagate[level-1] & ((group_propagate[level-1] << SPAN) | LOW);
  end

  assign carry = {group_generate[6][62:0], 1'b0};

endmodule
