// Mutant 96 at the walk unit: the original and a copy whose accept ignores in_progress.
module m96_walk_check
  import vdtlb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_in,
  input  logic                  iv_start,
  input  logic [2:0]            iv_op,
  input  logic [VA_BITS-1:0]    iv_va,
  input  logic [5:0]            iv_range,
  input  logic [PASID_BITS-1:0] iv_pasid,
  input  logic [FN_BITS-1:0]    iv_fn,
  input  logic                  take
);

  logic started = 1'b0;
  always_ff @(posedge clk) started <= 1'b1;
  logic reset;
  assign reset = rst_in | ~started;

  logic [2:0]            g_op, m_op;
  logic [VA_BITS-1:0]    g_va, m_va;
  logic [5:0]            g_range, m_range;
  logic [PASID_BITS-1:0] g_pasid, m_pasid;
  logic [FN_BITS-1:0]    g_fn, m_fn;
  logic                  g_progress, m_progress;
  logic                  g_wanted, m_wanted;
  logic [7:0]            g_set, m_set;
  logic                  g_side, m_side;
  logic                  g_first, m_first;
  logic                  g_last, m_last;
  logic                  g_slot, m_slot;
  logic                  step_taken;
  logic                  s1_last;
  logic                  active;

  // S0 AND S1 OF THE SLICE
  // A step is taken only when the original wants one, and step 255 reaches S1 a cycle after it is
  // taken. Both copies see the same step_taken and s1_last.
  assign step_taken = take & g_wanted;
  always_ff @(posedge clk) s1_last <= reset ? 1'b0 : (step_taken & g_last);

  // THE TOP'S RULE
  // A walk is active from its iv_start to the cycle after its s1_last, which is the st_walk_done
  // cycle, and the top sends no iv_start in that time. The control task drops the rule and the
  // invariants, so that only an output can fail.
  always_ff @(posedge clk) begin
    if (reset) active <= 1'b0;
    else if (iv_start) active <= 1'b1;
    else if (s1_last) active <= 1'b0;
  end

`ifndef M96_NO_RULE
  always_comb assume (!(iv_start && (active || s1_last)));
`endif

  `define M96_PORTS(P) \
    .clk (clk), .reset (reset), .iv_start (iv_start), .iv_op (iv_op), .iv_va (iv_va), \
    .iv_range (iv_range), .iv_pasid (iv_pasid), .iv_fn (iv_fn), \
    .desc_op (P``_op), .desc_va (P``_va), .desc_range (P``_range), .desc_pasid (P``_pasid), \
    .desc_fn (P``_fn), .in_progress (P``_progress), .step_wanted (P``_wanted), .step_set (P``_set), \
    .step_side (P``_side), .step_first (P``_first), .step_last (P``_last), .step_taken (step_taken), \
    .s1_last (s1_last), .slot_request (P``_slot)

  vdtlb_slice_walk     u_gold (`M96_PORTS(g));
  vdtlb_slice_walk_m96 u_mut  (`M96_PORTS(m));

  always_comb begin
    if (started && !reset) begin
      p_desc: assert ({g_op, g_va, g_range, g_pasid, g_fn} == {m_op, m_va, m_range, m_pasid, m_fn});
      p_step: assert ({g_progress, g_wanted, g_set, g_side, g_first, g_last}
                      == {m_progress, m_wanted, m_set, m_side, m_first, m_last});
      p_slot: assert (g_slot == m_slot);
    end
  end

  // INDUCTION INVARIANTS
  // The step control registers agree, the top's view of an active walk matches in_progress or
  // s1_last, and the step count stays in range.
`ifndef M96_NO_INV
  always_comb begin
    if (started && !reset) begin
      inv_state:  assert (u_gold.start_q == u_mut.start_q && u_gold.running_q == u_mut.running_q
                          && u_gold.steps_q == u_mut.steps_q && u_gold.lag_q == u_mut.lag_q);
      inv_active: assert (active == (u_gold.in_progress || s1_last));
      inv_steps:  assert (!u_gold.in_progress || u_gold.steps_q <= 9'd256);
    end
  end
`endif

  // the rule is reachable: a second walk accepted after a whole first walk
  logic ended = 1'b0;
  always_ff @(posedge clk) if (!reset && s1_last) ended <= 1'b1;

  always_comb begin
    if (started && !reset) begin
      c_second_walk: cover (ended && iv_start);
    end
  end

endmodule
