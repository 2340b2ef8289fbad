// Four-state reset check of vdtlb_top from an unknown start.
module vdtlb_top_xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import vdtlb_pkg::*;

  localparam int RESET_CYCLES = 16;
  localparam int ACT_CYCLES = 3;        // two synchronizer stages, then the flop itself
  localparam int IDLE_CYCLES = 64;
  localparam int TAIL_CYCLES = 64;
  localparam int WAIT_LIMIT = 4000;

  localparam logic [1:0] TRANS_IDLE = 2'd0;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [11:0] ADDR_CTRL = 12'h000;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;

  always begin
    #0.417 clk_core = 1'b1;
    #0.416 clk_core = 1'b0;
  end

  // The fabric clock starts out of phase with the core clock, as the two are asynchronous.
  initial begin
    #0.29;
    forever begin
      #1.0 clk_fab = 1'b1;
      #1.0 clk_fab = 1'b0;
    end
  end

  // DUT PORTS
  logic                  rst_core_n;
  logic                  rst_fab_n;
  logic                  test_mode;
  logic                  scan_en;
  logic [15:0]           scan_in;
  logic [15:0]           scan_out;

  logic                  rx_req_valid;
  logic                  rx_req_ready;
  logic [VA_BITS-1:0]    rx_req_va;
  logic [PASID_BITS-1:0] rx_req_pasid;
  logic [FN_BITS-1:0]    rx_req_fn;
  logic [1:0]            rx_req_acc;
  logic [14:0]           rx_req_tag;
  logic                  rx_rsp_valid;
  logic                  rx_rsp_ready;
  logic [PA_BITS-1:0]    rx_rsp_pa;
  logic [PERM_BITS-1:0]  rx_rsp_perm;
  logic [1:0]            rx_rsp_size;
  logic                  rx_rsp_hit;
  logic [14:0]           rx_rsp_tag;

  logic                  tx_req_valid;
  logic                  tx_req_ready;
  logic [VA_BITS-1:0]    tx_req_va;
  logic [PASID_BITS-1:0] tx_req_pasid;
  logic [FN_BITS-1:0]    tx_req_fn;
  logic [1:0]            tx_req_acc;
  logic [14:0]           tx_req_tag;
  logic                  tx_rsp_valid;
  logic                  tx_rsp_ready;
  logic [PA_BITS-1:0]    tx_rsp_pa;
  logic [PERM_BITS-1:0]  tx_rsp_perm;
  logic [1:0]            tx_rsp_size;
  logic                  tx_rsp_hit;
  logic [14:0]           tx_rsp_tag;

  logic                  fill_valid;
  logic                  fill_ready;
  logic [VA_BITS-1:0]    fill_va;
  logic [PASID_BITS-1:0] fill_pasid;
  logic [FN_BITS-1:0]    fill_fn;
  logic [PA_BITS-1:0]    fill_pa;
  logic [PERM_BITS-1:0]  fill_perm;
  logic [1:0]            fill_size;
  logic [16:0]           fill_rsvd;

  logic                  inv_valid;
  logic                  inv_ready;
  logic [2:0]            inv_op;
  logic [VA_BITS-1:0]    inv_va;
  logic [5:0]            inv_range;
  logic [PASID_BITS-1:0] inv_pasid;
  logic [FN_BITS-1:0]    inv_fn;
  logic [7:0]            inv_tag;
  logic [15:0]           inv_rsvd;
  logic                  inv_done_valid;
  logic [7:0]            inv_done_tag;

  logic                  ahb_hsel;
  logic [11:0]           ahb_haddr;
  logic [1:0]            ahb_htrans;
  logic                  ahb_hwrite;
  logic [2:0]            ahb_hsize;
  logic [31:0]           ahb_hwdata;
  logic                  ahb_hready;
  logic [31:0]           ahb_hrdata;
  logic                  ahb_hreadyout;
  logic                  ahb_hresp;

  vdtlb_top u_dut (.*);

  // AHB-LITE BUS
  // A single-slave bus: hready follows the slave only while one of its transfers is in the data phase.
  logic ahb_data_phase = 1'b0;
  logic ahb_read_phase = 1'b0;

  assign ahb_hready = ahb_data_phase ? ahb_hreadyout : 1'b1;

  always @(posedge clk_fab) begin
    if (ahb_hready === 1'b1) begin
      ahb_data_phase <= ahb_hsel & ahb_htrans[1];
      ahb_read_phase <= ahb_hsel & ahb_htrans[1] & ~ahb_hwrite;
    end
  end

  // IDLE INPUTS
  initial begin
    rst_core_n = 1'b0;
    rst_fab_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;

    rx_req_valid = 1'b0;
    rx_req_va = '0;
    rx_req_pasid = '0;
    rx_req_fn = '0;
    rx_req_acc = '0;
    rx_req_tag = '0;
    rx_rsp_ready = 1'b1;

    tx_req_valid = 1'b0;
    tx_req_va = '0;
    tx_req_pasid = '0;
    tx_req_fn = '0;
    tx_req_acc = '0;
    tx_req_tag = '0;
    tx_rsp_ready = 1'b1;

    fill_valid = 1'b0;
    fill_va = '0;
    fill_pasid = '0;
    fill_fn = '0;
    fill_pa = '0;
    fill_perm = '0;
    fill_size = '0;
    fill_rsvd = '0;

    inv_valid = 1'b0;
    inv_op = '0;
    inv_va = '0;
    inv_range = '0;
    inv_pasid = '0;
    inv_fn = '0;
    inv_tag = '0;
    inv_rsvd = '0;

    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = TRANS_IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_hwdata = '0;
  end

  // RESETS
  // Each reset is asserted from time zero and released just after a rising edge of its own clock.
  bit core_acted = 1'b0;
  bit fab_acted = 1'b0;
  bit core_released = 1'b0;
  bit fab_released = 1'b0;

  initial begin
    repeat (ACT_CYCLES) @(posedge clk_core);
    core_acted = 1'b1;
    repeat (RESET_CYCLES - ACT_CYCLES) @(posedge clk_core);
    #0.05 rst_core_n = 1'b1;
    core_released = 1'b1;
  end

  initial begin
    repeat (ACT_CYCLES) @(posedge clk_fab);
    fab_acted = 1'b1;
    repeat (RESET_CYCLES - ACT_CYCLES) @(posedge clk_fab);
    #0.05 rst_fab_n = 1'b1;
    fab_released = 1'b1;
  end

  // CHECKS
  int errors = 0;
  int core_cycles_checked = 0;
  int fab_cycles_checked = 0;
  int response_samples = 0;
  int completion_samples = 0;
  int read_samples = 0;

  function automatic void flag(string clock_name, string signal_name, string value);
    errors++;
    if (errors <= 20) begin
      $display("X-CHECK: %0.3f ns, %s cycle: %s is %s", $realtime, clock_name, signal_name, value);
    end
  endfunction

  // Outputs come from flops, so the falling edge sees them settled.
  always @(negedge clk_core) begin
    if (core_acted) begin
      core_cycles_checked++;
      if ($isunknown(rx_req_ready)) flag("core", "rx_req_ready", $sformatf("%b", rx_req_ready));
      if ($isunknown(tx_req_ready)) flag("core", "tx_req_ready", $sformatf("%b", tx_req_ready));
      if ($isunknown(rx_rsp_valid)) flag("core", "rx_rsp_valid", $sformatf("%b", rx_rsp_valid));
      if ($isunknown(tx_rsp_valid)) flag("core", "tx_rsp_valid", $sformatf("%b", tx_rsp_valid));
      if ($isunknown(fill_ready)) flag("core", "fill_ready", $sformatf("%b", fill_ready));
      if ($isunknown(inv_ready)) flag("core", "inv_ready", $sformatf("%b", inv_ready));
      if ($isunknown(inv_done_valid)) flag("core", "inv_done_valid", $sformatf("%b", inv_done_valid));

      if (rx_rsp_valid === 1'b1) begin
        response_samples++;
        if ($isunknown({rx_rsp_pa, rx_rsp_perm, rx_rsp_size, rx_rsp_hit, rx_rsp_tag}))
          flag("core", "rx_rsp data", $sformatf("%h %b %b %b %h", rx_rsp_pa, rx_rsp_perm, rx_rsp_size, rx_rsp_hit, rx_rsp_tag));
      end
      if (tx_rsp_valid === 1'b1) begin
        response_samples++;
        if ($isunknown({tx_rsp_pa, tx_rsp_perm, tx_rsp_size, tx_rsp_hit, tx_rsp_tag}))
          flag("core", "tx_rsp data", $sformatf("%h %b %b %b %h", tx_rsp_pa, tx_rsp_perm, tx_rsp_size, tx_rsp_hit, tx_rsp_tag));
      end
      if (inv_done_valid === 1'b1) begin
        completion_samples++;
        if ($isunknown(inv_done_tag)) flag("core", "inv_done_tag", $sformatf("%b", inv_done_tag));
      end
    end
  end

  always @(negedge clk_fab) begin
    if (fab_acted) begin
      fab_cycles_checked++;
      if ($isunknown(ahb_hreadyout)) flag("fabric", "ahb_hreadyout", $sformatf("%b", ahb_hreadyout));
      if ($isunknown(ahb_hresp)) flag("fabric", "ahb_hresp", $sformatf("%b", ahb_hresp));
      if (ahb_read_phase && ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0) begin
        read_samples++;
        if ($isunknown(ahb_hrdata)) flag("fabric", "ahb_hrdata", $sformatf("%b", ahb_hrdata));
      end
    end
  end

  // TRAFFIC
  // A few transfers after the idle phase give every data output a cycle in which its valid is 1.
  int responses = 0;
  int completions = 0;
  int ahb_reads = 0;

  always @(posedge clk_core) begin
    if (rx_rsp_valid === 1'b1 && rx_rsp_ready) responses++;
    if (tx_rsp_valid === 1'b1 && tx_rsp_ready) responses++;
    if (inv_done_valid === 1'b1) completions++;
  end

  task automatic lookups();
    @(negedge clk_core);
    rx_req_valid = 1'b1;
    rx_req_va = 36'h0_1234_5678;
    rx_req_pasid = 20'h00011;
    rx_req_fn = 7'd3;
    rx_req_tag = 15'h0123;
    tx_req_valid = 1'b1;
    tx_req_va = 36'h0_9abc_def0;
    tx_req_pasid = 20'h00022;
    tx_req_fn = 7'd5;
    tx_req_acc = 2'd1;
    tx_req_tag = 15'h0456;
    fork
      begin
        @(posedge clk_core iff rx_req_ready === 1'b1);
        #0.05 rx_req_valid = 1'b0;
      end
      begin
        @(posedge clk_core iff tx_req_ready === 1'b1);
        #0.05 tx_req_valid = 1'b0;
      end
    join
  endtask

  task automatic invalidation();
    @(negedge clk_core);
    inv_valid = 1'b1;
    inv_op = 3'd0;
    inv_tag = 8'h5a;
    @(posedge clk_core iff inv_ready === 1'b1);
    #0.05 inv_valid = 1'b0;
  endtask

  task automatic ahb_read(input logic [11:0] address);
    @(posedge clk_fab iff ahb_hready === 1'b1);
    #0.05;
    ahb_hsel = 1'b1;
    ahb_htrans = TRANS_NONSEQ;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    @(posedge clk_fab iff ahb_hready === 1'b1);
    #0.05;
    ahb_hsel = 1'b0;
    ahb_htrans = TRANS_IDLE;
    @(posedge clk_fab iff ahb_hready === 1'b1);
    ahb_reads++;
  endtask

  initial begin
    wait (core_released && fab_released);
    repeat (IDLE_CYCLES) @(posedge clk_core);

    // A port that never becomes ready must not hang the run, so the traffic races a cycle limit.
    fork
      begin
        fork
          begin
            lookups();
            invalidation();
          end
          ahb_read(ADDR_CTRL);
        join
        wait (responses >= 2 && completions >= 1);
      end
      repeat (WAIT_LIMIT) @(posedge clk_core);
    join_any
    disable fork;
    repeat (TAIL_CYCLES) @(posedge clk_core);

    if (responses < 2 || completions < 1 || ahb_reads < 1) begin
      $display("X-CHECK: traffic incomplete: %0d of 2 responses, %0d of 1 completions, %0d of 1 AHB reads",
               responses, completions, ahb_reads);
      errors++;
    end
    if (response_samples == 0 || completion_samples == 0 || read_samples == 0) begin
      $display("X-CHECK: a data output was never checked with its valid at 1");
      errors++;
    end

    $display("X-CHECK: %0d core and %0d fabric cycles, %0d response, %0d completion and %0d read data samples, %0d errors",
             core_cycles_checked, fab_cycles_checked, response_samples, completion_samples, read_samples, errors);
    if (errors == 0) begin
      $display("PASS vdtlb_top_xcheck");
    end else begin
      $error("FAIL vdtlb_top_xcheck: %0d errors", errors);
    end
    $finish;
  end

endmodule
