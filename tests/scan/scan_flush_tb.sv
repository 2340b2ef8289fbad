// Shifts a random pattern through every scan chain of a stitched netlist.
`timescale 1ns / 1ps

module scan_flush_tb;

  `include "scan_chains.svh"

  localparam int PATTERN_BITS = 512;
  localparam real SHIFT_PERIOD = 10.0;

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (CHAIN_LENGTH[chain] > longest) longest = CHAIN_LENGTH[chain];
    end
    return longest;
  endfunction

  localparam int SHIFT_CYCLES = longest_chain() + PATTERN_BITS;

  // DUT
  logic clk_core = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire [CHAIN_COUNT-1:0] scan_out;

`ifdef SCAN_TOP
  vdtlb_top dut (
    .clk_core  (clk_core),
    .clk_fab   (clk_core),
    .rst_core_n(1'b1),
    .rst_fab_n (1'b1),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );
`else
  vdtlb_slice dut (
    .clk_core (clk_core),
    .rst_n    (1'b1),
    .test_mode(test_mode),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  always #(SHIFT_PERIOD / 2) clk_core = ~clk_core;

  // TEST PORT SETTLING
  // The layout times scan_en and test_mode as multicycle paths of 12 core cycles (9.996 ns), and of
  // 5 fabric cycles (10 ns) at the top, whose clk_fab runs from clk_core here. A change counts from the
  // clock's first rising edge, because the tester sets both ports before it starts the clock.
`ifdef SCAN_TOP
  localparam realtime TEST_SETTLE = 5 * 2.0;
`else
  localparam realtime TEST_SETTLE = 12 * 0.833;
`endif
  bit clock_started = 1'b0;
  bit test_change_pending = 1'b0;
  realtime test_change_time;

  always @(scan_en or test_mode) begin
    if (clock_started) begin
      test_change_pending = 1'b1;
      test_change_time = $realtime;
    end
  end

  always @(posedge clk_core) begin
    if (test_change_pending) begin
      assert ($realtime - test_change_time >= TEST_SETTLE)
      else begin
        $display("FAIL scan_flush: scan_en or test_mode changed at %.3f ns, %.3f ns before the rising edge, under %.3f ns",
                 test_change_time, $realtime - test_change_time, TEST_SETTLE);
        $fatal(1, "test port settling");
      end
      test_change_pending = 1'b0;
    end
    clock_started = 1'b1;
  end

  // PATTERN
  // Each chain gets its own pattern, so that a chain that ends on another chain's scan_out fails.
  logic [SHIFT_CYCLES-1:0] pattern [CHAIN_COUNT];
  int unsigned mismatches [CHAIN_COUNT];
  int unsigned compared [CHAIN_COUNT];

  initial begin
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      for (int bit_index = 0; bit_index < SHIFT_CYCLES; bit_index++) begin
        pattern[chain][bit_index] = 1'($urandom);
      end
      mismatches[chain] = 0;
      compared[chain] = 0;
    end
  end

  // SHIFT
  // scan_in changes on the falling edge. After the rising edge of cycle n, scan_out holds the bit that
  // entered CHAIN_LENGTH cycles earlier, inverted where the chain has an odd number of inversions.
  initial begin
    int failed;
    int entered;
    logic expected;
    failed = 0;
    $display("SCAN: %0d chains, %0d shift cycles at %.1f ns", CHAIN_COUNT, SHIFT_CYCLES, SHIFT_PERIOD);
    for (int cycle = 0; cycle < SHIFT_CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        entered = cycle - CHAIN_LENGTH[chain];
        if (entered >= 0 && entered < PATTERN_BITS) begin
          expected = pattern[chain][entered] ^ CHAIN_INVERTED[chain];
          compared[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] < 5) begin
              $display("SCAN: chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain],
                       expected);
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end
    @(negedge clk_core);

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      $display("SCAN: chain %0d, %0d flops, %0d bits compared, %0d wrong", chain, CHAIN_LENGTH[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] != PATTERN_BITS) failed++;
    end
    if (failed != 0) begin
      $display("FAIL scan_flush: %0d of %0d chains", failed, CHAIN_COUNT);
      $fatal(1, "scan flush failed");
    end
    $display("PASS scan_flush: %0d chains", CHAIN_COUNT);
    $finish;
  end

endmodule
