// Fill unit of a slice: the held fill, its probe, its write and the move of an evicted entry.
module vdtlb_slice_fill
  import vdtlb_pkg::*;
#(
  parameter int GB_INDEX_BITS = 3
) (
  input  logic                            clk,
  input  logic                            reset,
  input  logic                            scan_en,

  // FILL PINS
  input  logic                            fl_valid,
  input  logic [VA_BITS-1:0]              fl_va,
  input  logic [PASID_BITS-1:0]           fl_pasid,
  input  logic [FN_BITS-1:0]              fl_fn,
  input  logic [PA_BITS-1:0]              fl_pa,
  input  logic [PERM_BITS-1:0]            fl_perm,
  input  logic [1:0]                      fl_size,
  input  logic [3:0]                      fl_mask,

  // HELD FILL
  output entry_t                          entry,
  output logic [1:0]                      size,
  output logic [7:0]                      set_index_4k,
  output logic [5:0]                      set_index_2m,
  output logic [7:0]                      write_set_4k,
  output logic [5:0]                      write_set_2m,

  // S0
  output logic                            want_write,
  output logic                            want_probe,
  input  logic                            take_write,
  input  logic                            take_probe,

  // PROBE RESULTS IN S1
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

  // WALK
  input  logic                            walk_in_progress,
  input  logic [2:0]                      desc_op,
  input  logic [VA_BITS-1:0]              desc_va,
  input  logic [5:0]                      desc_range,
  input  logic [PASID_BITS-1:0]           desc_pasid,
  input  logic [FN_BITS-1:0]              desc_fn,
  input  logic [7:0]                      walk_s1_set,
  input  logic [3:0]                      walk_s1_clear_4k,

  // WRITE, IN THE S0 CYCLE OF take_write
  output logic [3:0]                      write_4k,
  output logic [1:0]                      way_4k,
  output logic                            move,
  output logic                            move_way,
  output logic [1:0]                      clear_victim,
  output logic                            write_2m,
  output logic                            way_2m,
  output logic                            write_gb,
  output logic [GB_INDEX_BITS-1:0]        index_gb,
  output logic [ROW_BITS-1:0]             row_4k,
  output logic [2*ROW_BITS-1:0]           row_victim,
  output logic [2*ROW_BITS-1:0]           row_2m,

  // STATUS
  output logic                            slot_request,  // fill share of st_slot_req, registered outside
  output logic                            fill_done,
  output logic                            fill_drop
);

  typedef enum logic [1:0] {
    IDLE   = 2'd0,
    WAIT   = 2'd1,  // waiting for its probe
    PROBED = 2'd2,  // probe in S1
    READY  = 2'd3   // waiting for its write
  } fill_state_t;

  fill_state_t               state_q;
  fill_state_t               state_next;
  logic                      valid_q;
  logic [3:0]                mask_q;
  logic [4:0]                age_q;
  logic [4:0]                age_after;
  logic                      accept;
  logic                      arrival_drop;
  logic                      hold_clk;
  logic                      capture;
  logic                      capture_data;
  logic                      probe_4k;
  logic                      probe_2m;

  // 4 KB choice in S1
  logic [3:0]                free_4k;
  logic [1:0]                match_way_4k;
  logic [1:0]                free_way_4k;
  logic [1:0]                plru_way_4k;
  logic [1:0]                target_4k_d;
  logic                      evict_d;
  logic                      move_way_d;
  logic                      target_2m_d;

  // held choice
  logic [1:0]                target_4k_q;
  logic                      evict_q;
  logic                      evict_valid_q;
  logic                      evict_match;
  logic                      copy_valid_q;
  logic                      copy_way_q;
  logic                      move_way_q;
  logic                      target_2m_q;
  logic [GB_INDEX_BITS-1:0]  target_gb_q;
  logic [ENTRY_BITS-1:0]     evicted_q;     // row of the 4 KB way that the write replaces
  logic [ENTRY_BITS-1:0]     kept_q;        // half of the 64x256 row that the write keeps
  logic [ENTRY_BITS-1:0]     evicted_d;
  logic [ENTRY_BITS-1:0]     kept_d;

  // PIN REGISTERS
  // The pin register is also the holding register, and loads only when a fill is taken. The top
  // sends no fill before the last one is done, and one that comes early is ignored. It loads by a
  // plain enable, since a clock gate here would take its enable straight from the fl_valid pin and
  // miss the input budget.
  assign accept = fl_valid & ~valid_q & (state_q == IDLE);

  always_ff @(posedge clk) begin
    if (accept) begin
      entry.va <= fl_va;
      entry.pasid <= fl_pasid;
      entry.fn <= fl_fn;
      entry.pa <= fl_pa;
      entry.perm <= fl_perm;
      size <= fl_size;
      mask_q <= fl_mask;
    end
  end

  // SET INDICES
  // The probe may come in the cycle of arrival and takes the indices straight from the fold. The
  // write comes at least two cycles later and takes a registered copy, which keeps the fold off
  // the wide set decodes of the valid and replacement flops.
  assign set_index_4k = set_4k(entry.va, entry.pasid, entry.fn);
  assign set_index_2m = set_2m(entry.va, entry.pasid, entry.fn);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_set_4k <= '0;
      write_set_2m <= '0;
    end else if (valid_q) begin
      write_set_4k <= set_index_4k;
      write_set_2m <= set_index_2m;
    end
  end

  // SEQUENCE
  assign arrival_drop = valid_q & ((size == 2'd3) | ((size == SIZE_4K) & (mask_q == 4'd0)));

  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE: begin
        if (valid_q && !arrival_drop) begin
          state_next = take_probe ? PROBED : WAIT;
        end
      end
      WAIT: begin
        if (take_probe) begin
          state_next = PROBED;
        end
      end
      PROBED: begin
        state_next = READY;
      end
      default: begin
        if (take_write) begin
          state_next = IDLE;
        end
      end
    endcase
  end

  assign want_probe = (state_q == WAIT) | (valid_q & ~arrival_drop);
  assign want_write = (state_q == READY);

  // FILL WAIT
  // age_after counts the cycles since the fill was at the pins, up to the cycle of its write.
  assign age_after = (state_q == IDLE) ? 5'd1 : (age_q[4] ? age_q : age_q + 5'd1);
  assign slot_request = ((state_q != IDLE) | (valid_q & ~arrival_drop)) & age_after[4];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_q <= 1'b0;
      state_q <= IDLE;
      age_q <= '0;
    end else begin
      valid_q <= accept;
      state_q <= state_next;
      age_q <= (state_next == IDLE) ? 5'd0 : age_after;
    end
  end

  assign fill_done = take_write | arrival_drop;
  assign fill_drop = arrival_drop;

  // TARGETS IN THE PROBE S1
  assign capture = (state_q == PROBED);
  assign probe_4k = capture & (size == SIZE_4K);
  assign probe_2m = capture & (size == SIZE_2M);

  assign free_4k = ~valid_4k & mask_q;
  assign match_way_4k = {match_4k[3] | match_4k[2], match_4k[3] | match_4k[1]};
  assign free_way_4k = free_4k[0] ? 2'd0 : (free_4k[1] ? 2'd1 : (free_4k[2] ? 2'd2 : 2'd3));

  vdtlb_slice_plru_pick #(
    .LEAVES (4)
  ) u_pick_4k (
    .tree    (tree_4k),
    .allowed (mask_q),
    .leaf    (plru_way_4k)
  );

  assign target_4k_d = (|match_4k) ? match_way_4k : ((|free_4k) ? free_way_4k : plru_way_4k);
  assign evict_d = ~|match_4k & ~|free_4k;

  // The evicted entry goes to the way that holds the fill's own copy, else the lower free way,
  // else the way that the replacement bit names.
  always_comb begin
    if (|match_victim) begin
      move_way_d = match_victim[1];
    end else if (!valid_victim[0]) begin
      move_way_d = 1'b0;
    end else if (!valid_victim[1]) begin
      move_way_d = 1'b1;
    end else begin
      move_way_d = tree_victim;
    end
  end

  always_comb begin
    if (|match_2m) begin
      target_2m_d = match_2m[1];
    end else if (!valid_2m[0]) begin
      target_2m_d = 1'b0;
    end else if (!valid_2m[1]) begin
      target_2m_d = 1'b1;
    end else begin
      target_2m_d = tree_2m;
    end
  end

  // Every select below is qualified by the probe of the bank it reads, so the rows of an SRAM
  // that was not read never reach the registers.
  always_comb begin
    evicted_d = '0;
    for (int way = 0; way < 4; way++) begin
      if (probe_4k && plru_way_4k == 2'(way)) begin
        evicted_d = rows_4k[way];
      end
    end
  end

  always_comb begin
    kept_d = '0;
    if (probe_4k) begin
      kept_d = move_way_d ? rows_victim[0] : rows_victim[1];
    end else if (probe_2m) begin
      kept_d = target_2m_d ? rows_2m[0] : rows_2m[1];
    end
  end

  // HELD CHOICE
  always_ff @(posedge clk) begin
    if (reset) begin
      target_4k_q <= '0;
      evict_q <= 1'b0;
      evict_valid_q <= 1'b0;
      copy_valid_q <= 1'b0;
      copy_way_q <= 1'b0;
      move_way_q <= 1'b0;
      target_2m_q <= 1'b0;
      target_gb_q <= '0;
    end else if (capture) begin
      target_4k_q <= target_4k_d;
      evict_q <= evict_d;
      evict_valid_q <= evict_d;
      copy_valid_q <= |match_victim;
      copy_way_q <= match_victim[1];
      move_way_q <= move_way_d;
      target_2m_q <= target_2m_d;
      target_gb_q <= target_gb;
    end else if (walk_s1_set == write_set_4k && walk_s1_clear_4k[target_4k_q]) begin
      evict_valid_q <= 1'b0;
    end
  end

  // Both rows are written back whole at the write, from this copy of the probe's read.
  assign capture_data = capture & ~size[1];

  vdtlb_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (capture_data | reset),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    evicted_q <= evicted_d;
    kept_q <= kept_d;
  end

  // WRITE
  // The evicted entry moves only if a walk has not cleared it since the probe and it does not
  // match the descriptor of the walk in progress, which may already have passed its victim set.
  // The descriptor is compared at the write, since a walk may start after the probe.
  assign evict_match = descriptor_match(desc_op, desc_va, desc_range, desc_pasid, desc_fn, SIZE_4K,
                                        evicted_q[ROW_VA_LSB +: VA_BITS], evicted_q[ROW_PASID_LSB +: PASID_BITS],
                                        evicted_q[ROW_FN_LSB +: FN_BITS]);

  assign write_4k = (take_write & (size == SIZE_4K)) ? (4'b0001 << target_4k_q) : 4'b0000;
  assign way_4k = target_4k_q;
  assign move = take_write & (size == SIZE_4K) & evict_q & evict_valid_q & ~(walk_in_progress & evict_match);
  assign move_way = move_way_q;
  assign clear_victim = (take_write & (size == SIZE_4K) & copy_valid_q & ~move) ? (2'b01 << copy_way_q) : 2'b00;
  assign write_2m = take_write & (size == SIZE_2M);
  assign way_2m = target_2m_q;
  assign write_gb = take_write & (size == SIZE_1G);
  assign index_gb = target_gb_q;

  assign row_4k = entry_to_row(entry);
  assign row_victim = move_way_q ? {entry_to_row(entry_t'(evicted_q)), entry_to_row(entry_t'(kept_q))}
                                 : {entry_to_row(entry_t'(kept_q)), entry_to_row(entry_t'(evicted_q))};
  assign row_2m = target_2m_q ? {entry_to_row(entry), entry_to_row(entry_t'(kept_q))}
                              : {entry_to_row(entry_t'(kept_q)), entry_to_row(entry)};

endmodule
