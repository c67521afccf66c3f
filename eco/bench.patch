--- a/tb/cpr_engine_tb.sv
+++ b/tb/cpr_engine_tb.sv
@@ -19,7 +19,9 @@
   localparam logic [11:0] REG_SNAP_BLOCKS = 12'h04C;
   localparam logic [11:0] REG_LINE        = 12'h050;
 
-  localparam logic [31:0] ID_VALUE    = 32'h4350_5201;
+  localparam logic [31:0] ID_VALUE    = 32'h4350_5202;
+  localparam logic [31:0] CTRL_COMMIT = 32'h0000_0001;
+  localparam logic [31:0] CTRL_CLEAR  = 32'h0000_0002;   // CLEAR_STRAY
   localparam logic [31:0] DEMAP_RESET = 32'h0006_0610;
   localparam logic [31:0] PRIOR_RESET = 32'h0000_0000;
   localparam logic [31:0] PILOT_RESET = 32'h0003_0010;
@@ -255,6 +257,8 @@
   int           abort_count = 0;
   logic [67:0]  line_mem [0:BLOCK_DEPTH-1];     // edge pin cycle, LINE after that edge, line registered
   int           line_count = 0;
+  bit           stim_idle [0:STIM_DEPTH-1];     // no word and no block waiting for one, far from a core reset
+  int           stim_stray_first = -1;          // first pin cycle of the case with a stray word
 
   function automatic int expect_cycle(input int index);
     return int'(expect_mem[index][155:124]);
@@ -358,6 +362,27 @@
         end
       end
     end
+
+    // cycles free for a bench stray word
+    begin
+      int expected;
+      int reset_near;
+      expected = 0;
+      reset_near = -1000;
+      for (int pin = 0; pin < stim_count; pin++) begin
+        logic [67:0] line;
+        line = stim_mem[pin];
+        if (!line[66]) reset_near = pin;
+        for (int ahead = 1; ahead <= 4 && pin + ahead < stim_count; ahead++) begin
+          if (!stim_mem[pin + ahead][66]) reset_near = pin;
+        end
+        stim_idle[pin] = expected == 0 && !line[65] && pin - reset_near > 4;
+        if (stim_stray_first < 0 && expected == 0 && line[65] && !line[64]) stim_stray_first = pin;
+        if (!line[66]) expected = 0;
+        else if (line[65] && line[64]) expected = 1;
+        else if (expected != 0) expected = (line[65] && expected < 31) ? expected + 1 : 0;
+      end
+    end
     $display("scenario %s: %0d stimulus cycles, %0d LLR words, %0d block starts, %0d aborts",
              scenario, stim_count, expect_count, block_count, abort_count);
   endtask
@@ -389,10 +414,14 @@
   endfunction
 
   // CORE PINS
-  bit sync_at [0:CYCLE_DEPTH-1];   // ts_in_sync strobes, core cycles
+  bit sync_at [0:CYCLE_DEPTH-1];        // ts_in_sync strobes, core cycles
+  bit stray_pin_at [0:CYCLE_DEPTH-1];   // bench stray words, core cycles
 
   initial begin
-    for (int index = 0; index < CYCLE_DEPTH; index++) sync_at[index] = 1'b0;
+    for (int index = 0; index < CYCLE_DEPTH; index++) begin
+      sync_at[index] = 1'b0;
+      stray_pin_at[index] = 1'b0;
+    end
   end
 
   function automatic logic [31:0] timestamp(input int core_cycle);
@@ -411,6 +440,7 @@
     logic [67:0] line;
     next = cycle + 1;
     line = stim_at(next);
+    if (next < CYCLE_DEPTH && stray_pin_at[next] && !line[65]) line[65:0] = {2'b10, ~timestamp(next), timestamp(next)};
     core_rst_n <= line[66] && next > init_core_last && !(next >= core_reset_from && next <= core_reset_to);
     sym_valid <= line[65];
     sym_start <= line[64];
@@ -464,6 +494,24 @@
   int          line_idle_run = 0;
   int          line_reads = 0;
 
+  // STRAY SHADOW
+  // The framer and the flag as the pins drive them. A word on the pins in cycle t is in the port register in t+1,
+  // where it is a stray if it is valid, has no start and no block waits for it.
+  logic        stray_now = 1'b0;        // STRAY as registered in the current core cycle
+  logic        pin_taken = 1'b0;        // word on the pins in the current cycle, taken
+  logic        pin_start = 1'b0;
+  logic        pin_bench = 1'b0;        // the word is a bench stray word
+  logic        port_valid_now = 1'b0;   // port register in the current cycle
+  logic        port_start_now = 1'b0;
+  logic        port_bench_now = 1'b0;
+  int          frame_next = 0;          // next word of the block in progress, 0 with none
+  int          clear_cycle = -1;        // core cycle whose closing edge the latest CLEAR_STRAY acts at
+  int          stray_words = 0;
+  int          stray_bench_words = 0;
+  int          stray_clears = 0;
+  int          status_reads = 0;
+  int          status_set_reads = 0;
+
   task automatic core_check(input int k);
     int pin;
     logic due;
@@ -474,12 +522,17 @@
     core_run_at[k & 3] = core_run_now;
     core_s2_at[k & 3] = core_s2_now;
     pin = (stream_base >= 0) ? k - stream_base : -1;
+    pin_taken = sym_valid === 1'b1 && core_run_now;
+    pin_start = sym_start === 1'b1;
+    pin_bench = k >= 0 && k < CYCLE_DEPTH && stray_pin_at[k];
+    if (pin_bench && stim_at(k)[65]) fail("bench: a stray word was placed on a word of the case");
 
     // INPUT WORDS
     if (pin >= 0 && pin < STIM_DEPTH) begin
       taken_mem[pin] = sym_valid && core_run_now;
       start_mem[pin] = sym_valid && sym_start && core_run_now;
-      if (measure && taken_mem[pin]) begin
+      // A bench stray word has no LLR word and stays out of the figures.
+      if (measure && taken_mem[pin] && !pin_bench) begin
         fifo_cycle[fifo_tail % STIM_DEPTH] = k;
         fifo_tail++;
         taken_total++;
@@ -601,6 +654,24 @@
                      line_next - 1, line_now, line_value(line_next - 1)));
     end
 
+    // STRAY, then the framer, at the edge that ends cycle k
+    begin
+      logic stray_word;
+      stray_word = port_valid_now && !port_start_now && frame_next == 0;
+      if (stray_word) stray_words++;
+      if (stray_word && port_bench_now) stray_bench_words++;
+      if (port_bench_now && port_valid_now && !stray_word) fail("bench: a bench stray word met a block in progress");
+      if (clear_cycle == k && core_s2_now) stray_clears++;
+      if (!core_s2_now) stray_now = 1'b0;
+      else stray_now = stray_word || (stray_now && clear_cycle != k);
+      if (!core_s2_now) frame_next = 0;
+      else if (port_valid_now && port_start_now) frame_next = 1;
+      else if (frame_next != 0) frame_next = (port_valid_now && frame_next < 31) ? frame_next + 1 : 0;
+      port_valid_now = pin_taken;
+      port_start_now = pin_start;
+      port_bench_now = pin_bench;
+    end
+
     ts_time_before = ts_in_time;
     ts_sync_before = ts_in_sync;
     core_pin_2 = core_pin_1;
@@ -723,6 +794,8 @@
           if (wdata[0] && wstrb[0]) begin
             for (int field = 0; field < 3; field++) active_value[field] = stage_value[field];
           end
+          // The clear acts at the edge that ends the core cycle after the accepting edge.
+          if (wdata[1] && wstrb[0]) clear_cycle = 2*a + 2;
         end
         default: expect_resp = SLVERR;
       endcase
@@ -731,7 +804,9 @@
         REG_ID:          expect_data = ID_VALUE;
         REG_CTRL:        expect_data = 32'h0;
         REG_STATUS: begin
-          expect_data = {30'h0, 1'b1, core_s2_at[(2*a + 1) & 3]};
+          expect_data = {29'h0, stray_now && core_run_at[(2*a + 1) & 3], 1'b1, core_s2_at[(2*a + 1) & 3]};
+          status_reads++;
+          if (expect_data[2]) status_set_reads++;
           expect_status = core_s2_at[(2*a - 1) & 3] != core_s2_at[(2*a) & 3] ||
                           core_s2_at[(2*a) & 3] != core_s2_at[(2*a + 1) & 3];
         end
@@ -1320,6 +1395,8 @@
 
   task automatic finish_run();
     line_summary();
+    $display("STRAY: %0d stray words (%0d from the bench), %0d clears acted, %0d STATUS reads, %0d of them with STRAY set",
+             stray_words, stray_bench_words, stray_clears, status_reads, status_set_reads);
     $display("run %s: %0d LLR words and %0d block configurations checked", test_name, llr_words, config_checks);
     $display("AXI: %0d local and %0d forwarded transactions, %0d cycles of requests refused in reset, %0d cancelled by reset",
              local_count, forward_count, refused_count, cancel_count);
@@ -1418,6 +1495,39 @@
     end
   endtask
 
+  // STATUS reads
+  // The monitor judges STRAY in every STATUS read from the bench's shadow. These checks add the value that the
+  // run's own events give.
+  task automatic status_running_check();
+    int index;
+    line_before_check();
+    index = queue_read(address(0, REG_STATUS), now() + 1, 0);
+    wait_read(index);
+    if (rq_done[index] && !rq_aborted[index] &&
+        (rq_resp[index] !== OKAY || rq_data[index][1:0] !== 2'b11 || rq_data[index][31:3] !== 29'h0)) begin
+      fail($sformatf("STATUS read: expected resp 0 with bits 1 and 0 set, seen resp %0d data %h", rq_resp[index], rq_data[index]));
+    end
+  endtask
+
+  task automatic status_check(input logic stray, input string what);
+    int index;
+    line_before_check();
+    index = queue_read(address(0, REG_STATUS), now() + 1, 0);
+    wait_read(index);
+    if (rq_done[index] && !rq_aborted[index] && (rq_resp[index] !== OKAY || rq_data[index] !== {29'h0, stray, 2'b11})) begin
+      fail($sformatf("STATUS read %s: expected resp 0 data %h, seen resp %0d data %h", what, {29'h0, stray, 2'b11},
+                     rq_resp[index], rq_data[index]));
+    end
+  endtask
+
+  task automatic status_expect(input int index, input int target, input logic [31:0] data, input string what);
+    check_read_at(index, target);
+    if (rq_done[index] && !rq_aborted[index] && (rq_resp[index] !== OKAY || rq_data[index] !== data)) begin
+      fail($sformatf("STATUS read %s: expected resp 0 data %h, seen resp %0d data %h", what, data, rq_resp[index],
+                     rq_data[index]));
+    end
+  endtask
+
   // Read checked by the monitor alone
   task automatic read_any(input logic [17:0] addr);
     int index;
@@ -1440,6 +1550,13 @@
     return index;
   endfunction
 
+  function automatic int timed_control(input logic [31:0] data, input logic [3:0] strb, input int target, input int delay);
+    int index;
+    index = queue_write(address(0, REG_CTRL), data, strb, target - accept_latency, delay);
+    wq_overlap[index] = 1'b1;
+    return index;
+  endfunction
+
   task automatic check_read_at(input int index, input int target);
     wait_read(index);
     if (rq_done[index] && !rq_aborted[index] && rq_accept[index] != target) begin
@@ -1865,7 +1982,7 @@
     read_check(address(0, REG_PRIOR), 32'h5A5A_0F0F, OKAY);
     read_check(address(0, REG_ABORTS), 32'h0, OKAY);
     read_check(address(0, REG_SNAP_TIME), 32'h0, OKAY);
-    read_check(address(0, REG_STATUS), 32'h3, OKAY);
+    status_running_check();
     write_check(address(0, REG_PRIOR), prior, 4'hF, OKAY);
     if (strobes != 0) begin
       pulse_sync(2 * now() + 5);
@@ -1875,13 +1992,102 @@
     end
   endtask
 
+  // BENCH STRAY WORDS
+  // A bench stray word goes only where the case has no word and no block waits for one, so that the case's
+  // LLRs and counts stand.
+  int stray_placed = 0;
+
+  function automatic logic stray_free(input int core_cycle);
+    int pin;
+    if (stream_base < 0 || core_cycle <= cycle + 1 || core_cycle >= CYCLE_DEPTH) return 1'b0;
+    pin = core_cycle - stream_base;
+    if (pin < 0) return 1'b0;
+    if (pin >= stim_count) return 1'b1;
+    return stim_idle[pin];
+  endfunction
+
+  task automatic place_stray(input int core_cycle);
+    if (!stray_free(core_cycle)) begin
+      fail($sformatf("bench: no room for a stray word in core cycle %0d", core_cycle));
+    end else begin
+      stray_pin_at[core_cycle] = 1'b1;
+      stray_placed++;
+    end
+  endtask
+
+  // a stray word with the flag read back as set
+  task automatic stray_set(input string what);
+    place_stray(2*now() + 6);
+    wait_axi(now() + 5);
+    status_check(1'b1, what);
+  endtask
+
+  task automatic stray_clear(input string what);
+    write_check(address(0, REG_CTRL), CTRL_CLEAR, 4'hF, OKAY);
+    status_check(1'b0, what);
+  endtask
+
+  // STRAY HELD THROUGH TRAFFIC
+  // Word 31 of a block is in the port register 32 cycles after its start, and the block's bank is written at the
+  // edge that ends that cycle. A read accepted in AXI cycle a takes STRAY as registered in core cycle 2a + 1.
+  localparam int STRAY_HOLD_BLOCKS = 32;   // workload, eight blocks to each bank
+  localparam int STRAY_HOLD_GAPS = 6;      // gaps, every complete block ahead of the case's stray words
+
+  int stray_held_blocks = 0;   // complete blocks written while the flag was read back as held
+
+  function automatic int blocks_written(input int from_cycle, input int to_cycle);
+    int count;
+    count = 0;
+    for (int j = 0; j < block_count; j++) begin
+      int written_cycle;
+      if (block_field(j, 3)[0] || block_field(j, 3)[2]) continue;
+      written_cycle = stream_base + block_pin(j) + 32;
+      if (written_cycle > from_cycle && written_cycle < to_cycle) count++;
+    end
+    return count;
+  endfunction
+
+  // STATUS read that must show STRAY still set since core cycle 'since'
+  task automatic stray_held_read(input int since, input string what);
+    int index;
+    index = queue_read(address(0, REG_STATUS), now() + 1, 0);
+    wait_read(index);
+    if (!rq_done[index] || rq_aborted[index] || rq_resp[index] !== OKAY || rq_data[index] !== 32'h7) begin
+      fail($sformatf("STATUS read %s: expected resp 0 data 00000007, seen resp %0d data %h", what, rq_resp[index],
+                     rq_data[index]));
+    end else begin
+      stray_held_blocks = blocks_written(since, 2*rq_accept[index] + 1);
+    end
+  endtask
+
   // RUNS
   task automatic run_workload();
     measure = 1'b1;
     start_run(0);
+    place_stray(stream_base + 1);
     run_plan();
+
+    // STRAY, set by a stray word ahead of the first block, read after the last word of every block until it has
+    // been held through STRAY_HOLD_BLOCKS blocks, then cleared in mid-stream
+    for (int j = 0; j < block_count && stray_held_blocks < STRAY_HOLD_BLOCKS; j++) begin
+      wait_axi((stream_base + block_pin(j) + 32) >> 1);
+      stray_held_read(stream_base + 2, $sformatf("after the last word of block %0d", j));
+    end
+    $display("workload: STRAY held through %0d complete blocks", stray_held_blocks);
+    if (stray_held_blocks < STRAY_HOLD_BLOCKS) fail("bench: STRAY was not held through the blocks of the workload");
+
+    // LINE is read first, because the clear and its read would fill the window that has just opened.
+    line_catch();
+    stray_clear("in back-to-back traffic");
+
+    // STATUS in back-to-back traffic, which has no stray word
+    while (now() < (stream_base + last_pin) / 2) begin
+      read_any(address(0, REG_STATUS));
+      wait_axi(now() + 29);
+    end
     wait_stream_end();
     final_reads();
+    status_check(1'b0, "after the workload");
     if (latency_min != latency_max) begin
       fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
     end
@@ -1900,16 +2106,49 @@
     $display("FIGURE latency_cycles %0d", latency_max);
   endtask
 
+  // STATUS read in a stream, cleared where it shows STRAY
+  task automatic status_poll(inout int cleared);
+    int index;
+    index = queue_read(address(0, REG_STATUS), now() + 1, 0);
+    wait_read(index);
+    if (rq_done[index] && !rq_aborted[index] && rq_data[index][2]) begin
+      write_check(address(0, REG_CTRL), CTRL_CLEAR, 4'hF, OKAY);
+      cleared++;
+    end
+  endtask
+
   task automatic run_gaps();
+    int cleared;
+    int hold_end;
+    logic holding;
     start_run(0);
+    place_stray(stream_base + 1);
     run_plan();
+
+    // STRAY is set by a stray word ahead of the first block and held through the blocks and aborts of the gaps.
+    // The hold ends with a clear well ahead of the case's first stray word, so that the reads after it see the
+    // case's own strays.
+    hold_end = ((stream_base + stim_stray_first) >> 1) - 16;
+    holding = 1'b1;
+    cleared = 0;
+    wait_axi((stream_base + 4) >> 1);   // STRAY set from core cycle stream_base + 3
     while (now() < (stream_base + last_pin) / 2) begin
+      if (holding && now() >= hold_end) begin
+        $display("gaps: STRAY held through %0d complete blocks", stray_held_blocks);
+        if (stray_held_blocks < STRAY_HOLD_GAPS) fail("bench: STRAY was not held through the blocks of the gaps");
+        stray_clear("ahead of the case's stray words");
+        holding = 1'b0;
+      end
       read_any(address(0, REG_BLOCKS));
       read_any(address(0, REG_ABORTS));
-      wait_axi(now() + 29);
+      if (holding) stray_held_read(stream_base + 2, "in the gaps");
+      else status_poll(cleared);
+      wait_axi((holding && now() + 29 > hold_end) ? hold_end : now() + 29);
     end
     wait_stream_end();
     final_reads();
+    $display("gaps: STRAY seen and cleared %0d times", cleared);
+    if (cleared == 0) fail("STATUS: no read of the gaps run saw the stray words of the case");
   endtask
 
   task automatic run_config();
@@ -2056,7 +2295,7 @@
     read_check(address(0, REG_PILOT_ACT), PILOT_RESET, OKAY);
     read_check(address(0, REG_CTRL), 32'h0, OKAY);
     read_check(address(0, REG_ID), ID_VALUE, OKAY);
-    read_check(address(0, REG_STATUS), 32'h3, OKAY);
+    status_running_check();
     read_check(address(1, 12'h020), 32'h0, OKAY);
 
     // one-cycle pulses, with the access raised in the engine's first accepting
@@ -2110,7 +2349,7 @@
 
     // plain registers
     read_check(address(0, REG_ID), ID_VALUE, OKAY);
-    read_check(address(0, REG_STATUS), 32'h3, OKAY);
+    status_running_check();
     read_check(address(0, REG_CTRL), 32'h0, OKAY);
     read_check(address(0, REG_DEMAP_ACT), demap, OKAY);
 
@@ -2529,11 +2768,274 @@
     if (negative_seen == 0 || positive_seen == 0 || pilot_seen == 0) fail("bench: the line case missed a slope sign or the pilot line");
   endtask
 
+  // STRAY RUN
+  // The words that follow the hole of an aborted block, STRAY in the gaps case, then clears around single stray
+  // words and the forms of a CTRL write, after the stream.
+  task automatic run_stray();
+    int index;
+    int after_index;
+    int target;
+    int cleared;
+    int holes;
+    start_run(0);
+    run_plan();
+
+    // A block aborted by sym_valid falling leaves the rest of its words as strays.
+    cleared = 0;
+    holes = 0;
+    for (int abort = 0; abort < abort_count; abort++) begin
+      int hole;
+      int last_word;
+      int block;
+      hole = abort_pin[abort];
+      block = -1;
+      for (int j = 0; j < block_count; j++) begin
+        if (block_pin(j) < hole && block_pin(j) + 32 > hole) block = j;
+      end
+      if (block < 0 || stim_mem[hole][65]) continue;
+      last_word = block_pin(block) + 31;
+      if (last_word == hole) continue;
+      for (int pin = hole + 1; pin <= last_word; pin++) begin
+        if (!stray_free(stream_base + pin)) last_word = hole;
+      end
+      if (last_word == hole) continue;
+      if (((stream_base + block_pin(block)) >> 1) - 10 <= now()) begin
+        fail($sformatf("bench: no room for a clear before the block at pin cycle %0d", block_pin(block)));
+        continue;
+      end
+      for (int pin = hole + 1; pin <= last_word; pin++) place_stray(stream_base + pin);
+      wait_axi(((stream_base + block_pin(block)) >> 1) - 10);
+      stray_clear("before a block that is aborted by sym_valid falling");
+      wait_axi(((stream_base + last_word) >> 1) + 3);
+      status_check(1'b1, $sformatf("after the words that follow the hole at pin cycle %0d", hole));
+      holes++;
+    end
+    if (holes < 3) fail($sformatf("bench: %0d aborts by sym_valid falling with words after the hole", holes));
+
+    // the rest of the case
+    while (now() < (stream_base + last_pin) / 2) begin
+      read_any(address(0, REG_BLOCKS));
+      status_poll(cleared);
+      wait_axi(now() + 23);
+    end
+    wait_stream_end();
+    final_reads();
+    if (cleared == 0) fail("STATUS: no read of the stray run saw the stray words of the case");
+
+    // One stray word in core cycle c + offset, where c starts at the edge that accepts CLEAR_STRAY. The flag
+    // stays set for offsets -1 and later. A late bready holds the request through many core edges.
+    for (int delay = 0; delay <= 5; delay += 5) begin
+      for (int offset = -3; offset <= 1; offset++) begin
+        int write_index;
+        stray_clear("before a timed clear");
+        target = now() + 8;
+        place_stray(2*target + 2 + offset);
+        wait_axi(target - accept_latency - 1);
+        write_index = timed_control(CTRL_CLEAR, 4'hF, target, delay);
+        check_write_at(write_index, target);
+        if (wq_done[write_index] && wq_resp[write_index] !== OKAY) fail("CLEAR_STRAY write not answered OKAY");
+        status_check(offset >= -1, $sformatf("after a clear with a stray word in cycle c%s%0d, bready %0d cycles late",
+                                             (offset < 0) ? "-" : "+", (offset < 0) ? -offset : offset, delay));
+      end
+    end
+
+    // A read at the AXI edge at which STRAY rises returns the old value.
+    stray_clear("before a read at the edge of a stray word");
+    target = now() + 8;
+    place_stray(2*target);
+    wait_axi(target - accept_latency - 1);
+    index = timed_read(address(0, REG_STATUS), target);
+    after_index = timed_read(address(0, REG_STATUS), target + 3);
+    status_expect(index, target, 32'h3, "at the AXI edge at which STRAY rises");
+    status_expect(after_index, target + 3, 32'h7, "three AXI cycles later");
+    stray_clear("before a read in the cycle in which STRAY rises between AXI edges");
+    target = now() + 8;
+    place_stray(2*target - 1);
+    wait_axi(target - accept_latency - 1);
+    index = timed_read(address(0, REG_STATUS), target);
+    status_expect(index, target, 32'h7, "in the AXI cycle in which STRAY rises between AXI edges");
+
+    // COMMIT and CLEAR_STRAY in one write both act.
+    write_check(address(0, REG_DEMAP), 32'h0007_0520, 4'hF, OKAY);
+    write_check(address(0, REG_CTRL), CTRL_COMMIT | CTRL_CLEAR, 4'hF, OKAY);
+    read_check(address(0, REG_DEMAP_ACT), 32'h0007_0520, OKAY);
+    status_check(1'b0, "after COMMIT and CLEAR_STRAY in one write");
+    read_check(address(0, REG_CTRL), 32'h0, OKAY);
+
+    // writes that leave STRAY
+    stray_set("after a stray word");
+    write_check(address(0, REG_CTRL), CTRL_CLEAR, 4'b1110, OKAY);
+    status_check(1'b1, "after CLEAR_STRAY without wstrb[0]");
+    write_check(address(0, REG_DEMAP), 32'h0008_0410, 4'hF, OKAY);
+    write_check(address(0, REG_CTRL), ~CTRL_CLEAR, 4'hF, OKAY);
+    read_check(address(0, REG_DEMAP_ACT), 32'h0008_0410, OKAY);
+    status_check(1'b1, "after COMMIT with every other bit set");
+    write_check(address(1, REG_CTRL), CTRL_CLEAR, 4'hF, OKAY);
+    status_check(1'b1, "after CLEAR_STRAY to the engine above");
+    write_check(address(0, REG_STATUS), 32'hFFFF_FFFF, 4'hF, SLVERR);
+    status_check(1'b1, "after a write to STATUS");
+    write_check(address(0, REG_CTRL), CTRL_CLEAR, 4'b0001, OKAY);
+    status_check(1'b0, "after CLEAR_STRAY with wstrb[0] alone");
+    read_check(address(0, REG_CTRL), 32'h0, OKAY);
+    if (stray_bench_words != stray_placed) begin
+      fail($sformatf("bench: %0d of %0d bench stray words were strays", stray_bench_words, stray_placed));
+    end
+  endtask
+
+  // STRAY RESETS RUN
+  // STRAY is set before the first block, kept by the AXI reset in mid-traffic and cleared by the core reset in
+  // mid-traffic of the line case. Bench resets after the stream follow.
+  task automatic run_stray_resets();
+    int index;
+    int first;
+    int last;
+    int gate;
+    int after;
+    int low_first;
+    int low_last;
+    int during [0:2];
+    int written;
+    int resets;
+    start_run(0);
+    line_in_checks = 1'b1;
+    for (int pin = 0; pin < 3; pin++) place_stray(stream_base + pin);
+
+    // STATUS in the first accepting cycle after each AXI reset
+    resets = 0;
+    while (plan_next < plan_total) begin
+      if (plan_kind[plan_next] == PLAN_RESET) begin
+        first = plan_at[plan_next];
+        last = plan_to[plan_next];
+        wait_axi(first - 1);
+        index = queue_read(address(0, REG_STATUS), last + 3, 0);
+        axi_reset_pulse(first, last);
+        plan_next++;
+        wait_read(index);
+        if (rq_offer[index] != last + 3) fail("bench: STATUS read not raised in the first accepting cycle after the AXI reset");
+        if (rq_resp[index] !== OKAY || rq_data[index] !== 32'h7) begin
+          fail($sformatf("STATUS read in the first cycle after an AXI reset: expected resp 0 data 00000007, seen resp %0d data %h",
+                         rq_resp[index], rq_data[index]));
+        end
+        resets++;
+      end else begin
+        run_plan_group();
+      end
+    end
+    if (resets == 0) fail("bench: the line case has no AXI reset in its plan");
+
+    // core reset of the case, with a read that takes STATUS while the domain stops and STRAY is still set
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
+      gate = (first + 1) >> 1;
+      after = (last + 4) >> 1;
+      if (gate - 3 - accept_latency - 1 <= now() || 2*(gate + 6) + 1 > last + 2) begin
+        fail("bench: no room for the accesses around the core reset of the line case");
+      end else begin
+        wait_axi(gate - 3 - accept_latency - 1);
+        during[0] = timed_read(address(0, REG_STATUS), gate - 3);
+        during[1] = timed_read(address(0, REG_STATUS), gate);
+        written = timed_control(CTRL_CLEAR, 4'hF, gate + 3, 0);
+        during[2] = timed_read(address(0, REG_STATUS), gate + 6);
+        index = timed_read(address(0, REG_STATUS), after);
+        status_expect(during[0], gate - 3, 32'h7, "before a core reset in mid-traffic");
+        check_read_at(during[1], gate);
+        if (rq_done[during[1]] && (rq_resp[during[1]] !== OKAY || rq_data[during[1]][31:1] !== 31'h1)) begin
+          fail($sformatf("STATUS read as the core domain stops: expected resp 0 data 0000000%0d, seen resp %0d data %h",
+                         (2*gate + 1 == first + 1) ? 3 : 2, rq_resp[during[1]], rq_data[during[1]]));
+        end
+        check_write_at(written, gate + 3);
+        if (wq_done[written] && wq_resp[written] !== OKAY) fail("CLEAR_STRAY write during a core reset not answered OKAY");
+        status_expect(during[2], gate + 6, 32'h2, "during a core reset");
+        status_expect(index, after, 32'h3, "in the first cycle after a core reset in mid-traffic");
+      end
+    end
+    wait_stream_end();
+    final_reads();
+    status_check(1'b0, "after the stream");
+
+    // Bench core resets in both phases of axi_clk, with stray words in the last taken cycle, in every dropped
+    // cycle and in the first taken cycle. Only the first and the last are strays.
+    for (int phase = 0; phase < 2; phase++) begin
+      stray_set("before a bench core reset");
+      first = 2*(now() + 8) + phase;
+      last = first + 15;
+      gate = (first + 1) >> 1;
+      after = (last + 4) >> 1;
+      for (int c = first; c <= last + 3; c++) place_stray(c);
+      core_reset_from = first;
+      core_reset_to = last;
+      wait_axi(gate - accept_latency - 1);
+      during[1] = timed_read(address(0, REG_STATUS), gate);
+      written = timed_control(CTRL_CLEAR, 4'hF, gate + 3, 0);
+      during[2] = timed_read(address(0, REG_STATUS), gate + 6);
+      index = timed_read(address(0, REG_STATUS), after);
+      check_read_at(during[1], gate);
+      if (rq_done[during[1]] && (rq_resp[during[1]] !== OKAY || rq_data[during[1]][31:1] !== 31'h1)) begin
+        fail($sformatf("STATUS read as the core domain stops: expected STRAY 0, seen resp %0d data %h",
+                       rq_resp[during[1]], rq_data[during[1]]));
+      end
+      check_write_at(written, gate + 3);
+      if (wq_done[written] && wq_resp[written] !== OKAY) fail("CLEAR_STRAY write during a core reset not answered OKAY");
+      status_expect(during[2], gate + 6, 32'h2, "during a bench core reset");
+      status_expect(index, after, {29'h0, 2*after + 1 >= last + 5, 2'b11},
+                    "in the first cycle after a core reset, with a stray word in the first taken cycle");
+      status_check(1'b1, "after a stray word in the first taken cycle after a core reset");
+    end
+
+    // An AXI reset alone keeps STRAY, also when a stray word arrives during it.
+    stray_clear("before a bench AXI reset");
+    first = now() + 4;
+    last = first + 2;
+    place_stray(2*first + 2);
+    index = queue_read(address(0, REG_STATUS), last + 3, 0);
+    axi_reset_pulse(first, last);
+    wait_read(index);
+    if (rq_offer[index] != last + 3) fail("bench: STATUS read not raised in the first accepting cycle after the AXI reset");
+    if (rq_resp[index] !== OKAY || rq_data[index] !== 32'h7) begin
+      fail($sformatf("STATUS read in the first cycle after a bench AXI reset: expected resp 0 data 00000007, seen resp %0d data %h",
+                     rq_resp[index], rq_data[index]));
+    end
+
+    // CLEAR_STRAY in the first accepting cycle after an AXI reset
+    first = now() + 4;
+    last = first + 1;
+    index = queue_write(address(0, REG_CTRL), CTRL_CLEAR, 4'hF, last + 3, 0);
+    axi_reset_pulse(first, last);
+    wait_write(index);
+    if (wq_offer[index] != last + 3) fail("bench: CLEAR_STRAY not raised in the first accepting cycle after the AXI reset");
+    if (wq_done[index] && !wq_aborted[index] && wq_resp[index] !== OKAY) fail("CLEAR_STRAY after an AXI reset not answered OKAY");
+    status_check(1'b0, "after CLEAR_STRAY in the first accepting cycle after an AXI reset");
+
+    // A clear whose response an AXI reset cuts has acted already.
+    stray_set("before a clear cut by an AXI reset");
+    first = now() + 6;
+    wait_axi(first - accept_latency - 1);
+    index = timed_control(CTRL_CLEAR, 4'hF, first, 8);
+    axi_reset_pulse(first + 1, first + 2);
+    if (!wq_aborted[index]) fail("CLEAR_STRAY response presented across an AXI reset");
+    if (wq_accept[index] != first) begin
+      fail($sformatf("bench: CLEAR_STRAY accepted in axi cycle %0d, planned for %0d", wq_accept[index], first));
+    end
+    status_check(1'b0, "after an AXI reset that cut the response of CLEAR_STRAY");
+    status_running_check();
+  endtask
+
   // MAIN
   initial begin
     if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
     case (test_name)
       "axi", "sync": scenario = "short";
+      "stray": scenario = "gaps";
+      "stray_resets": scenario = "line";
       default: scenario = test_name;
     endcase
     case (test_name)
@@ -2545,6 +3047,8 @@
       "axi": run_axi();
       "sync": run_sync();
       "line": run_line();
+      "stray": run_stray();
+      "stray_resets": run_stray_resets();
       default: begin
         host_tick();
         fail($sformatf("unknown test %s", test_name));
