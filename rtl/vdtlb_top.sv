// Valley-DTLB top level: DMA ports, fill and invalidation units, registers and eight slices.
module vdtlb_top
  import vdtlb_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_fab,
  input  logic                  rst_core_n,
  input  logic                  rst_fab_n,
  input  logic                  test_mode,
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out,

  input  logic                  rx_req_valid,
  output logic                  rx_req_ready,
  input  logic [VA_BITS-1:0]    rx_req_va,
  input  logic [PASID_BITS-1:0] rx_req_pasid,
  input  logic [FN_BITS-1:0]    rx_req_fn,
  input  logic [1:0]            rx_req_acc,
  input  logic [14:0]           rx_req_tag,
  output logic                  rx_rsp_valid,
  input  logic                  rx_rsp_ready,
  output logic [PA_BITS-1:0]    rx_rsp_pa,
  output logic [PERM_BITS-1:0]  rx_rsp_perm,
  output logic [1:0]            rx_rsp_size,
  output logic                  rx_rsp_hit,
  output logic [14:0]           rx_rsp_tag,

  input  logic                  tx_req_valid,
  output logic                  tx_req_ready,
  input  logic [VA_BITS-1:0]    tx_req_va,
  input  logic [PASID_BITS-1:0] tx_req_pasid,
  input  logic [FN_BITS-1:0]    tx_req_fn,
  input  logic [1:0]            tx_req_acc,
  input  logic [14:0]           tx_req_tag,
  output logic                  tx_rsp_valid,
  input  logic                  tx_rsp_ready,
  output logic [PA_BITS-1:0]    tx_rsp_pa,
  output logic [PERM_BITS-1:0]  tx_rsp_perm,
  output logic [1:0]            tx_rsp_size,
  output logic                  tx_rsp_hit,
  output logic [14:0]           tx_rsp_tag,

  input  logic                  fill_valid,
  output logic                  fill_ready,
  input  logic [VA_BITS-1:0]    fill_va,
  input  logic [PASID_BITS-1:0] fill_pasid,
  input  logic [FN_BITS-1:0]    fill_fn,
  input  logic [PA_BITS-1:0]    fill_pa,
  input  logic [PERM_BITS-1:0]  fill_perm,
  input  logic [1:0]            fill_size,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [16:0]           fill_rsvd,  // reserved, never read
  // verilator lint_on UNUSEDSIGNAL

  input  logic                  inv_valid,
  output logic                  inv_ready,
  input  logic [2:0]            inv_op,
  input  logic [VA_BITS-1:0]    inv_va,
  input  logic [5:0]            inv_range,
  input  logic [PASID_BITS-1:0] inv_pasid,
  input  logic [FN_BITS-1:0]    inv_fn,
  input  logic [7:0]            inv_tag,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [15:0]           inv_rsvd,   // reserved, never read
  // verilator lint_on UNUSEDSIGNAL
  output logic                  inv_done_valid,
  output logic [7:0]            inv_done_tag,

  input  logic                  ahb_hsel,
  input  logic [11:0]           ahb_haddr,
  input  logic [1:0]            ahb_htrans,
  input  logic                  ahb_hwrite,
  input  logic [2:0]            ahb_hsize,
  input  logic [31:0]           ahb_hwdata,
  input  logic                  ahb_hready,
  output logic [31:0]           ahb_hrdata,
  output logic                  ahb_hreadyout,
  output logic                  ahb_hresp
);

  logic                              core_rst_n;
  logic                              fab_rst_n;
  logic                              slice_rst_n;
  logic                              slice_outputs_valid;

  logic                              rx_head_valid;
  logic [2:0]                        rx_head_slice;
  logic [VA_BITS-1:0]                rx_head_va;
  logic [PASID_BITS-1:0]             rx_head_pasid;
  logic [FN_BITS-1:0]                rx_head_fn;
  logic [1:0]                        rx_head_acc;
  logic [14:0]                       rx_head_tag;
  logic                              rx_take;
  logic                              rx_accepted;
  logic                              rx_taken;
  logic                              rx_write;
  logic [14:0]                       rx_write_tag;
  logic                              rx_hit_event;
  logic                              rx_miss_event;

  logic                              tx_head_valid;
  logic [2:0]                        tx_head_slice;
  logic [VA_BITS-1:0]                tx_head_va;
  logic [PASID_BITS-1:0]             tx_head_pasid;
  logic [FN_BITS-1:0]                tx_head_fn;
  logic [1:0]                        tx_head_acc;
  logic [14:0]                       tx_head_tag;
  logic                              tx_take;
  logic                              tx_accepted;
  logic                              tx_taken;
  logic                              tx_write;
  logic [14:0]                       tx_write_tag;
  logic                              tx_hit_event;
  logic                              tx_miss_event;

  logic [SLICES-1:0]                 lka_valid;
  logic [VA_BITS-1:0]                lka_va;
  logic [PASID_BITS-1:0]             lka_pasid;
  logic [FN_BITS-1:0]                lka_fn;
  logic [1:0]                        lka_acc;
  logic [SLICES-1:0]                 lkb_valid;
  logic [VA_BITS-1:0]                lkb_va;
  logic [PASID_BITS-1:0]             lkb_pasid;
  logic [FN_BITS-1:0]                lkb_fn;
  logic [1:0]                        lkb_acc;

  logic [SLICES-1:0]                 fl_valid;
  logic [VA_BITS-1:0]                fl_va;
  logic [PASID_BITS-1:0]             fl_pasid;
  logic [FN_BITS-1:0]                fl_fn;
  logic [PA_BITS-1:0]                fl_pa;
  logic [PERM_BITS-1:0]              fl_perm;
  logic [1:0]                        fl_size;
  logic [3:0]                        fl_mask;

  logic                              iv_start;
  logic [2:0]                        iv_op;
  logic [VA_BITS-1:0]                iv_va;
  logic [5:0]                        iv_range;
  logic [PASID_BITS-1:0]             iv_pasid;
  logic [FN_BITS-1:0]                iv_fn;

  logic [SLICES-1:0]                 rs_valid;
  logic [SLICES-1:0]                 rs_port;
  logic [SLICES-1:0][PA_BITS-1:0]    rs_pa;
  logic [SLICES-1:0][PERM_BITS-1:0]  rs_perm;
  logic [SLICES-1:0][1:0]            rs_size;
  logic [SLICES-1:0]                 rs_hit;
  logic [SLICES-1:0]                 st_slot_req;
  logic [SLICES-1:0]                 st_walk_done;
  logic [SLICES-1:0]                 st_fill_done;
  logic [SLICES-1:0]                 st_fill_drop;

  logic [SLICES-1:0]                 slot_seen;
  logic                              desc_active;
  logic                              fill_block;
  logic                              fills_idle;
  logic                              fill_busy;
  logic                              fill_enable;
  logic [SLICES-1:0]                 fill_done_seen;
  logic [SLICES-1:0]                 fill_drop_seen;
  logic                              unit_drop;
  logic                              note;
  logic                              drained;

  logic [15:0]                       mask_write_select;
  logic [31:0]                       mask_write_data;
  logic [3:0]                        mask_read_index;
  logic [31:0]                       mask_read_word;

  logic                              request;
  logic [9:0]                        held_address;
  logic                              held_write;
  logic [31:0]                       held_data;
  logic                              acknowledge;
  logic [31:0]                       core_read_data;

  // RESETS
  vdtlb_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  vdtlb_reset_sync u_fab_reset (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .test_mode (test_mode),
    .rst_out_n (fab_rst_n)
  );

  // The slices leave reset two cycles after the top, so their outputs are
  // ignored until a second registered copy of the core reset has risen.
  always_ff @(posedge clk_core) begin
    slice_rst_n <= core_rst_n;
    slice_outputs_valid <= slice_rst_n;
  end

  // RX PORT
  vdtlb_request_buffer u_rx_buffer (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .req_valid  (rx_req_valid),
    .req_ready  (rx_req_ready),
    .req_va     (rx_req_va),
    .req_pasid  (rx_req_pasid),
    .req_fn     (rx_req_fn),
    .req_acc    (rx_req_acc),
    .req_tag    (rx_req_tag),
    .take       (rx_take),
    .head_valid (rx_head_valid),
    .head_slice (rx_head_slice),
    .head_va    (rx_head_va),
    .head_pasid (rx_head_pasid),
    .head_fn    (rx_head_fn),
    .head_acc   (rx_head_acc),
    .head_tag   (rx_head_tag),
    .accepted   (rx_accepted)
  );

  vdtlb_tag_delay u_rx_tags (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (rx_take),
    .in_tag    (rx_head_tag),
    .out_valid (rx_write),
    .out_tag   (rx_write_tag)
  );

  vdtlb_response_fifo #(
    .PORT (1'b0)
  ) u_rx_responses (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .slice_outputs_valid (slice_outputs_valid),
    .rs_valid            (rs_valid),
    .rs_port             (rs_port),
    .rs_pa               (rs_pa),
    .rs_perm             (rs_perm),
    .rs_size             (rs_size),
    .rs_hit              (rs_hit),
    .write               (rx_write),
    .write_tag           (rx_write_tag),
    .rsp_valid           (rx_rsp_valid),
    .rsp_ready           (rx_rsp_ready),
    .rsp_pa              (rx_rsp_pa),
    .rsp_perm            (rx_rsp_perm),
    .rsp_size            (rx_rsp_size),
    .rsp_hit             (rx_rsp_hit),
    .rsp_tag             (rx_rsp_tag),
    .taken               (rx_taken),
    .hit_event           (rx_hit_event),
    .miss_event          (rx_miss_event)
  );

  // TX PORT
  vdtlb_request_buffer u_tx_buffer (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .req_valid  (tx_req_valid),
    .req_ready  (tx_req_ready),
    .req_va     (tx_req_va),
    .req_pasid  (tx_req_pasid),
    .req_fn     (tx_req_fn),
    .req_acc    (tx_req_acc),
    .req_tag    (tx_req_tag),
    .take       (tx_take),
    .head_valid (tx_head_valid),
    .head_slice (tx_head_slice),
    .head_va    (tx_head_va),
    .head_pasid (tx_head_pasid),
    .head_fn    (tx_head_fn),
    .head_acc   (tx_head_acc),
    .head_tag   (tx_head_tag),
    .accepted   (tx_accepted)
  );

  vdtlb_tag_delay u_tx_tags (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .in_valid  (tx_take),
    .in_tag    (tx_head_tag),
    .out_valid (tx_write),
    .out_tag   (tx_write_tag)
  );

  vdtlb_response_fifo #(
    .PORT (1'b1)
  ) u_tx_responses (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .slice_outputs_valid (slice_outputs_valid),
    .rs_valid            (rs_valid),
    .rs_port             (rs_port),
    .rs_pa               (rs_pa),
    .rs_perm             (rs_perm),
    .rs_size             (rs_size),
    .rs_hit              (rs_hit),
    .write               (tx_write),
    .write_tag           (tx_write_tag),
    .rsp_valid           (tx_rsp_valid),
    .rsp_ready           (tx_rsp_ready),
    .rsp_pa              (tx_rsp_pa),
    .rsp_perm            (tx_rsp_perm),
    .rsp_size            (tx_rsp_size),
    .rsp_hit             (tx_rsp_hit),
    .rsp_tag             (tx_rsp_tag),
    .taken               (tx_taken),
    .hit_event           (tx_hit_event),
    .miss_event          (tx_miss_event)
  );

  // DISPATCH
  vdtlb_dispatch u_dispatch (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .slice_outputs_valid (slice_outputs_valid),
    .rx_head_valid       (rx_head_valid),
    .rx_head_slice       (rx_head_slice),
    .rx_head_va          (rx_head_va),
    .rx_head_pasid       (rx_head_pasid),
    .rx_head_fn          (rx_head_fn),
    .rx_head_acc         (rx_head_acc),
    .rx_take             (rx_take),
    .rx_response_taken   (rx_taken),
    .tx_head_valid       (tx_head_valid),
    .tx_head_slice       (tx_head_slice),
    .tx_head_va          (tx_head_va),
    .tx_head_pasid       (tx_head_pasid),
    .tx_head_fn          (tx_head_fn),
    .tx_head_acc         (tx_head_acc),
    .tx_take             (tx_take),
    .tx_response_taken   (tx_taken),
    .st_slot_req         (st_slot_req),
    .slot_seen           (slot_seen),
    .lka_valid           (lka_valid),
    .lka_va              (lka_va),
    .lka_pasid           (lka_pasid),
    .lka_fn              (lka_fn),
    .lka_acc             (lka_acc),
    .lkb_valid           (lkb_valid),
    .lkb_va              (lkb_va),
    .lkb_pasid           (lkb_pasid),
    .lkb_fn              (lkb_fn),
    .lkb_acc             (lkb_acc)
  );

  vdtlb_drain_check u_drain_check (
    .clk      (clk_core),
    .rst_n    (core_rst_n),
    .note     (note),
    .rx_write (rx_write),
    .rx_read  (rx_taken),
    .tx_write (tx_write),
    .tx_read  (tx_taken),
    .drained  (drained)
  );

  // FILL AND INVALIDATION
  vdtlb_fill_unit u_fill (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .fill_valid          (fill_valid),
    .fill_ready          (fill_ready),
    .fill_va             (fill_va),
    .fill_pasid          (fill_pasid),
    .fill_fn             (fill_fn),
    .fill_pa             (fill_pa),
    .fill_perm           (fill_perm),
    .fill_size           (fill_size),
    .fill_enable         (fill_enable),
    .desc_active         (desc_active),
    .fill_block          (fill_block),
    .desc_op             (iv_op),
    .desc_va             (iv_va),
    .desc_range          (iv_range),
    .desc_pasid          (iv_pasid),
    .desc_fn             (iv_fn),
    .fills_idle          (fills_idle),
    .fill_busy           (fill_busy),
    .slice_outputs_valid (slice_outputs_valid),
    .st_fill_done        (st_fill_done),
    .st_fill_drop        (st_fill_drop),
    .fl_valid            (fl_valid),
    .fl_va               (fl_va),
    .fl_pasid            (fl_pasid),
    .fl_fn               (fl_fn),
    .fl_pa               (fl_pa),
    .fl_perm             (fl_perm),
    .fl_size             (fl_size),
    .fl_mask             (fl_mask),
    .done_seen           (fill_done_seen),
    .drop_seen           (fill_drop_seen),
    .unit_drop           (unit_drop),
    .mask_write_select   (mask_write_select),
    .mask_write_data     (mask_write_data),
    .mask_read_index     (mask_read_index),
    .mask_read_word      (mask_read_word)
  );

  vdtlb_inv_unit u_inv (
    .clk                 (clk_core),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .inv_valid           (inv_valid),
    .inv_ready           (inv_ready),
    .inv_op              (inv_op),
    .inv_va              (inv_va),
    .inv_range           (inv_range),
    .inv_pasid           (inv_pasid),
    .inv_fn              (inv_fn),
    .inv_tag             (inv_tag),
    .inv_done_valid      (inv_done_valid),
    .inv_done_tag        (inv_done_tag),
    .slice_outputs_valid (slice_outputs_valid),
    .st_walk_done        (st_walk_done),
    .iv_start            (iv_start),
    .iv_op               (iv_op),
    .iv_va               (iv_va),
    .iv_range            (iv_range),
    .iv_pasid            (iv_pasid),
    .iv_fn               (iv_fn),
    .fills_idle          (fills_idle),
    .desc_active         (desc_active),
    .fill_block          (fill_block),
    .note                (note),
    .drained             (drained)
  );

  // REGISTERS
  vdtlb_ahb_slave u_ahb (
    .clk            (clk_fab),
    .bus_rst_n      (rst_fab_n),
    .rst_n          (fab_rst_n),
    .scan_en        (scan_en),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .request        (request),
    .held_address   (held_address),
    .held_write     (held_write),
    .held_data      (held_data),
    .acknowledge    (acknowledge),
    .core_running   (core_rst_n),
    .core_read_data (core_read_data)
  );

  vdtlb_reg_file u_registers (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .request           (request),
    .held_address      (held_address),
    .held_write        (held_write),
    .held_data         (held_data),
    .acknowledge       (acknowledge),
    .read_data         (core_read_data),
    .rx_lookup         (rx_accepted),
    .tx_lookup         (tx_accepted),
    .rx_hit            (rx_hit_event),
    .rx_miss           (rx_miss_event),
    .tx_hit            (tx_hit_event),
    .tx_miss           (tx_miss_event),
    .fill_done         (fill_done_seen),
    .fill_drop         (fill_drop_seen),
    .unit_drop         (unit_drop),
    .inv_completed     (inv_done_valid),
    .inv_busy          (desc_active),
    .fill_busy         (fill_busy),
    .slot_seen         (slot_seen),
    .fill_enable       (fill_enable),
    .mask_write_select (mask_write_select),
    .mask_write_data   (mask_write_data),
    .mask_read_index   (mask_read_index),
    .mask_read_word    (mask_read_word)
  );

  // SLICES
  vdtlb_slice u_slice0 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[1:0]),
    .scan_out     (scan_out[1:0]),
    .lka_valid    (lka_valid[0]),
    .lka_va       (lka_va),
    .lka_pasid    (lka_pasid),
    .lka_fn       (lka_fn),
    .lka_acc      (lka_acc),
    .lkb_valid    (lkb_valid[0]),
    .lkb_va       (lkb_va),
    .lkb_pasid    (lkb_pasid),
    .lkb_fn       (lkb_fn),
    .lkb_acc      (lkb_acc),
    .fl_valid     (fl_valid[0]),
    .fl_va        (fl_va),
    .fl_pasid     (fl_pasid),
    .fl_fn        (fl_fn),
    .fl_pa        (fl_pa),
    .fl_perm      (fl_perm),
    .fl_size      (fl_size),
    .fl_mask      (fl_mask),
    .iv_start     (iv_start),
    .iv_op        (iv_op),
    .iv_va        (iv_va),
    .iv_range     (iv_range),
    .iv_pasid     (iv_pasid),
    .iv_fn        (iv_fn),
    .rs_valid     (rs_valid[0]),
    .rs_port      (rs_port[0]),
    .rs_pa        (rs_pa[0]),
    .rs_perm      (rs_perm[0]),
    .rs_size      (rs_size[0]),
    .rs_hit       (rs_hit[0]),
    .st_slot_req  (st_slot_req[0]),
    .st_walk_done (st_walk_done[0]),
    .st_fill_done (st_fill_done[0]),
    .st_fill_drop (st_fill_drop[0])
  );

  vdtlb_slice u_slice1 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3:2]),
    .scan_out     (scan_out[3:2]),
    .lka_valid    (lka_valid[1]),
    .lka_va       (lka_va),
    .lka_pasid    (lka_pasid),
    .lka_fn       (lka_fn),
    .lka_acc      (lka_acc),
    .lkb_valid    (lkb_valid[1]),
    .lkb_va       (lkb_va),
    .lkb_pasid    (lkb_pasid),
    .lkb_fn       (lkb_fn),
    .lkb_acc      (lkb_acc),
    .fl_valid     (fl_valid[1]),
    .fl_va        (fl_va),
    .fl_pasid     (fl_pasid),
    .fl_fn        (fl_fn),
    .fl_pa        (fl_pa),
    .fl_perm      (fl_perm),
    .fl_size      (fl_size),
    .fl_mask      (fl_mask),
    .iv_start     (iv_start),
    .iv_op        (iv_op),
    .iv_va        (iv_va),
    .iv_range     (iv_range),
    .iv_pasid     (iv_pasid),
    .iv_fn        (iv_fn),
    .rs_valid     (rs_valid[1]),
    .rs_port      (rs_port[1]),
    .rs_pa        (rs_pa[1]),
    .rs_perm      (rs_perm[1]),
    .rs_size      (rs_size[1]),
    .rs_hit       (rs_hit[1]),
    .st_slot_req  (st_slot_req[1]),
    .st_walk_done (st_walk_done[1]),
    .st_fill_done (st_fill_done[1]),
    .st_fill_drop (st_fill_drop[1])
  );

  vdtlb_slice u_slice2 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[5:4]),
    .scan_out     (scan_out[5:4]),
    .lka_valid    (lka_valid[2]),
    .lka_va       (lka_va),
    .lka_pasid    (lka_pasid),
    .lka_fn       (lka_fn),
    .lka_acc      (lka_acc),
    .lkb_valid    (lkb_valid[2]),
    .lkb_va       (lkb_va),
    .lkb_pasid    (lkb_pasid),
    .lkb_fn       (lkb_fn),
    .lkb_acc      (lkb_acc),
    .fl_valid     (fl_valid[2]),
    .fl_va        (fl_va),
    .fl_pasid     (fl_pasid),
    .fl_fn        (fl_fn),
    .fl_pa        (fl_pa),
    .fl_perm      (fl_perm),
    .fl_size      (fl_size),
    .fl_mask      (fl_mask),
    .iv_start     (iv_start),
    .iv_op        (iv_op),
    .iv_va        (iv_va),
    .iv_range     (iv_range),
    .iv_pasid     (iv_pasid),
    .iv_fn        (iv_fn),
    .rs_valid     (rs_valid[2]),
    .rs_port      (rs_port[2]),
    .rs_pa        (rs_pa[2]),
    .rs_perm      (rs_perm[2]),
    .rs_size      (rs_size[2]),
    .rs_hit       (rs_hit[2]),
    .st_slot_req  (st_slot_req[2]),
    .st_walk_done (st_walk_done[2]),
    .st_fill_done (st_fill_done[2]),
    .st_fill_drop (st_fill_drop[2])
  );

  vdtlb_slice u_slice3 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:6]),
    .scan_out     (scan_out[7:6]),
    .lka_valid    (lka_valid[3]),
    .lka_va       (lka_va),
    .lka_pasid    (lka_pasid),
    .lka_fn       (lka_fn),
    .lka_acc      (lka_acc),
    .lkb_valid    (lkb_valid[3]),
    .lkb_va       (lkb_va),
    .lkb_pasid    (lkb_pasid),
    .lkb_fn       (lkb_fn),
    .lkb_acc      (lkb_acc),
    .fl_valid     (fl_valid[3]),
    .fl_va        (fl_va),
    .fl_pasid     (fl_pasid),
    .fl_fn        (fl_fn),
    .fl_pa        (fl_pa),
    .fl_perm      (fl_perm),
    .fl_size      (fl_size),
    .fl_mask      (fl_mask),
    .iv_start     (iv_start),
    .iv_op        (iv_op),
    .iv_va        (iv_va),
    .iv_range     (iv_range),
    .iv_pasid     (iv_pasid),
    .iv_fn        (iv_fn),
    .rs_valid     (rs_valid[3]),
    .rs_port      (rs_port[3]),
    .rs_pa        (rs_pa[3]),
    .rs_perm      (rs_perm[3]),
    .rs_size      (rs_size[3]),
    .rs_hit       (rs_hit[3]),
    .st_slot_req  (st_slot_req[3]),
    .st_walk_done (st_walk_done[3]),
    .st_fill_done (st_fill_done[3]),
    .st_fill_drop (st_fill_drop[3])
  );

  vdtlb_slice u_slice4 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[9:8]),
    .scan_out     (scan_out[9:8]),
    .lka_valid    (lka_valid[4]),
    .lka_va       (lka_va),
    .lka_pasid    (lka_pasid),
    .lka_fn       (lka_fn),
    .lka_acc      (lka_acc),
    .lkb_valid    (lkb_valid[4]),
    .lkb_va       (lkb_va),
    .lkb_pasid    (lkb_pasid),
    .lkb_fn       (lkb_fn),
    .lkb_acc      (lkb_acc),
    .fl_valid     (fl_valid[4]),
    .fl_va        (fl_va),
    .fl_pasid     (fl_pasid),
    .fl_fn        (fl_fn),
    .fl_pa        (fl_pa),
    .fl_perm      (fl_perm),
    .fl_size      (fl_size),
    .fl_mask      (fl_mask),
    .iv_start     (iv_start),
    .iv_op        (iv_op),
    .iv_va        (iv_va),
    .iv_range     (iv_range),
    .iv_pasid     (iv_pasid),
    .iv_fn        (iv_fn),
    .rs_valid     (rs_valid[4]),
    .rs_port      (rs_port[4]),
    .rs_pa        (rs_pa[4]),
    .rs_perm      (rs_perm[4]),
    .rs_size      (rs_size[4]),
    .rs_hit       (rs_hit[4]),
    .st_slot_req  (st_slot_req[4]),
    .st_walk_done (st_walk_done[4]),
    .st_fill_done (st_fill_done[4]),
    .st_fill_drop (st_fill_drop[4])
  );

  vdtlb_slice u_slice5 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[11:10]),
    .scan_out     (scan_out[11:10]),
    .lka_valid    (lka_valid[5]),
    .lka_va       (lka_va),
    .lka_pasid    (lka_pasid),
    .lka_fn       (lka_fn),
    .lka_acc      (lka_acc),
    .lkb_valid    (lkb_valid[5]),
    .lkb_va       (lkb_va),
    .lkb_pasid    (lkb_pasid),
    .lkb_fn       (lkb_fn),
    .lkb_acc      (lkb_acc),
    .fl_valid     (fl_valid[5]),
    .fl_va        (fl_va),
    .fl_pasid     (fl_pasid),
    .fl_fn        (fl_fn),
    .fl_pa        (fl_pa),
    .fl_perm      (fl_perm),
    .fl_size      (fl_size),
    .fl_mask      (fl_mask),
    .iv_start     (iv_start),
    .iv_op        (iv_op),
    .iv_va        (iv_va),
    .iv_range     (iv_range),
    .iv_pasid     (iv_pasid),
    .iv_fn        (iv_fn),
    .rs_valid     (rs_valid[5]),
    .rs_port      (rs_port[5]),
    .rs_pa        (rs_pa[5]),
    .rs_perm      (rs_perm[5]),
    .rs_size      (rs_size[5]),
    .rs_hit       (rs_hit[5]),
    .st_slot_req  (st_slot_req[5]),
    .st_walk_done (st_walk_done[5]),
    .st_fill_done (st_fill_done[5]),
    .st_fill_drop (st_fill_drop[5])
  );

  vdtlb_slice u_slice6 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[13:12]),
    .scan_out     (scan_out[13:12]),
    .lka_valid    (lka_valid[6]),
    .lka_va       (lka_va),
    .lka_pasid    (lka_pasid),
    .lka_fn       (lka_fn),
    .lka_acc      (lka_acc),
    .lkb_valid    (lkb_valid[6]),
    .lkb_va       (lkb_va),
    .lkb_pasid    (lkb_pasid),
    .lkb_fn       (lkb_fn),
    .lkb_acc      (lkb_acc),
    .fl_valid     (fl_valid[6]),
    .fl_va        (fl_va),
    .fl_pasid     (fl_pasid),
    .fl_fn        (fl_fn),
    .fl_pa        (fl_pa),
    .fl_perm      (fl_perm),
    .fl_size      (fl_size),
    .fl_mask      (fl_mask),
    .iv_start     (iv_start),
    .iv_op        (iv_op),
    .iv_va        (iv_va),
    .iv_range     (iv_range),
    .iv_pasid     (iv_pasid),
    .iv_fn        (iv_fn),
    .rs_valid     (rs_valid[6]),
    .rs_port      (rs_port[6]),
    .rs_pa        (rs_pa[6]),
    .rs_perm      (rs_perm[6]),
    .rs_size      (rs_size[6]),
    .rs_hit       (rs_hit[6]),
    .st_slot_req  (st_slot_req[6]),
    .st_walk_done (st_walk_done[6]),
    .st_fill_done (st_fill_done[6]),
    .st_fill_drop (st_fill_drop[6])
  );

  vdtlb_slice u_slice7 (
    .clk_core     (clk_core),
    .rst_n        (slice_rst_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:14]),
    .scan_out     (scan_out[15:14]),
    .lka_valid    (lka_valid[7]),
    .lka_va       (lka_va),
    .lka_pasid    (lka_pasid),
    .lka_fn       (lka_fn),
    .lka_acc      (lka_acc),
    .lkb_valid    (lkb_valid[7]),
    .lkb_va       (lkb_va),
    .lkb_pasid    (lkb_pasid),
    .lkb_fn       (lkb_fn),
    .lkb_acc      (lkb_acc),
    .fl_valid     (fl_valid[7]),
    .fl_va        (fl_va),
    .fl_pasid     (fl_pasid),
    .fl_fn        (fl_fn),
    .fl_pa        (fl_pa),
    .fl_perm      (fl_perm),
    .fl_size      (fl_size),
    .fl_mask      (fl_mask),
    .iv_start     (iv_start),
    .iv_op        (iv_op),
    .iv_va        (iv_va),
    .iv_range     (iv_range),
    .iv_pasid     (iv_pasid),
    .iv_fn        (iv_fn),
    .rs_valid     (rs_valid[7]),
    .rs_port      (rs_port[7]),
    .rs_pa        (rs_pa[7]),
    .rs_perm      (rs_perm[7]),
    .rs_size      (rs_size[7]),
    .rs_hit       (rs_hit[7]),
    .st_slot_req  (st_slot_req[7]),
    .st_walk_done (st_walk_done[7]),
    .st_fill_done (st_fill_done[7]),
    .st_fill_drop (st_fill_drop[7])
  );

endmodule
