--- a/tb/slp_part_tb.sv
+++ b/tb/slp_part_tb.sv
@@ -200,7 +200,7 @@
   logic [23:0] reg_chan_data = 0;
   bit          reg_mode = 0, reg_q = 0, reg_c = 0, reg_we = 0, reg_wbit = 0, reg_rcmp = 0, reg_clr = 0;
   logic [7:0]  reg_addr = 0;
-  bit          compare_queue = 0, compare_chan = 0, compare_bit = 0;
+  bit          compare_queue = 0, compare_chan = 0, compare_bit = 0, clear_hold = 0;
   logic [31:0] queue_rdata = 0;
   logic [63:0] chan_rdata [2];
   logic [2:0]  fail_model = 0;
@@ -298,6 +298,18 @@
   int     bist_ops = 0;
   int     bist_abort_at = -1;
 
+  typedef struct packed {
+    logic       q;
+    logic       c;
+    logic       we;
+    logic       wbit;
+    logic       rcmp;
+    logic       clr;
+    logic [7:0] addr;
+  } bist_command_t;
+
+  bist_command_t bist_commands [$];    // given one a cycle while the controller is idle
+
   // MODEL OF ONE CLOCK EDGE
   // Called in the cycle after the edge, while the ports still hold the values
   // that the edge sampled.
@@ -308,9 +320,9 @@
     chan_next = chan_rdata;
 
     // compare stage
-    mismatch[0] = compare_queue && queue_rdata != {32{compare_bit}};
-    mismatch[1] = compare_chan && chan_rdata[0] != {64{compare_bit}};
-    mismatch[2] = compare_chan && chan_rdata[1] != {64{compare_bit}};
+    mismatch[0] = compare_queue && !clear_hold && queue_rdata != {32{compare_bit}};
+    mismatch[1] = compare_chan && !clear_hold && chan_rdata[0] != {64{compare_bit}};
+    mismatch[2] = compare_chan && !clear_hold && chan_rdata[1] != {64{compare_bit}};
 
     // macros
     if (reg_mode) begin
@@ -356,6 +368,7 @@
     compare_queue = !rst_sync && reg_mode && reg_q && !reg_we && reg_rcmp;
     compare_chan = !rst_sync && reg_mode && reg_c && !reg_we && reg_rcmp;
     compare_bit = reg_wbit;
+    clear_hold = !rst_sync && reg_clr;
 
     // port registers
     reg_sym_en = !rst_sync && sym_en;
@@ -763,7 +776,7 @@
     end
 
     // memory BIST
-    bist_mode = bist_state != BIST_IDLE;
+    bist_mode = bist_state != BIST_IDLE || bist_commands.size() > 0;
     bist_q = 0;
     bist_c = 0;
     bist_we = 0;
@@ -817,7 +830,16 @@
         if (++bist_drain == 16)
           bist_state = BIST_IDLE;
       default:
-        if (sparse) begin
+        if (bist_commands.size() > 0) begin
+          bist_command_t command = bist_commands.pop_front();
+          bist_q = command.q;
+          bist_c = command.c;
+          bist_we = command.we;
+          bist_addr = command.addr;
+          bist_wbit = command.wbit;
+          bist_rcmp = command.rcmp;
+          bist_clr = command.clr;
+        end else if (sparse) begin
           bist_addr = 8'(junk());
           bist_wbit = 1'(junk());
         end
@@ -1147,6 +1169,67 @@
       fail("the fail bits outlived a core reset");
   endtask
 
+  // CLEAR WITH A COMPARE
+  // A compare issued in the cycle of a clear reaches the fail bits one cycle
+  // after they were cleared, and the collar drops it. A compare issued in the
+  // next cycle counts. bist_fail is checked in every cycle, and it shows a
+  // clear two cycles after the ports and a compare three.
+  function automatic bist_command_t bist_command(bit q, bit c, bit we, bit wbit, bit rcmp, bit clr,
+                                                 logic [7:0] addr);
+    bist_command_t command;
+    command.q = q;
+    command.c = c;
+    command.we = we;
+    command.wbit = wbit;
+    command.rcmp = rcmp;
+    command.clr = clr;
+    command.addr = addr;
+    return command;
+  endfunction
+
+  task automatic bist_expect(logic [2:0] want, int cycles, string what);
+    repeat (cycles) begin
+      step();
+      if (bist_fail !== want)
+        fail($sformatf("%s: bist_fail is %b, expected %b", what, bist_fail, want));
+    end
+  endtask
+
+  task automatic run_clear_compare();
+    logic [7:0] addr;
+    part = 4;
+    sparse = 1;
+    addr = 8'(draw(64));
+
+    // ones in the queue word and both channel words
+    bist_commands.push_back(bist_command(1, 0, 1, 1, 0, 0, addr));
+    bist_commands.push_back(bist_command(0, 1, 1, 1, 0, 0, addr));
+    bist_expect(3'b000, 6, "after the writes");
+
+    // reads of zeros together with a clear
+    bist_commands.push_back(bist_command(1, 0, 0, 0, 1, 1, addr));
+    bist_expect(3'b000, 6, "queue compare with a clear");
+    bist_commands.push_back(bist_command(0, 1, 0, 0, 1, 1, addr));
+    bist_expect(3'b000, 6, "channel compare with a clear");
+    bist_commands.push_back(bist_command(1, 1, 0, 0, 1, 1, addr));
+    bist_expect(3'b000, 6, "compare of all three with a clear");
+
+    // the cycle after a clear is compared, and every bit is set
+    bist_commands.push_back(bist_command(0, 0, 0, 0, 0, 1, addr));
+    bist_commands.push_back(bist_command(1, 0, 0, 0, 1, 0, addr));
+    bist_expect(3'b000, 4, "queue compare after a clear");
+    bist_expect(3'b001, 3, "queue compare after a clear");
+    bist_commands.push_back(bist_command(0, 1, 0, 0, 1, 0, addr));
+    bist_expect(3'b001, 3, "channel compare");
+    bist_expect(3'b111, 3, "channel compare");
+
+    // set bits cleared, and the compare beside the clear dropped
+    bist_commands.push_back(bist_command(1, 1, 0, 0, 1, 1, addr));
+    bist_expect(3'b111, 2, "clear of set bits");
+    bist_expect(3'b000, 6, "clear of set bits with a compare");
+    repeat (4) step();
+  endtask
+
   // MAIN
   initial begin
     string fault_kind;
@@ -1200,6 +1283,7 @@
       "mbist":    run_mbist();
       "abort":    run_bist_abort();
       "fault":    run_fault();
+      "clear_compare": run_clear_compare();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     $display("%0d vectors in %0d cycles", vectors_pushed, now);
--- a/designs/slp_part.json
+++ b/designs/slp_part.json
@@ -45,6 +45,7 @@
       "+test=resets +seed=4",
       "+test=mbist +seed=5",
       "+test=abort +seed=6",
+      "+test=clear_compare +seed=7",
       "+test=fault +fault_macro=u_queue +fault_kind=stuck +fault_addr=156 +fault_bit=17 +fault_value=1",
       "+test=fault +fault_macro=u_queue +fault_kind=coupling +aggressor_addr=33 +aggressor_bit=5 +fault_addr=90 +fault_bit=9 +fault_value=0",
       "+test=fault +fault_macro=u_chan0 +fault_kind=stuck +fault_addr=11 +fault_bit=30 +fault_value=0",
