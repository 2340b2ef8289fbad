// Valid bits and tree pseudo-LRU state of one set-associative bank, held in flops.
module vdtlb_slice_bank_state #(
  parameter int SETS = 256,
  parameter int WAYS = 4
) (
  input  logic                    clk,
  input  logic                    reset,

  // S0 AND S1 PORTS
  input  logic [$clog2(SETS)-1:0] s0_set,
  input  logic [$clog2(SETS)-1:0] s1_set,
  input  logic                    s1_update,     // lookup or walk step in S1
  output logic [WAYS-1:0]         s0_valid,      // valid bits that S1 will see
  output logic [WAYS-1:0]         s1_valid,
  output logic [WAYS-2:0]         s1_tree,
  input  logic [WAYS-1:0]         s1_clear,      // walk step clears
  input  logic                    s1_touch,      // lookup match
  input  logic [$clog2(WAYS)-1:0] s1_way,

  // FILL WRITE PORT
  input  logic [$clog2(SETS)-1:0] fill_set,
  input  logic [WAYS-1:0]         fill_mark,
  input  logic [WAYS-1:0]         fill_clear,
  input  logic                    fill_touch,
  input  logic [$clog2(WAYS)-1:0] fill_way
);

  localparam int SET_BITS = $clog2(SETS);
  localparam int NODES = WAYS - 1;

  logic [WAYS-1:0]  valid_rows [SETS];
  logic [NODES-1:0] tree_rows [SETS];
  logic [NODES-1:0] s1_path;
  logic [NODES-1:0] s1_value;
  logic [NODES-1:0] fill_path;
  logic [NODES-1:0] fill_value;
  logic [WAYS-1:0]  s1_valid_after;
  logic [NODES-1:0] s1_tree_after;

  vdtlb_slice_plru_touch #(
    .LEAVES (WAYS)
  ) u_s1_touch (
    .leaf    (s1_way),
    .on_path (s1_path),
    .value   (s1_value)
  );

  vdtlb_slice_plru_touch #(
    .LEAVES (WAYS)
  ) u_fill_touch (
    .leaf    (fill_way),
    .on_path (fill_path),
    .value   (fill_value)
  );

  // S1 ROW REGISTER
  // The row of the S0 set is read a cycle early to keep the wide read mux off the S1 compare
  // path. A lookup or walk step in S1 may update that same row at the edge, so its update is
  // passed on. Any other op in S1 leaves this register stale after a fill write, and the flops
  // are read instead. A fill write in S0 reads nothing in S1.
  assign s1_valid_after = s1_valid & ~s1_clear;
  assign s0_valid = (s1_update && s0_set == s1_set) ? s1_valid_after : valid_rows[s0_set];
  assign s1_tree_after = s1_touch ? ((s1_tree & ~s1_path) | (s1_value & s1_path)) : s1_tree;

  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= '0;
      s1_tree <= '0;
    end else if (s1_update && s0_set == s1_set) begin
      s1_valid <= s0_valid;
      s1_tree <= s1_tree_after;
    end else begin
      s1_valid <= s0_valid;
      s1_tree <= tree_rows[s0_set];
    end
  end

  // PER-SET STATE
  // A fill write and the S1 of an earlier op can update one set at the same edge. The fill write
  // is applied after the S1 update.
  for (genvar set = 0; set < SETS; set++) begin : g_set
    localparam logic [SET_BITS-1:0] SET_INDEX = SET_BITS'(set);

    logic             s1_here;
    logic             fill_here;
    logic [WAYS-1:0]  valid_q;
    logic [NODES-1:0] tree_q;
    logic [WAYS-1:0]  valid_after_s1;
    logic [NODES-1:0] tree_after_s1;
    logic [WAYS-1:0]  valid_next;
    logic [NODES-1:0] tree_next;

    assign s1_here = (s1_set == SET_INDEX);
    assign fill_here = (fill_set == SET_INDEX);

    assign valid_after_s1 = s1_here ? (valid_q & ~s1_clear) : valid_q;
    assign tree_after_s1 = (s1_here & s1_touch) ? ((tree_q & ~s1_path) | (s1_value & s1_path)) : tree_q;

    assign valid_next = fill_here ? ((valid_after_s1 & ~fill_clear) | fill_mark) : valid_after_s1;
    assign tree_next = (fill_here & fill_touch) ? ((tree_after_s1 & ~fill_path) | (fill_value & fill_path))
                                                : tree_after_s1;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_q <= '0;
        tree_q <= '0;
      end else begin
        valid_q <= valid_next;
        tree_q <= tree_next;
      end
    end

    assign valid_rows[set] = valid_q;
    assign tree_rows[set] = tree_q;
  end

endmodule
