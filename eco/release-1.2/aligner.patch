--- a/rtl/top/aligner.sv
+++ b/rtl/top/aligner.sv
@@ -114,9 +114,11 @@
 
   for (genvar n = 0; n < 4; n++) begin : g_offer
     assign offer[n] = offered[n] && (blackout[n] == 4'd0) && !settle;
-    assign stale[n] = offer[n] && stale_seen[n];
-    assign ahead[n] = offer[n] && !stale_seen[n] && ahead_seen[n];
-    assign idle_drop[n] = offer[n] && !stale_seen[n] && !ahead_seen[n] && !taking_part[n];
+    // A partition not taking part has its bank returned before the stale
+    // and ahead rules, and counted nowhere
+    assign idle_drop[n] = offer[n] && !taking_part[n];
+    assign stale[n] = offer[n] && taking_part[n] && stale_seen[n];
+    assign ahead[n] = offer[n] && taking_part[n] && !stale_seen[n] && ahead_seen[n];
     assign candidate[n] = offer[n] && !stale_seen[n] && !ahead_seen[n] && taking_part[n];
   end
 
