--- a/rtl/tcr_regs.sv
+++ b/rtl/tcr_regs.sv
@@ -220,9 +220,11 @@
     .rst_sync_n (cfg_rst_sync_n)
   );
 
-  tcr_sync #(.RESET_VALUE(1'b1)) u_core_running_sync (
+  // these two keep sampling through a configuration reset, so that the first
+  // transfer after it sees the core as it is rather than a reset value.
+  tcr_sync u_core_running_sync (
     .clk   (cfg_clk),
-    .rst_n (cfg_rst_sync_n),
+    .rst_n (1'b1),
     .d     (rst_n),
     .q     (core_running)
   );
@@ -250,7 +252,7 @@
 
   tcr_sync u_need_load_sync (
     .clk   (cfg_clk),
-    .rst_n (cfg_rst_sync_n),
+    .rst_n (1'b1),
     .d     (need_load),
     .q     (need_load_seen)
   );
