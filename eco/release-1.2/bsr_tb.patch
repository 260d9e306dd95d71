--- a/tb/bsr_tb.sv
+++ b/tb/bsr_tb.sv
@@ -1654,9 +1654,8 @@
 
     // Clear the counters, then give port 0 three banks far ahead while
     // partition 0 is out of the alignment. They must be returned, or the
-    // port would stop after its two banks. Whether the ahead rule comes
-    // before the return of such a bank is left open, so either none or all
-    // three may count.
+    // port would stop after its two banks. None may count, because a bank
+    // of a partition not taking part is returned ahead of the ahead rule.
     reg_write(ADDR_COMMAND, 32'h1);
     check_port_counters(zero, zero, zero, zero, zero);
     reg_write(ADDR_ENABLE, 32'hE);
@@ -1667,8 +1666,8 @@
     wait_port_idle(0, 5000);
     wait_core(500);
     read_counter(ADDR_AHEAD_DROPPED, out_count);
-    if (out_count != 0 && out_count != 3) begin
-      fail($sformatf("AHEAD_DROPPED 0 is %0d after three banks with partition 0 out, expected 0 or 3", out_count));
+    if (out_count != 0) begin
+      fail($sformatf("AHEAD_DROPPED 0 is %0d after three banks with partition 0 out, expected 0", out_count));
     end else begin
       note($sformatf("AHEAD_DROPPED 0 = %0d after three banks with partition 0 out", out_count));
     end
@@ -1683,6 +1682,24 @@
     ahead_count = '{out_count + 1, 0, 0, 0};
     check_port_counters(zero, zero, zero, zero, ahead_count);
     check_counter(ADDR_RB_STARTED, "RB_STARTED after the clear", 0);
+
+    // Send entry 1 again three times on port 1 while partition 1 is out of
+    // the alignment. Each bank is stale, and must be returned uncounted, or
+    // the port would stop after its two banks.
+    reg_write(ADDR_ENABLE, 32'hD);
+    reg_expect(ADDR_ENABLE, 32'hD, "ENABLE");
+    for (int bank = 0; bank < 3; bank++) send_packet(1, entry);
+    note("ahead_drops: entry 1 sent again three times on port 1 with partition 1 out");
+    wait_port_idle(1, 5000);
+    wait_core(500);
+    check_counter(ADDR_STALE_DROPPED + 1, "STALE_DROPPED 1 after three stale banks with partition 1 out", 0);
+
+    // Take partition 1 back and check that nothing else counted
+    reg_write(ADDR_ENABLE, 32'hF);
+    reg_expect(ADDR_ENABLE, 32'hF, "ENABLE");
+    wait_core(500);
+    check_port_counters(zero, zero, zero, zero, ahead_count);
+    check_counter(ADDR_RB_STARTED, "RB_STARTED after the stale banks", 0);
   endtask
 
   // Test-mode runs: every clock pin is driven from one 10 ns waveform, so
