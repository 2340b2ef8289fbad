// Clocks an SRAM model with its chip enable low, or while the bench holds the SRAMs at rest.
module sram_clock_without_enable;
  timeunit 1ns;
  timeprecision 1ps;

  logic         clk_narrow = 1'b0;
  logic         clk_wide = 1'b0;
  logic         ce_narrow = 1'b0;
  logic         ce_wide = 1'b0;
  logic         we = 1'b0;
  logic [7:0]   addr = '0;
  logic [255:0] wd = '0;
  logic [127:0] rd_narrow;
  logic [255:0] rd_wide;
  string        fault;                          // narrow, wide, rest, shift or none

  sram_pair u_srams (
    .clk_narrow (clk_narrow),
    .clk_wide   (clk_wide),
    .ce_narrow  (ce_narrow),
    .ce_wide    (ce_wide),
    .we         (we),
    .addr       (addr),
    .wd         (wd),
    .rd_narrow  (rd_narrow),
    .rd_wide    (rd_wide)
  );

  task automatic pulse(bit narrow, bit wide);
    #1 clk_narrow = narrow;
    clk_wide = wide;
    #1 clk_narrow = 1'b0;
    clk_wide = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("fault=%s", fault)) fault = "none";

    // ENABLED WRITE AND READ
    ce_narrow = 1'b1;
    ce_wide = 1'b1;
    we = 1'b1;
    addr = 8'h2a;
    wd = {8{32'h5a5a_0f0f}};
    pulse(1'b1, 1'b1);
    we = 1'b0;
    pulse(1'b1, 1'b1);
    if (rd_narrow !== wd[127:0] || rd_wide !== wd) begin
      $error("SRAM CASE: the enabled read returned %h and %h", rd_narrow, rd_wide);
    end

    // EDGES WITH THE CHIP ENABLE LOW
    // The SRAMs keep their rows when the clock rises without the enable, so only the check sees it.
    // In scan shift the gates are open by design and no edge is judged.
    ce_narrow = 1'b0;
    ce_wide = 1'b0;
    we = 1'b1;
    wd = '0;
    pulse(fault == "narrow", fault == "wide");
`ifdef VDTLB_SRAM_CLOCK_CHECK
    vdtlb_sram_clock_pkg::scan_shift = 1'b1;
`endif
    pulse(fault == "shift", fault == "shift");
`ifdef VDTLB_SRAM_CLOCK_CHECK
    vdtlb_sram_clock_pkg::scan_shift = 1'b0;
`endif
    we = 1'b0;
    ce_narrow = 1'b1;
    ce_wide = 1'b1;
    pulse(1'b1, 1'b1);
    if (rd_narrow !== {4{32'h5a5a_0f0f}} || rd_wide !== {8{32'h5a5a_0f0f}}) begin
      $error("SRAM CASE: the row changed without the enable: %h and %h", rd_narrow, rd_wide);
    end

    // ENABLED EDGE AT REST
`ifdef VDTLB_SRAM_CLOCK_CHECK
    vdtlb_sram_clock_pkg::at_rest = 1'b1;
    pulse(1'b0, fault == "rest");
    vdtlb_sram_clock_pkg::at_rest = 1'b0;
`endif
    pulse(1'b1, 1'b1);

    $display("SRAM CASE: fault %s, done", fault);
    $finish;
  end

endmodule

// The two SRAM models side by side.
module sram_pair (
  input  logic         clk_narrow,
  input  logic         clk_wide,
  input  logic         ce_narrow,
  input  logic         ce_wide,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [255:0] wd,
  output logic [127:0] rd_narrow,
  output logic [255:0] rd_wide
);

  fakeram_256x128 u_narrow (
    .rd_out  (rd_narrow),
    .addr_in (addr),
    .we_in   (we),
    .wd_in   (wd[127:0]),
    .clk     (clk_narrow),
    .ce_in   (ce_narrow)
  );

  fakeram7_64x256 u_wide (
    .rd_out  (rd_wide),
    .addr_in (addr[5:0]),
    .we_in   (we),
    .wd_in   (wd),
    .clk     (clk_wide),
    .ce_in   (ce_wide)
  );

endmodule
