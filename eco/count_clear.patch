--- a/rtl/evp_regs.sv
+++ b/rtl/evp_regs.sv
@@ -188,7 +188,7 @@
         end
     end
 
-    // A clear in the cycle of a count wins
+    // A clear keeps the count of its own cycle
     always_ff @(posedge clk_core or negedge core_rst_n) begin
         if (!core_rst_n) begin
             events_accepted <= '0;
@@ -196,10 +196,10 @@
             frame_errors    <= '0;
             events_dropped  <= '0;
         end else if (clear_counts) begin
-            events_accepted <= '0;
-            records_written <= '0;
-            frame_errors    <= '0;
-            events_dropped  <= '0;
+            events_accepted <= 32'(count_accepted);
+            records_written <= 32'(count_written);
+            frame_errors    <= 32'(frame_error);
+            events_dropped  <= 32'(count_dropped);
         end else begin
             events_accepted <= events_accepted + 32'(count_accepted);
             records_written <= records_written + 32'(count_written);
