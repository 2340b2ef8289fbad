// Function of ICGx1_ASAP7_75t_R for the formal checks (the cell's Verilog uses a UDP):
// a latch open while CLK is low holds ENA | SE, and GCLK = CLK & latch.
module ICGx1_ASAP7_75t_R (output logic GCLK, input logic ENA, input logic SE, input logic CLK);
  logic iq;
  always_latch begin
    if (!CLK) iq = ENA | SE;
  end
  assign GCLK = CLK & iq;
endmodule
