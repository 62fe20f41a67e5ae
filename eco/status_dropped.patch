diff --git a/rtl/evp_regs.sv b/rtl/evp_regs.sv
index 4cabca1..27d68a6 100644
--- a/rtl/evp_regs.sv
+++ b/rtl/evp_regs.sv
@@ -172,13 +172,16 @@ module evp_regs #(
 
     logic        write_now;
     logic        clear_counts;
+    logic        clear_dropped;
+    logic        dropped;
     logic [31:0] events_accepted;
     logic [31:0] records_written;
     logic [31:0] frame_errors;
     logic [31:0] events_dropped;
 
     assign write_now    = state == REGS_EXECUTE && command_write;
-    assign clear_counts = write_now && command_addr == ADDR_COUNT_CLEAR && command_wdata[0];
+    assign clear_counts  = write_now && command_addr == ADDR_COUNT_CLEAR && command_wdata[0];
+    assign clear_dropped = write_now && command_addr == ADDR_COUNT_CLEAR && command_wdata[1];
 
     always_ff @(posedge clk_core or negedge core_rst_n) begin
         if (!core_rst_n) begin
@@ -208,6 +211,17 @@ module evp_regs #(
         end
     end
 
+    // A drop in the clear's own cycle keeps the flag set, as the counter keeps its count
+    always_ff @(posedge clk_core or negedge core_rst_n) begin
+        if (!core_rst_n) begin
+            dropped <= 1'b0;
+        end else if (count_dropped) begin
+            dropped <= 1'b1;
+        end else if (clear_dropped) begin
+            dropped <= 1'b0;
+        end
+    end
+
     // ======================================================================
     // Read data
     // ======================================================================
@@ -235,7 +249,7 @@ module evp_regs #(
             case (command_addr)
                 ADDR_ID:       read_value = ID;
                 ADDR_CTRL:     read_value = {31'h0000_0000, enable};
-                ADDR_STATUS:   read_value = {7'h00, fifo_fill, 14'h0000, |unit_busy, fifo_running};
+                ADDR_STATUS:   read_value = {7'h00, fifo_fill, 13'h0000, dropped, |unit_busy, fifo_running};
                 ADDR_ACCEPTED: read_value = events_accepted;
                 ADDR_WRITTEN:  read_value = records_written;
                 ADDR_FRAME:    read_value = frame_errors;
