diff --git a/rtl/slp_out_fifo.sv b/rtl/slp_out_fifo.sv
index 7ba1786..a56a7a9 100644
--- a/rtl/slp_out_fifo.sv
+++ b/rtl/slp_out_fifo.sv
@@ -108,10 +108,15 @@ module slp_out_fifo (
       m_axis_tdata <= read_data;
   end
 
+  // The credit of a vector goes back one cycle after its last beat is taken,
+  // through a register of its own beside the output.
+  logic credit_late;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       m_axis_tvalid <= 1'b0;
       m_axis_tlast <= 1'b0;
+      credit_late <= 1'b0;
       credit_return <= 1'b0;
     end else begin
       if (load) begin
@@ -120,7 +125,8 @@ module slp_out_fifo (
       end else if (m_axis_tready) begin
         m_axis_tvalid <= 1'b0;
       end
-      credit_return <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
+      credit_late <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
+      credit_return <= credit_late;
     end
   end
 
