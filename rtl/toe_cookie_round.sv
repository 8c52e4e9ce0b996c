// One SipRound, with message and finalization words folded into its outputs.
module toe_cookie_round (
  input  logic [63:0] v0_in,
  input  logic [63:0] v1_in,
  input  logic [63:0] v2_in,
  input  logic [63:0] v3_in,
  input  logic [63:0] mask0,                    // XORed into v0 after the round
  input  logic [63:0] mask2,                    // XORed into v2 after the round
  input  logic [63:0] mask3,                    // XORed into v3 after the round
  input  logic entry_select,                    // take the entry words as the first half
  input  logic [63:0] entry0,
  input  logic [63:0] entry1,
  input  logic [63:0] entry2,
  input  logic [63:0] entry3,
  output logic [63:0] v0_out,
  output logic [63:0] v1_out,
  output logic [63:0] v2_out,
  output logic [63:0] v3_out,
  output logic [63:0] digest                    // v0 ^ v1 ^ v2 ^ v3 of the outputs
);

  // FIRST HALF
  logic [63:0] propagate_a;
  logic [63:0] carry_a;
  logic [63:0] propagate_b;
  logic [63:0] carry_b;
  logic [63:0] mid0;
  logic [63:0] mid1;
  logic [63:0] mid2;
  logic [63:0] mid3;

  assign propagate_a = v0_in ^ v1_in;
  assign propagate_b = v2_in ^ v3_in;

  toe_cookie_carry add_a (
    .a(v0_in),
    .b(v1_in),
    .carry(carry_a)
  );

  toe_cookie_carry add_b (
    .a(v2_in),
    .b(v3_in),
    .carry(carry_b)
  );

  // Every sum is written as (early terms) ^ carry, so the XOR that follows an
  // addition in the round costs no level after the carry tree.
  assign mid0 = entry_select ? entry0 : {propagate_a[31:0] ^ carry_a[31:0], propagate_a[63:32] ^ carry_a[63:32]};
  assign mid1 = entry_select ? entry1 : ({v1_in[50:0], v1_in[63:51]} ^ propagate_a) ^ carry_a;
  assign mid2 = entry_select ? entry2 : propagate_b ^ carry_b;
  assign mid3 = entry_select ? entry3 : ({v3_in[47:0], v3_in[63:48]} ^ propagate_b) ^ carry_b;

  // SECOND HALF
  logic [63:0] propagate_c;
  logic [63:0] carry_c;
  logic [63:0] propagate_d;
  logic [63:0] carry_d;
  logic [63:0] rotated3;
  logic [63:0] rotated1;

  assign propagate_c = mid0 ^ mid3;
  assign propagate_d = mid2 ^ mid1;
  assign rotated3 = {mid3[42:0], mid3[63:43]};
  assign rotated1 = {mid1[46:0], mid1[63:47]};

  toe_cookie_carry add_c (
    .a(mid0),
    .b(mid3),
    .carry(carry_c)
  );

  toe_cookie_carry add_d (
    .a(mid2),
    .b(mid1),
    .carry(carry_d)
  );

  assign v0_out = (propagate_c ^ mask0) ^ carry_c;
  assign v3_out = (propagate_c ^ rotated3 ^ mask3) ^ carry_c;
  assign v1_out = (propagate_d ^ rotated1) ^ carry_d;
  assign v2_out = ({propagate_d[31:0], propagate_d[63:32]} ^ mask2) ^ {carry_d[31:0], carry_d[63:32]};

  // FOLD
  // The third sum appears in both v0 and v3, so it cancels and the fold needs
  // only one level after the last carry tree.
  assign digest = rotated3 ^ mask0 ^ mask3 ^ v1_out ^ v2_out;

endmodule
