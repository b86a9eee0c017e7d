--- a/tb/slp_tb.sv
+++ b/tb/slp_tb.sv
@@ -1085,6 +1085,90 @@
       $display("FIGURE latency_cycles %0d", latency_max);
   endtask
 
+  // CREDIT
+  // With the sink stalled, three vectors wait in the output FIFO and hold every
+  // credit, so the next vector starts on the credit of the first one to leave.
+  // The sink is released once at each residue of the 16-cycle slot pair, and
+  // the cycles from that vector's last beat to the next vector's first offered
+  // beat are measured. The window adds up the rows of the credit table in the
+  // Uvularia-SLP specification, section Sequencer, with the metal-only change's
+  // credit_late as a term of its own.
+  localparam int CREDIT_RETURN_CYCLES = 2;    // last beat to the sequencer's count
+  localparam int CREDIT_LATE_CYCLES = 1;      // metal-only change
+  localparam int DECISION_WAIT_CYCLES = 7;    // longest wait for a start decision
+  localparam int DECISION_SLOT_CYCLES = 3;    // decision to cycle 0 of the first slot
+  localparam int PHASE_CYCLES = 248;
+  localparam int CAPTURE_CYCLES = 11;         // U7 through the spine to the scaler
+  localparam int SCALING_CYCLES = 12;         // eight beats into the FIFO
+  localparam int OFFER_CYCLES = 1;            // whole vector to the first offered beat
+  localparam int CREDIT_CYCLES = CREDIT_RETURN_CYCLES + CREDIT_LATE_CYCLES + DECISION_SLOT_CYCLES +
+                                 PHASE_CYCLES + CAPTURE_CYCLES + SCALING_CYCLES + OFFER_CYCLES;
+  localparam int CREDIT_SPREAD = DECISION_WAIT_CYCLES + 1;
+  localparam int CREDIT_VECTORS = 52;
+
+  task automatic credit_sweep();
+    longint last_beat, offered;
+    int     lasts, delay;
+    int     checked_before = vectors_checked;
+    bit     seen [CREDIT_SPREAD];
+    string  delays = "";
+    sink_mode = SINK_HOLD;
+    for (int k = 0; k < CREDIT_SPREAD; k++)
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
+      if (delay < CREDIT_CYCLES || delay > CREDIT_CYCLES + DECISION_WAIT_CYCLES)
+        fail($sformatf("credit: release %0d: next vector offered %0d cycles after the last beat, expected %0d to %0d",
+                       round, delay, CREDIT_CYCLES, CREDIT_CYCLES + DECISION_WAIT_CYCLES));
+      else
+        seen[delay - CREDIT_CYCLES] = 1;
+    end
+    $display("credit: last beat to next vector, by release residue:%s", delays);
+    for (int k = 0; k < CREDIT_SPREAD; k++)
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
 
@@ -1141,6 +1225,8 @@
     sink_mode = SINK_RANDOM;
     sink_percent = 85;
     wait_idle(30000, "full stall");
+
+    credit_sweep();
   endtask
 
   // RESET_CORE
