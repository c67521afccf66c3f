diff --git a/tb/cpr_engine_tb.sv b/tb/cpr_engine_tb.sv
--- a/tb/cpr_engine_tb.sv
+++ b/tb/cpr_engine_tb.sv
@@ -17,6 +17,7 @@
   localparam logic [11:0] REG_ABORTS      = 12'h044;
   localparam logic [11:0] REG_SNAP_TIME   = 12'h048;
   localparam logic [11:0] REG_SNAP_BLOCKS = 12'h04C;
+  localparam logic [11:0] REG_LINE        = 12'h050;
 
   localparam logic [31:0] ID_VALUE    = 32'h4350_5201;
   localparam logic [31:0] DEMAP_RESET = 32'h0006_0610;
@@ -252,6 +253,8 @@
   int           expect_position [0:EXPECT_DEPTH-1];
   int           abort_pin [0:ABORT_DEPTH-1];   // pin cycle of the missing word of each aborted block
   int           abort_count = 0;
+  logic [67:0]  line_mem [0:BLOCK_DEPTH-1];     // edge pin cycle, LINE after that edge, line registered
+  int           line_count = 0;
 
   function automatic int expect_cycle(input int index);
     return int'(expect_mem[index][155:124]);
@@ -265,6 +268,14 @@
     return block_mem[index][127 - 32*field -: 32];   // 0 DEMAP, 1 PRIOR, 2 PILOT, 3 flags
   endfunction
 
+  function automatic int line_edge(input int index);
+    return int'(line_mem[index][67:36]);
+  endfunction
+
+  function automatic logic [31:0] line_value(input int index);
+    return line_mem[index][35:4];
+  endfunction
+
   task automatic load_scenario();
     string folder;
     int position;
@@ -279,10 +290,18 @@
       block_mem[index] = {32'hFFFF_FFFF, 128'h0};
     end
     count_mem[0] = 64'h0;
+    for (int index = 0; index < BLOCK_DEPTH; index++) begin
+      line_mem[index] = {32'hFFFF_FFFF, 36'h0};
+    end
     $readmemh({folder, "stim.hex"}, stim_mem);
     $readmemh({folder, "expect.hex"}, expect_mem);
     $readmemh({folder, "blocks.hex"}, block_mem);
     $readmemh({folder, "counts.hex"}, count_mem);
+    if (scenario == "line") begin
+      $readmemh({folder, "line.hex"}, line_mem);
+    end else begin
+      $readmemh({"tests/cases/line_expect/", scenario, "/line.hex"}, line_mem);
+    end
 
     // Bit 67 is zero in every stimulus line, so a set bit marks the end.
     while (stim_count < STIM_DEPTH && !stim_mem[stim_count][67]) begin
@@ -298,6 +317,17 @@
       fail($sformatf("scenario %s is missing or empty", scenario));
     end
 
+    // LINE expectations, one line for each block start
+    while (line_count < BLOCK_DEPTH && line_edge(line_count) != -1) begin
+      if (line_count >= block_count || line_edge(line_count) != block_pin(line_count) + 96) begin
+        fail($sformatf("line.hex line %0d does not belong to block %0d of blocks.hex", line_count, line_count));
+      end
+      line_count++;
+    end
+    if (line_count != block_count) begin
+      fail($sformatf("line.hex of scenario %s has %0d lines for %0d blocks", scenario, line_count, block_count));
+    end
+
     // word positions
     position = -1000;
     for (int index = 0; index < expect_count; index++) begin
@@ -421,6 +451,19 @@
   logic [31:0] stage_value [0:2];     // bench shadow of the staging set
   logic [31:0] active_value [0:2];    // bench shadow of the active set
 
+  // LINE windows
+  // A block's window runs from the cycle after its fit edge until LINE next changes or a core reset clears
+  // it. An aborted or forgotten block has a window too, in which LINE must still hold the earlier value.
+  logic [31:0] line_now = 32'h0;      // LINE as registered in the current core cycle
+  int          line_next = 0;         // next block whose fit edge is due
+  int          line_window = -1;      // block whose window holds the current cycle, -1 after a core reset
+  int          line_open [0:BLOCK_DEPTH-1];
+  int          line_close [0:BLOCK_DEPTH-1];
+  bit          line_seen [0:BLOCK_DEPTH-1];
+  int          line_idle_most [0:BLOCK_DEPTH-1];   // longest run of AXI cycles in the window with the slave idle
+  int          line_idle_run = 0;
+  int          line_reads = 0;
+
   task automatic core_check(input int k);
     int pin;
     logic due;
@@ -537,6 +580,27 @@
       blocks_now++;
     end
 
+    // A core reset clears LINE at the same edge as a fit would register a line, and wins.
+    if (stream_base >= 0 && line_next < line_count && stream_base + line_edge(line_next) == k) begin
+      if (line_window >= 0) line_close[line_window] = k;
+      if (line_mem[line_next][0]) line_now = line_value(line_next);
+      line_window = line_next;
+      line_idle_run = 0;
+      line_open[line_window] = k + 1;
+      line_close[line_window] = 1 << 30;
+      line_next++;
+    end
+    if (!core_s2_now) begin
+      line_now = 32'h0;
+      if (line_window >= 0) line_close[line_window] = k;
+      line_window = -1;
+    end
+    if (stream_base >= 0 && line_next > 0 && stream_base + line_edge(line_next - 1) == k &&
+        line_now != line_value(line_next - 1)) begin
+      fail($sformatf("bench: LINE after the fit edge of block %0d is %h by the core resets it saw, line.hex gives %h",
+                     line_next - 1, line_now, line_value(line_next - 1)));
+    end
+
     ts_time_before = ts_in_time;
     ts_sync_before = ts_in_sync;
     core_pin_2 = core_pin_1;
@@ -646,7 +710,8 @@
     expect_status = 1'b0;
     expect_resp = OKAY;
     expect_data = 32'h0;
-    core_register = offset == REG_BLOCKS || offset == REG_ABORTS || offset == REG_SNAP_TIME || offset == REG_SNAP_BLOCKS;
+    core_register = offset == REG_BLOCKS || offset == REG_ABORTS || offset == REG_SNAP_TIME || offset == REG_SNAP_BLOCKS ||
+                    offset == REG_LINE;
     run_first = core_run_at[(2*a) & 3];
     run_second = core_run_at[(2*a + 1) & 3];
     if (!is_read) begin
@@ -684,6 +749,7 @@
         end
         REG_SNAP_TIME:   expect_data = snap_time_now;
         REG_SNAP_BLOCKS: expect_data = snap_blocks_now;
+        REG_LINE:        expect_data = line_now;
         default:         expect_resp = SLVERR;
       endcase
       if (core_register) begin
@@ -695,6 +761,10 @@
           expect_any = 1'b1;
         end
       end
+      if (offset == REG_LINE) begin
+        line_reads++;
+        if (run_first && run_second && line_window >= 0) line_seen[line_window] = 1'b1;
+      end
     end
   endtask
 
@@ -787,6 +857,7 @@
       end
       if (slave_state != 0) cancel_count++;
       if ((s_axi_awvalid && s_axi_wvalid) || s_axi_arvalid) refused_count++;
+      line_idle_run = 0;
       slave_state = 0;
       hold_response = 1'b0;
       idle_since = a + 1;
@@ -906,6 +977,11 @@
         accept_late_reported = 1'b1;
       end
     end
+
+    // room for a read of LINE
+    if (slave_state == 0 && !(s_axi_awvalid && s_axi_wvalid) && !s_axi_arvalid) line_idle_run++;
+    else line_idle_run = 0;
+    if (line_window >= 0 && line_idle_run > line_idle_most[line_window]) line_idle_most[line_window] = line_idle_run;
     axi_s2_before = axi_s2_now;
   endtask
 
@@ -1205,7 +1281,45 @@
     end
   end
 
+  // A window that no read reached is let pass only where a read could not fit: it is shorter than a
+  // block period (an abort by a new start, or a core reset), or the run's own accesses and the
+  // configuration plan left the slave fewer than LINE_ROOM idle AXI cycles in a row.
+  localparam int LINE_ROOM = 4;
+
+  task automatic line_summary();
+    int seen;
+    int short_count;
+    int busy_count;
+    seen = 0;
+    short_count = 0;
+    busy_count = 0;
+    for (int index = 0; index < line_next; index++) begin
+      int length;
+      length = ((line_close[index] < cycle) ? line_close[index] : cycle) - line_open[index] + 1;
+      if (line_seen[index]) begin
+        seen++;
+      end else if (length < 32) begin
+        short_count++;
+        $display("LINE window of block %0d (pin cycle %0d) not checked: %0d core cycles long", index, block_pin(index),
+                 (length > 0) ? length : 0);
+      end else if (line_idle_most[index] < LINE_ROOM) begin
+        busy_count++;
+        $display("LINE window of block %0d (pin cycle %0d) not checked: the slave was idle for at most %0d AXI cycles in a row",
+                 index, block_pin(index), line_idle_most[index]);
+      end else begin
+        fail($sformatf("bench: LINE window of block %0d (pin cycle %0d) not read, with %0d idle AXI cycles in a row",
+                       index, block_pin(index), line_idle_most[index]));
+      end
+    end
+    if (line_next != line_count) begin
+      fail($sformatf("bench: %0d of %0d fit edges of line.hex were passed", line_next, line_count));
+    end
+    $display("LINE: %0d reads, %0d of %0d block windows read, %0d shorter than a block period, %0d with no room",
+             line_reads, seen, line_next, short_count, busy_count);
+  endtask
+
   task automatic finish_run();
+    line_summary();
     $display("run %s: %0d LLR words and %0d block configurations checked", test_name, llr_words, config_checks);
     $display("AXI: %0d local and %0d forwarded transactions, %0d cycles of requests refused in reset, %0d cancelled by reset",
              local_count, forward_count, refused_count, cancel_count);
@@ -1232,7 +1346,10 @@
   endfunction
 
   task automatic wait_axi(input int target);
-    while (now() < target) host_tick();
+    while (now() < target) begin
+      if (now() + line_span() <= target && line_room(now() + line_span())) line_read();
+      else host_tick();
+    end
   endtask
 
   function automatic logic [17:0] address(input int hop, input logic [11:0] offset);
@@ -1282,6 +1399,7 @@
   task automatic write_check(input logic [17:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] resp);
     int index;
+    line_before_check();
     index = queue_write(addr, data, strb, now() + 1, 0);
     wait_write(index);
     if (wq_done[index] && !wq_aborted[index] && wq_resp[index] !== resp) begin
@@ -1291,6 +1409,7 @@
 
   task automatic read_check(input logic [17:0] addr, input logic [31:0] data, input logic [1:0] resp);
     int index;
+    line_before_check();
     index = queue_read(addr, now() + 1, 0);
     wait_read(index);
     if (rq_done[index] && !rq_aborted[index] && (rq_resp[index] !== resp || rq_data[index] !== data)) begin
@@ -1362,6 +1481,7 @@
   localparam int PLAN_STAGE = 0;
   localparam int PLAN_COMMIT = 1;
   localparam int PLAN_RESET = 2;
+  localparam int PLAN_LINE = 3;
 
   int          plan_total = 0;
   int          plan_next = 0;
@@ -1375,6 +1495,7 @@
   int          commits_split = 0;
   int          commits_total = 0;
   int          plan_resets = 0;
+  int          plan_lines = 0;
 
   function automatic logic [11:0] field_offset(input int field);
     return (field == 0) ? REG_DEMAP : (field == 1) ? REG_PRIOR : REG_PILOT;
@@ -1422,6 +1543,8 @@
       int target;
       int count;
       int second;
+      int line_at;
+      logic split;
       logic [31:0] flags;
       flags = block_field(j, 3);
       if (flags[0]) continue;
@@ -1488,10 +1611,29 @@
             end
           end
           commits_split++;
+          split = 1'b1;
         end else begin
           for (int field = 0; field < 3; field++) begin
             if (staging[field] != wanted[field]) plan_add(PLAN_STAGE, field, wanted[field], free_at, 0, j);
           end
+          split = 1'b0;
+        end
+
+        // LINE is read in operation slots that leave the COMMIT in its cycle: ahead of a last write that
+        // waits for its block start, which may then go later, and after the last write.
+        line_at = free_at + count * op_cycles;
+        if (split) begin
+          line_at = free_at + (count - 1) * op_cycles;
+          if (((second > line_at + op_cycles) ? second : line_at + op_cycles) + 2 * op_cycles + accept_latency <= target) begin
+            plan_add(PLAN_LINE, 0, 32'h0, line_at, 0, j);
+            plan_lines++;
+            line_at = line_at + op_cycles;
+          end
+          line_at = ((second > line_at) ? second : line_at) + op_cycles;
+        end
+        if (line_at + op_cycles + accept_latency <= target) begin
+          plan_add(PLAN_LINE, 0, 32'h0, line_at, 0, j);
+          plan_lines++;
         end
         plan_add(PLAN_COMMIT, 0, 32'h1, target, 0, j);
         if (previous_c >= 0 && 2*target + 1 == previous_c) commits_at_cycle0++;
@@ -1508,11 +1650,65 @@
     end
   endtask
 
+  // LINE READS
+  // wait_axi reads LINE once in each block's window, in AXI cycles that the host leaves free anyway, so
+  // every timed access and COMMIT keeps its cycle. A read returns to the host line_span cycles after it
+  // was queued, and the slave takes the next request from that cycle on.
+  logic line_in_checks = 1'b0;   // read_check and write_check may read LINE first
+
+  function automatic int line_span();
+    return accept_latency + response_latency + 2;
+  endfunction
+
+  function automatic logic line_room(input int free_from);
+    if (stream_base < 0 || line_window < 0 || line_seen[line_window]) return 1'b0;
+
+    // A queued read would go first, so the read queue must be empty.
+    if (read_offering || read_offer < read_total || read_answer < read_offer) return 1'b0;
+    if (write_offering || write_answer < write_offer) return 1'b0;
+    if (write_offer < write_total && wq_start[write_offer] < free_from) return 1'b0;
+    for (int a = now() - 4; a <= free_from; a++) begin
+      if (axi_reset_covers(a)) return 1'b0;
+    end
+    return slave_state == 0;
+  endfunction
+
+  task automatic line_read();
+    int index;
+    index = queue_read(address(0, REG_LINE), now() + 1, 0);
+    wait_read(index);
+  endtask
+
+  // A read outside a wait delays the host, so the plan's next COMMIT or AXI reset must still be
+  // reached in time, as make_plan counts the operations ahead of it.
+  function automatic logic line_plan_room(input int free_from);
+    int ready;
+    ready = free_from;
+    for (int index = plan_next; index < plan_total; index++) begin
+      case (plan_kind[index])
+        PLAN_COMMIT: return ready + accept_latency <= plan_at[index];
+        PLAN_RESET:  return ready + 8 <= plan_at[index];
+        default:     ready = ((plan_at[index] > ready) ? plan_at[index] : ready) + accept_latency + response_latency + 1;
+      endcase
+    end
+    return 1'b1;
+  endfunction
+
+  task automatic line_catch();
+    if (line_room(now() + line_span()) && line_plan_room(now() + line_span())) line_read();
+  endtask
+
+  task automatic line_before_check();
+    if (line_in_checks) line_catch();
+  endtask
+
   // next plan group
   task automatic run_plan_group();
     int index [0:3];
     int count;
     int commit;
+    int line_slot [0:1];
+    int line_slots;
     if (plan_next >= plan_total) return;
     if (plan_kind[plan_next] == PLAN_RESET) begin
       axi_reset_pulse(plan_at[plan_next], plan_to[plan_next]);
@@ -1520,11 +1716,17 @@
       return;
     end
     count = 0;
-    while (plan_next < plan_total && plan_kind[plan_next] == PLAN_STAGE) begin
+    line_slots = 0;
+    while (plan_next < plan_total && (plan_kind[plan_next] == PLAN_STAGE || plan_kind[plan_next] == PLAN_LINE)) begin
       int start;
       start = (plan_at[plan_next] > now() + 1) ? plan_at[plan_next] : now() + 1;
-      index[count] = queue_write(address(0, field_offset(plan_field[plan_next])), plan_value[plan_next], 4'hF, start, 0);
-      count++;
+      if (plan_kind[plan_next] == PLAN_LINE) begin
+        line_slot[line_slots] = plan_at[plan_next];
+        line_slots++;
+      end else begin
+        index[count] = queue_write(address(0, field_offset(plan_field[plan_next])), plan_value[plan_next], 4'hF, start, 0);
+        count++;
+      end
       plan_next++;
     end
     if (plan_next < plan_total && plan_kind[plan_next] == PLAN_COMMIT) begin
@@ -1535,6 +1737,13 @@
       end
       commit = timed_write(address(0, REG_CTRL), 32'h1, target);
       plan_next++;
+
+      // Each planned read of LINE is queued just before its slot, so that waits until then can read LINE too.
+      for (int slot = 0; slot < line_slots; slot++) begin
+        wait_axi(line_slot[slot] - 1);
+        void'(queue_read(address(0, REG_LINE), (line_slot[slot] > now() + 1) ? line_slot[slot] : now() + 1, 0));
+      end
+      wait_axi(target - accept_latency - 1);
       wait_write(commit);
       for (int slot = 0; slot < count; slot++) begin
         if (wq_resp[index[slot]] !== OKAY) begin
@@ -1587,6 +1796,7 @@
              stream_base, accept_latency, response_latency);
     $display("plan: %0d commits (%0d at a block's cycle 0, %0d written across a block start), %0d AXI resets",
              commits_total, commits_at_cycle0, commits_split, plan_resets);
+    $display("plan: %0d reads of LINE between a group's writes and its COMMIT", plan_lines);
   endtask
 
   task automatic wait_stream_end();
@@ -1783,6 +1993,7 @@
     int first;
     logic [31:0] pattern;
     start_run(0);
+    line_in_checks = 1'b1;
 
     // A register above that differs from its reset value tells an old answer from a new one.
     probe = 0;
@@ -1793,6 +2004,7 @@
         first = plan_at[plan_next];
 
         // forwarded read still waiting for its answer when the reset arrives
+        wait_axi(first - 7);
         set_above(1'b0, 0, 15);
         index = queue_read(address(1, 12'h010), first - 6, 0);
         wait_axi(first - 3);
@@ -1890,6 +2102,7 @@
     logic [31:0] pilot;
     int last_start;
     start_run(0);
+    line_in_checks = 1'b1;
     run_plan();
     demap = stage_value[0];
     prior = stage_value[1];
@@ -1914,6 +2127,7 @@
 
     // a read goes first unless it became valid together with the write, even when the write waited longer
     for (int offset = 1; offset <= 7; offset++) begin
+      line_catch();
       start = now() + 2;
       write_first = queue_write(address(0, REG_PILOT), 32'h0000_1111, 4'hF, start, 3);
       write_second = queue_write(address(0, REG_PILOT), 32'h0000_2222, 4'hF, start, 0);
@@ -1978,6 +2192,7 @@
     write_check(address(0, REG_ABORTS), 32'hFFFF_FFFF, 4'hF, SLVERR);
     write_check(address(0, REG_SNAP_TIME), 32'hFFFF_FFFF, 4'hF, SLVERR);
     write_check(address(0, REG_SNAP_BLOCKS), 32'hFFFF_FFFF, 4'hF, SLVERR);
+    write_check(address(0, REG_LINE), 32'hFFFF_FFFF, 4'hF, SLVERR);
     read_check(address(0, REG_ID), ID_VALUE, OKAY);
     read_check(address(0, REG_DEMAP_ACT), demap, OKAY);
     read_check(address(0, REG_PRIOR_ACT), prior, OKAY);
@@ -1990,7 +2205,7 @@
         2: offset = 12'h02C;
         3: offset = 12'h030;
         4: offset = 12'h03C;
-        5: offset = 12'h050;
+        5: offset = 12'h054;
         6: offset = 12'h400;
         default: offset = 12'hFFC;
       endcase
@@ -2074,6 +2289,7 @@
     int index;
     int target;
     start_run(1);
+    line_in_checks = 1'b1;
 
     // core cycles in which BLOCKS takes a new value
     done_count = 0;
@@ -2102,6 +2318,7 @@
     for (int done = 4; done < done_count; done++) begin
       if ((done_cycle[done] & 1) == 0 && now() + 4 < (done_cycle[done] >> 1) - 1) begin
         target = (done_cycle[done] >> 1) - 1;
+        wait_axi(target - accept_latency - 1);
         index = timed_read(address(0, REG_BLOCKS), target);
         void'(timed_read(address(0, REG_BLOCKS), target + 3));
         check_read_at(index, target);
@@ -2127,6 +2344,191 @@
     wait_axi(now() + 10);
   endtask
 
+  // LINE RUN
+  function automatic logic [31:0] line_before(input int index);
+    return (index > 0) ? line_value(index - 1) : 32'h0;
+  endfunction
+
+  function automatic int line_edge_core(input int index);
+    return stream_base + line_edge(index);
+  endfunction
+
+  task automatic line_expect_read(input int index, input int target, input logic [1:0] resp, input logic [31:0] data,
+                                  input string what);
+    check_read_at(index, target);
+    if (rq_done[index] && !rq_aborted[index] && (rq_resp[index] !== resp || rq_data[index] !== data)) begin
+      fail($sformatf("LINE read %s: expected resp %0d data %h, seen resp %0d data %h", what, resp, data,
+                     rq_resp[index], rq_data[index]));
+    end
+  endtask
+
+  task automatic run_line();
+    int index;
+    int after_index;
+    int first;
+    int last;
+    int target;
+    int edge_block;
+    int next_block;
+    int low_first;
+    int low_last;
+    int inside_first;
+    int inside_last;
+    int during [0:2];
+    int written_write;
+    int negative_seen;
+    int positive_seen;
+    int pilot_seen;
+    logic [31:0] held;
+    start_run(0);
+    line_in_checks = 1'b1;
+
+    // AXI reset in mid-traffic, with LINE read in the first accepting cycle
+    while (plan_next < plan_total) begin
+      if (plan_kind[plan_next] == PLAN_RESET) begin
+        first = plan_at[plan_next];
+        last = plan_to[plan_next];
+        wait_axi(first - 1);
+        index = queue_read(address(0, REG_LINE), last + 3, 0);
+        axi_reset_pulse(first, last);
+        plan_next++;
+        wait_read(index);
+        if (rq_offer[index] != last + 3) fail("bench: LINE read not raised in the first accepting cycle after the AXI reset");
+        if (rq_resp[index] !== OKAY || rq_data[index] !== line_now) begin
+          fail($sformatf("LINE read in the first cycle after an AXI reset: expected %h, seen resp %0d data %h",
+                         line_now, rq_resp[index], rq_data[index]));
+        end
+        if (line_now == 32'h0) fail("bench: no line registered before the AXI reset");
+      end else begin
+        run_plan_group();
+      end
+    end
+
+    // reads around a change edge between AXI edges, and at the AXI edge that ends the next block's cycle 96
+    // That AXI edge follows the change edge by one core cycle, so a LINE that changes one edge late fails there. The
+    // read at the first fit edge after the core reset, which is an AXI edge, fails on one that changes an edge early.
+    edge_block = -1;
+    for (int block = 1; block < line_count && edge_block < 0; block++) begin
+      if (line_mem[block][0] && line_edge_core(block) % 2 == 0 && (line_edge_core(block) >> 1) > now() + 8 &&
+          line_mem[block + 1][0] && line_edge(block + 1) == line_edge(block) + 32) begin
+        edge_block = block;
+      end
+    end
+    if (edge_block < 0) begin
+      fail("bench: no pair of blocks whose fit edges fall between AXI edges");
+    end else begin
+      next_block = edge_block + 1;
+      target = (line_edge_core(edge_block) >> 1) - 1;
+      if (line_before(edge_block) == line_value(edge_block) || line_value(edge_block) == line_value(next_block)) begin
+        fail("bench: LINE does not change at the edges chosen");
+      end
+      wait_axi(target - accept_latency - 1);
+      index = timed_read(address(0, REG_LINE), target);
+      after_index = timed_read(address(0, REG_LINE), target + 3);
+      line_expect_read(index, target, OKAY, line_before(edge_block), "at the AXI edge before LINE changes");
+      line_expect_read(after_index, target + 3, OKAY, line_value(edge_block), "three AXI cycles later");
+      target = line_edge_core(next_block) >> 1;
+      wait_axi(target - accept_latency - 1);
+      index = timed_read(address(0, REG_LINE), target);
+      line_expect_read(index, target, OKAY, line_value(next_block), "at the AXI edge that ends the block's cycle 96");
+    end
+
+    // aborted blocks leave LINE, read at the first AXI edge after the edge of their fit slot
+    for (int block = 1; block < block_count; block++) begin
+      if (block_field(block, 3)[0] && (line_edge_core(block) >> 1) > now() + 4) begin
+        if (line_mem[block][0] || line_value(block) != line_before(block) || line_value(block) == 32'h0) begin
+          fail($sformatf("bench: line.hex gives aborted block %0d a line of its own", block));
+        end
+        target = (line_edge_core(block) + 1) >> 1;
+        wait_axi(target - accept_latency - 1);
+        index = timed_read(address(0, REG_LINE), target);
+        line_expect_read(index, target, OKAY, line_before(block), "after the fit slot of an aborted block");
+      end
+    end
+
+    // a write to LINE is refused and changes nothing, checked in a long window
+    index = -1;
+    for (int block = 0; block + 1 < line_count && index < 0; block++) begin
+      if (line_mem[block][0] && (line_edge_core(block) >> 1) > now() && line_edge(block + 1) - line_edge(block) > 100) begin
+        index = block;
+      end
+    end
+    if (index < 0) fail("bench: no long LINE window for the write");
+    else wait_axi((line_edge_core(index) >> 1) + 2);
+    held = line_now;
+    read_check(address(0, REG_LINE), held, OKAY);
+    write_check(address(0, REG_LINE), 32'hFFFF_FFFF, 4'hF, SLVERR);
+    write_check(address(0, REG_LINE), 32'h0000_0000, 4'hF, SLVERR);
+    read_check(address(0, REG_LINE), held, OKAY);
+    if (line_now != held) fail("bench: LINE changed while its write was checked");
+    read_check(address(0, REG_DEMAP), stage_value[0], OKAY);
+    read_check(address(0, REG_PILOT_ACT), active_value[2], OKAY);
+
+    // core reset in mid-traffic: reads and a write during it, a read in the first cycle after it
+    low_first = -1;
+    for (int pin = 0; pin < stim_count && low_first < 0; pin++) begin
+      if (!stim_mem[pin][66]) low_first = pin;
+    end
+    if (low_first < 0) begin
+      fail("bench: the line case has no core reset");
+    end else begin
+      low_last = low_first;
+      while (low_last + 1 < stim_count && !stim_mem[low_last + 1][66]) low_last++;
+      first = stream_base + low_first;
+      last = stream_base + low_last;
+      inside_first = (first + 2) >> 1;
+      inside_last = (last + 1) >> 1;
+      target = (last + 4) >> 1;
+      if (inside_first + 6 > inside_last || inside_first - accept_latency - 1 <= now()) begin
+        fail("bench: no room for three accesses during the core reset of the line case");
+      end
+      wait_axi(inside_first - accept_latency - 1);
+      during[0] = timed_read(address(0, REG_LINE), inside_first);
+      written_write = timed_write(address(0, REG_LINE), 32'h0000_0400, inside_first + 3);
+      during[1] = timed_read(address(0, REG_LINE), inside_first + 6);
+      after_index = timed_read(address(0, REG_LINE), target);
+      line_expect_read(during[0], inside_first, SLVERR, 32'h0, "during a core reset");
+      check_write_at(written_write, inside_first + 3);
+      if (wq_resp[written_write] !== SLVERR) fail("LINE write during a core reset not answered SLVERR");
+      line_expect_read(during[1], inside_first + 6, SLVERR, 32'h0, "during a core reset");
+      line_expect_read(after_index, target, OKAY, 32'h0, "in the first cycle after a core reset");
+
+      // Blocks in flight at the reset are forgotten, so LINE stays 0 until the first block after it.
+      next_block = -1;
+      for (int block = 0; block < line_count && next_block < 0; block++) begin
+        if (line_mem[block][0] && block_pin(block) > low_last) next_block = block;
+      end
+      if (next_block < 0 || line_edge_core(next_block) % 2 != 1) begin
+        fail("bench: no block after the core reset whose fit edge falls on an AXI edge");
+      end else begin
+        target = line_edge_core(next_block) >> 1;
+        wait_axi(target - accept_latency - 1);
+        index = timed_read(address(0, REG_LINE), target);
+        after_index = timed_read(address(0, REG_LINE), target + 3);
+        line_expect_read(index, target, OKAY, 32'h0, "at the edge of the first fit after a core reset");
+        line_expect_read(after_index, target + 3, OKAY, line_value(next_block), "after the first fit after a core reset");
+      end
+    end
+
+    wait_stream_end();
+    final_reads();
+
+    // both slope signs and the pilot line were read
+    negative_seen = 0;
+    positive_seen = 0;
+    pilot_seen = 0;
+    for (int block = 0; block < line_next; block++) begin
+      if (line_seen[block] && line_mem[block][0]) begin
+        if (line_value(block)[31]) negative_seen++;
+        if (!line_value(block)[31] && line_value(block)[31:10] != 22'h0) positive_seen++;
+        if (!block_field(block, 2)[16]) pilot_seen++;
+      end
+    end
+    $display("LINE run: %0d negative and %0d positive slopes read, %0d pilot lines read", negative_seen, positive_seen,
+             pilot_seen);
+    if (negative_seen == 0 || positive_seen == 0 || pilot_seen == 0) fail("bench: the line case missed a slope sign or the pilot line");
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
@@ -2142,6 +2544,7 @@
       "axi_reset": run_axi_reset();
       "axi": run_axi();
       "sync": run_sync();
+      "line": run_line();
       default: begin
         host_tick();
         fail($sformatf("unknown test %s", test_name));
