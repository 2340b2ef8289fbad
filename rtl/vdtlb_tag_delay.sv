// Request tags of one port, delayed to meet their slice responses.
module vdtlb_tag_delay #(
  parameter int STAGES = 5,
  parameter int WIDTH = 15
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_tag,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_tag
);

  logic [STAGES-1:0]            valid_line;
  logic [STAGES-1:0][WIDTH-1:0] tag_line;

  // The tags reset too, because the response FIFO entries clear from this
  // line and the merged bus while the core is in reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_line <= '0;
      tag_line <= '0;
    end else begin
      valid_line <= {valid_line[STAGES-2:0], in_valid};
      tag_line <= {tag_line[STAGES-2:0], in_tag};
    end
  end

  assign out_valid = valid_line[STAGES-1];
  assign out_tag = tag_line[STAGES-1];

endmodule
