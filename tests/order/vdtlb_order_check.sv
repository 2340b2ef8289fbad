// Walk start against the fill held at the pins of one slice.
module vdtlb_order_check (
  input logic clk_core,
  input logic rst_n,
  input logic fl_valid,
  input logic iv_start,
  input logic st_fill_done,
  input logic inv_accept        // invalidation taken at the top ports
);

  import vdtlb_order_pkg::*;

  string name;
  int    edge_count = 0;
  int    taken_edge = 0;
  int    fill_count = 0;
  int    start_count = 0;
  int    case_count = 0;

  // SLICE RESET
  // The slice registers rst_n before use, so the copy here lags the pin by the same cycle.
  logic rst_q;
  logic active;

  always_ff @(posedge clk_core) begin
    rst_q <= rst_n;
  end

  assign active = (rst_q === 1'b1);

  // FILL AND WALK START WINDOWS
  // A fill is held from the edge that samples fl_valid to the edge that samples its st_fill_done,
  // both included. A walk start waits from the acceptance edge until the slice samples iv_start.
  logic held;
  logic waiting;
  logic overlapped;
  logic present;
  logic pending;
  logic staying;

  assign present = held | fl_valid;
  assign pending = waiting | inv_accept;
  assign staying = held & ~st_fill_done;

  always_ff @(posedge clk_core) begin
    edge_count <= edge_count + 1;
    if (!active) begin
      held <= 1'b0;
      waiting <= 1'b0;
      overlapped <= 1'b0;
    end else begin
      held <= staying | fl_valid;
      waiting <= pending & ~iv_start;
      overlapped <= staying ? (overlapped | pending) : (fl_valid & pending);
      if (fl_valid && !staying) taken_edge <= edge_count;
      if (fl_valid) fill_count <= fill_count + 1;
      if (iv_start) start_count <= start_count + 1;
      if (held && st_fill_done && (overlapped || pending)) case_count <= case_count + 1;
    end
  end

  // ORDER
  // The top can see a fill done no earlier than the edge that samples the pulse, so a start
  // sampled at that edge was already sent without waiting for it.
  assert_start_after_fill: assert property (@(posedge clk_core) !(active && iv_start && present))
    else begin
      violations++;
      $error("ORDER: %s sees iv_start at edge %0d while it holds the fill taken at edge %0d", name,
             $sampled(edge_count), $sampled(held) ? $sampled(taken_edge) : $sampled(edge_count));
    end

  // SUMMARY
  initial begin
    name = $sformatf("%m");
    checkers++;
  end

  final begin
    int total;
    int unexercised;

    fills[name] = fill_count;
    starts[name] = start_count;
    cases[name] = case_count;
    reported++;
    if (reported == checkers) begin
      total = 0;
      unexercised = 0;
      foreach (cases[slice]) begin
        $display("ORDER: %s: %0d fills, %0d walk starts, %0d fills held while a walk start waited", slice,
                 fills[slice], starts[slice], cases[slice]);
        total += cases[slice];
        if (cases[slice] == 0) unexercised++;
      end
      $display("ORDER: %0d slices, %0d cases, %0d violations", checkers, total, violations);
      if (violations > 0) begin
        $error("FAIL vdtlb_order: iv_start reached a slice %0d times while it held a fill", violations);
      end else if (unexercised > 0) begin
        $error("FAIL vdtlb_order: %0d slices held no fill while a walk start waited", unexercised);
      end else begin
        $display("PASS vdtlb_order");
      end
    end
  end

endmodule

// No slice pin shows the acceptance of an invalidation, so it is taken from the top ports by an upward
// reference. It only counts cases and takes no part in the assertion.
bind vdtlb_slice vdtlb_order_check u_order_check (
  .clk_core     (clk_core),
  .rst_n        (rst_n),
  .fl_valid     (fl_valid),
  .iv_start     (iv_start),
  .st_fill_done (st_fill_done),
  .inv_accept   (vdtlb_top.inv_valid & vdtlb_top.inv_ready)
);
