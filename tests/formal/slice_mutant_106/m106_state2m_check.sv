// The slice's use of write_set_2m: u_state_2m (vdtlb_slice_bank_state #(64, 2)) is wired in
// vdtlb_slice.sv with fill_set = write_set_2m, fill_mark = write_2m ? 1 << way_2m : 0,
// fill_clear = 0, fill_touch = write_2m. Two copies take the same inputs but for fill_set, which
// may differ in any cycle without write_2m (P2 of m106_fill_check with take_write -> want_write).
// It is asserted that their outputs and every valid and tree flop stay equal from the first edge,
// which resets.
module m106_state2m_check (
  input  logic       clk,
  input  logic       rst_in,
  input  logic [5:0] s0_set,
  input  logic [5:0] s1_set,
  input  logic       s1_update,
  input  logic [1:0] s1_clear,
  input  logic       s1_touch,
  input  logic       s1_way,
  input  logic [5:0] fill_set_a,
  input  logic [5:0] fill_set_b,
  input  logic       write_2m,
  input  logic       way_2m
);

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  logic reset;
  assign reset = rst_in | ~started;

`ifndef M106_NO_LINK
  always_comb assume (!write_2m || fill_set_a == fill_set_b);
`endif

  logic [1:0] valid_a, valid_b;
  logic       tree_a, tree_b;

  vdtlb_slice_bank_state #(.SETS (64), .WAYS (2)) u_a (
    .clk (clk), .reset (reset), .s0_set (s0_set), .s1_set (s1_set), .s1_update (s1_update),
    .s1_valid (valid_a), .s1_tree (tree_a), .s1_clear (s1_clear), .s1_touch (s1_touch), .s1_way (s1_way),
    .fill_set (fill_set_a), .fill_mark (write_2m ? (2'b01 << way_2m) : 2'b00), .fill_clear (2'b00),
    .fill_touch (write_2m), .fill_way (way_2m));

  vdtlb_slice_bank_state #(.SETS (64), .WAYS (2)) u_b (
    .clk (clk), .reset (reset), .s0_set (s0_set), .s1_set (s1_set), .s1_update (s1_update),
    .s1_valid (valid_b), .s1_tree (tree_b), .s1_clear (s1_clear), .s1_touch (s1_touch), .s1_way (s1_way),
    .fill_set (fill_set_b), .fill_mark (write_2m ? (2'b01 << way_2m) : 2'b00), .fill_clear (2'b00),
    .fill_touch (write_2m), .fill_way (way_2m));

  always_comb begin
    if (started) begin
      out_valid: assert (valid_a == valid_b);
      out_tree:  assert (tree_a == tree_b);
    end
  end

  for (genvar set = 0; set < 64; set++) begin : g_inv
    always_comb begin
      if (started) begin
        inv_set: assert (u_a.g_set[set].valid_q == u_b.g_set[set].valid_q
                         && u_a.g_set[set].tree_q == u_b.g_set[set].tree_q);
      end
    end
  end

  // not vacuous: the two fill_set inputs differ while the banks change
  always_comb if (started) c_apart: cover (fill_set_a != fill_set_b && s1_update && s1_clear != 0);

endmodule
