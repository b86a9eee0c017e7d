diff --git a/rtl/slp_bist_collar.sv b/rtl/slp_bist_collar.sv
index 8483b3a..65a5d65 100644
--- a/rtl/slp_bist_collar.sv
+++ b/rtl/slp_bist_collar.sv
@@ -87,12 +87,23 @@ module slp_bist_collar (
   always_ff @(posedge clk)
     expected <= bist_wbit;
 
+  // A compare issued in the cycle of a clear lands after it, so it is dropped
+  // too, and a clear starts the fail bits of a new pass from a known state.
+  logic clear_hold;
+
+  always_ff @(posedge clk) begin
+    if (rst_sync)
+      clear_hold <= 1'b0;
+    else
+      clear_hold <= bist_clr;
+  end
+
   // STICKY FAIL BITS
   logic [2:0] mismatch;
 
-  assign mismatch[0] = compare_queue && macro_queue_rdata != {32{expected}};
-  assign mismatch[1] = compare_chan && macro_chan_rdata[0] != {64{expected}};
-  assign mismatch[2] = compare_chan && macro_chan_rdata[1] != {64{expected}};
+  assign mismatch[0] = compare_queue && !clear_hold && macro_queue_rdata != {32{expected}};
+  assign mismatch[1] = compare_chan && !clear_hold && macro_chan_rdata[0] != {64{expected}};
+  assign mismatch[2] = compare_chan && !clear_hold && macro_chan_rdata[1] != {64{expected}};
 
   always_ff @(posedge clk) begin
     if (rst_sync || bist_clr)
