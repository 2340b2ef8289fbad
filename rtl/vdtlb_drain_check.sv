// Response FIFO counts at the west end, compared for an invalidation's completion.
module vdtlb_drain_check (
  input  logic clk,
  input  logic rst_n,
  input  logic note,
  input  logic rx_write,
  input  logic rx_read,
  input  logic tx_write,
  input  logic tx_read,
  output logic drained
);

  localparam int COUNT_BITS = 5;

  logic                  note_seen;
  logic                  waiting;
  logic                  rx_pending;
  logic                  tx_pending;
  logic [COUNT_BITS-1:0] rx_write_count;
  logic [COUNT_BITS-1:0] rx_read_count;
  logic [COUNT_BITS-1:0] rx_noted;
  logic [COUNT_BITS-1:0] tx_write_count;
  logic [COUNT_BITS-1:0] tx_read_count;
  logic [COUNT_BITS-1:0] tx_noted;
  logic [COUNT_BITS-1:0] rx_write_count_next;
  logic [COUNT_BITS-1:0] tx_write_count_next;

  assign rx_write_count_next = rx_write_count + COUNT_BITS'(rx_write);
  assign tx_write_count_next = tx_write_count + COUNT_BITS'(tx_write);

  // COUNTS
  // At most ten responses are outstanding on a port, so five bits cannot lap
  // a noted count. Reads advance by one at most, so the read count equals the
  // noted count in at least one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_write_count <= '0;
      rx_read_count <= '0;
      tx_write_count <= '0;
      tx_read_count <= '0;
    end else begin
      rx_write_count <= rx_write_count_next;
      rx_read_count <= rx_read_count + COUNT_BITS'(rx_read);
      tx_write_count <= tx_write_count_next;
      tx_read_count <= tx_read_count + COUNT_BITS'(tx_read);
    end
  end

  // NOTE AND COMPARE
  // The noted counts include a response written at the edge that notes them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      note_seen <= 1'b0;
      waiting <= 1'b0;
      rx_pending <= 1'b0;
      tx_pending <= 1'b0;
      rx_noted <= '0;
      tx_noted <= '0;
      drained <= 1'b0;
    end else begin
      note_seen <= note;
      drained <= 1'b0;
      if (note_seen) begin
        waiting <= 1'b1;
        rx_pending <= 1'b1;
        tx_pending <= 1'b1;
        rx_noted <= rx_write_count_next;
        tx_noted <= tx_write_count_next;
      end else if (waiting) begin
        if (rx_read_count == rx_noted) begin
          rx_pending <= 1'b0;
        end
        if (tx_read_count == tx_noted) begin
          tx_pending <= 1'b0;
        end
        if (!rx_pending && !tx_pending) begin
          waiting <= 1'b0;
          drained <= 1'b1;
        end
      end
    end
  end

endmodule
