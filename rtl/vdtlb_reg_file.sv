// Register file on the core clock, with the acknowledge side of the register handshake.
module vdtlb_reg_file
  import vdtlb_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic              request,
  input  logic [9:0]        held_address,
  input  logic              held_write,
  input  logic [31:0]       held_data,
  output logic              acknowledge,
  output logic [31:0]       read_data,

  input  logic              rx_lookup,
  input  logic              tx_lookup,
  input  logic              rx_hit,
  input  logic              rx_miss,
  input  logic              tx_hit,
  input  logic              tx_miss,
  input  logic [SLICES-1:0] fill_done,
  input  logic [SLICES-1:0] fill_drop,
  input  logic              unit_drop,
  input  logic              inv_completed,

  input  logic              inv_busy,
  input  logic              fill_busy,
  input  logic [SLICES-1:0] slot_seen,

  output logic              fill_enable,
  output logic [15:0]       mask_write_select,
  output logic [31:0]       mask_write_data,
  output logic [3:0]        mask_read_index,
  input  logic [31:0]       mask_read_word
);

  localparam int COUNTERS = 7;
  localparam int RX_LOOKUPS = 0;
  localparam int TX_LOOKUPS = 1;
  localparam int HITS = 2;
  localparam int MISSES = 3;
  localparam int FILLS_WRITTEN = 4;
  localparam int FILLS_DROPPED = 5;
  localparam int INVALIDATIONS = 6;

  localparam logic [9:0] WORD_CTRL = 10'h000;
  localparam logic [9:0] WORD_STATUS = 10'h001;
  localparam logic [9:0] WORD_COUNTERS = 10'h004;
  localparam logic [5:0] WORD_WAYMASK = 6'h04;  // bits [9:4] of the word index of 0x100 to 0x13C

  logic                     request_seen;
  logic                     armed;
  logic                     start;
  logic                     decode_step;
  logic                     reply_step;
  logic                     access_clk;
  logic [9:0]               access_address;
  logic                     access_write;
  logic [31:0]              access_data;
  logic                     reply_clk;
  logic                     is_ctrl;
  logic                     is_waymask;
  logic                     clear;
  logic [31:0]              counter [COUNTERS];
  logic [3:0]               increment [COUNTERS];
  logic                     rx_lookup_seen;
  logic                     tx_lookup_seen;
  logic                     rx_hit_seen;
  logic                     rx_miss_seen;
  logic                     tx_hit_seen;
  logic                     tx_miss_seen;
  logic [SLICES-1:0]        fill_done_seen;
  logic [SLICES-1:0]        fill_drop_seen;
  logic                     unit_drop_seen;
  logic                     inv_completed_seen;
  logic                     inv_busy_seen;
  logic                     fill_busy_seen;
  logic [SLICES-1:0]        slot_status;
  logic [3:0]               written_count;
  logic [3:0]               dropped_count;
  logic [31:0]              read_value;

  // REQUEST
  // The request is taken as high after a core reset until a low is seen, so
  // an access begun before the reset is never carried out after it.
  vdtlb_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  (request),
    .data_out (request_seen)
  );

  assign start = armed & request_seen & ~acknowledge & ~decode_step & ~reply_step;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      decode_step <= 1'b0;
      reply_step <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      armed <= armed | ~request_seen;
      decode_step <= start;
      reply_step <= decode_step;
      if (reply_step) begin
        acknowledge <= 1'b1;
      end else if (!request_seen) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // ACCESS COPY
  // The held fabric registers are copied once, under the synchronized request,
  // so that every decode below is on the core clock alone.
  vdtlb_clock_gate u_access_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_address <= held_address;
    access_write <= held_write;
    access_data <= held_data;
  end

  assign is_ctrl = (access_address == WORD_CTRL);
  assign is_waymask = (access_address[9:4] == WORD_WAYMASK);
  assign clear = decode_step & access_write & is_ctrl & access_data[1];

  assign mask_write_data = access_data;
  assign mask_read_index = access_address[3:0];

  // WRITES
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_enable <= 1'b1;
      mask_write_select <= '0;
    end else begin
      if (decode_step && access_write && is_ctrl) begin
        fill_enable <= access_data[0];
      end
      mask_write_select <= (decode_step & access_write & is_waymask) ? (16'd1 << access_address[3:0]) : '0;
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_lookup_seen <= 1'b0;
      tx_lookup_seen <= 1'b0;
      rx_hit_seen <= 1'b0;
      rx_miss_seen <= 1'b0;
      tx_hit_seen <= 1'b0;
      tx_miss_seen <= 1'b0;
      fill_done_seen <= '0;
      fill_drop_seen <= '0;
      unit_drop_seen <= 1'b0;
      inv_completed_seen <= 1'b0;
      inv_busy_seen <= 1'b0;
      fill_busy_seen <= 1'b0;
      slot_status <= '0;
    end else begin
      rx_lookup_seen <= rx_lookup;
      tx_lookup_seen <= tx_lookup;
      rx_hit_seen <= rx_hit;
      rx_miss_seen <= rx_miss;
      tx_hit_seen <= tx_hit;
      tx_miss_seen <= tx_miss;
      fill_done_seen <= fill_done;
      fill_drop_seen <= fill_drop;
      unit_drop_seen <= unit_drop;
      inv_completed_seen <= inv_completed;
      inv_busy_seen <= inv_busy;
      fill_busy_seen <= fill_busy;
      slot_status <= slot_seen;
    end
  end

  always_comb begin
    written_count = '0;
    dropped_count = {3'b0, unit_drop_seen};
    for (int slice = 0; slice < SLICES; slice++) begin
      written_count = written_count + {3'b0, fill_done_seen[slice] & ~fill_drop_seen[slice]};
      dropped_count = dropped_count + {3'b0, fill_drop_seen[slice]};
    end
  end

  // COUNTERS
  assign increment[RX_LOOKUPS] = {3'b0, rx_lookup_seen};
  assign increment[TX_LOOKUPS] = {3'b0, tx_lookup_seen};
  assign increment[HITS] = {3'b0, rx_hit_seen} + {3'b0, tx_hit_seen};
  assign increment[MISSES] = {3'b0, rx_miss_seen} + {3'b0, tx_miss_seen};
  assign increment[FILLS_WRITTEN] = written_count;
  assign increment[FILLS_DROPPED] = dropped_count;
  assign increment[INVALIDATIONS] = {3'b0, inv_completed_seen};

  always_ff @(posedge clk) begin
    for (int index = 0; index < COUNTERS; index++) begin
      if (!rst_n || clear) begin
        counter[index] <= '0;
      end else begin
        counter[index] <= counter[index] + {28'b0, increment[index]};
      end
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    if (is_ctrl) begin
      read_value = {31'b0, fill_enable};
    end else if (access_address == WORD_STATUS) begin
      read_value = {16'b0, slot_status, 6'b0, fill_busy_seen, inv_busy_seen};
    end else if (is_waymask) begin
      read_value = mask_read_word;
    end else begin
      for (int index = 0; index < COUNTERS; index++) begin
        if (access_address == WORD_COUNTERS + 10'(index)) begin
          read_value = counter[index];
        end
      end
    end
  end

  vdtlb_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (reply_step),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    read_data <= read_value;
  end

endmodule
