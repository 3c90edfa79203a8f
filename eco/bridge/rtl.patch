--- a/rtl/reg_bridge.v
+++ b/rtl/reg_bridge.v
@@ -68,9 +68,14 @@
     wire start_remote = start & ~local_addr;
     wire remote_done  = req_level & ack_sync;
 
+    // The two copies of clk-domain state on the reg_clk side have no reset:
+    // reg_rst_n alone leaves them showing the clk domain as it is, so the
+    // first access after it sees the true acknowledge and run status.
+    // ack_level and core_alive are cleared by rst_n, and each copy follows
+    // its source two reg_clk edges later.
     sync_2ff u_ack_sync (
         .clk   (reg_clk),
-        .rst_n (reg_rst_n),
+        .rst_n (1'b1),
         .d     (ack_level),
         .q     (ack_sync)
     );
@@ -78,7 +83,7 @@
     // BRIDGE.core_in_reset is the inverse, so it reads 1 until the clk domain runs
     sync_2ff u_core_sync (
         .clk   (reg_clk),
-        .rst_n (reg_rst_n),
+        .rst_n (1'b1),
         .d     (core_alive),
         .q     (core_running)
     );
