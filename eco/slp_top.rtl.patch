diff --git a/rtl/slp_sequencer.sv b/rtl/slp_sequencer.sv
index d0167ba..bb5ce3a 100644
--- a/rtl/slp_sequencer.sv
+++ b/rtl/slp_sequencer.sv
@@ -128,11 +128,22 @@ module slp_sequencer
   end
 
   // CREDITS
+  // A returned credit is counted one cycle later, through a register of its own
+  // beside the count.
+  logic credit_late;
+
+  always_ff @(posedge clk) begin
+    if (rst)
+      credit_late <= 1'b0;
+    else
+      credit_late <= credit_return;
+  end
+
   always_ff @(posedge clk) begin
     if (rst)
       credits <= 2'(CREDITS);
     else
-      credits <= credits - {1'b0, start} + {1'b0, credit_return};
+      credits <= credits - {1'b0, start} + {1'b0, credit_late};
   end
 
   // DECISION
@@ -202,7 +213,7 @@ module slp_sequencer
       reset_seen <= 1'b1;
 
   credit_range: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
-    credits <= 2'(CREDITS) && !(credits == 2'(CREDITS) && credit_return && !start));
+    credits <= 2'(CREDITS) && !(credits == 2'(CREDITS) && credit_late && !start));
 `endif
 
 endmodule
