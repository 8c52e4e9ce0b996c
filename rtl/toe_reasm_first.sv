// Lowest set bit of a vector, as a one-hot select and as an index.
module toe_reasm_first #(
  parameter int WIDTH = 32,
  localparam int INDEX_BITS = $clog2(WIDTH),
  localparam int LEVELS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0] bits,
  output logic found,
  output logic [WIDTH-1:0] onehot,
  output logic [INDEX_BITS-1:0] index
);

  // PREFIX OR
  // A Kogge-Stone prefix keeps the select at log2(WIDTH) levels.
  logic [LEVELS:0][WIDTH-1:0] prefix;

  assign prefix[0] = bits;

  for (genvar level = 0; level < LEVELS; level++) begin : prefix_level
    assign prefix[level+1] = prefix[level] | (prefix[level] << (1 << level));
  end

  assign found = prefix[LEVELS][WIDTH-1];

  // ONE-HOT SELECT
  assign onehot = bits & ~(prefix[LEVELS] << 1);

  // INDEX
  always_comb begin
    index = '0;
    for (int position = 0; position < WIDTH; position++) begin
      index = index | (INDEX_BITS'(position) & {INDEX_BITS{onehot[position]}});
    end
  end

endmodule
