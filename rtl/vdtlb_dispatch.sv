// Slice grant between the RX and TX heads, and the dispatch registers.
module vdtlb_dispatch
  import vdtlb_pkg::*;
#(
  parameter int RESPONSE_SLOTS = 10
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  slice_outputs_valid,

  input  logic                  rx_head_valid,
  input  logic [2:0]            rx_head_slice,
  input  logic [VA_BITS-1:0]    rx_head_va,
  input  logic [PASID_BITS-1:0] rx_head_pasid,
  input  logic [FN_BITS-1:0]    rx_head_fn,
  input  logic [1:0]            rx_head_acc,
  output logic                  rx_take,
  input  logic                  rx_response_taken,

  input  logic                  tx_head_valid,
  input  logic [2:0]            tx_head_slice,
  input  logic [VA_BITS-1:0]    tx_head_va,
  input  logic [PASID_BITS-1:0] tx_head_pasid,
  input  logic [FN_BITS-1:0]    tx_head_fn,
  input  logic [1:0]            tx_head_acc,
  output logic                  tx_take,
  input  logic                  tx_response_taken,

  input  logic [SLICES-1:0]     st_slot_req,
  output logic [SLICES-1:0]     slot_seen,

  output logic [SLICES-1:0]     lka_valid,
  output logic [VA_BITS-1:0]    lka_va,
  output logic [PASID_BITS-1:0] lka_pasid,
  output logic [FN_BITS-1:0]    lka_fn,
  output logic [1:0]            lka_acc,
  output logic [SLICES-1:0]     lkb_valid,
  output logic [VA_BITS-1:0]    lkb_va,
  output logic [PASID_BITS-1:0] lkb_pasid,
  output logic [FN_BITS-1:0]    lkb_fn,
  output logic [1:0]            lkb_acc
);

  localparam int CREDIT_BITS = 4;

  logic [1:0]             phase;
  logic [SLICES-1:0]      slot_blocked;
  logic [SLICES-1:0]      tx_turn;              // 1: TX wins the next meeting on this slice
  logic [CREDIT_BITS-1:0] rx_credits;
  logic [CREDIT_BITS-1:0] tx_credits;
  logic                   rx_want;
  logic                   tx_want;
  logic                   meet;
  logic                   tx_priority;

  // SLOT RULE
  // Slices are blocked in a phase of their own, so that several slices asking
  // at once do not stall both heads in the same cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_seen <= '0;
      phase <= 2'd0;
    end else begin
      slot_seen <= st_slot_req & {SLICES{slice_outputs_valid}};
      phase <= (phase == 2'd2) ? 2'd0 : phase + 2'd1;
    end
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slot
    assign slot_blocked[slice] = slot_seen[slice] & (phase == 2'(slice % 3));
  end

  // GRANT
  assign rx_want = rx_head_valid & (rx_credits != '0) & ~slot_blocked[rx_head_slice];
  assign tx_want = tx_head_valid & (tx_credits != '0) & ~slot_blocked[tx_head_slice];
  assign meet = rx_want & tx_want & (rx_head_slice == tx_head_slice);
  assign tx_priority = tx_turn[rx_head_slice];
  assign rx_take = rx_want & ~(meet & tx_priority);
  assign tx_take = tx_want & ~(meet & ~tx_priority);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_turn <= '0;
    end else if (meet) begin
      tx_turn[rx_head_slice] <= ~tx_priority;
    end
  end

  // RESPONSE CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_credits <= CREDIT_BITS'(RESPONSE_SLOTS);
      tx_credits <= CREDIT_BITS'(RESPONSE_SLOTS);
    end else begin
      rx_credits <= rx_credits - CREDIT_BITS'(rx_take) + CREDIT_BITS'(rx_response_taken);
      tx_credits <= tx_credits - CREDIT_BITS'(tx_take) + CREDIT_BITS'(tx_response_taken);
    end
  end

  // DISPATCH REGISTERS
  // The shared fields load every cycle, because a slice reads them only with
  // its valid bit. Nothing may follow these flops on the way to the slices.
  always_ff @(posedge clk) begin
    lka_va <= rx_head_va;
    lka_pasid <= rx_head_pasid;
    lka_fn <= rx_head_fn;
    lka_acc <= rx_head_acc;
    lkb_va <= tx_head_va;
    lkb_pasid <= tx_head_pasid;
    lkb_fn <= tx_head_fn;
    lkb_acc <= tx_head_acc;
  end

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_valid
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lka_valid[slice] <= 1'b0;
        lkb_valid[slice] <= 1'b0;
      end else begin
        lka_valid[slice] <= rx_take & (rx_head_slice == 3'(slice));
        lkb_valid[slice] <= tx_take & (tx_head_slice == 3'(slice));
      end
    end
  end

endmodule
