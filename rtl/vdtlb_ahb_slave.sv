// AHB-Lite slave on the fabric clock, with the request side of the register handshake.
module vdtlb_ahb_slave (
  input  logic        clk,
  input  logic        bus_rst_n,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  output logic        request,
  output logic [9:0]  held_address,
  output logic        held_write,
  output logic [31:0] held_data,
  input  logic        acknowledge,
  input  logic        core_running,
  input  logic [31:0] core_read_data
);

  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [1:0] SEQ = 2'b11;

  logic       capture;
  logic       pending;
  logic [9:0] phase_address;
  logic       phase_write;
  logic       phase_word;
  logic       address_ok;
  logic       word_ok;
  logic       waiting;
  logic       acknowledge_seen;
  logic       core_seen;
  logic       issue;
  logic       finish;
  logic       error_start;
  logic       held_clk;
  logic       read_clk;

  // ADDRESS PHASE
  // This group resets straight from the bus reset, which the bus releases on
  // a clk_fab edge. A transfer in the first cycle after that is captured and
  // waits here, with hreadyout low, until the rest of the front end is out of
  // its synchronized reset.
  assign capture = ahb_hsel & ((ahb_htrans == NONSEQ) | (ahb_htrans == SEQ)) & ahb_hready;
  assign waiting = pending & ~ahb_hreadyout & ~ahb_hresp;

  always_ff @(posedge clk) begin
    if (capture) begin
      phase_address <= ahb_haddr[11:2];
      phase_write <= ahb_hwrite;
      phase_word <= (ahb_hsize == 3'd2) & (ahb_haddr[1:0] == 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!bus_rst_n) begin
      pending <= 1'b0;
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end else if (capture) begin
      pending <= 1'b1;
      ahb_hreadyout <= 1'b0;
      ahb_hresp <= 1'b0;
    end else if (error_start) begin
      ahb_hresp <= 1'b1;
    end else if (ahb_hresp && !ahb_hreadyout) begin
      pending <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else if (finish) begin
      pending <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else if (ahb_hreadyout) begin
      ahb_hresp <= 1'b0;
    end
  end

  // HANDSHAKE
  // The acknowledge is taken as high after a reset until a low is seen, so a
  // new request never meets the end of an old handshake.
  vdtlb_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (acknowledge),
    .data_out (acknowledge_seen)
  );

  // The core state keeps being sampled through a reset of this side, so that
  // a transfer in the first cycle after it is not refused.
  vdtlb_sync #(
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk      (clk),
    .rst_n    (1'b1),
    .data_in  (core_running),
    .data_out (core_seen)
  );

  // REGISTER MAP
  // A write to a read-only or unmapped word and a read of an unmapped word
  // end with ERROR like a wrong size, so they never reach the core side.
  always_comb begin
    case (phase_address) inside
      10'h000, [10'h040:10'h04F]: address_ok = 1'b1;
      10'h001, [10'h004:10'h00A]: address_ok = ~phase_write;
      default: address_ok = 1'b0;
    endcase
  end

  assign word_ok = phase_word & address_ok;

  assign issue = rst_n & waiting & ~request & word_ok & core_seen & ~acknowledge_seen;
  assign finish = rst_n & request & acknowledge_seen & core_seen;
  assign error_start = rst_n & ((waiting & ~request & (~word_ok | ~core_seen)) | (request & ~core_seen));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else if (issue) begin
      request <= 1'b1;
    end else if (finish || error_start) begin
      request <= 1'b0;
    end
  end

  // HELD REGISTERS
  // No reset, and no load outside the handshake: a reset of this side must
  // not change what the core may still be reading.
  vdtlb_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address <= phase_address;
    held_write <= phase_write;
    held_data <= ahb_hwdata;
  end

  vdtlb_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (finish & ~held_write),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    ahb_hrdata <= core_read_data;
  end

endmodule
