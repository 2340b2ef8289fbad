// Mutant 98 at the 1 GB entries: the original and a copy whose entry gates open on load alone.
module m98_gb_check
  import vdtlb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_in,
  input  logic                  scan_en,
  input  logic                  compare,
  input  logic                  touch,
  input  logic [17:0]           key_va,
  input  logic [PASID_BITS-1:0] key_pasid,
  input  logic [FN_BITS-1:0]    key_fn,
  input  logic                  walk_clear,
  input  logic [2:0]            desc_op,
  input  logic [VA_BITS-1:0]    desc_va,
  input  logic [5:0]            desc_range,
  input  logic [PASID_BITS-1:0] desc_pasid,
  input  logic [FN_BITS-1:0]    desc_fn,
  input  logic                  write,
  input  logic [3:0]            write_index,
  input  logic [17:0]           write_va,
  input  logic [PASID_BITS-1:0] write_pasid,
  input  logic [FN_BITS-1:0]    write_fn,
  input  logic [21:0]           write_pa,
  input  logic [PERM_BITS-1:0]  write_perm
);

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  logic reset;
  assign reset = rst_in | ~started;

  logic                  g_hit, m_hit;
  logic [21:0]           g_hit_pa, m_hit_pa;
  logic [PERM_BITS-1:0]  g_hit_perm, m_hit_perm;
  logic [3:0]            g_target, m_target;

  `define M98_PORTS(P) \
    .clk (clk), .reset (reset), .scan_en (scan_en), .compare (compare), .touch (touch), \
    .key_va (key_va), .key_pasid (key_pasid), .key_fn (key_fn), \
    .hit (P``_hit), .hit_pa (P``_hit_pa), .hit_perm (P``_hit_perm), .target (P``_target), \
    .walk_clear (walk_clear), .desc_op (desc_op), .desc_va (desc_va), .desc_range (desc_range), \
    .desc_pasid (desc_pasid), .desc_fn (desc_fn), .write (write), .write_index (write_index), \
    .write_va (write_va), .write_pasid (write_pasid), .write_fn (write_fn), .write_pa (write_pa), \
    .write_perm (write_perm)

  vdtlb_slice_gb     u_gold (`M98_PORTS(g));
  vdtlb_slice_gb_m98 u_mut  (`M98_PORTS(m));

  // The data flops and gate latches of both copies power up free and unrelated. The flops with a
  // reset agree from the first edge, which resets.
  always_comb begin
    if (started) begin
      p_hit:      assert (g_hit == m_hit);
      p_hit_pa:   assert (g_hit_pa == m_hit_pa);
      p_hit_perm: assert (g_hit_perm == m_hit_perm);
      p_target:   assert (g_target == m_target);
    end
  end

  // INDUCTION INVARIANTS
  // The flops with a reset agree, a valid entry holds the same data in both copies, and a mutant
  // gate latch that is open has the original's open too.
`ifndef M98_NO_INV
  always_comb begin
    if (started) begin
      inv_valid: assert (u_gold.valid_q == u_mut.valid_q);
      inv_tree:  assert (u_gold.tree_q == u_mut.tree_q);
    end
  end

  for (genvar entry = 0; entry < 16; entry++) begin : g_inv
    always_comb begin
      if (started) begin
        inv_data: assert (!u_gold.valid_q[entry]
                          || (u_gold.g_entry[entry].va_q == u_mut.g_entry[entry].va_q
                              && u_gold.g_entry[entry].pasid_q == u_mut.g_entry[entry].pasid_q
                              && u_gold.g_entry[entry].fn_q == u_mut.g_entry[entry].fn_q
                              && u_gold.g_entry[entry].pa_q == u_mut.g_entry[entry].pa_q
                              && u_gold.g_entry[entry].perm_q == u_mut.g_entry[entry].perm_q));
        inv_gate: assert (!u_mut.g_entry[entry].u_gate.u_cell.iq || u_gold.g_entry[entry].u_gate.u_cell.iq);
      end
    end
  end
`endif

  // the mutant is live: an entry loaded alike in both copies differs after a later reset
  logic loaded = 1'b0;
  always_ff @(posedge clk) if (started && !reset && write && write_index == 4'd3) loaded <= 1'b1;

  always_comb begin
    if (started) begin
      c_data_differs: cover (loaded && u_gold.g_entry[3].va_q != u_mut.g_entry[3].va_q);
    end
  end

endmodule
