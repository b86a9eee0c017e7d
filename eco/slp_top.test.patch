--- a/tb/slp_tb.sv
+++ b/tb/slp_tb.sv
@@ -1085,6 +1085,81 @@
       $display("FIGURE latency_cycles %0d", latency_max);
   endtask
 
+  // CREDIT
+  // With the sink stalled, three vectors wait in the output FIFO and hold every
+  // credit, so the next vector starts on the credit of the first one to leave.
+  // The sink is released once at each residue of the 16-cycle slot pair, and
+  // the cycles from that vector's last beat to the next vector's first offered
+  // beat are measured. The credit reaches the sequencer's count three cycles
+  // after the last beat, the start waits for a slot boundary, and the started
+  // vector is offered 275 cycles after its start, so the delay takes the eight
+  // values from CREDIT_CYCLES on.
+  localparam int CREDIT_CYCLES = 278;
+  localparam int CREDIT_VECTORS = 52;
+
+  task automatic credit_sweep();
+    longint last_beat, offered;
+    int     lasts, delay;
+    int     checked_before = vectors_checked;
+    bit     seen [8];
+    string  delays = "";
+    sink_mode = SINK_HOLD;
+    for (int k = 0; k < 8; k++)
+      seen[k] = 0;
+    /* verilator unroll_disable */
+    for (int n = 0; n < CREDIT_VECTORS; n++)
+      queue_vector(random_symbols());
+    wait (m_axis_tvalid === 1'b1);
+
+    /* verilator unroll_disable */
+    for (int round = 0; round < 16; round++) begin
+      // The third vector of the FIFO starts only when the first one's context
+      // is free, about 256 cycles after it.
+      wait_cycles(400);
+
+      // release on a negative edge, away from the sink's sampling edge
+      @(negedge clk);
+      while (cycle % 16 != round)
+        @(negedge clk);
+      sink_mode = SINK_READY;
+
+      // the three held vectors leave back to back
+      lasts = 0;
+      while (lasts < 3) begin
+        @(posedge clk);
+        if (m_axis_tvalid === 1'b1 && m_axis_tready && m_axis_tlast === 1'b1) begin
+          if (lasts == 0)
+            last_beat = cycle;
+          lasts++;
+        end
+      end
+      @(negedge clk);
+      sink_mode = SINK_HOLD;
+
+      // the next vector is offered with the sink stalled again
+      do
+        @(posedge clk);
+      while (m_axis_tvalid !== 1'b1 && cycle < last_beat + 1000);
+      offered = cycle;
+      delay = int'(offered - last_beat);
+      delays = {delays, $sformatf(" %0d", delay)};
+      if (delay < CREDIT_CYCLES || delay > CREDIT_CYCLES + 7)
+        fail($sformatf("credit: release %0d: next vector offered %0d cycles after the last beat, expected %0d to %0d",
+                       round, delay, CREDIT_CYCLES, CREDIT_CYCLES + 7));
+      else
+        seen[delay - CREDIT_CYCLES] = 1;
+    end
+    $display("credit: last beat to next vector, by release residue:%s", delays);
+    for (int k = 0; k < 8; k++)
+      if (!seen[k])
+        fail($sformatf("credit: no release gave a delay of %0d cycles", CREDIT_CYCLES + k));
+
+    sink_mode = SINK_READY;
+    wait_idle(12000, "credit");
+    if (vectors_checked - checked_before != CREDIT_VECTORS)
+      fail($sformatf("credit: %0d of %0d vectors checked", vectors_checked - checked_before, CREDIT_VECTORS));
+  endtask
+
   // STALLS
   bit stall_thread_done = 0;
 
@@ -1141,6 +1216,8 @@
     sink_mode = SINK_RANDOM;
     sink_percent = 85;
     wait_idle(30000, "full stall");
+
+    credit_sweep();
   endtask
 
   // RESET_CORE
