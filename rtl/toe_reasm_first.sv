// Index of the lowest set bit, found by a balanced tree.
module toe_reasm_first #(
  parameter int WIDTH = 32,
  localparam int INDEX_BITS = $clog2(WIDTH),
  localparam int LEAVES = 1 << INDEX_BITS
) (
  input  logic [WIDTH-1:0] bits,
  output logic found,
  output logic [INDEX_BITS-1:0] index
);

  // Nodes are numbered as a heap: node n has children 2n+1 and 2n+2, and
  // leaf i is node LEAVES-1+i.
  logic [2*LEAVES-2:0] valid;
  logic [2*LEAVES-2:0][INDEX_BITS-1:0] position;

  // LEAVES
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : leaf_node
    if (leaf < WIDTH) begin : used
      assign valid[LEAVES-1+leaf] = bits[leaf];
    end else begin : padding
      assign valid[LEAVES-1+leaf] = 1'b0;
    end
    assign position[LEAVES-1+leaf] = '0;
  end

  // INNER NODES
  for (genvar node = 0; node < LEAVES - 1; node++) begin : inner_node
    localparam int LEVEL_BIT = INDEX_BITS - $clog2(node + 2);
    localparam logic [INDEX_BITS-1:0] UPPER = INDEX_BITS'(1) << LEVEL_BIT;

    assign valid[node] = valid[2*node+1] | valid[2*node+2];
    assign position[node] = valid[2*node+1] ? position[2*node+1] : (position[2*node+2] | UPPER);
  end

  assign found = valid[0];
  assign index = position[0];

endmodule
