// The 1 GB entries of a slice: fully associative, in flops, with a tree pseudo-LRU.
module vdtlb_slice_gb
  import vdtlb_pkg::*;
#(
  parameter int GB_ENTRIES = 16,
  localparam int INDEX_BITS = $clog2(GB_ENTRIES)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // S1 COMPARE
  input  logic                  compare,       // lookup or 1 GB probe in S1
  input  logic                  touch,         // lookup in S1
  input  logic [17:0]           key_va,        // va[35:18]
  input  logic [PASID_BITS-1:0] key_pasid,
  input  logic [FN_BITS-1:0]    key_fn,
  output logic                  hit,
  output logic [21:0]           hit_pa,        // pa[39:18]
  output logic [PERM_BITS-1:0]  hit_perm,
  output logic [INDEX_BITS-1:0] target,        // fill target if the S1 op is a probe

  // WALK STEP 0 IN S1
  input  logic                  walk_clear,
  input  logic [2:0]            desc_op,
  input  logic [VA_BITS-1:0]    desc_va,
  input  logic [5:0]            desc_range,
  input  logic [PASID_BITS-1:0] desc_pasid,
  input  logic [FN_BITS-1:0]    desc_fn,

  // FILL WRITE
  input  logic                  write,
  input  logic [INDEX_BITS-1:0] write_index,
  input  logic [17:0]           write_va,
  input  logic [PASID_BITS-1:0] write_pasid,
  input  logic [FN_BITS-1:0]    write_fn,
  input  logic [21:0]           write_pa,
  input  logic [PERM_BITS-1:0]  write_perm
);

  localparam int LEAVES = 1 << INDEX_BITS;

  logic [GB_ENTRIES-1:0] valid_q;
  logic [LEAVES-2:0]     tree_q;
  logic [GB_ENTRIES-1:0] match;
  logic [GB_ENTRIES-1:0] clear;
  logic [INDEX_BITS-1:0] match_index;
  logic [INDEX_BITS-1:0] free_index;
  logic                  any_free;
  logic [INDEX_BITS-1:0] victim_index;
  logic [LEAVES-1:0]     present;
  logic [LEAVES-2:0]     s1_path;
  logic [LEAVES-2:0]     s1_value;
  logic [LEAVES-2:0]     write_path;
  logic [LEAVES-2:0]     write_value;
  logic [LEAVES-2:0]     tree_after_s1;
  logic [21:0]           pa_rows [GB_ENTRIES];
  logic [PERM_BITS-1:0]  perm_rows [GB_ENTRIES];

  // ENTRIES
  // The entry data has no reset. An entry is read only through its valid bit.
  for (genvar entry = 0; entry < GB_ENTRIES; entry++) begin : g_entry
    localparam logic [INDEX_BITS-1:0] ENTRY_INDEX = INDEX_BITS'(entry);

    logic                  load;
    logic                  gated_clk;
    logic [17:0]           va_q;
    logic [PASID_BITS-1:0] pasid_q;
    logic [FN_BITS-1:0]    fn_q;
    logic [21:0]           pa_q;
    logic [PERM_BITS-1:0]  perm_q;

    assign load = write & (write_index == ENTRY_INDEX);

    vdtlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (load | reset),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      va_q <= write_va;
      pasid_q <= write_pasid;
      fn_q <= write_fn;
      pa_q <= write_pa;
      perm_q <= write_perm;
    end

    assign match[entry] = compare & valid_q[entry] & (va_q == key_va) & (pasid_q == key_pasid) & (fn_q == key_fn);
    assign clear[entry] = walk_clear & valid_q[entry]
                        & descriptor_match(desc_op, desc_va, desc_range, desc_pasid, desc_fn, SIZE_1G,
                                           {va_q, 18'b0}, pasid_q, fn_q);

    assign pa_rows[entry] = pa_q;
    assign perm_rows[entry] = perm_q;
  end

  // HIT DATA
  always_comb begin
    hit_pa = '0;
    hit_perm = '0;
    for (int entry = 0; entry < GB_ENTRIES; entry++) begin
      hit_pa = hit_pa | ({22{match[entry]}} & pa_rows[entry]);
      hit_perm = hit_perm | ({PERM_BITS{match[entry]}} & perm_rows[entry]);
    end
  end

  assign hit = |match;

  // FILL TARGET
  always_comb begin
    match_index = '0;
    for (int entry = 0; entry < GB_ENTRIES; entry++) begin
      if (match[entry]) begin
        match_index = match_index | INDEX_BITS'(entry);
      end
    end
  end

  always_comb begin
    free_index = '0;
    for (int entry = GB_ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        free_index = INDEX_BITS'(entry);
      end
    end
  end

  assign any_free = ~&valid_q;

  // Leaves past GB_ENTRIES do not exist and are never chosen.
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_present
    assign present[leaf] = (leaf < GB_ENTRIES);
  end

  vdtlb_slice_plru_pick #(
    .LEAVES (LEAVES)
  ) u_pick (
    .tree    (tree_q),
    .allowed (present),
    .leaf    (victim_index)
  );

  assign target = hit ? match_index : (any_free ? free_index : victim_index);

  // VALID BITS
  // The walk clears at the end of its S1 and a fill write sets afterwards.
  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= '0;
    end else begin
      for (int entry = 0; entry < GB_ENTRIES; entry++) begin
        if (write && write_index == INDEX_BITS'(entry)) begin
          valid_q[entry] <= 1'b1;
        end else if (clear[entry]) begin
          valid_q[entry] <= 1'b0;
        end
      end
    end
  end

  // REPLACEMENT TREE
  vdtlb_slice_plru_touch #(
    .LEAVES (LEAVES)
  ) u_s1_touch (
    .leaf    (match_index),
    .on_path (s1_path),
    .value   (s1_value)
  );

  vdtlb_slice_plru_touch #(
    .LEAVES (LEAVES)
  ) u_write_touch (
    .leaf    (write_index),
    .on_path (write_path),
    .value   (write_value)
  );

  assign tree_after_s1 = (touch & hit) ? ((tree_q & ~s1_path) | (s1_value & s1_path)) : tree_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      tree_q <= '0;
    end else if (write) begin
      tree_q <= (tree_after_s1 & ~write_path) | (write_value & write_path);
    end else begin
      tree_q <= tree_after_s1;
    end
  end

endmodule
