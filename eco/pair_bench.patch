--- a/tb/cpr_pair_tb.sv
+++ b/tb/cpr_pair_tb.sv
@@ -19,7 +19,7 @@
   localparam logic [11:0] REG_SNAP_BLOCKS = 12'h04C;
   localparam logic [11:0] REG_LINE        = 12'h050;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4350_5201;
+  localparam logic [31:0] ID_VALUE    = 32'h4350_5202;
   localparam logic [31:0] DEMAP_RESET = 32'h0006_0610;
   localparam logic [31:0] PRIOR_RESET = 32'h0000_0000;
   localparam logic [31:0] PILOT_RESET = 32'h0003_0010;
@@ -323,6 +323,8 @@
   int           plan_end = 0;                            // last core cycle with a planned event
   int           stream_end = 0;                          // last core cycle of any stream
   int           last_clear [0:CYCLES-1];                 // last cycle before it with core stage 2 low
+  bit           stray_plan [0:1][0:CYCLES-1];            // STRAY as registered in the cycle
+  int           stray_reads [0:2];                       // STATUS reads judged with STRAY 1, 0 and either
 
   function automatic logic core_pin(input int c);
     if (c < 0) return 1'b0;
@@ -545,6 +547,33 @@
           done_count[copy]++;
         end
       end
+
+      // STRAY from the framer as the pins drive it. A word on the pins in cycle c is in the port
+      // register in c+1, where it is a stray if it is valid, has no start and no block waits for it.
+      // The bench never writes CLEAR_STRAY, so only stage 2 low clears the flag.
+      begin
+        bit flag;
+        bit port_valid;
+        bit port_start;
+        int expected;
+        flag = 1'b0;
+        port_valid = 1'b0;
+        port_start = 1'b0;
+        expected = 0;
+        for (int c = 0; c < CYCLES; c++) begin
+          stray_plan[copy][c] = flag;
+          if (!core_stage2(c)) begin
+            flag = 1'b0;
+            expected = 0;
+          end else begin
+            if (port_valid && !port_start && expected == 0) flag = 1'b1;
+            if (port_valid && port_start) expected = 1;
+            else if (expected != 0) expected = (port_valid && expected < 31) ? expected + 1 : 0;
+          end
+          port_valid = stim_plan[copy][c][65] && core_run(c);
+          port_start = stim_plan[copy][c][64];
+        end
+      end
     end
   endtask
 
@@ -776,6 +805,7 @@
           add_change(copy, from, to);
           commit_count[copy]++;
         end
+        if (data[1] && strobe[0]) plan_fail("CLEAR_STRAY written, which the STRAY plan leaves out");
       end
       default: return SLVERR;
     endcase
@@ -840,18 +870,28 @@
         return resp == OKAY && data == 32'h0;
       end
       // Bit 0 is judged only where stage 2 and the run state agree, since the two
-      // differ in the first cycle of a reset.
+      // differ in the first cycle of a reset. STRAY (bit 2) reads 0 while the domain does not
+      // run, and is judged where it holds one value over the window.
       REG_STATUS: begin
         bit all_high;
         bit all_low;
+        bit stray_set;
+        bit stray_clear;
         all_high = 1'b1;
         all_low = 1'b1;
+        stray_set = 1'b1;
+        stray_clear = 1'b1;
         for (int c = low; c <= high; c++) begin
           if (core_stage2(c) || core_run(c)) all_low = 1'b0;
           if (!core_stage2(c) || !core_run(c)) all_high = 1'b0;
+          if (c >= 0 && c < CYCLES && stray_plan[copy][c] && core_run(c)) stray_clear = 1'b0;
+          else stray_set = 1'b0;
         end
-        expected = $sformatf("OKAY bit 1 set, bit 0 %s", all_high ? "1" : all_low ? "0" : "either");
-        return resp == OKAY && data[31:1] == 31'h1 && (all_high ? data[0] : all_low ? !data[0] : 1'b1);
+        expected = $sformatf("OKAY bit 1 set, bit 0 %s, bit 2 %s", all_high ? "1" : all_low ? "0" : "either",
+                             stray_set ? "1" : stray_clear ? "0" : "either");
+        stray_reads[stray_set ? 0 : stray_clear ? 1 : 2]++;
+        return resp == OKAY && data[31:3] == 29'h0 && data[1] && (all_high ? data[0] : all_low ? !data[0] : 1'b1) &&
+               (stray_set ? data[2] : stray_clear ? !data[2] : 1'b1);
       end
       REG_DEMAP, REG_PRIOR, REG_PILOT: begin
         int field;
@@ -1422,6 +1462,8 @@
              contest_same, contest_read_first, contest_write_first, contest_free);
     $display("LINE reads: %0d judged as 0, %0d as held, %0d free, %0d refused in a core reset",
              line_reads[0], line_reads[1], line_reads[2], line_reads[3]);
+    $display("STATUS reads: %0d judged with STRAY set, %0d with it clear, %0d free", stray_reads[0], stray_reads[1],
+             stray_reads[2]);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -2252,6 +2294,11 @@
     end
     wait_streams();
     final_counts();
+
+    // STRAY after the gaps case on copy 1, and not after the limits case on copy 0
+    read_any(address(0, REG_STATUS));
+    read_any(address(1, REG_STATUS));
+    if (stray_reads[0] == 0 || stray_reads[1] == 0) fail("bench: no STATUS read was judged with STRAY set and with it clear");
   endtask
 
   // Every block of a case on one copy, a fixed number of cycles apart
@@ -2325,6 +2372,7 @@
       line_seen[copy] = 1'b0;
     end
     for (int index = 0; index < 4; index++) line_reads[index] = 0;
+    for (int index = 0; index < 3; index++) stray_reads[index] = 0;
     for (int channel = 0; channel < 2; channel++) begin
       channel_total[channel] = 0;
       channel_next[channel] = 0;
