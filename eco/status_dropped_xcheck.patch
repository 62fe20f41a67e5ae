diff --git a/tb/evp_reset_x_tb.sv b/tb/evp_reset_x_tb.sv
index 566dd76..dcae968 100644
--- a/tb/evp_reset_x_tb.sv
+++ b/tb/evp_reset_x_tb.sv
@@ -105,10 +105,36 @@ module evp_reset_x_tb;
   always @(control) if (checking) look();
   always @(posedge clk_core or posedge clk_link or posedge clk_apb) if (checking) look();
 
+  // STATUS read after the release: DROPPED, bit 2, must read 0, because the
+  // answer word's bit 2 follows the flag, which the core reset clears
+  localparam logic [13:0] STATUS_ADDRESS = 14'h0008;
+  logic [31:0] status_word;
+  realtime     status_ns = -1.0;
+
+  initial begin
+    #(2 * reset_ns + 400.0);
+    @(posedge clk_apb);
+    apb_psel <= 1'b1;
+    apb_paddr <= STATUS_ADDRESS;
+    @(posedge clk_apb);
+    apb_penable <= 1'b1;
+    do @(posedge clk_apb); while (apb_pready !== 1'b1 && $realtime < end_ns);
+    status_word = apb_prdata;
+    status_ns = $realtime;
+    apb_psel <= 1'b0;
+    apb_penable <= 1'b0;
+  end
+
   initial begin
     int unknown;
+    bit status_known;
     #1;
     #(end_ns);
+    status_known = status_ns >= 0 && status_word[2] === 1'b0;
+    if (status_known)
+      $display("  STATUS bit 2: 0 at %0.1f ns", status_ns);
+    else
+      $error("  STATUS bit 2: %s", status_ns < 0 ? "no answer" : $sformatf("%b at %0.1f ns", status_word[2], status_ns));
     unknown = 0;
     for (int index = 0; index < OUTPUTS; index++) begin
       if (first_x[index] < 0) begin
@@ -118,8 +144,9 @@ module evp_reset_x_tb;
         $error("  %s: X at %0.1f ns", output_name(index), first_x[index]);
       end
     end
-    $display("reset_xcheck: %s: %0d of %0d control outputs known from %0.0f ns to %0.0f ns, release at %0.0f ns",
-             (unknown == 0) ? "PASS" : "FAIL", OUTPUTS - unknown, OUTPUTS, settled_ns, end_ns, 2 * reset_ns);
+    $display("reset_xcheck: %s: %0d of %0d control outputs known from %0.0f ns to %0.0f ns, release at %0.0f ns, %s",
+             (unknown == 0 && status_known) ? "PASS" : "FAIL", OUTPUTS - unknown, OUTPUTS, settled_ns, end_ns,
+             2 * reset_ns, status_known ? "STATUS bit 2 reads 0" : "STATUS bit 2 unknown");
     $finish;
   end
 
