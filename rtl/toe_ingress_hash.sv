// Half of the keyed Toeplitz flow hash, 48 input bits against a 74-bit key window.
module toe_ingress_hash (
  input  logic [47:0] bits,                       // bits[47] is the first input bit
  input  logic [73:0] window,
  output logic [26:0] partial
);

  // Output bit i takes input bit j with window bit 47 + i - j, so each output
  // sees its own 48-bit slice of the window.
  always_comb begin
    for (int i = 0; i < 27; i++) begin
      partial[i] = ^(bits & window[i +: 48]);
    end
  end

endmodule
