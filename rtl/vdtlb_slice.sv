// One Valley-DTLB slice: 4 KB, victim, 2 MB and 1 GB translations behind a three-stage pipeline.
module vdtlb_slice
  import vdtlb_pkg::*;
#(
  parameter int GB_ENTRIES = 16                 // 4 to 16
) (
  input  logic                  clk_core,
  input  logic                  rst_n,
  input  logic                  scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                  test_mode,
  input  logic [1:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]            scan_out,

  input  logic                  lka_valid,
  input  logic [VA_BITS-1:0]    lka_va,
  input  logic [PASID_BITS-1:0] lka_pasid,
  input  logic [FN_BITS-1:0]    lka_fn,
  input  logic [1:0]            lka_acc,

  input  logic                  lkb_valid,
  input  logic [VA_BITS-1:0]    lkb_va,
  input  logic [PASID_BITS-1:0] lkb_pasid,
  input  logic [FN_BITS-1:0]    lkb_fn,
  input  logic [1:0]            lkb_acc,

  input  logic                  fl_valid,
  input  logic [VA_BITS-1:0]    fl_va,
  input  logic [PASID_BITS-1:0] fl_pasid,
  input  logic [FN_BITS-1:0]    fl_fn,
  input  logic [PA_BITS-1:0]    fl_pa,
  input  logic [PERM_BITS-1:0]  fl_perm,
  input  logic [1:0]            fl_size,
  input  logic [3:0]            fl_mask,

  input  logic                  iv_start,
  input  logic [2:0]            iv_op,
  input  logic [VA_BITS-1:0]    iv_va,
  input  logic [5:0]            iv_range,
  input  logic [PASID_BITS-1:0] iv_pasid,
  input  logic [FN_BITS-1:0]    iv_fn,

  output logic                  rs_valid,
  output logic                  rs_port,
  output logic [PA_BITS-1:0]    rs_pa,
  output logic [PERM_BITS-1:0]  rs_perm,
  output logic [1:0]            rs_size,
  output logic                  rs_hit,

  output logic                  st_slot_req,
  output logic                  st_walk_done,
  output logic                  st_fill_done,
  output logic                  st_fill_drop
);

  localparam int GB_INDEX_BITS = $clog2(GB_ENTRIES);

  // SCAN
  // The chains are stitched in layout. test_mode has no use inside a slice, because the slice
  // reset is a plain registered input that scan controls directly.
  assign scan_out = 2'b00;

  // RESET
  logic rst_q;
  logic reset;

  always_ff @(posedge clk_core) begin
    rst_q <= rst_n;
  end

  assign reset = ~rst_q;

  // LOOKUP PIN REGISTERS
  logic                  lka_valid_q;
  logic [VA_BITS-1:0]    lka_va_q;
  logic [PASID_BITS-1:0] lka_pasid_q;
  logic [FN_BITS-1:0]    lka_fn_q;
  logic [1:0]            lka_acc_q;
  logic                  lkb_valid_q;
  logic [VA_BITS-1:0]    lkb_va_q;
  logic [PASID_BITS-1:0] lkb_pasid_q;
  logic [FN_BITS-1:0]    lkb_fn_q;
  logic [1:0]            lkb_acc_q;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      lka_valid_q <= 1'b0;
      lkb_valid_q <= 1'b0;
    end else begin
      lka_valid_q <= lka_valid;
      lkb_valid_q <= lkb_valid;
    end
  end

  always_ff @(posedge clk_core) begin
    lka_va_q <= lka_va;
    lka_pasid_q <= lka_pasid;
    lka_fn_q <= lka_fn;
    lka_acc_q <= lka_acc;
    lkb_va_q <= lkb_va;
    lkb_pasid_q <= lkb_pasid;
    lkb_fn_q <= lkb_fn;
    lkb_acc_q <= lkb_acc;
  end

  // FILL AND WALK UNITS
  entry_t                   fill_entry;
  logic [1:0]               fill_size;
  logic [7:0]               fill_set_4k;
  logic [5:0]               fill_set_2m;
  logic [7:0]               fill_write_set_4k;
  logic [5:0]               fill_write_set_2m;
  logic                     fill_want_write;
  logic                     fill_want_probe;
  logic [3:0]               fill_write_4k;
  logic [1:0]               fill_way_4k;
  logic                     fill_move;
  logic                     fill_move_way;
  logic [1:0]               fill_clear_victim;
  logic                     fill_write_2m;
  logic                     fill_way_2m;
  logic                     fill_write_gb;
  logic [GB_INDEX_BITS-1:0] fill_index_gb;
  logic [ROW_BITS-1:0]      fill_row_4k;
  logic [2*ROW_BITS-1:0]    fill_row_victim;
  logic [2*ROW_BITS-1:0]    fill_row_2m;
  logic                     fill_slot_request;
  logic                     fill_done;
  logic                     fill_drop;

  logic [2:0]               desc_op;
  logic [VA_BITS-1:0]       desc_va;
  logic [5:0]               desc_range;
  logic [PASID_BITS-1:0]    desc_pasid;
  logic [FN_BITS-1:0]       desc_fn;
  logic                     walk_in_progress;
  logic                     walk_step_wanted;
  logic [7:0]               walk_step_set;
  logic                     walk_step_side;
  logic                     walk_step_first;
  logic                     walk_step_last;
  logic                     walk_slot_request;

  // S0 ARBITRATION
  // A lookup always goes first, then a probed fill's write, a walk step and a fill probe.
  logic take_lookup;
  logic take_write;
  logic take_step;
  logic take_probe;

  assign take_lookup = lka_valid_q | lkb_valid_q;
  assign take_write = ~take_lookup & fill_want_write;
  assign take_step = ~take_lookup & ~fill_want_write & walk_step_wanted;
  assign take_probe = ~take_lookup & ~fill_want_write & ~walk_step_wanted & fill_want_probe;

  // S0 KEY AND SET INDICES
  logic [VA_BITS-1:0]    s0_va;
  logic [PASID_BITS-1:0] s0_pasid;
  logic [FN_BITS-1:0]    s0_fn;
  logic [1:0]            s0_acc;
  logic [7:0]            s0_set_4k;
  logic [5:0]            s0_set_2m;
  logic [7:0]            lka_set_4k;
  logic [7:0]            lkb_set_4k;
  logic [5:0]            lka_set_2m;
  logic [5:0]            lkb_set_2m;

  assign lka_set_4k = set_4k(lka_va_q, lka_pasid_q, lka_fn_q);
  assign lkb_set_4k = set_4k(lkb_va_q, lkb_pasid_q, lkb_fn_q);
  assign lka_set_2m = set_2m(lka_va_q, lka_pasid_q, lka_fn_q);
  assign lkb_set_2m = set_2m(lkb_va_q, lkb_pasid_q, lkb_fn_q);

  // A walk step carries no key, so the key of the held fill stays on the bus.
  always_comb begin
    s0_va = fill_entry.va;
    s0_pasid = fill_entry.pasid;
    s0_fn = fill_entry.fn;
    s0_acc = ACC_READ;
    s0_set_4k = fill_set_4k;
    s0_set_2m = fill_set_2m;
    if (lka_valid_q) begin
      s0_va = lka_va_q;
      s0_pasid = lka_pasid_q;
      s0_fn = lka_fn_q;
      s0_acc = lka_acc_q;
      s0_set_4k = lka_set_4k;
      s0_set_2m = lka_set_2m;
    end else if (lkb_valid_q) begin
      s0_va = lkb_va_q;
      s0_pasid = lkb_pasid_q;
      s0_fn = lkb_fn_q;
      s0_acc = lkb_acc_q;
      s0_set_4k = lkb_set_4k;
      s0_set_2m = lkb_set_2m;
    end else if (take_step) begin
      s0_set_4k = walk_step_set;
      s0_set_2m = walk_step_set[5:0];
    end
  end

  // S0 SRAM READS
  logic s0_read_4k;
  logic s0_read_victim;
  logic s0_read_2m;
  logic s0_compare_gb;

  assign s0_read_4k = take_lookup | take_step | (take_probe & (fill_size == SIZE_4K));
  assign s0_read_victim = take_lookup | (take_step & walk_step_side) | (take_probe & (fill_size == SIZE_4K));
  assign s0_read_2m = take_lookup | (take_step & walk_step_side) | (take_probe & (fill_size == SIZE_2M));
  assign s0_compare_gb = take_lookup | (take_probe & (fill_size == SIZE_1G));

  // SRAMS
  // Each SRAM has a clock gate of its own, open only in the cycles that write it or read a row
  // with a valid entry. Every use of a row in S1 is qualified by the valid bits that the bank
  // state registers from the same S0 read, so a row that was not read is never used. The enable
  // also drives the SRAM's chip enable.
  // Row bits 127:109 of every entry are written as zero and never read.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [3:0][ROW_BITS-1:0] read_4k;
  logic [2*ROW_BITS-1:0]    read_victim;
  logic [2*ROW_BITS-1:0]    read_2m;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [3:0]               s0_valid_4k;
  logic [1:0]               s0_valid_victim;
  logic [1:0]               s0_valid_2m;
  logic [3:0]               sram_enable_4k;
  logic [3:0]               sram_clock_4k;
  logic                     sram_enable_victim;
  logic                     sram_clock_victim;
  logic                     sram_enable_2m;
  logic                     sram_clock_2m;

  for (genvar way = 0; way < 4; way++) begin : g_way
    assign sram_enable_4k[way] = (s0_read_4k & s0_valid_4k[way]) | fill_write_4k[way];

    vdtlb_clock_gate u_sram_gate (
      .clk         (clk_core),
      .enable      (sram_enable_4k[way]),
      .test_enable (scan_en),
      .gated_clk   (sram_clock_4k[way])
    );

    vdtlb_sram_256x128 u_sram (
      .clk        (sram_clock_4k[way]),
      .enable     (sram_enable_4k[way]),
      .write      (fill_write_4k[way]),
      .address    (s0_set_4k),
      .write_data (fill_row_4k),
      .read_data  (read_4k[way])
    );
  end

  assign sram_enable_victim = (s0_read_victim & (|s0_valid_victim)) | fill_move;
  assign sram_enable_2m = (s0_read_2m & (|s0_valid_2m)) | fill_write_2m;

  vdtlb_clock_gate u_sram_gate_victim (
    .clk         (clk_core),
    .enable      (sram_enable_victim),
    .test_enable (scan_en),
    .gated_clk   (sram_clock_victim)
  );

  vdtlb_sram_64x256 u_sram_victim (
    .clk        (sram_clock_victim),
    .enable     (sram_enable_victim),
    .write      (fill_move),
    .address    (s0_set_4k[5:0]),
    .write_data (fill_row_victim),
    .read_data  (read_victim)
  );

  vdtlb_clock_gate u_sram_gate_2m (
    .clk         (clk_core),
    .enable      (sram_enable_2m),
    .test_enable (scan_en),
    .gated_clk   (sram_clock_2m)
  );

  vdtlb_sram_64x256 u_sram_2m (
    .clk        (sram_clock_2m),
    .enable     (sram_enable_2m),
    .write      (fill_write_2m),
    .address    (s0_set_2m),
    .write_data (fill_row_2m),
    .read_data  (read_2m)
  );

  // S1 REGISTERS
  logic                  s1_lookup;
  logic                  s1_port;
  logic [1:0]            s1_acc;
  logic                  s1_walk;
  logic                  s1_walk_first;
  logic                  s1_walk_last;
  logic                  s1_read_4k;
  logic                  s1_read_victim;
  logic                  s1_read_2m;
  logic                  s1_compare_gb;
  logic [7:0]            s1_set_4k;
  logic [5:0]            s1_set_2m;
  logic [VA_BITS-1:0]    s1_va;
  logic [PASID_BITS-1:0] s1_pasid;
  logic [FN_BITS-1:0]    s1_fn;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      s1_lookup <= 1'b0;
      s1_port <= 1'b0;
      s1_acc <= '0;
      s1_walk <= 1'b0;
      s1_walk_first <= 1'b0;
      s1_walk_last <= 1'b0;
      s1_read_4k <= 1'b0;
      s1_read_victim <= 1'b0;
      s1_read_2m <= 1'b0;
      s1_compare_gb <= 1'b0;
      s1_set_4k <= '0;
      s1_set_2m <= '0;
    end else begin
      s1_lookup <= take_lookup;
      s1_port <= ~lka_valid_q;
      s1_acc <= s0_acc;
      s1_walk <= take_step;
      s1_walk_first <= take_step & walk_step_first;
      s1_walk_last <= take_step & walk_step_last;
      s1_read_4k <= s0_read_4k;
      s1_read_victim <= s0_read_victim;
      s1_read_2m <= s0_read_2m;
      s1_compare_gb <= s0_compare_gb;
      s1_set_4k <= s0_set_4k;
      s1_set_2m <= s0_set_2m;
    end
  end

  always_ff @(posedge clk_core) begin
    s1_va <= s0_va;
    s1_pasid <= s0_pasid;
    s1_fn <= s0_fn;
  end

  // S1 ROWS
  logic [3:0][ENTRY_BITS-1:0] rows_4k;
  logic [1:0][ENTRY_BITS-1:0] rows_victim;
  logic [1:0][ENTRY_BITS-1:0] rows_2m;

  for (genvar way = 0; way < 4; way++) begin : g_rows_4k
    assign rows_4k[way] = read_4k[way][ENTRY_BITS-1:0];
  end

  for (genvar way = 0; way < 2; way++) begin : g_rows_wide
    assign rows_victim[way] = read_victim[way*ROW_BITS +: ENTRY_BITS];
    assign rows_2m[way] = read_2m[way*ROW_BITS +: ENTRY_BITS];
  end

  // S1 BANK STATE
  logic [3:0] valid_4k;
  logic [2:0] tree_4k;
  logic [1:0] valid_victim;
  logic       tree_victim;
  logic [1:0] valid_2m;
  logic       tree_2m;
  logic [3:0] match_4k;
  logic [1:0] match_victim;
  logic [1:0] match_2m;
  logic [3:0] desc_4k;
  logic [1:0] desc_victim;
  logic [1:0] desc_2m;
  logic [3:0] clear_4k;
  logic [1:0] clear_victim;
  logic [1:0] clear_2m;
  logic [1:0] match_way_4k;
  logic [3:0][PA_BITS-1:0]   masked_pa_4k;
  logic [3:0][PERM_BITS-1:0] masked_perm_4k;
  logic [1:0][PA_BITS-1:0]   masked_pa_victim;
  logic [1:0][PERM_BITS-1:0] masked_perm_victim;
  logic [1:0][PA_BITS-1:9]   masked_pa_2m;
  logic [1:0][PERM_BITS-1:0] masked_perm_2m;

  // S1 COMPARE
  for (genvar way = 0; way < 4; way++) begin : g_compare_4k
    entry_t row;

    assign row = entry_t'(rows_4k[way]);
    assign match_4k[way] = s1_read_4k & valid_4k[way] & (row.va == s1_va) & (row.pasid == s1_pasid) & (row.fn == s1_fn);
    assign desc_4k[way] = descriptor_match(desc_op, desc_va, desc_range, desc_pasid, desc_fn, SIZE_4K,
                                           row.va, row.pasid, row.fn);
    assign clear_4k[way] = s1_walk & valid_4k[way] & desc_4k[way];
    assign masked_pa_4k[way] = {PA_BITS{match_4k[way]}} & row.pa;
    assign masked_perm_4k[way] = {PERM_BITS{match_4k[way]}} & row.perm;
  end

  for (genvar way = 0; way < 2; way++) begin : g_compare_wide
    entry_t victim_row;
    entry_t large_row;

    assign victim_row = entry_t'(rows_victim[way]);
    assign match_victim[way] = s1_read_victim & valid_victim[way] & (victim_row.va == s1_va)
                             & (victim_row.pasid == s1_pasid) & (victim_row.fn == s1_fn);
    assign desc_victim[way] = descriptor_match(desc_op, desc_va, desc_range, desc_pasid, desc_fn, SIZE_4K,
                                               victim_row.va, victim_row.pasid, victim_row.fn);
    assign clear_victim[way] = s1_walk & s1_read_victim & valid_victim[way] & desc_victim[way];
    assign masked_pa_victim[way] = {PA_BITS{match_victim[way]}} & victim_row.pa;
    assign masked_perm_victim[way] = {PERM_BITS{match_victim[way]}} & victim_row.perm;

    assign large_row = entry_t'(rows_2m[way]);
    assign match_2m[way] = s1_read_2m & valid_2m[way] & (large_row.va[VA_BITS-1:9] == s1_va[VA_BITS-1:9])
                         & (large_row.pasid == s1_pasid) & (large_row.fn == s1_fn);
    assign desc_2m[way] = descriptor_match(desc_op, desc_va, desc_range, desc_pasid, desc_fn, SIZE_2M,
                                           large_row.va, large_row.pasid, large_row.fn);
    assign clear_2m[way] = s1_walk & s1_read_2m & valid_2m[way] & desc_2m[way];
    assign masked_pa_2m[way] = {(PA_BITS - 9){match_2m[way]}} & large_row.pa[PA_BITS-1:9];
    assign masked_perm_2m[way] = {PERM_BITS{match_2m[way]}} & large_row.perm;
  end

  assign match_way_4k = {match_4k[3] | match_4k[2], match_4k[3] | match_4k[1]};

  // BANK STATE
  vdtlb_slice_bank_state #(
    .SETS (256),
    .WAYS (4)
  ) u_state_4k (
    .clk        (clk_core),
    .reset      (reset),
    .s0_set     (s0_set_4k),
    .s1_set     (s1_set_4k),
    .s1_update  (s1_lookup | s1_walk),
    .s0_valid   (s0_valid_4k),
    .s1_valid   (valid_4k),
    .s1_tree    (tree_4k),
    .s1_clear   (clear_4k),
    .s1_touch   (s1_lookup & (|match_4k)),
    .s1_way     (match_way_4k),
    .fill_set   (fill_write_set_4k),
    .fill_mark  (fill_write_4k),
    .fill_clear (4'b0000),
    .fill_touch (|fill_write_4k),
    .fill_way   (fill_way_4k)
  );

  vdtlb_slice_bank_state #(
    .SETS (64),
    .WAYS (2)
  ) u_state_victim (
    .clk        (clk_core),
    .reset      (reset),
    .s0_set     (s0_set_4k[5:0]),
    .s1_set     (s1_set_4k[5:0]),
    .s1_update  (s1_lookup | s1_walk),
    .s0_valid   (s0_valid_victim),
    .s1_valid   (valid_victim),
    .s1_tree    (tree_victim),
    .s1_clear   (clear_victim),
    .s1_touch   (s1_lookup & (|match_victim)),
    .s1_way     (match_victim[1]),
    .fill_set   (fill_write_set_4k[5:0]),
    .fill_mark  (fill_move ? (2'b01 << fill_move_way) : 2'b00),
    .fill_clear (fill_clear_victim),
    .fill_touch (fill_move),
    .fill_way   (fill_move_way)
  );

  vdtlb_slice_bank_state #(
    .SETS (64),
    .WAYS (2)
  ) u_state_2m (
    .clk        (clk_core),
    .reset      (reset),
    .s0_set     (s0_set_2m),
    .s1_set     (s1_set_2m),
    .s1_update  (s1_lookup | s1_walk),
    .s0_valid   (s0_valid_2m),
    .s1_valid   (valid_2m),
    .s1_tree    (tree_2m),
    .s1_clear   (clear_2m),
    .s1_touch   (s1_lookup & (|match_2m)),
    .s1_way     (match_2m[1]),
    .fill_set   (fill_write_set_2m),
    .fill_mark  (fill_write_2m ? (2'b01 << fill_way_2m) : 2'b00),
    .fill_clear (2'b00),
    .fill_touch (fill_write_2m),
    .fill_way   (fill_way_2m)
  );

  // 1 GB ENTRIES
  logic                     hit_gb;
  logic [21:0]              hit_pa_gb;
  logic [PERM_BITS-1:0]     hit_perm_gb;
  logic [GB_INDEX_BITS-1:0] target_gb;

  vdtlb_slice_gb #(
    .GB_ENTRIES (GB_ENTRIES)
  ) u_gb (
    .clk         (clk_core),
    .reset       (reset),
    .scan_en     (scan_en),
    .compare     (s1_compare_gb),
    .touch       (s1_lookup),
    .key_va      (s1_va[VA_BITS-1:18]),
    .key_pasid   (s1_pasid),
    .key_fn      (s1_fn),
    .hit         (hit_gb),
    .hit_pa      (hit_pa_gb),
    .hit_perm    (hit_perm_gb),
    .target      (target_gb),
    .walk_clear  (s1_walk_first),
    .desc_op     (desc_op),
    .desc_va     (desc_va),
    .desc_range  (desc_range),
    .desc_pasid  (desc_pasid),
    .desc_fn     (desc_fn),
    .write       (fill_write_gb),
    .write_index (fill_index_gb),
    .write_va    (fill_entry.va[VA_BITS-1:18]),
    .write_pasid (fill_entry.pasid),
    .write_fn    (fill_entry.fn),
    .write_pa    (fill_entry.pa[PA_BITS-1:18]),
    .write_perm  (fill_entry.perm)
  );

  vdtlb_slice_fill #(
    .GB_INDEX_BITS (GB_INDEX_BITS)
  ) u_fill (
    .clk              (clk_core),
    .reset            (reset),
    .scan_en          (scan_en),
    .fl_valid         (fl_valid),
    .fl_va            (fl_va),
    .fl_pasid         (fl_pasid),
    .fl_fn            (fl_fn),
    .fl_pa            (fl_pa),
    .fl_perm          (fl_perm),
    .fl_size          (fl_size),
    .fl_mask          (fl_mask),
    .entry            (fill_entry),
    .size             (fill_size),
    .set_index_4k     (fill_set_4k),
    .set_index_2m     (fill_set_2m),
    .write_set_4k     (fill_write_set_4k),
    .write_set_2m     (fill_write_set_2m),
    .want_write       (fill_want_write),
    .want_probe       (fill_want_probe),
    .take_write       (take_write),
    .take_probe       (take_probe),
    .match_4k         (match_4k),
    .valid_4k         (valid_4k),
    .tree_4k          (tree_4k),
    .rows_4k          (rows_4k),
    .match_victim     (match_victim),
    .valid_victim     (valid_victim),
    .tree_victim      (tree_victim),
    .rows_victim      (rows_victim),
    .match_2m         (match_2m),
    .valid_2m         (valid_2m),
    .tree_2m          (tree_2m),
    .rows_2m          (rows_2m),
    .target_gb        (target_gb),
    .walk_in_progress (walk_in_progress),
    .desc_op          (desc_op),
    .desc_va          (desc_va),
    .desc_range       (desc_range),
    .desc_pasid       (desc_pasid),
    .desc_fn          (desc_fn),
    .walk_s1_set      (s1_set_4k),
    .walk_s1_clear_4k (clear_4k),
    .write_4k         (fill_write_4k),
    .way_4k           (fill_way_4k),
    .move             (fill_move),
    .move_way         (fill_move_way),
    .clear_victim     (fill_clear_victim),
    .write_2m         (fill_write_2m),
    .way_2m           (fill_way_2m),
    .write_gb         (fill_write_gb),
    .index_gb         (fill_index_gb),
    .row_4k           (fill_row_4k),
    .row_victim       (fill_row_victim),
    .row_2m           (fill_row_2m),
    .slot_request     (fill_slot_request),
    .fill_done        (fill_done),
    .fill_drop        (fill_drop)
  );

  vdtlb_slice_walk u_walk (
    .clk          (clk_core),
    .reset        (reset),
    .iv_start     (iv_start),
    .iv_op        (iv_op),
    .iv_va        (iv_va),
    .iv_range     (iv_range),
    .iv_pasid     (iv_pasid),
    .iv_fn        (iv_fn),
    .desc_op      (desc_op),
    .desc_va      (desc_va),
    .desc_range   (desc_range),
    .desc_pasid   (desc_pasid),
    .desc_fn      (desc_fn),
    .in_progress  (walk_in_progress),
    .step_wanted  (walk_step_wanted),
    .step_set     (walk_step_set),
    .step_side    (walk_step_side),
    .step_first   (walk_step_first),
    .step_last    (walk_step_last),
    .step_taken   (take_step),
    .s1_last      (s1_walk_last),
    .slot_request (walk_slot_request)
  );

  // S2 REGISTERS
  // One matching entry per bank is carried to S2, where the bank order is applied.
  logic                 s2_valid;
  logic                 s2_port;
  logic [1:0]           s2_acc;
  logic [17:0]          s2_va;             // va[17:0]
  logic                 s2_found_4k;
  logic                 s2_found_victim;
  logic                 s2_found_2m;
  logic                 s2_found_gb;
  logic [PA_BITS-1:0]   s2_pa_4k;
  logic [PERM_BITS-1:0] s2_perm_4k;
  logic [PA_BITS-1:0]   s2_pa_victim;
  logic [PERM_BITS-1:0] s2_perm_victim;
  logic [PA_BITS-1:9]   s2_pa_2m;
  logic [PERM_BITS-1:0] s2_perm_2m;
  logic [PA_BITS-1:18]  s2_pa_gb;
  logic [PERM_BITS-1:0] s2_perm_gb;
  logic [PA_BITS-1:0]   pa_4k;
  logic [PERM_BITS-1:0] perm_4k;
  logic [PA_BITS-1:0]   pa_victim;
  logic [PERM_BITS-1:0] perm_victim;
  logic [PA_BITS-1:9]   pa_2m;
  logic [PERM_BITS-1:0] perm_2m;

  assign pa_4k = masked_pa_4k[0] | masked_pa_4k[1] | masked_pa_4k[2] | masked_pa_4k[3];
  assign perm_4k = masked_perm_4k[0] | masked_perm_4k[1] | masked_perm_4k[2] | masked_perm_4k[3];
  assign pa_victim = masked_pa_victim[0] | masked_pa_victim[1];
  assign perm_victim = masked_perm_victim[0] | masked_perm_victim[1];
  assign pa_2m = masked_pa_2m[0] | masked_pa_2m[1];
  assign perm_2m = masked_perm_2m[0] | masked_perm_2m[1];

  always_ff @(posedge clk_core) begin
    if (reset) begin
      s2_valid <= 1'b0;
      s2_port <= 1'b0;
      s2_found_4k <= 1'b0;
      s2_found_victim <= 1'b0;
      s2_found_2m <= 1'b0;
      s2_found_gb <= 1'b0;
    end else begin
      s2_valid <= s1_lookup;
      s2_port <= s1_lookup & s1_port;
      s2_found_4k <= s1_lookup & (|match_4k);
      s2_found_victim <= s1_lookup & (|match_victim);
      s2_found_2m <= s1_lookup & (|match_2m);
      s2_found_gb <= s1_lookup & hit_gb;
    end
  end

  always_ff @(posedge clk_core) begin
    s2_acc <= s1_acc;
    s2_va <= s1_va[17:0];
    s2_pa_4k <= pa_4k;
    s2_perm_4k <= perm_4k;
    s2_pa_victim <= pa_victim;
    s2_perm_victim <= perm_victim;
    s2_pa_2m <= pa_2m;
    s2_perm_2m <= perm_2m;
    s2_pa_gb <= hit_pa_gb;
    s2_perm_gb <= hit_perm_gb;
  end

  // S2 SELECT
  logic [PA_BITS-1:0]   s2_pa;
  logic [PERM_BITS-1:0] s2_perm;
  logic [1:0]           s2_size;
  logic                 s2_allowed;

  always_comb begin
    if (s2_found_4k) begin
      s2_pa = s2_pa_4k;
      s2_perm = s2_perm_4k;
      s2_size = SIZE_4K;
    end else if (s2_found_victim) begin
      s2_pa = s2_pa_victim;
      s2_perm = s2_perm_victim;
      s2_size = SIZE_4K;
    end else if (s2_found_2m) begin
      s2_pa = {s2_pa_2m, s2_va[8:0]};
      s2_perm = s2_perm_2m;
      s2_size = SIZE_2M;
    end else if (s2_found_gb) begin
      s2_pa = {s2_pa_gb, s2_va};
      s2_perm = s2_perm_gb;
      s2_size = SIZE_1G;
    end else begin
      s2_pa = '0;
      s2_perm = '0;
      s2_size = SIZE_4K;
    end
  end

  assign s2_allowed = (s2_found_4k | s2_found_victim | s2_found_2m | s2_found_gb) & access_allowed(s2_perm, s2_acc);

  // RESPONSE REGISTER
  always_ff @(posedge clk_core) begin
    if (reset) begin
      rs_valid <= 1'b0;
      rs_port <= 1'b0;
      rs_pa <= '0;
      rs_perm <= '0;
      rs_size <= '0;
      rs_hit <= 1'b0;
    end else begin
      rs_valid <= s2_valid;
      rs_port <= s2_port;
      rs_pa <= s2_allowed ? s2_pa : '0;
      rs_perm <= s2_perm;
      rs_size <= s2_size;
      rs_hit <= s2_allowed;
    end
  end

  // STATUS REGISTERS
  // A fill that waits behind walk steps asks for no cycles of its own: the walk's pace decides,
  // and the fill goes once its steps are issued.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      st_slot_req <= 1'b0;
      st_walk_done <= 1'b0;
      st_fill_done <= 1'b0;
      st_fill_drop <= 1'b0;
    end else begin
      st_slot_req <= walk_slot_request | (fill_slot_request & ~walk_step_wanted);
      st_walk_done <= s1_walk_last;
      st_fill_done <= fill_done;
      st_fill_drop <= fill_drop;
    end
  end

endmodule
