// Response merge and response FIFO of one DMA port.
module vdtlb_response_fifo
  import vdtlb_pkg::*;
#(
  parameter logic PORT = 1'b0,
  parameter int   SLOTS = 10
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              scan_en,
  input  logic                              slice_outputs_valid,

  input  logic [SLICES-1:0]                 rs_valid,
  input  logic [SLICES-1:0]                 rs_port,
  input  logic [SLICES-1:0][PA_BITS-1:0]    rs_pa,
  input  logic [SLICES-1:0][PERM_BITS-1:0]  rs_perm,
  input  logic [SLICES-1:0][1:0]            rs_size,
  input  logic [SLICES-1:0]                 rs_hit,

  input  logic                              write,
  input  logic [14:0]                       write_tag,

  output logic                              rsp_valid,
  input  logic                              rsp_ready,
  output logic [PA_BITS-1:0]                rsp_pa,
  output logic [PERM_BITS-1:0]              rsp_perm,
  output logic [1:0]                        rsp_size,
  output logic                              rsp_hit,
  output logic [14:0]                       rsp_tag,

  output logic                              taken,
  output logic                              hit_event,
  output logic                              miss_event
);

  localparam int ENTRIES = SLOTS - 1;
  localparam int POINTER_BITS = 4;

  typedef struct packed {
    logic [14:0]          tag;
    logic                 hit;
    logic [1:0]           size;
    logic [PERM_BITS-1:0] perm;
    logic [PA_BITS-1:0]   pa;
  } response_t;

  logic [SLICES-1:0]       selected;
  response_t               merged;
  response_t               incoming;
  response_t               entry [ENTRIES];
  logic [ENTRIES-1:0]      entry_write;
  logic [ENTRIES-1:0]      entry_clk;
  response_t               head;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] occupied;
  logic                    output_free;
  logic                    from_store;
  logic                    to_store;
  response_t               free_data;
  logic [POINTER_BITS-1:0] write_pointer_step;
  logic [POINTER_BITS-1:0] read_pointer_step;
  logic [POINTER_BITS-1:0] occupied_free;
  logic [POINTER_BITS-1:0] occupied_held;
  response_t               out;

  // MERGE
  // Slice fields are zero without rs_valid, so an AND-OR of the eight buses
  // is the only logic between the slice flops and the FIFO flops.
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_select
    assign selected[slice] = rs_valid[slice] & (rs_port[slice] == PORT) & slice_outputs_valid;
  end

  always_comb begin
    merged = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      merged.pa = merged.pa | (rs_pa[slice] & {PA_BITS{selected[slice]}});
      merged.perm = merged.perm | (rs_perm[slice] & {PERM_BITS{selected[slice]}});
      merged.size = merged.size | (rs_size[slice] & {2{selected[slice]}});
      merged.hit = merged.hit | (rs_hit[slice] & selected[slice]);
    end
  end

  always_comb begin
    incoming = merged;
    incoming.tag = write_tag;
  end

  // FLOW
  // rsp_ready arrives late from the pin, so both outcomes of the edge are
  // built from flops and rsp_ready only picks one.
  assign output_free = ~rsp_valid | rsp_ready;
  assign from_store = output_free & (occupied != '0);
  assign to_store = write & (~output_free | (occupied != '0));
  assign free_data = (occupied != '0) ? head : incoming;

  // ENTRIES
  // The entries have no reset of their own. Their gates stay open in reset,
  // when the merged bus and the tag line are zero, so the entries clear.
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    assign entry_write[index] = to_store & (write_pointer == POINTER_BITS'(index));

    vdtlb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[index] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[index])
    );

    response_t stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= incoming;
    end

    assign entry[index] = stored;
  end

  always_comb begin
    head = '0;
    for (int index = 0; index < ENTRIES; index++) begin
      if (read_pointer == POINTER_BITS'(index)) begin
        head = entry[index];
      end
    end
  end

  // POINTERS
  assign write_pointer_step = (write_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : write_pointer + 1'b1;
  assign read_pointer_step = (read_pointer == POINTER_BITS'(ENTRIES - 1)) ? '0 : read_pointer + 1'b1;
  assign occupied_free = (occupied == '0) ? '0 : (write ? occupied : occupied - 1'b1);
  assign occupied_held = occupied + POINTER_BITS'(write);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      occupied <= '0;
    end else begin
      if (to_store) begin
        write_pointer <= write_pointer_step;
      end
      if (from_store) begin
        read_pointer <= read_pointer_step;
      end
      occupied <= output_free ? occupied_free : occupied_held;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      out <= '0;
    end else if (output_free) begin
      rsp_valid <= (occupied != '0) | write;
      out <= free_data;
    end
  end

  assign rsp_pa = out.pa;
  assign rsp_perm = out.perm;
  assign rsp_size = out.size;
  assign rsp_hit = out.hit;
  assign rsp_tag = out.tag;

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hit_event <= 1'b0;
      miss_event <= 1'b0;
      taken <= 1'b0;
    end else begin
      taken <= rsp_valid & rsp_ready;
      hit_event <= write & merged.hit;
      miss_event <= write & ~merged.hit;
    end
  end

endmodule
