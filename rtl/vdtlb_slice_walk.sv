// Walk sequencer of a slice: the held descriptor, the 256 steps and their pace.
module vdtlb_slice_walk
  import vdtlb_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,

  // WALK PINS
  input  logic                  iv_start,
  input  logic [2:0]            iv_op,
  input  logic [VA_BITS-1:0]    iv_va,
  input  logic [5:0]            iv_range,
  input  logic [PASID_BITS-1:0] iv_pasid,
  input  logic [FN_BITS-1:0]    iv_fn,

  // DESCRIPTOR
  output logic [2:0]            desc_op,
  output logic [VA_BITS-1:0]    desc_va,
  output logic [5:0]            desc_range,
  output logic [PASID_BITS-1:0] desc_pasid,
  output logic [FN_BITS-1:0]    desc_fn,
  output logic                  in_progress,

  // NEXT STEP FOR S0
  output logic                  step_wanted,
  output logic [7:0]            step_set,
  output logic                  step_side,     // steps 0 to 63 also read the 2 MB and victim banks
  output logic                  step_first,
  output logic                  step_last,
  input  logic                  step_taken,

  // S1
  input  logic                  s1_last,       // step 255 is in S1

  // STATUS
  output logic                  slot_request   // walk share of st_slot_req, registered outside
);

  logic                  start_q;
  logic                  running_q;
  logic [8:0]            steps_q;
  logic signed [10:0]    lag_q;
  logic                  accept;
  logic [8:0]            steps_after;
  logic signed [10:0]    lag_after;

  // DESCRIPTOR REGISTER
  // The pin register holds the descriptor for the whole walk. A start while a walk is active is
  // ignored. It loads by a plain enable, since a clock gate here would take its enable straight
  // from the iv_start pin and miss the input budget.
  assign accept = iv_start & ~in_progress;

  always_ff @(posedge clk) begin
    if (reset) begin
      desc_op <= '0;
      desc_va <= '0;
      desc_range <= '0;
      desc_pasid <= '0;
      desc_fn <= '0;
    end else if (accept) begin
      desc_op <= iv_op;
      desc_va <= iv_va;
      desc_range <= iv_range;
      desc_pasid <= iv_pasid;
      desc_fn <= iv_fn;
    end
  end

  // STEP CONTROL
  assign in_progress = start_q | running_q;
  assign step_wanted = in_progress & ~steps_q[8];
  assign step_set = steps_q[7:0];
  assign step_side = (steps_q[7:6] == 2'b00);
  assign step_first = (steps_q[7:0] == 8'd0);
  assign step_last = (steps_q[7:0] == 8'd255);

  // PACE
  // lag is the cycles since the walk began less three times the steps issued before this cycle.
  // It saturates at 1023, above the 768 that the remaining steps could ever take back, so the
  // request is exact. In the first cycle of a walk it is 0, and the request is raised once.
  assign steps_after = steps_q + {8'd0, step_taken};

  always_comb begin
    if (step_taken) begin
      lag_after = lag_q - 11'sd2;
    end else if (lag_q == 11'sd1023) begin
      lag_after = lag_q;
    end else begin
      lag_after = lag_q + 11'sd1;
    end
  end

  assign slot_request = step_wanted & ~lag_q[10];

  always_ff @(posedge clk) begin
    if (reset) begin
      start_q <= 1'b0;
      running_q <= 1'b0;
      steps_q <= '0;
      lag_q <= '0;
    end else begin
      start_q <= accept;
      running_q <= in_progress & ~s1_last;
      if (s1_last || !in_progress) begin
        steps_q <= '0;
        lag_q <= '0;
      end else begin
        steps_q <= steps_after;
        lag_q <= lag_after;
      end
    end
  end

endmodule
