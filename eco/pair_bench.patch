diff --git a/tb/cpr_pair_tb.sv b/tb/cpr_pair_tb.sv
--- a/tb/cpr_pair_tb.sv
+++ b/tb/cpr_pair_tb.sv
@@ -17,6 +17,7 @@ module cpr_pair_tb;
   localparam logic [11:0] REG_ABORTS      = 12'h044;
   localparam logic [11:0] REG_SNAP_TIME   = 12'h048;
   localparam logic [11:0] REG_SNAP_BLOCKS = 12'h04C;
+  localparam logic [11:0] REG_LINE        = 12'h050;
 
   localparam logic [31:0] ID_VALUE    = 32'h4350_5201;
   localparam logic [31:0] DEMAP_RESET = 32'h0006_0610;
@@ -43,6 +44,7 @@ module cpr_pair_tb;
   localparam int CHECK_FROM   = 8;       // first core cycle whose LLR outputs are judged
   localparam int MONITOR_FROM = 3;       // first axi cycle whose AXI outputs are judged
   localparam int SLACK        = 6;       // cycles a counter may take to show an event
+  localparam int LINE_FROM    = 97;      // cycles from a block's start on the pins to the first that shows its refined line
 
   // CLOCKS
   logic core_clk = 1'b0;
@@ -755,7 +757,8 @@ module cpr_pair_tb;
   endfunction
 
   function automatic bit core_register(input logic [11:0] offset);
-    return offset == REG_BLOCKS || offset == REG_ABORTS || offset == REG_SNAP_TIME || offset == REG_SNAP_BLOCKS;
+    return offset == REG_BLOCKS || offset == REG_ABORTS || offset == REG_SNAP_TIME || offset == REG_SNAP_BLOCKS ||
+           offset == REG_LINE;
   endfunction
 
   // write response and effect
@@ -779,6 +782,40 @@ module cpr_pair_tb;
     return OKAY;
   endfunction
 
+  // LINE MODEL
+  // The bench has no model of the refined line. It knows when LINE must read 0 and when
+  // it must hold its value, and leaves the value itself to the engine bench. A read takes
+  // LINE at an axi_clk edge, so it sees LINE as it was in an odd core cycle.
+  bit          line_seen [0:1];           // a LINE value was read since the last core reset
+  logic [31:0] line_seen_value [0:1];
+  int          line_seen_from [0:1];      // earliest core cycle that read can have seen
+  int          line_reads [0:3];          // judged as 0, as held, as free, and refused in reset
+
+  // Fits that change LINE between a read of core cycle from and one of core cycle to.
+  // Aborted blocks and blocks refused at the pins have none.
+  function automatic bit line_fit_between(input int copy, input int from, input int to);
+    for (int block = 0; block < block_count[copy]; block++) begin
+      int shown;
+      if (block_flags[copy][block][0] || !core_run(block_start[copy][block])) continue;
+      shown = block_start[copy][block] + LINE_FROM;
+      if (shown > from && shown <= to) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
+  // LINE may differ from 0 in core cycle s
+  function automatic bit line_may_show(input int copy, input int s);
+    int cleared;
+    cleared = (s <= 0) ? -1000 : (s >= CYCLES) ? last_clear[CYCLES - 1] : last_clear[s];
+    for (int block = 0; block < block_count[copy]; block++) begin
+      int start;
+      start = block_start[copy][block];
+      if (block_flags[copy][block][0] || !core_run(start)) continue;
+      if (start > cleared && start + LINE_FROM <= s) return 1'b1;
+    end
+    return 1'b0;
+  endfunction
+
   // read served somewhere in core cycles low to high
   function automatic bit read_matches(input int copy, input logic [17:0] addr, input int low, input int high,
                                       input logic [1:0] resp, input logic [31:0] data, output string expected);
@@ -855,6 +892,41 @@ module cpr_pair_tb;
         end
         expected = $sformatf("OKAY %h", snap_time_seen[copy][high]);
       end
+      // LINE reads 0 until the first fit after a core reset, holds its value between fits,
+      // and repeats the slope's sign bit 27 in bits 31 to 28.
+      REG_LINE: begin
+        bit zero;
+        bit held;
+        int first;
+        int last;
+        first = low | 1;
+        last = (high - 1) | 1;
+        zero = 1'b1;
+        for (int c = first; c <= last; c += 2) begin
+          if (line_may_show(copy, c)) zero = 1'b0;
+        end
+        held = line_seen[copy] && !line_fit_between(copy, line_seen_from[copy], last) &&
+               last_clear[(last < CYCLES) ? last : CYCLES - 1] < line_seen_from[copy];
+        if (zero) begin
+          expected = "OKAY 0";
+          value_ok = resp == OKAY && data == 32'h0;
+        end else if (held) begin
+          expected = $sformatf("OKAY %h, as read before with no fit between", line_seen_value[copy]);
+          value_ok = resp == OKAY && data == line_seen_value[copy];
+        end else begin
+          expected = "OKAY with bits 31 to 28 equal to bit 27";
+          value_ok = resp == OKAY && data[31:28] == {4{data[27]}};
+        end
+        if (resp == OKAY) begin
+          line_reads[zero ? 0 : held ? 1 : 2]++;
+          line_seen[copy] = 1'b1;
+          line_seen_value[copy] = data;
+          line_seen_from[copy] = first;
+        end else begin
+          if (resp == SLVERR) line_reads[3]++;
+          line_seen[copy] = 1'b0;
+        end
+      end
       default: begin
         expected = "SLVERR";
         return resp == SLVERR;
@@ -1348,6 +1420,8 @@ module cpr_pair_tb;
              test_name, llr_words[0], llr_words[1], served[0], served[1], served[2], served[3], refused);
     $display("contested accepts: %0d first valid together, %0d read first, %0d write first while busy, %0d not judged",
              contest_same, contest_read_first, contest_write_first, contest_free);
+    $display("LINE reads: %0d judged as 0, %0d as held, %0d free, %0d refused in a core reset",
+             line_reads[0], line_reads[1], line_reads[2], line_reads[3]);
     if (errors == 0) begin
       $display("BENCH PASS");
     end else begin
@@ -1745,6 +1819,10 @@ module cpr_pair_tb;
     int hops [0:4];
     logic [31:0] value;
     start_domains();
+
+    // LINE before the first refined line
+    read_check(address(0, REG_LINE), 32'h0, OKAY);
+    read_check(address(1, REG_LINE), 32'h0, OKAY);
     run_jobs(CYCLES);
 
     // copy 1 registers, and copy 0 untouched by them
@@ -1778,7 +1856,7 @@ module cpr_pair_tb;
     write_check(address(1, REG_SNAP_TIME), 32'hFFFF_FFFF, 4'hF, SLVERR);
     write_check(address(1, 12'h030), 32'hFFFF_FFFF, 4'hF, SLVERR);
     write_check(address(1, 12'hFFC), 32'hFFFF_FFFF, 4'hF, SLVERR);
-    read_any(address(1, 12'h050));
+    read_any(address(1, REG_LINE));
     read_any(address(1, 12'h800));
     read_check(address(1, REG_ID), ID_VALUE, OKAY);
     read_any(address(1, REG_BLOCKS));
@@ -1881,6 +1959,14 @@ module cpr_pair_tb;
     wait_streams();
     final_counts();
     if (contest_same < 2 || contest_read_first == 0 || contest_write_first == 0) fail("bench: an arbitration case was not reached");
+
+    // LINE after the last fit: a write is refused and changes nothing
+    for (int hop = 0; hop < 2; hop++) begin
+      read_any(address(hop, REG_LINE));
+      write_check(address(hop, REG_LINE), 32'hFFFF_FFFF, 4'hF, SLVERR);
+      read_any(address(hop, REG_LINE));
+    end
+    if (line_reads[0] < 2 || line_reads[1] < 2) fail("bench: a LINE read was not judged as 0 or as held");
   endtask
 
   // SYNC RUN
@@ -1949,6 +2035,8 @@ module cpr_pair_tb;
     expect_accept(READ, index, during);
     if (requests[READ][index].resp !== SLVERR) fail("SNAP_TIME read during a core reset not answered SLVERR");
     read_check(address(1, REG_SNAP_BLOCKS), 32'h0, SLVERR);
+    read_check(address(0, REG_LINE), 32'h0, SLVERR);
+    write_check(address(1, REG_LINE), 32'h0, 4'hF, SLVERR);
     read_check(address(0, REG_STATUS), 32'h2, OKAY);
     read_check(address(1, REG_STATUS), 32'h2, OKAY);
     read_check(address(1, REG_PRIOR_ACT), active[1][1], OKAY);
@@ -2080,6 +2168,8 @@ module cpr_pair_tb;
     end
     read_check(address(0, REG_BLOCKS), 32'h0, OKAY);
     read_check(address(0, REG_ABORTS), 32'h0, OKAY);
+    read_check(address(0, REG_LINE), 32'h0, OKAY);
+    read_check(address(1, REG_LINE), 32'h0, OKAY);
     read_check(address(1, REG_STATUS), 32'h3, OKAY);
 
     // AXI reset before the second part. A hop 1 read in flight is never answered, and
@@ -2157,6 +2247,7 @@ module cpr_pair_tb;
       read_any(address(1, REG_ABORTS));
       read_any(address(1, REG_BLOCKS));
       read_any(address(0, REG_BLOCKS));
+      read_any(address(0, REG_LINE));
       wait_axi(now() + 23);
     end
     wait_streams();
@@ -2201,6 +2292,7 @@ module cpr_pair_tb;
     while (now() < stream_end / 2) begin
       read_any(address(1, REG_BLOCKS));
       read_any(address(1, REG_ABORTS));
+      read_any(address(1, REG_LINE));
       wait_axi(now() + 23);
     end
     wait_streams();
@@ -2230,7 +2322,9 @@ module cpr_pair_tb;
       taken_first[copy] = -1;
       taken_last[copy] = -1;
       commit_count[copy] = 0;
+      line_seen[copy] = 1'b0;
     end
+    for (int index = 0; index < 4; index++) line_reads[index] = 0;
     for (int channel = 0; channel < 2; channel++) begin
       channel_total[channel] = 0;
       channel_next[channel] = 0;
