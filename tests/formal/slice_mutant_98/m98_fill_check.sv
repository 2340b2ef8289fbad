// Mutant 98 at the fill unit: the original and a copy whose hold gate opens on capture_data alone.
module m98_fill_check
  import vdtlb_pkg::*;
#(
  parameter int GB_INDEX_BITS = 4
) (
  input  logic                            clk,
  input  logic                            rst_in,
  input  logic                            scan_en,
  input  logic                            fl_valid,
  input  logic [VA_BITS-1:0]              fl_va,
  input  logic [PASID_BITS-1:0]           fl_pasid,
  input  logic [FN_BITS-1:0]              fl_fn,
  input  logic [PA_BITS-1:0]              fl_pa,
  input  logic [PERM_BITS-1:0]            fl_perm,
  input  logic [1:0]                      fl_size,
  input  logic [3:0]                      fl_mask,
  input  logic                            take_write,
  input  logic                            take_probe,
  input  logic [3:0]                      match_4k,
  input  logic [3:0]                      valid_4k,
  input  logic [2:0]                      tree_4k,
  input  logic [3:0][ENTRY_BITS-1:0]      rows_4k,
  input  logic [1:0]                      match_victim,
  input  logic [1:0]                      valid_victim,
  input  logic                            tree_victim,
  input  logic [1:0][ENTRY_BITS-1:0]      rows_victim,
  input  logic [1:0]                      match_2m,
  input  logic [1:0]                      valid_2m,
  input  logic                            tree_2m,
  input  logic [1:0][ENTRY_BITS-1:0]      rows_2m,
  input  logic [GB_INDEX_BITS-1:0]        target_gb,
  input  logic                            walk_in_progress,
  input  logic [2:0]                      desc_op,
  input  logic [VA_BITS-1:0]              desc_va,
  input  logic [5:0]                      desc_range,
  input  logic [PASID_BITS-1:0]           desc_pasid,
  input  logic [FN_BITS-1:0]              desc_fn,
  input  logic [7:0]                      walk_s1_set,
  input  logic [3:0]                      walk_s1_clear_4k
);

  // the first edge resets
  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  logic reset;
  assign reset = rst_in | ~started;

  `define M98_PORTS(P) \
    .clk (clk), .reset (reset), .scan_en (scan_en), \
    .fl_valid (fl_valid), .fl_va (fl_va), .fl_pasid (fl_pasid), .fl_fn (fl_fn), .fl_pa (fl_pa), \
    .fl_perm (fl_perm), .fl_size (fl_size), .fl_mask (fl_mask), \
    .entry (P``_entry), .size (P``_size), .set_index_4k (P``_set_index_4k), .set_index_2m (P``_set_index_2m), \
    .write_set_4k (P``_write_set_4k), .write_set_2m (P``_write_set_2m), \
    .want_write (P``_want_write), .want_probe (P``_want_probe), .take_write (take_write), .take_probe (take_probe), \
    .match_4k (match_4k), .valid_4k (valid_4k), .tree_4k (tree_4k), .rows_4k (rows_4k), \
    .match_victim (match_victim), .valid_victim (valid_victim), .tree_victim (tree_victim), .rows_victim (rows_victim), \
    .match_2m (match_2m), .valid_2m (valid_2m), .tree_2m (tree_2m), .rows_2m (rows_2m), .target_gb (target_gb), \
    .walk_in_progress (walk_in_progress), .desc_op (desc_op), .desc_va (desc_va), .desc_range (desc_range), \
    .desc_pasid (desc_pasid), .desc_fn (desc_fn), .walk_s1_set (walk_s1_set), .walk_s1_clear_4k (walk_s1_clear_4k), \
    .write_4k (P``_write_4k), .way_4k (P``_way_4k), .move (P``_move), .move_way (P``_move_way), \
    .clear_victim (P``_clear_victim), .write_2m (P``_write_2m), .way_2m (P``_way_2m), .write_gb (P``_write_gb), \
    .index_gb (P``_index_gb), .row_4k (P``_row_4k), .row_victim (P``_row_victim), .row_2m (P``_row_2m), \
    .slot_request (P``_slot_request), .fill_done (P``_fill_done), .fill_drop (P``_fill_drop)

  `define M98_OUTS(P) \
    entry_t                   P``_entry; \
    logic [1:0]               P``_size; \
    logic [7:0]               P``_set_index_4k; \
    logic [5:0]               P``_set_index_2m; \
    logic [7:0]               P``_write_set_4k; \
    logic [5:0]               P``_write_set_2m; \
    logic                     P``_want_write; \
    logic                     P``_want_probe; \
    logic [3:0]               P``_write_4k; \
    logic [1:0]               P``_way_4k; \
    logic                     P``_move; \
    logic                     P``_move_way; \
    logic [1:0]               P``_clear_victim; \
    logic                     P``_write_2m; \
    logic                     P``_way_2m; \
    logic                     P``_write_gb; \
    logic [GB_INDEX_BITS-1:0] P``_index_gb; \
    logic [ROW_BITS-1:0]      P``_row_4k; \
    logic [2*ROW_BITS-1:0]    P``_row_victim; \
    logic [2*ROW_BITS-1:0]    P``_row_2m; \
    logic                     P``_slot_request; \
    logic                     P``_fill_done; \
    logic                     P``_fill_drop;

  `M98_OUTS(g)
  `M98_OUTS(m)

  vdtlb_slice_fill     #(.GB_INDEX_BITS (GB_INDEX_BITS)) u_gold (`M98_PORTS(g));
  vdtlb_slice_fill_m98 #(.GB_INDEX_BITS (GB_INDEX_BITS)) u_mut  (`M98_PORTS(m));

  // In the slice a write is taken only from READY.
  always_comb assume (!take_write || g_want_write);

  // every register but the two row copies holds the same value in the two units
  logic regs_alike;
  assign regs_alike = u_gold.valid_q == u_mut.valid_q && u_gold.state_q == u_mut.state_q
                      && u_gold.age_q == u_mut.age_q && u_gold.entry == u_mut.entry
                      && u_gold.size == u_mut.size && u_gold.mask_q == u_mut.mask_q
                      && u_gold.write_set_4k == u_mut.write_set_4k && u_gold.write_set_2m == u_mut.write_set_2m
                      && u_gold.target_4k_q == u_mut.target_4k_q && u_gold.evict_q == u_mut.evict_q
                      && u_gold.evict_valid_q == u_mut.evict_valid_q && u_gold.copy_valid_q == u_mut.copy_valid_q
                      && u_gold.copy_way_q == u_mut.copy_way_q && u_gold.move_way_q == u_mut.move_way_q
                      && u_gold.target_2m_q == u_mut.target_2m_q && u_gold.target_gb_q == u_mut.target_gb_q;

  // The units power up alike except the row copies and the gate latches, which are free in each.
  always_comb begin
    if (!started) begin
      assume (regs_alike);
    end
  end

  always_comb begin
    if (started) begin
      p_entry:        assert (g_entry == m_entry);
      p_size:         assert (g_size == m_size);
      p_set_index_4k: assert (g_set_index_4k == m_set_index_4k);
      p_set_index_2m: assert (g_set_index_2m == m_set_index_2m);
      p_write_set_4k: assert (g_write_set_4k == m_write_set_4k);
      p_write_set_2m: assert (g_write_set_2m == m_write_set_2m);
      p_want_write:   assert (g_want_write == m_want_write);
      p_want_probe:   assert (g_want_probe == m_want_probe);
      p_write_4k:     assert (g_write_4k == m_write_4k);
      p_way_4k:       assert (g_way_4k == m_way_4k);
      p_move:         assert (g_move == m_move);
      p_move_way:     assert (g_move_way == m_move_way);
      p_clear_victim: assert (g_clear_victim == m_clear_victim);
      p_write_2m:     assert (g_write_2m == m_write_2m);
      p_way_2m:       assert (g_way_2m == m_way_2m);
      p_write_gb:     assert (g_write_gb == m_write_gb);
      p_index_gb:     assert (g_index_gb == m_index_gb);
      p_row_4k:       assert (g_row_4k == m_row_4k);
      p_slot_request: assert (g_slot_request == m_slot_request);
      p_fill_done:    assert (g_fill_done == m_fill_done);
      p_fill_drop:    assert (g_fill_drop == m_fill_drop);
      // the row copies reach the SRAMs only with their write enables
      p_row_victim:   assert (!g_move || g_row_victim == m_row_victim);
      p_row_2m:       assert (!g_write_2m || g_row_2m == m_row_2m);
`ifndef M98_NO_INV
      inv_regs:  assert (regs_alike);
      inv_ready: assert (u_gold.state_q != 2'd3 || u_gold.size[1]
                         || (u_gold.evicted_q == u_mut.evicted_q && u_gold.kept_q == u_mut.kept_q));
      inv_gate:  assert (!u_mut.u_hold_gate.u_cell.iq || u_gold.u_hold_gate.u_cell.iq);
`endif
    end
  end

  // the mutant is live: the row copies differ after a reset that follows a write
  logic written = 1'b0;
  always_ff @(posedge clk) if (started && g_write_2m) written <= 1'b1;

  always_comb begin
    if (started) begin
      c_rows_differ: cover (written && u_gold.kept_q != u_mut.kept_q);
    end
  end

endmodule
