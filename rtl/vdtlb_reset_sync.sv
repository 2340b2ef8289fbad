// Reset synchronizer: both edges of the reset follow the domain's clock.
module vdtlb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;

  // No flop of the kit's scan library has an asynchronous clear, so the
  // assertion is synchronized too. Scan test drives the reset straight from
  // the pin.
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  assign rst_out_n = test_mode ? rst_in_n : second_stage;

endmodule
