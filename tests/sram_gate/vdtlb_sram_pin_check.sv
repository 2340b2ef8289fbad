// Clock edges and chip enable at the pins of one SRAM macro.
module vdtlb_sram_pin_check #(
  parameter bit WIDE = 1'b0
) (
  input logic       core_clk,
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  import vdtlb_sram_gate_pkg::*;

  string name;

  initial begin
    name = $sformatf("%m");
    sram_checkers++;
  end

  // ENABLE AT THE CORE EDGE
  // The registers that drive ce_in change after the edge, so it still shows the S0 value here.
  always @(posedge core_clk) begin
    if (known && ce_in === 1'b1) enables++;
  end

  // CLOCK EDGES
  // Edges before the first slice reset come from unknown enables and are not judged.
  always @(posedge clk) begin
    if (known) begin
      rises++;
      checked_rises++;
      if (ce_in !== 1'b1 || $isunknown({we_in, addr_in})) begin
        ungated++;
        ungated_rises++;
        if (reports++ < REPORT_LIMIT) begin
          $error("SRAM GATE: %s clock rose with ce_in %b, we_in %b, addr_in %h", name, ce_in, we_in, addr_in);
        end
      end else begin
        enabled_rises++;
        if (we_in && WIDE) wide_writes++;
        if (we_in && !WIDE) narrow_writes++;
      end
    end
  end

endmodule

// The macros keep their module names and pins in the netlist, so the same binds serve the RTL and the
// routed slice. The core clock is the clock port of the enclosing slice.
bind fakeram_256x128 vdtlb_sram_pin_check #(.WIDE(1'b0)) u_sram_gate_pins (
  .core_clk (vdtlb_slice.clk_core),
  .clk      (clk),
  .ce_in    (ce_in),
  .we_in    (we_in),
  .addr_in  (addr_in)
);

bind fakeram7_64x256 vdtlb_sram_pin_check #(.WIDE(1'b1)) u_sram_gate_pins (
  .core_clk (vdtlb_slice.clk_core),
  .clk      (clk),
  .ce_in    (ce_in),
  .we_in    (we_in),
  .addr_in  ({2'b00, addr_in})
);
