// Reads and writes of the gated SRAMs against the pins of one slice.
module vdtlb_sram_gate_check (
  input logic       clk_core,
  input logic       rst_n,
  input logic       lka_valid,
  input logic       lkb_valid,
  input logic       fl_valid,
  input logic [1:0] fl_size,
  input logic       iv_start,
  input logic       rs_valid,
  input logic [1:0] rs_size,
  input logic       rs_hit,
  input logic       st_walk_done,
  input logic       st_fill_done,
  input logic       st_fill_drop
);

  import vdtlb_sram_gate_pkg::*;

  localparam int DEPTH = 16;
  localparam int IDLE_EDGES = 4;
  localparam int SRAMS = 6;
  localparam logic [1:0] SIZE_4K = 2'd0;
  localparam logic [1:0] SIZE_1G = 2'd2;
  localparam logic [1:0] PORT_NONE = 2'd0;
  localparam logic [1:0] PORT_A = 2'd1;
  localparam logic [1:0] PORT_B = 2'd2;

  // PIN SAMPLES
  // The pins are read at the rising edge, where the slice registers them. Each edge keeps its own slot.
  int         edge_count = 0;
  logic       rst_q;
  logic [1:0] port_at [DEPTH];
  bit         reset_at [DEPTH];
  bit         fill_at [DEPTH];
  logic [1:0] fill_size_at [DEPTH];
  bit         start_at [DEPTH];

  always @(posedge clk_core) begin
    int slot;

    slot = (edge_count + 1) % DEPTH;
    port_at[slot] = (lka_valid === 1'b1) ? PORT_A : ((lkb_valid === 1'b1) ? PORT_B : PORT_NONE);
    reset_at[slot] = (rst_q === 1'b0);
    fill_at[slot] = (fl_valid === 1'b1);
    fill_size_at[slot] = fl_size;
    start_at[slot] = (iv_start === 1'b1);
    rst_q = rst_n;
    edge_count++;
  end

  // SRAM EDGES AND OUTPUTS BY EDGE
  // At the falling edge after rising edge n, the outputs show what the slice registered at n: the
  // response of the lookup sampled at n-3, whose S0 read is at n-2, and the done pulse of a fill written
  // at n. Every SRAM edge of rising edge n has been counted by then.
  int         closed_edge = 0;
  bit         known_at [DEPTH];
  int         rises_at [DEPTH];
  int         enabled_at [DEPTH];
  int         lost_at [DEPTH];
  int         narrow_writes_at [DEPTH];
  int         wide_writes_at [DEPTH];
  bit         bank_hit_at [DEPTH];
  bit         held = 1'b0;
  logic [1:0] held_size;
  bit         held_from_walk;             // taken while a walk ran
  bit         walking = 1'b0;

  int idle_cases = 0;
  int idle_bank_hits = 0;
  int idle_failures = 0;
  int walk_fill_cases = 0;
  int walk_fill_failures = 0;
  int waiting_fills = 0;
  int pair_cases = 0;
  int pair_failures = 0;
  int fill_writes = 0;
  int fill_write_failures = 0;
  int walks = 0;

  function automatic int slot_of(int edge_number);
    return edge_number % DEPTH;
  endfunction

  function automatic bit idle_before(int lookup);
    for (int past = lookup - IDLE_EDGES + 1; past <= lookup; past++) begin
      if (past < 1 || !known_at[slot_of(past)] || rises_at[slot_of(past)] != 0) return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic void report(string message);
    if (reports++ < REPORT_LIMIT) $error("SRAM GATE: %s", message);
  endfunction

  function automatic void close_edge();
    int now;
    int slot;
    int lookup;
    int read_edge;
    bit bank_hit;
    bit walk_during;
    bit written;

    now = edge_count;
    if (now == 0 || now == closed_edge) return;
    closed_edge = now;
    slot = slot_of(now);

    // SRAM EDGES OF THIS CORE EDGE
    known_at[slot] = known;
    rises_at[slot] = rises;
    enabled_at[slot] = enabled_rises;
    lost_at[slot] = (enables > enabled_rises) ? enables - enabled_rises : 0;
    narrow_writes_at[slot] = narrow_writes;
    wide_writes_at[slot] = wide_writes;
    bank_hit_at[slot] = 1'b0;
    checked_enables += enables;
    lost_enables += lost_at[slot];
    if (ungated > 0) report($sformatf("%0d SRAM clocks rose without ce_in at edge %0d", ungated, now));
    if (lost_at[slot] > 0) begin
      report($sformatf("%0d SRAMs had ce_in high and no clock edge at edge %0d", lost_at[slot], now));
    end
    enables = 0;
    rises = 0;
    enabled_rises = 0;
    ungated = 0;
    narrow_writes = 0;
    wide_writes = 0;

    if (reset_at[slot]) begin
      known = 1'b1;
      held = 1'b0;
      walking = 1'b0;
      return;
    end
    if (!known) return;

    // FIRST LOOKUP AFTER IDLE
    // Every such lookup is a case. Its S0 edge must lose no enabled SRAM, and a 4 KB or 2 MB hit needs
    // an SRAM clock there.
    bank_hit = (rs_valid === 1'b1) && (rs_hit === 1'b1) && !$isunknown(rs_size) && (rs_size != SIZE_1G);
    bank_hit_at[slot] = bank_hit;
    lookup = now - 3;
    read_edge = lookup + 1;
    if (rs_valid === 1'b1 && lookup > IDLE_EDGES && idle_before(lookup)) begin
      idle_cases++;
      if (bank_hit) idle_bank_hits++;
      if (lost_at[slot_of(read_edge)] > 0 || (bank_hit && enabled_at[slot_of(read_edge)] == 0)) begin
        idle_failures++;
        report($sformatf("first lookup after idle at edge %0d (hit %b, size %0d): %0d SRAM clocks, %0d lost enables at edge %0d",
                         lookup, rs_hit, rs_size, enabled_at[slot_of(read_edge)], lost_at[slot_of(read_edge)],
                         read_edge));
      end
    end

    // BACK-TO-BACK LOOKUPS ON BOTH PORTS
    // The earlier lookup of the pair was sampled at lookup-1 and read at edge lookup.
    if (bank_hit && bank_hit_at[slot_of(now - 1)] && lookup > 1 && port_at[slot_of(lookup - 1)] != PORT_NONE
        && port_at[slot_of(lookup)] != PORT_NONE && port_at[slot_of(lookup - 1)] != port_at[slot_of(lookup)]) begin
      pair_cases++;
      if (enabled_at[slot_of(lookup)] == 0 || enabled_at[slot_of(read_edge)] == 0
          || lost_at[slot_of(lookup)] > 0 || lost_at[slot_of(read_edge)] > 0) begin
        pair_failures++;
        report($sformatf("lookups at edges %0d and %0d on both ports hit, with %0d and %0d SRAM clocks at their S0 edges",
                         lookup - 1, lookup, enabled_at[slot_of(lookup)], enabled_at[slot_of(read_edge)]));
      end
    end

    // FILL WRITES
    // A fill that is done without a drop and is not a 1 GB page has written its SRAM at this edge. A fill
    // taken during a walk waits behind its steps and is usually written after it, which is counted apart.
    walk_during = walking;
    if (held) begin
      if (st_fill_done === 1'b1) begin
        held = 1'b0;
        if (st_fill_drop !== 1'b1 && held_size != SIZE_1G) begin
          written = (held_size == SIZE_4K) ? (narrow_writes_at[slot] > 0) : (wide_writes_at[slot] > 0);
          fill_writes++;
          if (walk_during) walk_fill_cases++;
          if (held_from_walk && !walk_during) waiting_fills++;
          if (!written || lost_at[slot] > 0) begin
            fill_write_failures++;
            if (walk_during || held_from_walk) walk_fill_failures++;
            report($sformatf("fill of size %0d done at edge %0d%s with %0d write edges and %0d lost enables", held_size,
                             now, walk_during ? " behind a walk" : "", narrow_writes_at[slot] + wide_writes_at[slot],
                             lost_at[slot]));
          end
        end
      end
    end else if (fill_at[slot]) begin
      held = 1'b1;
      held_size = fill_size_at[slot];
      held_from_walk = walking;
    end

    // WALK
    if (walking) begin
      if (st_walk_done === 1'b1) walking = 1'b0;
    end else if (start_at[slot]) begin
      walking = 1'b1;
      walks++;
    end
  endfunction

  always @(negedge clk_core) close_edge();

  // SUMMARY
  // The bench may end the run at the falling edge where it finds a wrong response, before the process
  // above has run there, so the last edge is closed here too.
  final begin
    int failures;

    close_edge();
    failures = idle_failures + pair_failures + fill_write_failures + ungated_rises + lost_enables;
    $display("SRAM GATE: first lookup after idle: %0d cases, %0d failures, %0d bank hits", idle_cases, idle_failures,
             idle_bank_hits);
    $display("SRAM GATE: fill behind a walk: %0d cases, %0d failures, %0d written after the walk", walk_fill_cases,
             walk_fill_failures, waiting_fills);
    $display("SRAM GATE: back-to-back lookups on both ports: %0d cases, %0d failures", pair_cases, pair_failures);
    $display("SRAM GATE: fill writes: %0d cases, %0d failures", fill_writes, fill_write_failures);
    $display("SRAM GATE: clock edges with ce_in high: %0d cases, %0d failures", checked_rises, ungated_rises);
    $display("SRAM GATE: ce_in high with a clock edge: %0d cases, %0d failures", checked_enables, lost_enables);
    $display("SRAM GATE: %0d SRAM macros, %0d walks, %0d core edges", sram_checkers, walks, edge_count);
    if (sram_checkers != SRAMS) begin
      $error("FAIL sram_gate: %0d SRAM macros found, %0d expected", sram_checkers, SRAMS);
    end else if (failures > 0) begin
      $error("FAIL sram_gate: %0d failures", failures);
    end else begin
      $display("PASS sram_gate");
    end
  end

endmodule

bind vdtlb_slice vdtlb_sram_gate_check u_sram_gate_check (
  .clk_core     (clk_core),
  .rst_n        (rst_n),
  .lka_valid    (lka_valid),
  .lkb_valid    (lkb_valid),
  .fl_valid     (fl_valid),
  .fl_size      (fl_size),
  .iv_start     (iv_start),
  .rs_valid     (rs_valid),
  .rs_size      (rs_size),
  .rs_hit       (rs_hit),
  .st_walk_done (st_walk_done),
  .st_fill_done (st_fill_done),
  .st_fill_drop (st_fill_drop)
);
