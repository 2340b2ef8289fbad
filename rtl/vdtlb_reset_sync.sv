// Reset synchronizer: both edges of the reset follow the domain's clock.
module vdtlb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic first_stage;
  logic second_stage;
  logic run_mode;

  // No flop of the kit's scan library has an asynchronous clear, so the
  // assertion is synchronized too. Scan test drives the reset straight from
  // the pin.
  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    second_stage <= first_stage;
  end

  // The bypass is one AND-OR cell. Synthesis had mapped the select into a
  // three-term gate whose consensus term passed the raw reset on with
  // test_mode low.
  assign run_mode = ~test_mode;

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (run_mode),
    .B2 (second_stage),
    .Y  (rst_out_n)
  );

endmodule
