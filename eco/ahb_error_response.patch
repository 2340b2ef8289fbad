--- a/rtl/vdtlb_ahb_slave.sv
+++ b/rtl/vdtlb_ahb_slave.sv
@@ -33,6 +33,8 @@
   logic [9:0] phase_address;
   logic       phase_write;
   logic       phase_word;
+  logic       address_ok;
+  logic       word_ok;
   logic       waiting;
   logic       acknowledge_seen;
   logic       core_seen;
@@ -103,9 +105,22 @@
     .data_out (core_seen)
   );
 
-  assign issue = rst_n & waiting & ~request & phase_word & core_seen & ~acknowledge_seen;
+  // REGISTER MAP
+  // A write to a read-only or unmapped word and a read of an unmapped word
+  // end with ERROR like a wrong size, so they never reach the core side.
+  always_comb begin
+    case (phase_address) inside
+      10'h000, [10'h040:10'h04F]: address_ok = 1'b1;
+      10'h001, [10'h004:10'h00A]: address_ok = ~phase_write;
+      default: address_ok = 1'b0;
+    endcase
+  end
+
+  assign word_ok = phase_word & address_ok;
+
+  assign issue = rst_n & waiting & ~request & word_ok & core_seen & ~acknowledge_seen;
   assign finish = rst_n & request & acknowledge_seen & core_seen;
-  assign error_start = rst_n & ((waiting & ~request & (~phase_word | ~core_seen)) | (request & ~core_seen));
+  assign error_start = rst_n & ((waiting & ~request & (~word_ok | ~core_seen)) | (request & ~core_seen));
 
   always_ff @(posedge clk) begin
     if (!rst_n) begin
