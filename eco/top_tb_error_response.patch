--- a/tb/top/vdtlb_top_tb.sv
+++ b/tb/top/vdtlb_top_tb.sv
@@ -1343,8 +1343,61 @@
   // REGISTER CHECKS
   localparam int UNMAPPED_COUNT = 8;
   logic [11:0] unmapped [UNMAPPED_COUNT] = '{12'h008, 12'h00C, 12'h02C, 12'h030, 12'h0FC, 12'h140, 12'h800, 12'hFFC};
+  localparam int READ_ONLY_COUNT = 8;
+  logic [11:0] read_only [READ_ONLY_COUNT] = '{ADDR_STATUS, ADDR_RX_LOOKUPS, ADDR_TX_LOOKUPS, ADDR_HITS, ADDR_MISSES,
+                                               ADDR_FILLS_WRITTEN, ADDR_FILLS_DROPPED, ADDR_INVALIDATIONS};
+
+  // A refused word access is decided on the fabric side, so it ends after one
+  // wait state and the first ERROR cycle, as a wrong size does.
+  localparam int REFUSED_WAIT_STATES = 2;
+
+  // Whether a word access ends with OKAY: reads of mapped words and writes of
+  // the read-write ones.
+  function automatic bit served(bit write, logic [11:0] address);
+    if (address == ADDR_CTRL) return 1'b1;
+    if (address[11:6] == ADDR_WAYMASK[11:6] && address[1:0] == 2'b00) return 1'b1;
+    foreach (read_only[index]) begin
+      if (address == read_only[index]) return !write;
+    end
+    return 1'b0;
+  endfunction
+
+  // One word address from each hole of the register map, or a read-only one.
+  function automatic logic [11:0] refused_address(bit write);
+    case (below(STREAM_MAIN, write ? 4 : 3))
+      0: return {10'('h002 + below(STREAM_MAIN, 'h002)), 2'b00};
+      1: return {10'('h00B + below(STREAM_MAIN, 'h035)), 2'b00};
+      2: return {10'('h050 + below(STREAM_MAIN, 'h3B0)), 2'b00};
+      default: return read_only[below(STREAM_MAIN, READ_ONLY_COUNT)];
+    endcase
+  endfunction
+
+  function automatic string direction(bit write);
+    if (write) return "write";
+    return "read";
+  endfunction
+
+  // Posts a word access that must end with ERROR.
+  function automatic int refused_post(bit write, logic [11:0] address, int idle_before,
+                                      logic [1:0] trans = TRANS_NONSEQ);
+    return ahb_post(1'b1, write, address, 3'd2, random_word(STREAM_MAIN), idle_before, trans);
+  endfunction
+
+  // Judges a refused access. The wait states are judged only when asked,
+  // since an access that meets a reset of either side waits longer.
+  task automatic refused_check(ahb_result_t result, bit write, logic [11:0] address, bit timed, string where);
+    if (result.aborted) begin
+      fail($sformatf("%s: %s of %h aborted", where, direction(write), address));
+    end else if (!result.error) begin
+      fail($sformatf("%s: %s of %h ended with OKAY, expected ERROR", where, direction(write), address));
+    end else if (timed && result.wait_states != REFUSED_WAIT_STATES) begin
+      fail($sformatf("%s: %s of %h ended with ERROR after %0d wait states, expected %0d", where,
+                     direction(write), address, result.wait_states, REFUSED_WAIT_STATES));
+    end
+  endtask
 
   // Reads every register back to back and compares with the quiet values.
+  // The unmapped words must end with ERROR.
   task automatic check_registers(string where);
     int ids[$];
     logic [11:0] addresses[$];
@@ -1366,6 +1419,8 @@
       ahb_wait(ids[position], result);
       if (result.aborted) begin
         fail($sformatf("%s: read of %h aborted", where, addresses[position]));
+      end else if (!served(1'b0, addresses[position])) begin
+        refused_check(result, 1'b0, addresses[position], 1'b1, where);
       end else if (result.error) begin
         fail($sformatf("%s: read of %h ended with ERROR", where, addresses[position]));
       end else if (addresses[position] == ADDR_FILLS_WRITTEN) begin
@@ -3217,6 +3272,12 @@
     ahb_result_t result;
     logic [31:0] values [16];
     logic [11:0] address;
+    logic [11:0] addresses[$];
+    logic [11:0] mapped[$];
+    bit writes[$];
+    bit write;
+    logic [31:0] value;
+    logic [31:0] data_values[$];
     logic [31:0] status;
     int inv_before;
 
@@ -3238,11 +3299,65 @@
     check_registers("masks written");
 
     // READ-ONLY AND UNMAPPED WRITES
-    for (int index = 0; index < 8; index++) reg_write(ADDR_STATUS + 12'(4 * index), random_word(STREAM_MAIN));
-    reg_write(ADDR_INVALIDATIONS, random_word(STREAM_MAIN));
-    for (int index = 0; index < UNMAPPED_COUNT; index++) reg_write(unmapped[index], random_word(STREAM_MAIN));
+    // Every word from STATUS to INVALIDATIONS, the fixed unmapped words and a
+    // random word of each hole, one at a time and then back to back.
+    for (int index = 0; index < 10; index++) addresses.push_back(ADDR_STATUS + 12'(4 * index));
+    foreach (unmapped[index]) addresses.push_back(unmapped[index]);
+    for (int hole = 0; hole < 3; hole++) addresses.push_back(refused_address(1'b0));
+    foreach (addresses[position]) begin
+      ahb_wait(refused_post(1'b1, addresses[position], int'(below(STREAM_MAIN, 3))), result);
+      refused_check(result, 1'b1, addresses[position], 1'b1, "refused write");
+    end
+    foreach (addresses[position]) begin
+      ids.push_back(refused_post(1'b1, addresses[position], 0, position > 0 ? TRANS_SEQ : TRANS_NONSEQ));
+    end
+    foreach (ids[position]) begin
+      ahb_wait(ids[position], result);
+      refused_check(result, 1'b1, addresses[position], 1'b1, "refused writes back to back");
+    end
+    ids.delete();
+    addresses.delete();
     check_registers("read-only and unmapped writes");
 
+    // REFUSED AND SERVED ACCESSES MIXED
+    // Each refused access is followed by a served one, whose address phase
+    // is held through the ERROR or comes after one BUSY cycle.
+    mapped.push_back(ADDR_CTRL);
+    foreach (read_only[index]) mapped.push_back(read_only[index]);
+    for (int index = 0; index < 16; index++) mapped.push_back(ADDR_WAYMASK + 12'(4 * index));
+    for (int index = 0; index < 24; index++) begin
+      write = chance(STREAM_MAIN, 50);
+      addresses.push_back(refused_address(write));
+      writes.push_back(write);
+      ids.push_back(refused_post(write, addresses[$], 0, TRANS_SEQ));
+      write = chance(STREAM_MAIN, 50);
+      value = random_word(STREAM_MAIN);
+      if (write) addresses.push_back(ADDR_WAYMASK + 12'(4 * below(STREAM_MAIN, 16)));
+      else addresses.push_back(mapped[below(STREAM_MAIN, mapped.size())]);
+      writes.push_back(write);
+      data_values.push_back(value);
+      ids.push_back(ahb_post(1'b1, write, addresses[$], 3'd2, value, index % 2, TRANS_SEQ));
+    end
+    foreach (ids[position]) begin
+      ahb_wait(ids[position], result);
+      if (position % 2 == 0) begin
+        refused_check(result, writes[position], addresses[position], 1'b1, "mixed accesses");
+      end else if (result.error || result.aborted) begin
+        fail($sformatf("mixed accesses: %s of %h after an ERROR did not end with OKAY",
+                       direction(writes[position]), addresses[position]));
+      end else if (writes[position]) begin
+        note_write(addresses[position], data_values[position / 2]);
+      end else if (result.rdata !== quiet_value(addresses[position])) begin
+        fail($sformatf("mixed accesses: register %h reads %h after an ERROR, expected %h", addresses[position],
+                       result.rdata, quiet_value(addresses[position])));
+      end
+    end
+    ids.delete();
+    addresses.delete();
+    writes.delete();
+    data_values.delete();
+    check_registers("mixed accesses");
+
     // NON-WORD SIZES
     for (int size = 0; size < 8; size++) begin
       if (size == 2) continue;
@@ -3276,20 +3391,34 @@
 
     // ERROR AND A CANCELLED TRANSFER
     ahb_cancel_rate = 50;
+    // Odd rounds refuse a word access instead of a halfword. A cancelled
+    // transfer has its address phase in the first cycle after the ERROR.
     for (int index = 0; index < 8; index++) begin
       values[index] = random_word(STREAM_MAIN);
-      ids.push_back(ahb_post(1'b1, 1'b1, ADDR_WAYMASK + 12'(4 * index), 3'd1, ~values[index], 0));
+      if (index % 2 == 0) begin
+        ids.push_back(ahb_post(1'b1, 1'b1, ADDR_WAYMASK + 12'(4 * index), 3'd1, ~values[index], 0));
+      end else begin
+        write = chance(STREAM_MAIN, 50);
+        writes.push_back(write);
+        addresses.push_back(refused_address(write));
+        ids.push_back(refused_post(write, addresses[$], 0));
+      end
       ids.push_back(ahb_post(1'b1, 1'b1, ADDR_WAYMASK + 12'(4 * index + 32), 3'd2, values[index], 0));
     end
     foreach (ids[position]) begin
       ahb_wait(ids[position], result);
-      if (position % 2 == 0 && !result.error) fail("halfword write ended with OKAY");
+      if (position % 4 == 0 && !result.error) fail("halfword write ended with OKAY");
+      if (position % 4 == 2) begin
+        refused_check(result, writes[position / 4], addresses[position / 4], 1'b1, "ERROR and a cancelled transfer");
+      end
       if (position % 2 == 1) begin
         if (result.error) fail("word write after an ERROR ended with ERROR");
         else note_write(ADDR_WAYMASK + 12'(4 * (position / 2) + 32), values[position / 2]);
       end
     end
     ids.delete();
+    writes.delete();
+    addresses.delete();
     ahb_cancel_rate = 0;
     check_registers("after ERROR responses");
 
@@ -3374,11 +3503,13 @@
   // write or read, and every register is read back afterwards.
   task automatic test_reset_handshake();
     int id;
+    int served_id;
     int index;
     ahb_result_t result;
     logic [31:0] old_value;
     logic [31:0] new_value;
     logic [31:0] data;
+    logic [11:0] address;
     bit write;
 
     // CORE RESET
@@ -3395,6 +3526,35 @@
       check_registers($sformatf("core reset %0d cycles into a register access", offset));
     end
 
+    // CORE RESET IN A REFUSED ACCESS, THEN ONE IN THE FIRST CYCLE AFTER IT
+    // The served read behind it may still meet the end of the reset, so
+    // only its data is judged.
+    for (int offset = 0; offset < 8 && !finished; offset++) begin
+      write = (offset % 2 == 0);
+      address = refused_address(write);
+      id = refused_post(write, address, 0);
+      @(address_sampled);
+      core_cycles(offset);
+      core_reset_request = CORE_RESET_MIN;
+      ahb_wait(id, result);
+      refused_check(result, write, address, 1'b0, $sformatf("core reset %0d cycles into a refused access", offset));
+      if (core_reset_request != 0 || !rst_core_n) @(posedge rst_core_n);
+      write = !write;
+      address = refused_address(write);
+      id = refused_post(write, address, 0);
+      served_id = ahb_post(1'b1, 1'b0, ADDR_CTRL, 3'd2, 32'd0, 0);
+      ahb_wait(id, result);
+      refused_check(result, write, address, 1'b0, "refused access in the first cycle after rst_core_n rose");
+      ahb_wait(served_id, result);
+      if (!result.error && !result.aborted && result.rdata !== 32'h1) begin
+        fail($sformatf("CTRL reads %h after a refused access at the end of a core reset", result.rdata));
+      end
+      if (offset % 4 == 3) begin
+        fab_cycles(8);
+        check_registers($sformatf("refused access %0d at a core reset", offset));
+      end
+    end
+
     // FABRIC RESET, WITH THE FIRST ACCESS IN THE FIRST CYCLE AFTER IT
     for (int offset = 0; offset < 12 && !finished; offset++) begin
       index = int'(below(STREAM_MAIN, 16));
@@ -3421,6 +3581,35 @@
       check_registers($sformatf("fabric reset %0d cycles into a write", offset));
     end
 
+    // FABRIC RESET IN A REFUSED WRITE, THEN A REFUSED ACCESS IN THE FIRST CYCLE AFTER IT
+    for (int offset = 0; offset < 4 && !finished; offset++) begin
+      address = refused_address(1'b1);
+      id = refused_post(1'b1, address, 0);
+      @(address_sampled);
+      fab_cycles(offset);
+      fab_reset_request = FAB_RESET_MIN;
+      while (rst_fab_n && !finished) @(negedge clk_fab);
+      ahb_wait(id, result);
+      if (!result.error && !result.aborted) begin
+        fail($sformatf("write of %h ended with OKAY across a fabric reset", address));
+      end
+      write = (offset % 2 == 1);
+      address = refused_address(write);
+      index = int'(below(STREAM_MAIN, 16));
+      id = refused_post(write, address, 0);
+      served_id = ahb_post(1'b1, 1'b0, ADDR_WAYMASK + 12'(4 * index), 3'd2, 32'd0, 0);
+      ahb_wait(id, result);
+      refused_check(result, write, address, 1'b0, "refused access in the first cycle after rst_fab_n rose");
+      ahb_wait(served_id, result);
+      if (result.error || result.aborted) begin
+        fail("read behind a refused access in the first cycle after rst_fab_n did not end with OKAY");
+      end else if (result.rdata != mask_mirror[index]) begin
+        fail($sformatf("mask %0d reads %h behind a refused access after rst_fab_n, expected %h", index, result.rdata,
+                       mask_mirror[index]));
+      end
+      check_registers($sformatf("fabric reset %0d cycles into a refused write", offset));
+    end
+
     // BOTH RESETS TOGETHER
     for (int offset = 0; offset < 12 && !finished; offset++) begin
       index = int'(below(STREAM_MAIN, 16));
@@ -3475,6 +3664,9 @@
   task automatic test_reset_core();
     int ids[$];
     ahb_result_t result;
+    bit writes[$];
+    logic [11:0] addresses[$];
+    logic [11:0] address;
 
     check_registers("power-up from a random start");
 
@@ -3527,14 +3719,35 @@
       end
     end
     ids.delete();
+
+    // REFUSED ACCESSES DURING THE SAME RESET
+    for (int index = 0; index < 4; index++) begin
+      writes.push_back(index % 2 == 0);
+      addresses.push_back(refused_address(writes[index]));
+      ids.push_back(refused_post(writes[index], addresses[index], index / 2));
+    end
+    foreach (ids[position]) begin
+      ahb_wait(ids[position], result);
+      refused_check(result, writes[position], addresses[position], 1'b0, "refused access during core reset");
+    end
+    if (rst_core_n) fail("core reset ended before the refused accesses");
+    ids.delete();
+    writes.delete();
+    addresses.delete();
     while (!rst_core_n && !finished) core_cycles(1);
     fab_cycles(8);
     check_registers("after register access during core reset");
 
     // ACCESS RIGHT AFTER A CORE RESET
+    // A refused write to a read-only word goes first, and the mask write
+    // follows in the second ERROR cycle.
     pulse_core_reset(CORE_RESET_MIN);
+    address = read_only[below(STREAM_MAIN, READ_ONLY_COUNT)];
+    ids.push_back(refused_post(1'b1, address, 0));
     ids.push_back(ahb_post(1'b1, 1'b1, ADDR_WAYMASK + 12'h008, 3'd2, 32'h1234_5678, 0));
     ahb_wait(ids[0], result);
+    refused_check(result, 1'b1, address, 1'b0, "refused write right after core reset");
+    ahb_wait(ids[1], result);
     if (!result.error) note_write(ADDR_WAYMASK + 12'h008, 32'h1234_5678);
     ids.delete();
     fab_cycles(8);
@@ -3559,8 +3772,11 @@
   // FABRIC RESET
   task automatic test_reset_fab();
     int id;
+    int refused_id;
     int index;
     int other;
+    bit write;
+    logic [11:0] address;
     int accepted_before;
     int completions_before;
     ahb_result_t result;
@@ -3589,7 +3805,16 @@
       fab_reset_request = FAB_RESET_MIN + (trial % 3) * 11;
       while (rst_fab_n && !finished) @(negedge clk_fab);
       ahb_wait(id, result);
+      if (trial % 4 == 2) begin
+        write = (trial % 8 == 2);
+        address = refused_address(write);
+        refused_id = refused_post(write, address, 0);
+      end
       first_access(trial % 2 == 1, ADDR_WAYMASK + 12'(4 * other), data);
+      if (trial % 4 == 2) begin
+        ahb_wait(refused_id, result);
+        refused_check(result, write, address, 1'b0, "refused access in the first cycle after rst_fab_n rose");
+      end
       if (trial % 2 == 0 && data != mask_mirror[other]) begin
         fail($sformatf("read in the first cycle after rst_fab_n: mask %0d reads %h, expected %h", other, data,
                        mask_mirror[other]));
@@ -3686,6 +3911,8 @@
 
   task automatic test_random();
     int event_kind;
+    bit write;
+    logic [11:0] address;
     fill_t entry;
     page_t page;
     int ids[$];
@@ -3704,9 +3931,13 @@
             ids.push_back(ahb_post(1'b1, chance(STREAM_MAIN, 50), ADDR_WAYMASK + 12'(4 * below(STREAM_MAIN, 16)),
                                    3'(below(STREAM_MAIN, 2)), random_word(STREAM_MAIN), 0));
             ids.push_back(ahb_post(1'b0, 1'b1, ADDR_CTRL, 3'd2, 32'd0, 0));
+            write = chance(STREAM_MAIN, 50);
+            address = refused_address(write);
+            ids.push_back(refused_post(write, address, 0));
             foreach (ids[position]) begin
               ahb_wait(ids[position], result);
               if (position == 0 && !result.error && !result.aborted) fail("sub-word access ended with OKAY");
+              if (position == 2) refused_check(result, write, address, 1'b1, "random");
             end
             ids.delete();
           end
