// Invalidation unit: walk start in every slice, and the completion.
module vdtlb_inv_unit
  import vdtlb_pkg::*;
#(
  parameter int SETTLE_CYCLES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  inv_valid,
  output logic                  inv_ready,
  input  logic [2:0]            inv_op,
  input  logic [VA_BITS-1:0]    inv_va,
  input  logic [5:0]            inv_range,
  input  logic [PASID_BITS-1:0] inv_pasid,
  input  logic [FN_BITS-1:0]    inv_fn,
  input  logic [7:0]            inv_tag,
  output logic                  inv_done_valid,
  output logic [7:0]            inv_done_tag,

  input  logic                  slice_outputs_valid,
  input  logic [SLICES-1:0]     st_walk_done,
  output logic                  iv_start,
  output logic [2:0]            iv_op,
  output logic [VA_BITS-1:0]    iv_va,
  output logic [5:0]            iv_range,
  output logic [PASID_BITS-1:0] iv_pasid,
  output logic [FN_BITS-1:0]    iv_fn,

  input  logic                  fills_idle,
  output logic                  desc_active,
  output logic                  fill_block,

  output logic                  note,
  input  logic                  drained
);

  typedef enum logic [2:0] {
    IDLE,
    HOLD,
    WALK,
    SETTLE,
    DRAIN
  } state_t;

  typedef struct packed {
    logic [7:0]            tag;
    logic [FN_BITS-1:0]    fn;
    logic [PASID_BITS-1:0] pasid;
    logic [5:0]            range;
    logic [VA_BITS-1:0]    va;
    logic [2:0]            op;
  } descriptor_t;

  state_t            state;
  descriptor_t       pins;
  descriptor_t       desc;
  logic              desc_clk;
  logic              accept;
  logic [SLICES-1:0] walk_done_seen;
  logic [SLICES-1:0] walk_finished;
  logic              walks_done;
  logic [2:0]        settle_count;
  logic              drained_seen;

  assign pins = '{tag: inv_tag, fn: inv_fn, pasid: inv_pasid, range: inv_range, va: inv_va, op: inv_op};
  assign accept = inv_valid & inv_ready;

  // DESCRIPTOR
  vdtlb_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    if (!rst_n) begin
      desc <= '0;
    end else begin
      desc <= pins;
    end
  end

  assign iv_op = desc.op;
  assign iv_va = desc.va;
  assign iv_range = desc.range;
  assign iv_pasid = desc.pasid;
  assign iv_fn = desc.fn;
  assign inv_done_tag = desc.tag;

  // WALK DONE
  assign walks_done = &(walk_finished | walk_done_seen);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_done_seen <= '0;
      walk_finished <= '0;
      drained_seen <= 1'b0;
    end else begin
      walk_done_seen <= st_walk_done & {SLICES{slice_outputs_valid}};
      walk_finished <= (state == WALK) ? (walk_finished | walk_done_seen) : '0;
      drained_seen <= drained;
    end
  end

  // SEQUENCE
  // After the last walk done, the FIFO counts are noted only when a response
  // that read a cleared entry has reached its FIFO from the farthest slice.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      inv_ready <= 1'b0;
      iv_start <= 1'b0;
      settle_count <= '0;
      note <= 1'b0;
      inv_done_valid <= 1'b0;
    end else begin
      iv_start <= 1'b0;
      note <= 1'b0;
      inv_done_valid <= 1'b0;
      inv_ready <= (state == IDLE) & ~accept;
      case (state)
        IDLE: begin
          if (accept) begin
            state <= HOLD;
          end
        end
        HOLD: begin
          if (fills_idle) begin
            iv_start <= 1'b1;
            state <= WALK;
          end
        end
        WALK: begin
          if (walks_done) begin
            settle_count <= 3'(SETTLE_CYCLES - 1);
            state <= SETTLE;
          end
        end
        SETTLE: begin
          settle_count <= settle_count - 3'd1;
          if (settle_count == '0) begin
            note <= 1'b1;
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (drained_seen) begin
            inv_done_valid <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The descriptor stays active through the completion pulse, because a fill
  // taken at the edge that raises the pulse still counts as taken before it.
  assign desc_active = (state != IDLE) | inv_done_valid;
  assign fill_block = (state == HOLD) | iv_start;

endmodule
