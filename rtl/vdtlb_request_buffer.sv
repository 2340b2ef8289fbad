// Two-entry skid buffer of one DMA request port.
module vdtlb_request_buffer
  import vdtlb_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  req_valid,
  output logic                  req_ready,
  input  logic [VA_BITS-1:0]    req_va,
  input  logic [PASID_BITS-1:0] req_pasid,
  input  logic [FN_BITS-1:0]    req_fn,
  input  logic [1:0]            req_acc,
  input  logic [14:0]           req_tag,

  input  logic                  take,
  output logic                  head_valid,
  output logic [2:0]            head_slice,
  output logic [VA_BITS-1:0]    head_va,
  output logic [PASID_BITS-1:0] head_pasid,
  output logic [FN_BITS-1:0]    head_fn,
  output logic [1:0]            head_acc,
  output logic [14:0]           head_tag,

  output logic                  accepted
);

  typedef struct packed {
    logic [14:0]           tag;
    logic [1:0]            acc;
    logic [FN_BITS-1:0]    fn;
    logic [PASID_BITS-1:0] pasid;
    logic [VA_BITS-1:0]    va;
  } request_t;

  request_t   incoming;
  request_t   entry [2];
  logic [2:0] entry_slice [2];
  logic       write_pointer;
  logic       read_pointer;
  logic [1:0] count;
  logic [1:0] count_next;
  logic       accept;

  assign incoming = '{tag: req_tag, acc: req_acc, fn: req_fn, pasid: req_pasid, va: req_va};
  assign accept = req_valid & req_ready;
  assign count_next = count + {1'b0, accept} - {1'b0, take};

  // ENTRIES
  // A free entry follows the pins, so the write needs no decision on req_valid.
  always_ff @(posedge clk) begin
    for (int index = 0; index < 2; index++) begin
      if (req_ready && (write_pointer == index[0])) begin
        entry[index] <= incoming;
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_hash
    assign entry_slice[index] = slice_hash(entry[index].va, entry[index].pasid, entry[index].fn);
  end

  // POINTERS AND READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      req_ready <= 1'b0;
      accepted <= 1'b0;
    end else begin
      count <= count_next;
      write_pointer <= write_pointer ^ accept;
      read_pointer <= read_pointer ^ take;
      req_ready <= (count_next != 2'd2);
      accepted <= accept;
    end
  end

  // HEAD
  assign head_valid = (count != 2'd0);
  assign head_slice = entry_slice[read_pointer];
  assign head_va = entry[read_pointer].va;
  assign head_pasid = entry[read_pointer].pasid;
  assign head_fn = entry[read_pointer].fn;
  assign head_acc = entry[read_pointer].acc;
  assign head_tag = entry[read_pointer].tag;

endmodule
