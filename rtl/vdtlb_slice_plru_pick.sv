// Victim choice of a tree pseudo-LRU among the leaves that may be chosen.
module vdtlb_slice_plru_pick #(
  parameter int LEAVES = 4
) (
  input  logic [LEAVES-2:0]         tree,
  input  logic [LEAVES-1:0]         allowed,
  output logic [$clog2(LEAVES)-1:0] leaf
);

  localparam int LEVELS = $clog2(LEAVES);

  logic [2*LEAVES-1:0] any_allowed;     // heap order, leaves from index LEAVES
  logic [LEAVES-1:0]   tree_heap;       // heap order, bit 0 unused

  assign any_allowed[0] = 1'b0;
  assign any_allowed[2*LEAVES-1:LEAVES] = allowed;
  assign tree_heap = {tree, 1'b0};

  // SUBTREES WITH A CHOICE
  for (genvar node = 1; node < LEAVES; node++) begin : g_node
    assign any_allowed[node] = any_allowed[2*node] | any_allowed[2*node+1];
  end

  // WALK FROM THE ROOT
  // node holds the heap index of the current node, and its leading 1 is shifted out at the last
  // level, which leaves the leaf number. Each level goes right when the right half holds a leaf
  // that may be chosen and either the node points right or the left half holds none.
  always_comb begin
    logic [LEVELS-1:0] node;
    logic go_right;
    node = LEVELS'(1);
    for (int level = 0; level < LEVELS; level++) begin
      go_right = any_allowed[{node, 1'b1}] & (tree_heap[node] | ~any_allowed[{node, 1'b0}]);
      node = LEVELS'({node, go_right});
    end
    leaf = node;
  end

endmodule
