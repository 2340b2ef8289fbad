// Node values that a tree pseudo-LRU takes when one of its leaves is used.
module vdtlb_slice_plru_touch #(
  parameter int LEAVES = 4
) (
  input  logic [$clog2(LEAVES)-1:0] leaf,
  output logic [LEAVES-2:0]         on_path,
  output logic [LEAVES-2:0]         value
);

  localparam int LEVELS = $clog2(LEAVES);

  logic [LEVELS:0] heap_leaf;

  assign heap_leaf = {1'b1, leaf};

  // HEAP NODES
  // Node n is bit n-1, node 1 is the root and node n has children 2n and 2n+1. A node on the path
  // of the leaf is set to point at the half that the leaf is not in.
  for (genvar node = 1; node < LEAVES; node++) begin : g_node
    localparam int LEVEL = $clog2(node + 1) - 1;
    localparam logic [LEVELS:0] NODE_INDEX = (LEVELS + 1)'(node);

    assign on_path[node-1] = ((heap_leaf >> (LEVELS - LEVEL)) == NODE_INDEX);
    assign value[node-1] = ~leaf[LEVELS-1-LEVEL];
  end

endmodule
