// Fill unit: way-mask table, slice credits and the fill broadcast.
module vdtlb_fill_unit
  import vdtlb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [VA_BITS-1:0]    fill_va,
  input  logic [PASID_BITS-1:0] fill_pasid,
  input  logic [FN_BITS-1:0]    fill_fn,
  input  logic [PA_BITS-1:0]    fill_pa,
  input  logic [PERM_BITS-1:0]  fill_perm,
  input  logic [1:0]            fill_size,

  input  logic                  fill_enable,
  input  logic                  desc_active,
  input  logic                  fill_block,
  input  logic [2:0]            desc_op,
  input  logic [VA_BITS-1:0]    desc_va,
  input  logic [5:0]            desc_range,
  input  logic [PASID_BITS-1:0] desc_pasid,
  input  logic [FN_BITS-1:0]    desc_fn,
  output logic                  fills_idle,
  output logic                  fill_busy,

  input  logic                  slice_outputs_valid,
  input  logic [SLICES-1:0]     st_fill_done,
  input  logic [SLICES-1:0]     st_fill_drop,
  output logic [SLICES-1:0]     fl_valid,
  output logic [VA_BITS-1:0]    fl_va,
  output logic [PASID_BITS-1:0] fl_pasid,
  output logic [FN_BITS-1:0]    fl_fn,
  output logic [PA_BITS-1:0]    fl_pa,
  output logic [PERM_BITS-1:0]  fl_perm,
  output logic [1:0]            fl_size,
  output logic [3:0]            fl_mask,

  output logic [SLICES-1:0]     done_seen,
  output logic [SLICES-1:0]     drop_seen,
  output logic                  unit_drop,

  input  logic [15:0]           mask_write_select,
  input  logic [31:0]           mask_write_data,
  input  logic [3:0]            mask_read_index,
  output logic [31:0]           mask_read_word
);

  typedef struct packed {
    logic [1:0]            size;
    logic [PERM_BITS-1:0]  perm;
    logic [PA_BITS-1:0]    pa;
    logic [FN_BITS-1:0]    fn;
    logic [PASID_BITS-1:0] pasid;
    logic [VA_BITS-1:0]    va;
  } fill_t;

  typedef struct packed {
    logic [2:0] slice;
    logic [3:0] mask;
    fill_t      fill;
  } held_t;

  logic [31:0]       mask_word [16];
  logic [15:0]       mask_clk;
  fill_t             pins;
  fill_t             incoming;
  logic              incoming_clk;
  logic              incoming_valid;
  logic              incoming_hit;
  logic              incoming_match;    // met the active descriptor while held here
  logic              accept;
  held_t             held_next;
  held_t             held;
  logic              held_clk;
  logic              held_valid;
  logic              held_checked;
  logic              held_sent;
  logic              held_hit;
  logic              held_match;
  logic              held_load;
  logic              held_decide;
  logic              held_drop;
  logic              held_send;
  logic [SLICES-1:0] slice_busy;
  logic [SLICES-1:0] sent_to;

  // WAY MASK TABLE
  // Word k holds the 4-bit masks of functions 8k to 8k+7 and resets to all ones.
  for (genvar word = 0; word < 16; word++) begin : g_mask
    vdtlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (mask_write_select[word] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (mask_clk[word])
    );

    logic [31:0] masks;

    always_ff @(posedge mask_clk[word]) begin
      if (!rst_n) begin
        masks <= '1;
      end else begin
        masks <= mask_write_data;
      end
    end

    assign mask_word[word] = masks;
  end

  always_ff @(posedge clk) begin
    mask_read_word <= mask_word[mask_read_index];
  end

  // INPUT REGISTER
  assign pins = '{size: fill_size, perm: fill_perm, pa: fill_pa, fn: fill_fn, pasid: fill_pasid, va: fill_va};
  assign accept = fill_valid & fill_ready;

  vdtlb_clock_gate u_incoming_gate (
    .clk         (clk),
    .enable      (accept | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (incoming_clk)
  );

  always_ff @(posedge incoming_clk) begin
    if (!rst_n) begin
      incoming <= '0;
    end else begin
      incoming <= pins;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
      incoming_match <= 1'b0;
      fill_ready <= 1'b0;
    end else begin
      incoming_valid <= (incoming_valid & ~held_load) | accept;
      incoming_match <= ~accept & (incoming_match | (incoming_valid & incoming_hit));
      fill_ready <= ~((incoming_valid & ~held_load) | accept);
    end
  end

  // DESCRIPTOR CHECK
  // Both registers compare their fill with the active descriptor in every
  // cycle, and a match is kept until the fill leaves. A fill that waits for a
  // slice credit can outlast the completion, and it must still be dropped.
  assign incoming_hit = desc_active & descriptor_match(desc_op, desc_va, desc_range, desc_pasid, desc_fn,
                                                       incoming.size, incoming.va, incoming.pasid,
                                                       incoming.fn);
  assign held_hit = desc_active & descriptor_match(desc_op, desc_va, desc_range, desc_pasid, desc_fn,
                                                   held.fill.size, held.fill.va, held.fill.pasid,
                                                   held.fill.fn);

  // HOLDING REGISTER
  // The held fill drives the fl_ bus directly and stays until the edge after
  // its fl_valid pulse, so the slices read it from a stable flop.
  assign held_next.slice = slice_hash(incoming.va, incoming.pasid, incoming.fn);
  assign held_next.mask = mask_word[incoming.fn[6:3]][4*incoming.fn[2:0] +: 4];
  assign held_next.fill = incoming;

  assign held_decide = held_valid & held_checked & ~held_sent;
  assign held_drop = held_decide & (held_match | ~fill_enable);
  assign held_send = held_decide & ~held_match & fill_enable & ~fill_block & ~slice_busy[held.slice];
  assign held_load = incoming_valid & (~held_valid | held_sent | held_drop);

  vdtlb_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      held <= held_next;
    end
  end

  // A fill is judged one cycle after it is held, once its match includes the
  // descriptor of that cycle. The descriptor changes only while sending is
  // blocked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_checked <= 1'b0;
      held_sent <= 1'b0;
      held_match <= 1'b0;
    end else begin
      held_match <= held_load ? (incoming_match | incoming_hit) : (held_match | held_hit);
      if (held_load) begin
        held_valid <= 1'b1;
        held_checked <= 1'b0;
        held_sent <= 1'b0;
      end else if (held_sent || held_drop) begin
        held_valid <= 1'b0;
        held_checked <= 1'b0;
        held_sent <= 1'b0;
      end else begin
        held_checked <= held_valid;
        held_sent <= held_send;
      end
    end
  end

  assign fl_va = held.fill.va;
  assign fl_pasid = held.fill.pasid;
  assign fl_fn = held.fill.fn;
  assign fl_pa = held.fill.pa;
  assign fl_perm = held.fill.perm;
  assign fl_size = held.fill.size;
  assign fl_mask = held.mask;

  // SLICE CREDITS
  assign sent_to = SLICES'(held_send) << held.slice;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fl_valid <= '0;
      slice_busy <= '0;
      done_seen <= '0;
      drop_seen <= '0;
      unit_drop <= 1'b0;
    end else begin
      fl_valid <= sent_to;
      slice_busy <= (slice_busy & ~done_seen) | sent_to;
      done_seen <= st_fill_done & {SLICES{slice_outputs_valid}};
      drop_seen <= st_fill_drop & st_fill_done & {SLICES{slice_outputs_valid}};
      unit_drop <= held_drop;
    end
  end

  assign fills_idle = (slice_busy == '0);
  assign fill_busy = incoming_valid | held_valid | ~fills_idle;

endmodule
