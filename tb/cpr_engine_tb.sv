// Self-checking testbench of cpr_engine, driven by the reference model's cases.
`timescale 1ns/1ps

module cpr_engine_tb;

  // REGISTER MAP
  localparam logic [11:0] REG_ID          = 12'h000;
  localparam logic [11:0] REG_CTRL        = 12'h004;
  localparam logic [11:0] REG_STATUS      = 12'h008;
  localparam logic [11:0] REG_DEMAP       = 12'h010;
  localparam logic [11:0] REG_PRIOR       = 12'h014;
  localparam logic [11:0] REG_PILOT       = 12'h018;
  localparam logic [11:0] REG_DEMAP_ACT   = 12'h020;
  localparam logic [11:0] REG_PRIOR_ACT   = 12'h024;
  localparam logic [11:0] REG_PILOT_ACT   = 12'h028;
  localparam logic [11:0] REG_BLOCKS      = 12'h040;
  localparam logic [11:0] REG_ABORTS      = 12'h044;
  localparam logic [11:0] REG_SNAP_TIME   = 12'h048;
  localparam logic [11:0] REG_SNAP_BLOCKS = 12'h04C;
  localparam logic [11:0] REG_LINE        = 12'h050;

  localparam logic [31:0] ID_VALUE    = 32'h4350_5201;
  localparam logic [31:0] DEMAP_RESET = 32'h0006_0610;
  localparam logic [31:0] PRIOR_RESET = 32'h0000_0000;
  localparam logic [31:0] PILOT_RESET = 32'h0003_0010;
  localparam logic [31:0] DEMAP_MASK  = 32'h001F_0FFF;
  localparam logic [31:0] PRIOR_MASK  = 32'hFFFF_FFFF;
  localparam logic [31:0] PILOT_MASK  = 32'h0003_FF3F;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // SIZES
  localparam int LATENCY      = 110;     // port register to port register
  localparam int STIM_DEPTH   = 8192;
  localparam int EXPECT_DEPTH = 8192;
  localparam int BLOCK_DEPTH  = 512;
  localparam int QUEUE_DEPTH  = 2048;
  localparam int PLAN_DEPTH   = 1024;
  localparam int CYCLE_DEPTH  = 65536;
  localparam int ABORT_DEPTH  = 512;

  // CLOCKS
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  real  period_ns = 0.941;
  int   high_ps;
  int   low_ps;

  // axi_clk toggles on every core rising edge, so its rising edges are aligned
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.941;
    end
    high_ps = int'(period_ns * 500.0);
    low_ps = int'(period_ns * 1000.0) - high_ps;
    forever begin
      #(low_ps * 1ps);
      core_clk = 1'b1;
      axi_clk = !axi_clk;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  // Core cycle k runs from rising edge k to rising edge k+1, axi cycle a from core edge 2a.
  int cycle = -1;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // PINS
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = 8'h00;
  logic [7:0]   scan_out;
  logic         sym_valid = 1'b0;
  logic         sym_start = 1'b0;
  logic [63:0]  sym_data = 64'h0;
  logic         llr_valid;
  logic         llr_start;
  logic [119:0] llr_data;
  logic [31:0]  ts_in_time = 32'h0;
  logic         ts_in_sync = 1'b0;
  logic [31:0]  ts_out_time;
  logic         ts_out_sync;

  logic         s_axi_awvalid = 1'b0;
  logic [17:0]  s_axi_awaddr = 18'h0;
  logic         s_axi_awready;
  logic         s_axi_wvalid = 1'b0;
  logic [31:0]  s_axi_wdata = 32'h0;
  logic [3:0]   s_axi_wstrb = 4'h0;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_bready = 1'b0;
  logic         s_axi_arvalid = 1'b0;
  logic [17:0]  s_axi_araddr = 18'h0;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [1:0]   s_axi_rresp;
  logic [31:0]  s_axi_rdata;
  logic         s_axi_rready = 1'b0;

  logic         m_axi_awvalid;
  logic [17:0]  m_axi_awaddr;
  logic         m_axi_awready;
  logic         m_axi_wvalid;
  logic [31:0]  m_axi_wdata;
  logic [3:0]   m_axi_wstrb;
  logic         m_axi_wready;
  logic         m_axi_bvalid;
  logic [1:0]   m_axi_bresp;
  logic         m_axi_bready;
  logic         m_axi_arvalid;
  logic [17:0]  m_axi_araddr;
  logic         m_axi_arready;
  logic         m_axi_rvalid;
  logic [1:0]   m_axi_rresp;
  logic [31:0]  m_axi_rdata;
  logic         m_axi_rready;

  cpr_engine dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sym_valid     (sym_valid),
    .sym_start     (sym_start),
    .sym_data      (sym_data),
    .llr_valid     (llr_valid),
    .llr_start     (llr_start),
    .llr_data      (llr_data),
    .ts_in_time    (ts_in_time),
    .ts_in_sync    (ts_in_sync),
    .ts_out_time   (ts_out_time),
    .ts_out_sync   (ts_out_sync),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awready (s_axi_awready),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bready  (s_axi_bready),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arready (s_axi_arready),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rready  (s_axi_rready),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awready (m_axi_awready),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wready  (m_axi_wready),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_bready  (m_axi_bready),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arready (m_axi_arready),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rready  (m_axi_rready)
  );

  // ENGINE ABOVE
  logic        above_tied = 1'b0;          // top-of-column tie-off instead of the register file
  logic [3:0]  above_ready_delay = 4'd0;
  logic [3:0]  above_response_delay = 4'd1;
  logic        above_awready;
  logic        above_wready;
  logic        above_bvalid;
  logic [1:0]  above_bresp;
  logic        above_arready;
  logic        above_rvalid;
  logic [1:0]  above_rresp;
  logic [31:0] above_rdata;

  cpr_axi_above above (
    .clk            (axi_clk),
    .rst_n          (axi_rst_n),
    .ready_delay    (above_ready_delay),
    .response_delay (above_response_delay),
    .awvalid        (m_axi_awvalid & !above_tied),
    .awaddr         (m_axi_awaddr),
    .awready        (above_awready),
    .wvalid         (m_axi_wvalid & !above_tied),
    .wdata          (m_axi_wdata),
    .wstrb          (m_axi_wstrb),
    .wready         (above_wready),
    .bvalid         (above_bvalid),
    .bresp          (above_bresp),
    .bready         (m_axi_bready & !above_tied),
    .arvalid        (m_axi_arvalid & !above_tied),
    .araddr         (m_axi_araddr),
    .arready        (above_arready),
    .rvalid         (above_rvalid),
    .rresp          (above_rresp),
    .rdata          (above_rdata),
    .rready         (m_axi_rready & !above_tied)
  );

  assign m_axi_awready = above_tied ? 1'b1 : above_awready;
  assign m_axi_wready  = above_tied ? 1'b1 : above_wready;
  assign m_axi_bvalid  = above_tied ? 1'b1 : above_bvalid;
  assign m_axi_bresp   = above_tied ? DECERR : above_bresp;
  assign m_axi_arready = above_tied ? 1'b1 : above_arready;
  assign m_axi_rvalid  = above_tied ? 1'b1 : above_rvalid;
  assign m_axi_rresp   = above_tied ? DECERR : above_rresp;
  assign m_axi_rdata   = above_tied ? 32'h0 : above_rdata;

  // REPORTING
  string test_name = "workload";
  int    errors = 0;
  int    stream_base = -1;   // core cycle of pin cycle 0

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60) begin
      if (stream_base >= 0 && cycle >= stream_base) begin
        $display("MISMATCH core cycle %0d (pin cycle %0d, axi cycle %0d): %s",
                 cycle, cycle - stream_base, cycle >> 1, message);
      end else begin
        $display("MISMATCH core cycle %0d (axi cycle %0d): %s", cycle, cycle >> 1, message);
      end
    end
  endfunction

  // SCENARIO FILES
  string        scenario = "workload";
  logic [67:0]  stim_mem [0:STIM_DEPTH-1];
  logic [155:0] expect_mem [0:EXPECT_DEPTH-1];
  logic [159:0] block_mem [0:BLOCK_DEPTH-1];
  logic [63:0]  count_mem [0:0];
  int           stim_count = 0;
  int           expect_count = 0;
  int           block_count = 0;
  int           expect_position [0:EXPECT_DEPTH-1];
  int           abort_pin [0:ABORT_DEPTH-1];   // pin cycle of the missing word of each aborted block
  int           abort_count = 0;
  logic [67:0]  line_mem [0:BLOCK_DEPTH-1];     // edge pin cycle, LINE after that edge, line registered
  int           line_count = 0;

  function automatic int expect_cycle(input int index);
    return int'(expect_mem[index][155:124]);
  endfunction

  function automatic int block_pin(input int index);
    return int'(block_mem[index][159:128]);
  endfunction

  function automatic logic [31:0] block_field(input int index, input int field);
    return block_mem[index][127 - 32*field -: 32];   // 0 DEMAP, 1 PRIOR, 2 PILOT, 3 flags
  endfunction

  function automatic int line_edge(input int index);
    return int'(line_mem[index][67:36]);
  endfunction

  function automatic logic [31:0] line_value(input int index);
    return line_mem[index][35:4];
  endfunction

  task automatic load_scenario();
    string folder;
    int position;
    folder = {"tests/cases/", scenario, "/"};
    for (int index = 0; index < STIM_DEPTH; index++) begin
      stim_mem[index] = {1'b1, 67'h0};
    end
    for (int index = 0; index < EXPECT_DEPTH; index++) begin
      expect_mem[index] = {32'hFFFF_FFFF, 124'h0};
    end
    for (int index = 0; index < BLOCK_DEPTH; index++) begin
      block_mem[index] = {32'hFFFF_FFFF, 128'h0};
    end
    count_mem[0] = 64'h0;
    for (int index = 0; index < BLOCK_DEPTH; index++) begin
      line_mem[index] = {32'hFFFF_FFFF, 36'h0};
    end
    $readmemh({folder, "stim.hex"}, stim_mem);
    $readmemh({folder, "expect.hex"}, expect_mem);
    $readmemh({folder, "blocks.hex"}, block_mem);
    $readmemh({folder, "counts.hex"}, count_mem);
    if (scenario == "line") begin
      $readmemh({folder, "line.hex"}, line_mem);
    end else begin
      $readmemh({"tests/cases/line_expect/", scenario, "/line.hex"}, line_mem);
    end

    // Bit 67 is zero in every stimulus line, so a set bit marks the end.
    while (stim_count < STIM_DEPTH && !stim_mem[stim_count][67]) begin
      stim_count++;
    end
    while (expect_count < EXPECT_DEPTH && expect_mem[expect_count][155:124] != 32'hFFFF_FFFF) begin
      expect_count++;
    end
    while (block_count < BLOCK_DEPTH && block_mem[block_count][159:128] != 32'hFFFF_FFFF) begin
      block_count++;
    end
    if (stim_count == 0 || expect_count == 0 || block_count == 0) begin
      fail($sformatf("scenario %s is missing or empty", scenario));
    end

    // LINE expectations, one line for each block start
    while (line_count < BLOCK_DEPTH && line_edge(line_count) != -1) begin
      if (line_count >= block_count || line_edge(line_count) != block_pin(line_count) + 96) begin
        fail($sformatf("line.hex line %0d does not belong to block %0d of blocks.hex", line_count, line_count));
      end
      line_count++;
    end
    if (line_count != block_count) begin
      fail($sformatf("line.hex of scenario %s has %0d lines for %0d blocks", scenario, line_count, block_count));
    end

    // word positions
    position = -1000;
    for (int index = 0; index < expect_count; index++) begin
      if (index > 0 && expect_cycle(index) <= expect_cycle(index - 1)) begin
        fail($sformatf("expect.hex line %0d is out of order", index));
      end
      if (expect_mem[index][120]) begin
        position = 0;
      end else if (index > 0 && expect_cycle(index) == expect_cycle(index - 1) + 1) begin
        position++;
      end else begin
        position = -1000;
      end
      expect_position[index] = position;
    end

    // abort cycles
    for (int index = 0; index < block_count; index++) begin
      if (block_field(index, 3)[0] && abort_count < ABORT_DEPTH) begin
        for (int word = 1; word < 32; word++) begin
          logic [67:0] line;
          line = stim_mem[block_pin(index) + word];
          if (!line[65] || line[64]) begin
            abort_pin[abort_count] = block_pin(index) + word;
            abort_count++;
            break;
          end
        end
      end
    end
    $display("scenario %s: %0d stimulus cycles, %0d LLR words, %0d block starts, %0d aborts",
             scenario, stim_count, expect_count, block_count, abort_count);
  endtask

  // RESET MODELS
  // Bench copies of the two-flop reset pipelines, so that every check knows
  // when each domain runs without looking inside the engine.
  logic core_pin_1 = 1'b0;
  logic core_pin_2 = 1'b0;
  logic core_run_now = 1'b0;
  logic core_s2_now = 1'b0;
  logic core_run_at [0:3];
  logic core_s2_at [0:3];
  logic axi_pin_1 = 1'b0;
  logic axi_pin_2 = 1'b0;
  logic axi_run_now = 1'b0;
  logic axi_s2_now = 1'b0;
  logic axi_s2_before = 1'b0;

  int init_core_last = 11;    // core_rst_n low through this core cycle
  int init_axi_last = 5;      // axi_rst_n low through this axi cycle
  int core_reset_from = -1;   // bench-driven core reset, core cycles
  int core_reset_to = -1;
  int axi_reset_from = -1;    // bench-driven AXI reset, axi cycles
  int axi_reset_to = -1;

  function automatic logic axi_reset_covers(input int axi_cycle);
    return axi_cycle <= init_axi_last || (axi_cycle >= axi_reset_from && axi_cycle <= axi_reset_to);
  endfunction

  // CORE PINS
  bit sync_at [0:CYCLE_DEPTH-1];   // ts_in_sync strobes, core cycles

  initial begin
    for (int index = 0; index < CYCLE_DEPTH; index++) sync_at[index] = 1'b0;
  end

  function automatic logic [31:0] timestamp(input int core_cycle);
    return core_cycle * 32'h9E37_79B9 + 32'h0F0F_1234;
  endfunction

  function automatic logic [67:0] stim_at(input int core_cycle);
    if (stream_base >= 0 && core_cycle >= stream_base && core_cycle - stream_base < stim_count) begin
      return stim_mem[core_cycle - stream_base];
    end
    return {4'b0100, 64'h0};
  endfunction

  always @(posedge core_clk) begin : core_drive
    int next;
    logic [67:0] line;
    next = cycle + 1;
    line = stim_at(next);
    core_rst_n <= line[66] && next > init_core_last && !(next >= core_reset_from && next <= core_reset_to);
    sym_valid <= line[65];
    sym_start <= line[64];
    sym_data <= line[63:0];
    ts_in_time <= timestamp(next);
    ts_in_sync <= next < CYCLE_DEPTH && sync_at[next];
  end

  // CORE CHECKS
  int          check_from = 14;       // first core cycle whose outputs are judged
  int          expect_next = 0;
  int          block_next = 0;
  bit          taken_mem [0:STIM_DEPTH-1];
  bit          start_mem [0:STIM_DEPTH-1];
  logic        completion_now = 1'b0;
  int          blocks_now = 0;        // BLOCKS as registered in the current core cycle
  logic [31:0] snap_time_now = 32'h0;
  logic [31:0] snap_blocks_now = 32'h0;
  logic [31:0] ts_time_before = 32'h0;
  logic        ts_sync_before = 1'b0;
  int          counters_reset_at = -1;
  int          llr_words = 0;
  int          config_checks = 0;

  // workload figures
  logic        measure = 1'b0;
  int          fifo_cycle [0:STIM_DEPTH-1];
  int          fifo_head = 0;
  int          fifo_tail = 0;
  int          latency_min = 1000000;
  int          latency_max = -1;
  int          taken_first = -1;
  int          taken_last = -1;
  int          taken_total = 0;
  realtime     taken_first_time = 0.0;
  realtime     taken_last_time = 0.0;

  logic [31:0] stage_value [0:2];     // bench shadow of the staging set
  logic [31:0] active_value [0:2];    // bench shadow of the active set

  // LINE windows
  // A block's window runs from the cycle after its fit edge until LINE next changes or a core reset clears
  // it. An aborted or forgotten block has a window too, in which LINE must still hold the earlier value.
  logic [31:0] line_now = 32'h0;      // LINE as registered in the current core cycle
  int          line_next = 0;         // next block whose fit edge is due
  int          line_window = -1;      // block whose window holds the current cycle, -1 after a core reset
  int          line_open [0:BLOCK_DEPTH-1];
  int          line_close [0:BLOCK_DEPTH-1];
  bit          line_seen [0:BLOCK_DEPTH-1];
  int          line_idle_most [0:BLOCK_DEPTH-1];   // longest run of AXI cycles in the window with the slave idle
  int          line_idle_run = 0;
  int          line_reads = 0;

  task automatic core_check(input int k);
    int pin;
    logic due;
    logic [155:0] line;

    core_run_now = core_pin_1 & core_pin_2;
    core_s2_now = core_pin_2;
    core_run_at[k & 3] = core_run_now;
    core_s2_at[k & 3] = core_s2_now;
    pin = (stream_base >= 0) ? k - stream_base : -1;

    // INPUT WORDS
    if (pin >= 0 && pin < STIM_DEPTH) begin
      taken_mem[pin] = sym_valid && core_run_now;
      start_mem[pin] = sym_valid && sym_start && core_run_now;
      if (measure && taken_mem[pin]) begin
        fifo_cycle[fifo_tail % STIM_DEPTH] = k;
        fifo_tail++;
        taken_total++;
        if (taken_first < 0) begin
          taken_first = k;
          taken_first_time = $realtime;
        end
        taken_last = k;
        taken_last_time = $realtime;
      end
    end

    // CONFIGURATION CAPTURE
    while (pin >= 0 && block_next < block_count && block_pin(block_next) + 1 < pin) begin
      block_next++;
    end
    if (pin >= 0 && block_next < block_count && block_pin(block_next) + 1 == pin) begin
      if (!block_field(block_next, 3)[0]) begin
        config_checks++;
        for (int field = 0; field < 3; field++) begin
          if (active_value[field] != block_field(block_next, field)) begin
            fail($sformatf("bench plan: block %0d starts with active register %0d = %h, its case needs %h",
                           block_next, field, active_value[field], block_field(block_next, field)));
          end
        end
      end
      block_next++;
    end

    // LLR OUTPUTS
    completion_now = 1'b0;
    if (k >= check_from) begin
      due = pin >= 0 && expect_next < expect_count && expect_cycle(expect_next) == pin;
      if (pin >= 0 && expect_next < expect_count && expect_cycle(expect_next) < pin) begin
        fail($sformatf("bench: expected LLR word %0d at pin cycle %0d was skipped", expect_next, expect_cycle(expect_next)));
        expect_next++;
      end
      if (due) begin
        line = expect_mem[expect_next];
        if (!llr_valid || llr_start !== line[120] || llr_data !== line[119:0]) begin
          fail($sformatf("LLR word %0d: expected valid 1 start %0d data %h, seen valid %0d start %0d data %h",
                         expect_next, line[120], line[119:0], llr_valid, llr_start, llr_data));
        end
        completion_now = expect_position[expect_next] == 31;
        expect_next++;
        llr_words++;
      end else if (llr_valid !== 1'b0 || llr_start !== 1'b0 || llr_data !== 120'h0) begin
        fail($sformatf("no LLR word due, seen valid %0d start %0d data %h", llr_valid, llr_start, llr_data));
      end

      // constant latency
      if (llr_valid === 1'b1) begin
        if (pin < LATENCY + 1 || pin - LATENCY - 1 >= STIM_DEPTH || !taken_mem[pin - LATENCY - 1]) begin
          fail($sformatf("LLR word with no input word taken at pin cycle %0d", pin - LATENCY - 1));
        end else if (llr_start !== start_mem[pin - LATENCY - 1]) begin
          fail($sformatf("llr_start %0d does not match sym_start of the word taken at pin cycle %0d",
                         llr_start, pin - LATENCY - 1));
        end
        if (measure) begin
          if (fifo_head < fifo_tail) begin
            int latency;
            latency = k - fifo_cycle[fifo_head % STIM_DEPTH] - 1;
            fifo_head++;
            if (latency < latency_min) latency_min = latency;
            if (latency > latency_max) latency_max = latency;
          end else begin
            fail("LLR word with no symbol word waiting");
          end
        end
      end
    end

    // TIMESTAMP
    if (k >= 1) begin
      if (ts_out_time !== ts_time_before || ts_out_sync !== ts_sync_before) begin
        fail($sformatf("ts_out expected time %h sync %0d, seen time %h sync %0d",
                       ts_time_before, ts_sync_before, ts_out_time, ts_out_sync));
      end
    end
  endtask

  task automatic core_update(input int k);
    logic core_pin_now;
    core_pin_now = core_rst_n;

    // Snapshot takes BLOCKS as registered in this cycle, so it comes first.
    if (!core_s2_now) begin
      snap_time_now = 32'h0;
      snap_blocks_now = 32'h0;
    end else if (core_run_now && ts_sync_before) begin
      snap_time_now = ts_time_before;
      snap_blocks_now = blocks_now;
    end
    if (!core_s2_now) begin
      blocks_now = 0;
      counters_reset_at = k;
    end else if (completion_now) begin
      blocks_now++;
    end

    // A core reset clears LINE at the same edge as a fit would register a line, and wins.
    if (stream_base >= 0 && line_next < line_count && stream_base + line_edge(line_next) == k) begin
      if (line_window >= 0) line_close[line_window] = k;
      if (line_mem[line_next][0]) line_now = line_value(line_next);
      line_window = line_next;
      line_idle_run = 0;
      line_open[line_window] = k + 1;
      line_close[line_window] = 1 << 30;
      line_next++;
    end
    if (!core_s2_now) begin
      line_now = 32'h0;
      if (line_window >= 0) line_close[line_window] = k;
      line_window = -1;
    end
    if (stream_base >= 0 && line_next > 0 && stream_base + line_edge(line_next - 1) == k &&
        line_now != line_value(line_next - 1)) begin
      fail($sformatf("bench: LINE after the fit edge of block %0d is %h by the core resets it saw, line.hex gives %h",
                     line_next - 1, line_now, line_value(line_next - 1)));
    end

    ts_time_before = ts_in_time;
    ts_sync_before = ts_in_sync;
    core_pin_2 = core_pin_1;
    core_pin_1 = core_pin_now;
  endtask

  // Bounds of ABORTS in core cycle k: a missed word on the pins in pin cycle t
  // reaches the port register in t+1, and the count may take a few cycles more.
  function automatic int aborts_bound(input int k, input int delay);
    int count;
    count = 0;
    for (int index = 0; index < abort_count; index++) begin
      int at;
      at = stream_base + abort_pin[index];
      if (stream_base >= 0 && at > counters_reset_at && at + delay <= k) begin
        count++;
      end
    end
    return count;
  endfunction

  // AXI MONITOR
  // State of the slave as the specification defines it: 0 idle, 1 local
  // transaction, 2 forwarded request on m_axi, 3 waiting for the answer from
  // above, 4 answer due on s_axi.
  int          monitor_from = 3;
  int          slave_state = 0;
  logic        slave_read = 1'b0;
  int          slave_accept = 0;
  int          slave_wait = 0;
  int          idle_since = 0;
  int          write_since = -1;
  int          read_since = -1;
  logic        expect_any = 1'b0;       // SLVERR with zero data also allowed
  logic        expect_range = 1'b0;     // data within [expect_low, expect_high]
  logic        expect_status = 1'b0;    // STATUS bit 0 may be either
  logic [1:0]  expect_resp = OKAY;
  logic [31:0] expect_data = 32'h0;
  logic [31:0] expect_low = 32'h0;
  logic [31:0] expect_high = 32'h0;
  logic        hold_response = 1'b0;
  logic [1:0]  held_resp = 2'b00;
  logic [31:0] held_data = 32'h0;
  logic [17:0] forward_addr = 18'h0;
  logic [31:0] forward_wdata = 32'h0;
  logic [3:0]  forward_wstrb = 4'h0;
  int          forward_first = 0;
  int          forward_answer = 0;
  logic [1:0]  forward_resp = 2'b00;
  logic [31:0] forward_rdata = 32'h0;
  logic [17:0] m_awaddr_before = 18'h0;
  logic [31:0] m_wdata_before = 32'h0;
  logic [3:0]  m_wstrb_before = 4'h0;
  logic [17:0] m_araddr_before = 18'h0;
  logic        m_known = 1'b0;
  logic        accept_late_reported = 1'b0;
  int          contest_same = 0;        // write and read first valid in the same cycle
  int          contest_read_waiting = 0;
  int          contest_write_waiting = 0;
  int          local_count = 0;
  int          forward_count = 0;
  int          cancel_count = 0;
  int          refused_count = 0;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data,
                                        input logic [3:0] strobe, input logic [31:0] mask);
    logic [31:0] value;
    value = old_value;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) value[8*lane +: 8] = data[8*lane +: 8];
    end
    return value & mask;
  endfunction

  // Arbitration at decision cycle d: 1 write, 2 read, 0 none. The request that
  // first became valid earlier goes first, and the write when both did in the
  // same cycle.
  function automatic int arbitrate(input int d);
    logic write_at;
    logic read_at;
    write_at = write_since >= 0 && write_since <= d;
    read_at = read_since >= 0 && read_since <= d;
    if (write_at && read_at) return (write_since <= read_since) ? 1 : 2;
    if (write_at) return 1;
    if (read_at) return 2;
    return 0;
  endfunction

  task automatic shadow_reset();
    stage_value[0] = DEMAP_RESET;
    stage_value[1] = PRIOR_RESET;
    stage_value[2] = PILOT_RESET;
    active_value[0] = DEMAP_RESET;
    active_value[1] = PRIOR_RESET;
    active_value[2] = PILOT_RESET;
  endtask

  // expected local answer
  task automatic local_access(input logic is_read, input logic [17:0] addr, input logic [31:0] wdata,
                              input logic [3:0] wstrb, input int a);
    logic [11:0] offset;
    logic core_register;
    logic run_first;
    logic run_second;
    offset = {addr[11:2], 2'b00};
    expect_any = 1'b0;
    expect_range = 1'b0;
    expect_status = 1'b0;
    expect_resp = OKAY;
    expect_data = 32'h0;
    core_register = offset == REG_BLOCKS || offset == REG_ABORTS || offset == REG_SNAP_TIME || offset == REG_SNAP_BLOCKS ||
                    offset == REG_LINE;
    run_first = core_run_at[(2*a) & 3];
    run_second = core_run_at[(2*a + 1) & 3];
    if (!is_read) begin
      case (offset)
        REG_DEMAP: stage_value[0] = merge(stage_value[0], wdata, wstrb, DEMAP_MASK);
        REG_PRIOR: stage_value[1] = merge(stage_value[1], wdata, wstrb, PRIOR_MASK);
        REG_PILOT: stage_value[2] = merge(stage_value[2], wdata, wstrb, PILOT_MASK);
        REG_CTRL: begin
          if (wdata[0] && wstrb[0]) begin
            for (int field = 0; field < 3; field++) active_value[field] = stage_value[field];
          end
        end
        default: expect_resp = SLVERR;
      endcase
    end else begin
      case (offset)
        REG_ID:          expect_data = ID_VALUE;
        REG_CTRL:        expect_data = 32'h0;
        REG_STATUS: begin
          expect_data = {30'h0, 1'b1, core_s2_at[(2*a + 1) & 3]};
          expect_status = core_s2_at[(2*a - 1) & 3] != core_s2_at[(2*a) & 3] ||
                          core_s2_at[(2*a) & 3] != core_s2_at[(2*a + 1) & 3];
        end
        REG_DEMAP:       expect_data = stage_value[0];
        REG_PRIOR:       expect_data = stage_value[1];
        REG_PILOT:       expect_data = stage_value[2];
        REG_DEMAP_ACT:   expect_data = active_value[0];
        REG_PRIOR_ACT:   expect_data = active_value[1];
        REG_PILOT_ACT:   expect_data = active_value[2];
        REG_BLOCKS:      expect_data = blocks_now;
        REG_ABORTS: begin
          expect_range = 1'b1;
          expect_low = aborts_bound(2*a + 1, 10);
          expect_high = aborts_bound(2*a + 1, 2);
        end
        REG_SNAP_TIME:   expect_data = snap_time_now;
        REG_SNAP_BLOCKS: expect_data = snap_blocks_now;
        REG_LINE:        expect_data = line_now;
        default:         expect_resp = SLVERR;
      endcase
      if (core_register) begin
        if (!run_first && !run_second) begin
          expect_resp = SLVERR;
          expect_data = 32'h0;
          expect_range = 1'b0;
        end else if (run_first != run_second) begin
          expect_any = 1'b1;
        end
      end
      if (offset == REG_LINE) begin
        line_reads++;
        if (run_first && run_second && line_window >= 0) line_seen[line_window] = 1'b1;
      end
    end
  endtask

  function automatic logic answer_matches(input logic [1:0] resp, input logic [31:0] data);
    logic match;
    if (expect_range) begin
      match = resp == OKAY && data >= expect_low && data <= expect_high;
    end else if (expect_status) begin
      match = resp == expect_resp && data[31:1] == expect_data[31:1];
    end else begin
      match = resp == expect_resp && (!slave_read || data == expect_data);
    end
    if (expect_any && resp == SLVERR && data == 32'h0) begin
      match = 1'b1;
    end
    return match;
  endfunction

  function automatic string kind_name(input logic is_write);
    if (is_write) return "write";
    return "read";
  endfunction

  function automatic string expected_text();
    if (expect_range) return $sformatf("OKAY with data %0d to %0d", expect_low, expect_high);
    if (expect_any) return $sformatf("resp %0d data %h or SLVERR", expect_resp, expect_data);
    return $sformatf("resp %0d data %h", expect_resp, expect_data);
  endfunction

  task automatic abandon(input string message);
    fail(message);
    slave_state = 0;
    hold_response = 1'b0;
  endtask

  task automatic axi_monitor(input int a);
    logic write_accept;
    logic read_accept;
    logic new_request;
    logic valid_now;
    logic ready_now;
    logic [1:0] resp_now;
    logic [31:0] data_now;
    int earliest;
    int chosen;
    int alternative;

    axi_run_now = axi_pin_1 & axi_pin_2;
    axi_s2_now = axi_pin_2;

    if (a < monitor_from) begin
      slave_state = 0;
      idle_since = a + 1;
      write_since = -1;
      read_since = -1;
      m_known = 1'b0;
      axi_s2_before = axi_s2_now;
      return;
    end

    // IDLE VALUES
    if (!s_axi_bvalid && s_axi_bresp !== 2'b00) begin
      fail($sformatf("s_axi_bresp %0d while bvalid is low", s_axi_bresp));
    end
    if (!s_axi_rvalid && (s_axi_rresp !== 2'b00 || s_axi_rdata !== 32'h0)) begin
      fail($sformatf("s_axi_rresp %0d rdata %h while rvalid is low", s_axi_rresp, s_axi_rdata));
    end
    if (s_axi_awready !== s_axi_wready) begin
      fail($sformatf("s_axi_awready %0d and wready %0d differ", s_axi_awready, s_axi_wready));
    end
    // The host drops its requests with axi_rst_n, a cycle before the engine's run falls.
    if (axi_rst_n && s_axi_awready && !(s_axi_awvalid && s_axi_wvalid)) begin
      fail("s_axi_awready without a write request");
    end
    if (axi_rst_n && s_axi_arready && !s_axi_arvalid) begin
      fail("s_axi_arready without a read request");
    end
    write_accept = s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready;
    read_accept = s_axi_arvalid && s_axi_arready;
    if (!(s_axi_awvalid && s_axi_wvalid)) write_since = -1;
    else if (write_since < 0) write_since = a;
    if (!s_axi_arvalid) read_since = -1;
    else if (read_since < 0) read_since = a;

    // RESET
    if (!axi_run_now) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("s_axi ready or response in an AXI reset (awready %0d arready %0d bvalid %0d rvalid %0d)",
                       s_axi_awready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      if (slave_state != 0) cancel_count++;
      if ((s_axi_awvalid && s_axi_wvalid) || s_axi_arvalid) refused_count++;
      line_idle_run = 0;
      slave_state = 0;
      hold_response = 1'b0;
      idle_since = a + 1;
      if (!axi_s2_now) shadow_reset();
      forward_side(a, 1'b0);
      axi_s2_before = axi_s2_now;
      return;
    end

    // RESPONSES
    case (slave_state)
      0: begin
        if (s_axi_bvalid || s_axi_rvalid) begin
          fail($sformatf("s_axi response with no transaction in flight (bvalid %0d rvalid %0d)",
                         s_axi_bvalid, s_axi_rvalid));
        end
      end
      1, 4: begin
        valid_now = slave_read ? s_axi_rvalid : s_axi_bvalid;
        ready_now = slave_read ? s_axi_rready : s_axi_bready;
        resp_now = slave_read ? s_axi_rresp : s_axi_bresp;
        data_now = slave_read ? s_axi_rdata : 32'h0;
        if (slave_read ? s_axi_bvalid : s_axi_rvalid) begin
          fail("s_axi response of the wrong kind");
        end
        if (hold_response && (!valid_now || resp_now !== held_resp || data_now !== held_data)) begin
          fail("s_axi response changed before it was taken");
        end
        if (slave_state == 4 && a == forward_answer + 1 && !valid_now) begin
          abandon("forwarded answer not on s_axi in the cycle after the m_axi handshake");
        end else if (slave_state == 1 && !valid_now) begin
          slave_wait++;
          if (slave_wait > 64) abandon("no s_axi response within 64 cycles");
        end else if (valid_now) begin
          if (slave_state == 4) begin
            if (resp_now !== forward_resp || data_now !== forward_rdata) begin
              fail($sformatf("forwarded answer changed: m_axi resp %0d data %h, s_axi resp %0d data %h",
                             forward_resp, forward_rdata, resp_now, data_now));
            end
          end else if (!answer_matches(resp_now, data_now)) begin
            fail($sformatf("%s of %h accepted in axi cycle %0d: expected %s, seen resp %0d data %h",
                           kind_name(!slave_read), forward_addr, slave_accept, expected_text(), resp_now, data_now));
          end
          hold_response = !ready_now;
          held_resp = resp_now;
          held_data = data_now;
          if (ready_now) begin
            slave_state = 0;
            idle_since = a + 1;
          end
        end
      end
      default: begin
        if (s_axi_bvalid || s_axi_rvalid) begin
          fail("s_axi response before the answer from above");
        end
      end
    endcase

    new_request = slave_state == 2 && a == forward_first;
    forward_side(a, new_request);

    // ACCEPTS
    if (write_accept && read_accept) begin
      fail("write and read accepted in the same cycle");
    end
    if (write_accept || read_accept) begin
      if (slave_state != 0 || a < idle_since) begin
        fail("request accepted while a transaction is in flight");
      end
      earliest = idle_since;
      if (write_since >= 0 && (read_since < 0 || write_since <= read_since)) begin
        earliest = (write_since > earliest) ? write_since : earliest;
      end else if (read_since >= 0) begin
        earliest = (read_since > earliest) ? read_since : earliest;
      end
      // An accept in the cycle after the slave is free was decided in that
      // cycle; one in the free cycle itself may have been decided a cycle early.
      chosen = arbitrate(earliest);
      alternative = (a > earliest) ? 0 : arbitrate(earliest - 1);
      if ((write_accept ? 1 : 2) != chosen && (alternative == 0 || (write_accept ? 1 : 2) != alternative)) begin
        fail($sformatf("arbitration: %s accepted, the rule serves the %s (write valid from axi cycle %0d, read from %0d, free from %0d)",
                       kind_name(write_accept), kind_name(chosen == 1), write_since, read_since, idle_since));
      end
      if (write_since >= 0 && read_since >= 0 && (alternative == 0 || alternative == chosen)) begin
        if (write_since == read_since) contest_same++;
        else if (read_since < write_since) contest_read_waiting++;
        else contest_write_waiting++;
      end
      slave_read = read_accept;
      slave_accept = a;
      slave_wait = 0;
      hold_response = 1'b0;
      accept_late_reported = 1'b0;
      forward_addr = read_accept ? s_axi_araddr : s_axi_awaddr;
      forward_wdata = s_axi_wdata;
      forward_wstrb = s_axi_wstrb;
      if (forward_addr[17:12] == 6'd0) begin
        local_access(read_accept, forward_addr, s_axi_wdata, s_axi_wstrb, a);
        slave_state = 1;
        local_count++;
      end else begin
        forward_addr[17:12] = forward_addr[17:12] - 6'd1;
        forward_first = a + 1;
        slave_state = 2;
        forward_count++;
      end
      if (write_accept) write_since = -1;
      if (read_accept) read_since = -1;
    end else if (slave_state == 0 && !accept_late_reported) begin
      earliest = 1 << 30;
      if (write_since >= 0) earliest = write_since;
      if (read_since >= 0 && read_since < earliest) earliest = read_since;
      if (earliest < idle_since) earliest = idle_since;
      if (earliest != (1 << 30) && a >= earliest + 1) begin
        fail($sformatf("request waiting since axi cycle %0d not accepted by the cycle after the slave was free", earliest));
        accept_late_reported = 1'b1;
      end
    end

    // room for a read of LINE
    if (slave_state == 0 && !(s_axi_awvalid && s_axi_wvalid) && !s_axi_arvalid) line_idle_run++;
    else line_idle_run = 0;
    if (line_window >= 0 && line_idle_run > line_idle_most[line_window]) line_idle_most[line_window] = line_idle_run;
    axi_s2_before = axi_s2_now;
  endtask

  // forwarding port
  task automatic forward_side(input int a, input logic new_request);
    logic zeros;
    if (m_axi_awvalid !== m_axi_wvalid) begin
      fail($sformatf("m_axi_awvalid %0d and wvalid %0d differ", m_axi_awvalid, m_axi_wvalid));
    end

    // Reset acts at the end of the first cycle with stage 2 low.
    if (!axi_run_now && axi_s2_before) begin
      m_known = 1'b0;
      return;
    end
    zeros = !axi_s2_before;
    if (zeros || !axi_run_now) begin
      if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready) begin
        fail("m_axi valid or ready during or right after an AXI reset");
      end
      if (m_axi_awaddr !== 18'h0 || m_axi_wdata !== 32'h0 || m_axi_wstrb !== 4'h0 || m_axi_araddr !== 18'h0) begin
        fail($sformatf("m_axi request fields not cleared by the AXI reset: awaddr %h wdata %h wstrb %h araddr %h",
                       m_axi_awaddr, m_axi_wdata, m_axi_wstrb, m_axi_araddr));
      end
    end
    if (!axi_run_now) begin
      m_known = 1'b1;
      m_awaddr_before = m_axi_awaddr;
      m_wdata_before = m_axi_wdata;
      m_wstrb_before = m_axi_wstrb;
      m_araddr_before = m_axi_araddr;
      return;
    end

    case (slave_state)
      2: begin
        if (slave_read) begin
          if (!m_axi_arvalid) begin
            if (new_request) abandon("forwarded read not on m_axi in the cycle after the accept");
            else abandon("m_axi_arvalid fell before arready");
          end else if (m_axi_araddr !== forward_addr) begin
            fail($sformatf("m_axi_araddr %h, expected %h", m_axi_araddr, forward_addr));
          end
          if (m_axi_awvalid) fail("m_axi write request during a forwarded read");
        end else begin
          if (!m_axi_awvalid) begin
            if (new_request) abandon("forwarded write not on m_axi in the cycle after the accept");
            else abandon("m_axi_awvalid fell before awready");
          end else if (m_axi_awaddr !== forward_addr || m_axi_wdata !== forward_wdata || m_axi_wstrb !== forward_wstrb) begin
            fail($sformatf("m_axi write %h %h %h, expected %h %h %h", m_axi_awaddr, m_axi_wdata, m_axi_wstrb,
                           forward_addr, forward_wdata, forward_wstrb));
          end
          if (m_axi_arvalid) fail("m_axi read request during a forwarded write");
        end
        if (m_axi_bready || m_axi_rready) begin
          fail("m_axi bready or rready before the forwarded request was taken");
        end
        if (slave_state == 2) begin
          if (slave_read ? (m_axi_arvalid && m_axi_arready) : (m_axi_awvalid && m_axi_awready && m_axi_wready)) begin
            slave_state = 3;
            slave_wait = 0;
          end
        end
      end
      3: begin
        if (m_axi_awvalid || m_axi_arvalid) fail("m_axi request while waiting for the answer from above");
        if (slave_read ? m_axi_bready : m_axi_rready) fail("m_axi ready of the wrong kind");
        if (slave_read ? (m_axi_rvalid && m_axi_rready) : (m_axi_bvalid && m_axi_bready)) begin
          forward_resp = slave_read ? m_axi_rresp : m_axi_bresp;
          forward_rdata = slave_read ? m_axi_rdata : 32'h0;
          forward_answer = a;
          slave_state = 4;
        end else begin
          slave_wait++;
          if (slave_wait > 300) abandon("m_axi answer never taken");
        end
      end
      default: begin
        if (m_axi_awvalid || m_axi_arvalid || m_axi_bready || m_axi_rready) begin
          fail($sformatf("m_axi active with no forwarded request (awvalid %0d arvalid %0d bready %0d rready %0d)",
                         m_axi_awvalid, m_axi_arvalid, m_axi_bready, m_axi_rready));
        end
      end
    endcase

    // held request fields
    if (m_known && !zeros) begin
      if (!new_request) begin
        if (m_axi_awaddr !== m_awaddr_before || m_axi_wdata !== m_wdata_before ||
            m_axi_wstrb !== m_wstrb_before || m_axi_araddr !== m_araddr_before) begin
          fail("m_axi request fields changed with no new forwarded request");
        end
      end else if (slave_read) begin
        if (!(m_axi_awaddr === m_awaddr_before || m_axi_awaddr === forward_addr) ||
            m_axi_wdata !== m_wdata_before || m_axi_wstrb !== m_wstrb_before) begin
          fail("m_axi write fields changed by a forwarded read");
        end
      end else if (!(m_axi_araddr === m_araddr_before || m_axi_araddr === forward_addr)) begin
        fail("m_axi_araddr changed by a forwarded write");
      end
    end
    m_known = 1'b1;
    m_awaddr_before = m_axi_awaddr;
    m_wdata_before = m_axi_wdata;
    m_wstrb_before = m_axi_wstrb;
    m_araddr_before = m_axi_araddr;
  endtask

  // AXI HOST
  // Two channel machines offer queued writes and reads. Each decides at the
  // sample point of a cycle what its pins carry in the next one.
  int          write_total = 0;
  int          write_offer = 0;      // next write to offer
  int          write_answer = 0;     // oldest write without its response
  logic        write_offering = 1'b0;
  int          write_seen = 0;
  logic [17:0] wq_addr [0:QUEUE_DEPTH-1];
  logic [31:0] wq_data [0:QUEUE_DEPTH-1];
  logic [3:0]  wq_strb [0:QUEUE_DEPTH-1];
  int          wq_start [0:QUEUE_DEPTH-1];
  int          wq_delay [0:QUEUE_DEPTH-1];
  int          wq_offer [0:QUEUE_DEPTH-1];
  int          wq_accept [0:QUEUE_DEPTH-1];
  int          wq_finish [0:QUEUE_DEPTH-1];
  logic [1:0]  wq_resp [0:QUEUE_DEPTH-1];
  bit          wq_done [0:QUEUE_DEPTH-1];
  bit          wq_aborted [0:QUEUE_DEPTH-1];
  bit          wq_overlap [0:QUEUE_DEPTH-1];   // may be offered before the previous write is answered
  int          wq_lag [0:QUEUE_DEPTH-1];       // cycles WVALID follows AWVALID, or leads it when negative
  logic        write_pin_valid = 1'b0;
  logic        write_pin_data_valid = 1'b0;
  logic        write_pin_ready = 1'b0;
  int          write_offered = 0;
  logic [17:0] write_pin_addr = 18'h0;
  logic [31:0] write_pin_data = 32'h0;
  logic [3:0]  write_pin_strb = 4'h0;

  int          read_total = 0;
  int          read_offer = 0;
  int          read_answer = 0;
  logic        read_offering = 1'b0;
  int          read_seen = 0;
  logic [17:0] rq_addr [0:QUEUE_DEPTH-1];
  int          rq_start [0:QUEUE_DEPTH-1];
  int          rq_delay [0:QUEUE_DEPTH-1];
  int          rq_offer [0:QUEUE_DEPTH-1];
  int          rq_accept [0:QUEUE_DEPTH-1];
  int          rq_finish [0:QUEUE_DEPTH-1];
  logic [1:0]  rq_resp [0:QUEUE_DEPTH-1];
  logic [31:0] rq_data [0:QUEUE_DEPTH-1];
  bit          rq_done [0:QUEUE_DEPTH-1];
  bit          rq_aborted [0:QUEUE_DEPTH-1];
  bit          rq_overlap [0:QUEUE_DEPTH-1];
  logic        read_pin_valid = 1'b0;
  logic        read_pin_ready = 1'b0;
  logic [17:0] read_pin_addr = 18'h0;

  logic        above_tied_next = 1'b0;
  logic [3:0]  above_ready_next = 4'd0;
  logic [3:0]  above_response_next = 4'd1;

  task automatic write_channel(input int a);
    if (axi_reset_covers(a)) begin
      while (write_answer < write_offer + int'(write_offering)) begin
        wq_aborted[write_answer] = 1'b1;
        wq_done[write_answer] = 1'b1;
        write_answer++;
      end
      write_offer = write_answer;
      write_offering = 1'b0;
      write_seen = 0;
    end else begin
      if (write_answer < write_offer) begin
        if (s_axi_bvalid && s_axi_bready) begin
          wq_resp[write_answer] = s_axi_bresp;
          wq_finish[write_answer] = a;
          wq_done[write_answer] = 1'b1;
          write_answer++;
          write_seen = 0;
        end else if (s_axi_bvalid) begin
          write_seen++;
        end
      end
      if (write_offering && s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready) begin
        wq_accept[write_offer] = a;
        write_offer++;
        write_offering = 1'b0;
      end
    end

    if (axi_reset_covers(a + 1)) begin
      write_pin_valid = 1'b0;
      write_pin_data_valid = 1'b0;
      write_pin_ready = 1'b0;
    end else begin
      if (!write_offering && write_offer < write_total && wq_start[write_offer] <= a + 1 &&
          (write_answer == write_offer || wq_overlap[write_offer])) begin
        write_offering = 1'b1;
        write_offered = 0;
        wq_offer[write_offer] = a + 1;
        write_pin_addr = wq_addr[write_offer];
        write_pin_data = wq_data[write_offer];
        write_pin_strb = wq_strb[write_offer];
      end else if (write_offering) begin
        write_offered++;
      end
      write_pin_valid = write_offering && write_offered >= -wq_lag[write_offer];
      write_pin_data_valid = write_offering && write_offered >= wq_lag[write_offer];
      write_pin_ready = write_answer < write_offer && write_seen >= wq_delay[write_answer];
    end
  endtask

  task automatic read_channel(input int a);
    if (axi_reset_covers(a)) begin
      while (read_answer < read_offer + int'(read_offering)) begin
        rq_aborted[read_answer] = 1'b1;
        rq_done[read_answer] = 1'b1;
        read_answer++;
      end
      read_offer = read_answer;
      read_offering = 1'b0;
      read_seen = 0;
    end else begin
      if (read_answer < read_offer) begin
        if (s_axi_rvalid && s_axi_rready) begin
          rq_resp[read_answer] = s_axi_rresp;
          rq_finish[read_answer] = a;
          rq_data[read_answer] = s_axi_rdata;
          rq_done[read_answer] = 1'b1;
          read_answer++;
          read_seen = 0;
        end else if (s_axi_rvalid) begin
          read_seen++;
        end
      end
      if (read_offering && s_axi_arready) begin
        rq_accept[read_offer] = a;
        read_offer++;
        read_offering = 1'b0;
      end
    end

    if (axi_reset_covers(a + 1)) begin
      read_pin_valid = 1'b0;
      read_pin_ready = 1'b0;
    end else begin
      if (!read_offering && read_offer < read_total && rq_start[read_offer] <= a + 1 &&
          (read_answer == read_offer || rq_overlap[read_offer])) begin
        read_offering = 1'b1;
        rq_offer[read_offer] = a + 1;
        read_pin_addr = rq_addr[read_offer];
      end
      read_pin_valid = read_offering;
      read_pin_ready = read_answer < read_offer && read_seen >= rq_delay[read_answer];
    end
  endtask

  always @(posedge axi_clk) begin : axi_drive
    int next;
    next = (cycle + 1) >> 1;
    axi_rst_n <= !axi_reset_covers(next);
    s_axi_awvalid <= write_pin_valid;
    s_axi_wvalid <= write_pin_data_valid;
    s_axi_awaddr <= write_pin_addr;
    s_axi_wdata <= write_pin_data;
    s_axi_wstrb <= write_pin_strb;
    s_axi_bready <= write_pin_ready;
    s_axi_arvalid <= read_pin_valid;
    s_axi_araddr <= read_pin_addr;
    s_axi_rready <= read_pin_ready;
    above_tied <= above_tied_next;
    above_ready_delay <= above_ready_next;
    above_response_delay <= above_response_next;
  end

  // SEQUENCER
  int watchdog_cycle = 20000;

  always @(negedge core_clk) begin : sequencer
    if (cycle >= 0) begin
      core_check(cycle);
      if (cycle[0]) begin
        axi_monitor(cycle >> 1);
        write_channel(cycle >> 1);
        read_channel(cycle >> 1);
        axi_pin_2 = axi_pin_1;
        axi_pin_1 = axi_rst_n;
      end
      core_update(cycle);
      if (cycle >= watchdog_cycle) begin
        fail("watchdog: the run did not finish");
        finish_run();
      end
      if (errors > 300) begin
        finish_run();
      end
    end
  end

  // A window that no read reached is let pass only where a read could not fit: it is shorter than a
  // block period (an abort by a new start, or a core reset), or the run's own accesses and the
  // configuration plan left the slave fewer than LINE_ROOM idle AXI cycles in a row.
  localparam int LINE_ROOM = 4;

  task automatic line_summary();
    int seen;
    int short_count;
    int busy_count;
    seen = 0;
    short_count = 0;
    busy_count = 0;
    for (int index = 0; index < line_next; index++) begin
      int length;
      length = ((line_close[index] < cycle) ? line_close[index] : cycle) - line_open[index] + 1;
      if (line_seen[index]) begin
        seen++;
      end else if (length < 32) begin
        short_count++;
        $display("LINE window of block %0d (pin cycle %0d) not checked: %0d core cycles long", index, block_pin(index),
                 (length > 0) ? length : 0);
      end else if (line_idle_most[index] < LINE_ROOM) begin
        busy_count++;
        $display("LINE window of block %0d (pin cycle %0d) not checked: the slave was idle for at most %0d AXI cycles in a row",
                 index, block_pin(index), line_idle_most[index]);
      end else begin
        fail($sformatf("bench: LINE window of block %0d (pin cycle %0d) not read, with %0d idle AXI cycles in a row",
                       index, block_pin(index), line_idle_most[index]));
      end
    end
    if (line_next != line_count) begin
      fail($sformatf("bench: %0d of %0d fit edges of line.hex were passed", line_next, line_count));
    end
    $display("LINE: %0d reads, %0d of %0d block windows read, %0d shorter than a block period, %0d with no room",
             line_reads, seen, line_next, short_count, busy_count);
  endtask

  task automatic finish_run();
    line_summary();
    $display("run %s: %0d LLR words and %0d block configurations checked", test_name, llr_words, config_checks);
    $display("AXI: %0d local and %0d forwarded transactions, %0d cycles of requests refused in reset, %0d cancelled by reset",
             local_count, forward_count, refused_count, cancel_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // HOST TASKS
  int accept_latency = 1;     // cycles from valid to accept of an idle slave, learned at the start
  int response_latency = 1;   // cycles from accept to a local response

  task automatic host_tick();
    @(negedge core_clk);
    while (cycle[0]) @(negedge core_clk);
  endtask

  function automatic int now();
    return cycle >> 1;
  endfunction

  task automatic wait_axi(input int target);
    while (now() < target) begin
      if (now() + line_span() <= target && line_room(now() + line_span())) line_read();
      else host_tick();
    end
  endtask

  function automatic logic [17:0] address(input int hop, input logic [11:0] offset);
    return {hop[5:0], offset};
  endfunction

  function automatic int queue_write(input logic [17:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                     input int start, input int delay);
    wq_addr[write_total] = addr;
    wq_data[write_total] = data;
    wq_strb[write_total] = strb;
    wq_start[write_total] = start;
    wq_delay[write_total] = delay;
    wq_done[write_total] = 1'b0;
    wq_aborted[write_total] = 1'b0;
    wq_overlap[write_total] = 1'b0;
    wq_lag[write_total] = 0;
    write_total++;
    return write_total - 1;
  endfunction

  function automatic int queue_read(input logic [17:0] addr, input int start, input int delay);
    rq_addr[read_total] = addr;
    rq_start[read_total] = start;
    rq_delay[read_total] = delay;
    rq_done[read_total] = 1'b0;
    rq_aborted[read_total] = 1'b0;
    rq_overlap[read_total] = 1'b0;
    read_total++;
    return read_total - 1;
  endfunction

  task automatic wait_write(input int index);
    int limit;
    limit = now() + 400;
    while (!wq_done[index] && now() < limit) host_tick();
    if (!wq_done[index]) fail($sformatf("write %0d to %h never completed", index, wq_addr[index]));
  endtask

  task automatic wait_read(input int index);
    int limit;
    limit = now() + 400;
    while (!rq_done[index] && now() < limit) host_tick();
    if (!rq_done[index]) fail($sformatf("read %0d of %h never completed", index, rq_addr[index]));
  endtask

  task automatic write_check(input logic [17:0] addr, input logic [31:0] data, input logic [3:0] strb,
                             input logic [1:0] resp);
    int index;
    line_before_check();
    index = queue_write(addr, data, strb, now() + 1, 0);
    wait_write(index);
    if (wq_done[index] && !wq_aborted[index] && wq_resp[index] !== resp) begin
      fail($sformatf("write of %h to %h: expected resp %0d, seen %0d", data, addr, resp, wq_resp[index]));
    end
  endtask

  task automatic read_check(input logic [17:0] addr, input logic [31:0] data, input logic [1:0] resp);
    int index;
    line_before_check();
    index = queue_read(addr, now() + 1, 0);
    wait_read(index);
    if (rq_done[index] && !rq_aborted[index] && (rq_resp[index] !== resp || rq_data[index] !== data)) begin
      fail($sformatf("read of %h: expected resp %0d data %h, seen resp %0d data %h",
                     addr, resp, data, rq_resp[index], rq_data[index]));
    end
  endtask

  // Read checked by the monitor alone
  task automatic read_any(input logic [17:0] addr);
    int index;
    index = queue_read(addr, now() + 1, 0);
    wait_read(index);
  endtask

  // Access accepted in axi cycle 'target' by an idle slave
  function automatic int timed_read(input logic [17:0] addr, input int target);
    int index;
    index = queue_read(addr, target - accept_latency, 0);
    rq_overlap[index] = 1'b1;
    return index;
  endfunction

  function automatic int timed_write(input logic [17:0] addr, input logic [31:0] data, input int target);
    int index;
    index = queue_write(addr, data, 4'hF, target - accept_latency, 0);
    wq_overlap[index] = 1'b1;
    return index;
  endfunction

  task automatic check_read_at(input int index, input int target);
    wait_read(index);
    if (rq_done[index] && !rq_aborted[index] && rq_accept[index] != target) begin
      fail($sformatf("read of %h accepted in axi cycle %0d, planned for %0d", rq_addr[index], rq_accept[index], target));
    end
  endtask

  task automatic check_write_at(input int index, input int target);
    wait_write(index);
    if (wq_done[index] && !wq_aborted[index] && wq_accept[index] != target) begin
      fail($sformatf("write to %h accepted in axi cycle %0d, planned for %0d", wq_addr[index], wq_accept[index], target));
    end
  endtask

  // Pulse axi_rst_n low in axi cycles first..last; returns in cycle last+2,
  // so the next access can be offered in the last refused cycle.
  task automatic axi_reset_pulse(input int first, input int last);
    if (now() >= first) fail($sformatf("bench: AXI reset planned for axi cycle %0d is late", first));
    axi_reset_from = first;
    axi_reset_to = last;
    wait_axi(last + 1);
  endtask

  // Takes effect with the next axi cycle, so only while nothing is forwarded.
  task automatic set_above(input logic tied, input int ready_delay, input int response_delay);
    above_tied_next = tied;
    above_ready_next = 4'(ready_delay);
    above_response_next = 4'(response_delay);
  endtask

  task automatic pulse_sync(input int core_cycle);
    if (core_cycle >= 0 && core_cycle < CYCLE_DEPTH) sync_at[core_cycle] = 1'b1;
  endtask

  // CONFIGURATION PLAN
  // Each block with its own configuration gets staging writes and one COMMIT
  // between the previous block's cycle 0 and its own; a block with flag bit 1
  // gets an AXI reset that spans its cycle 0.
  localparam int PLAN_STAGE = 0;
  localparam int PLAN_COMMIT = 1;
  localparam int PLAN_RESET = 2;
  localparam int PLAN_LINE = 3;

  int          plan_total = 0;
  int          plan_next = 0;
  int          plan_kind [0:PLAN_DEPTH-1];
  int          plan_field [0:PLAN_DEPTH-1];
  logic [31:0] plan_value [0:PLAN_DEPTH-1];
  int          plan_at [0:PLAN_DEPTH-1];     // stage: earliest offer; commit: accept cycle; reset: first low cycle
  int          plan_to [0:PLAN_DEPTH-1];     // reset: last low cycle
  int          plan_block [0:PLAN_DEPTH-1];
  int          commits_at_cycle0 = 0;
  int          commits_split = 0;
  int          commits_total = 0;
  int          plan_resets = 0;
  int          plan_lines = 0;

  function automatic logic [11:0] field_offset(input int field);
    return (field == 0) ? REG_DEMAP : (field == 1) ? REG_PRIOR : REG_PILOT;
  endfunction

  function automatic logic [31:0] reset_value(input int field);
    return (field == 0) ? DEMAP_RESET : (field == 1) ? PRIOR_RESET : PILOT_RESET;
  endfunction

  task automatic plan_add(input int kind, input int field, input logic [31:0] value, input int at, input int to,
                          input int block);
    plan_kind[plan_total] = kind;
    plan_field[plan_total] = field;
    plan_value[plan_total] = value;
    plan_at[plan_total] = at;
    plan_to[plan_total] = to;
    plan_block[plan_total] = block;
    plan_total++;
  endtask

  task automatic make_plan(input int first_free);
    logic [31:0] active [0:2];
    logic [31:0] staging [0:2];
    logic [31:0] wanted [0:2];
    logic same;
    logic reset_state;
    int free_at;
    int previous_c;
    int changes;
    int op_cycles;
    op_cycles = accept_latency + response_latency + 1;
    free_at = first_free;
    previous_c = -1;
    changes = 0;
    reset_state = 1'b1;
    for (int field = 0; field < 3; field++) begin
      active[field] = reset_value(field);
      staging[field] = reset_value(field);
    end
    for (int j = 0; j < block_count; j++) begin
      int c;
      int low;
      int high;
      int ready;
      int target;
      int count;
      int second;
      int line_at;
      logic split;
      logic [31:0] flags;
      flags = block_field(j, 3);
      if (flags[0]) continue;
      c = stream_base + block_pin(j) + 1;
      same = 1'b1;
      for (int field = 0; field < 3; field++) begin
        wanted[field] = block_field(j, field);
        if (wanted[field] != active[field]) same = 1'b0;
      end
      if (flags[1]) begin
        for (int field = 0; field < 3; field++) begin
          if (wanted[field] != reset_value(field)) begin
            fail($sformatf("bench plan: block %0d has flag bit 1 without reset values", j));
          end
        end
        if (!reset_state) begin
          // Reset values reach the registers from axi cycle a+3; stage 2 stays low until b+2.
          int first;
          int last;
          first = (c >> 1) - 4;
          last = (c >> 1) - 1;
          if (previous_c >= 0 && (previous_c >> 1) > first + 1) begin
            fail($sformatf("bench plan: no room for the AXI reset before block %0d", j));
          end
          if (first <= free_at) fail($sformatf("bench plan: AXI reset before block %0d overlaps earlier writes", j));
          plan_add(PLAN_RESET, 0, 32'h0, first, last, j);
          free_at = last + 3;
          reset_state = 1'b1;
          plan_resets++;
          for (int field = 0; field < 3; field++) begin
            active[field] = reset_value(field);
            staging[field] = reset_value(field);
          end
        end
      end else if (!same) begin
        // COMMIT accepted in axi cycle X acts at the edge ending core cycle 2X+1.
        count = 0;
        for (int field = 0; field < 3; field++) begin
          if (staging[field] != wanted[field]) count++;
        end
        low = (previous_c < 0) ? free_at : (previous_c >> 1);
        high = (c - 2) >> 1;
        ready = free_at + count * op_cycles + accept_latency;
        if (ready > low) low = ready;
        if (low > high) begin
          fail($sformatf("bench plan: no room for the configuration of block %0d (commit window %0d to %0d)", j, low, high));
          high = low;
        end
        case (changes % 3)
          0: target = low;
          1: target = high;
          default: target = (low + high) / 2;
        endcase
        // Write the last register after the previous block started, so one update spans a block start.
        second = (previous_c >> 1) + 1;
        if (changes % 3 != 0 && count >= 2 && previous_c >= 0 && second > free_at &&
            second + op_cycles + accept_latency <= target) begin
          int written;
          written = 0;
          for (int field = 0; field < 3; field++) begin
            if (staging[field] != wanted[field]) begin
              written++;
              plan_add(PLAN_STAGE, field, wanted[field], (written == count) ? second : free_at, 0, j);
            end
          end
          commits_split++;
          split = 1'b1;
        end else begin
          for (int field = 0; field < 3; field++) begin
            if (staging[field] != wanted[field]) plan_add(PLAN_STAGE, field, wanted[field], free_at, 0, j);
          end
          split = 1'b0;
        end

        // LINE is read in operation slots that leave the COMMIT in its cycle: ahead of a last write that
        // waits for its block start, which may then go later, and after the last write.
        line_at = free_at + count * op_cycles;
        if (split) begin
          line_at = free_at + (count - 1) * op_cycles;
          if (((second > line_at + op_cycles) ? second : line_at + op_cycles) + 2 * op_cycles + accept_latency <= target) begin
            plan_add(PLAN_LINE, 0, 32'h0, line_at, 0, j);
            plan_lines++;
            line_at = line_at + op_cycles;
          end
          line_at = ((second > line_at) ? second : line_at) + op_cycles;
        end
        if (line_at + op_cycles + accept_latency <= target) begin
          plan_add(PLAN_LINE, 0, 32'h0, line_at, 0, j);
          plan_lines++;
        end
        plan_add(PLAN_COMMIT, 0, 32'h1, target, 0, j);
        if (previous_c >= 0 && 2*target + 1 == previous_c) commits_at_cycle0++;
        commits_total++;
        free_at = target + 3;
        reset_state = 1'b0;
        changes++;
        for (int field = 0; field < 3; field++) begin
          active[field] = wanted[field];
          staging[field] = wanted[field];
        end
      end
      previous_c = c;
    end
  endtask

  // LINE READS
  // wait_axi reads LINE once in each block's window, in AXI cycles that the host leaves free anyway, so
  // every timed access and COMMIT keeps its cycle. A read returns to the host line_span cycles after it
  // was queued, and the slave takes the next request from that cycle on.
  logic line_in_checks = 1'b0;   // read_check and write_check may read LINE first

  function automatic int line_span();
    return accept_latency + response_latency + 2;
  endfunction

  function automatic logic line_room(input int free_from);
    if (stream_base < 0 || line_window < 0 || line_seen[line_window]) return 1'b0;

    // A queued read would go first, so the read queue must be empty.
    if (read_offering || read_offer < read_total || read_answer < read_offer) return 1'b0;
    if (write_offering || write_answer < write_offer) return 1'b0;
    if (write_offer < write_total && wq_start[write_offer] < free_from) return 1'b0;
    for (int a = now() - 4; a <= free_from; a++) begin
      if (axi_reset_covers(a)) return 1'b0;
    end
    return slave_state == 0;
  endfunction

  task automatic line_read();
    int index;
    index = queue_read(address(0, REG_LINE), now() + 1, 0);
    wait_read(index);
  endtask

  // A read outside a wait delays the host, so the plan's next COMMIT or AXI reset must still be
  // reached in time, as make_plan counts the operations ahead of it.
  function automatic logic line_plan_room(input int free_from);
    int ready;
    ready = free_from;
    for (int index = plan_next; index < plan_total; index++) begin
      case (plan_kind[index])
        PLAN_COMMIT: return ready + accept_latency <= plan_at[index];
        PLAN_RESET:  return ready + 8 <= plan_at[index];
        default:     ready = ((plan_at[index] > ready) ? plan_at[index] : ready) + accept_latency + response_latency + 1;
      endcase
    end
    return 1'b1;
  endfunction

  task automatic line_catch();
    if (line_room(now() + line_span()) && line_plan_room(now() + line_span())) line_read();
  endtask

  task automatic line_before_check();
    if (line_in_checks) line_catch();
  endtask

  // next plan group
  task automatic run_plan_group();
    int index [0:3];
    int count;
    int commit;
    int line_slot [0:1];
    int line_slots;
    if (plan_next >= plan_total) return;
    if (plan_kind[plan_next] == PLAN_RESET) begin
      axi_reset_pulse(plan_at[plan_next], plan_to[plan_next]);
      plan_next++;
      return;
    end
    count = 0;
    line_slots = 0;
    while (plan_next < plan_total && (plan_kind[plan_next] == PLAN_STAGE || plan_kind[plan_next] == PLAN_LINE)) begin
      int start;
      start = (plan_at[plan_next] > now() + 1) ? plan_at[plan_next] : now() + 1;
      if (plan_kind[plan_next] == PLAN_LINE) begin
        line_slot[line_slots] = plan_at[plan_next];
        line_slots++;
      end else begin
        index[count] = queue_write(address(0, field_offset(plan_field[plan_next])), plan_value[plan_next], 4'hF, start, 0);
        count++;
      end
      plan_next++;
    end
    if (plan_next < plan_total && plan_kind[plan_next] == PLAN_COMMIT) begin
      int target;
      target = plan_at[plan_next];
      if (target - accept_latency <= now()) begin
        fail($sformatf("bench plan: COMMIT for block %0d is late", plan_block[plan_next]));
      end
      commit = timed_write(address(0, REG_CTRL), 32'h1, target);
      plan_next++;

      // Each planned read of LINE is queued just before its slot, so that waits until then can read LINE too.
      for (int slot = 0; slot < line_slots; slot++) begin
        wait_axi(line_slot[slot] - 1);
        void'(queue_read(address(0, REG_LINE), (line_slot[slot] > now() + 1) ? line_slot[slot] : now() + 1, 0));
      end
      wait_axi(target - accept_latency - 1);
      wait_write(commit);
      for (int slot = 0; slot < count; slot++) begin
        if (wq_resp[index[slot]] !== OKAY) begin
          fail($sformatf("staging write to %h answered %0d", wq_addr[index[slot]], wq_resp[index[slot]]));
        end
      end
      if (wq_resp[commit] !== OKAY) fail($sformatf("COMMIT answered %0d", wq_resp[commit]));
      if (wq_accept[commit] != target) begin
        fail($sformatf("bench plan: COMMIT accepted in axi cycle %0d, planned for %0d", wq_accept[commit], target));
      end
    end
  endtask

  task automatic run_plan();
    while (plan_next < plan_total) run_plan_group();
  endtask

  // RUN STEPS
  int last_pin = 0;   // last pin cycle that carries stimulus or an expected word

  // reset release and stream start
  task automatic start_run(input int stream_parity);
    int index;
    int base;
    host_tick();
    load_scenario();
    shadow_reset();
    last_pin = stim_count;
    if (expect_count > 0 && expect_cycle(expect_count - 1) + 1 > last_pin) last_pin = expect_cycle(expect_count - 1) + 1;
    wait_axi(init_axi_last + 3);

    index = queue_read(address(0, REG_ID), now() + 1, 0);
    wait_read(index);
    accept_latency = rq_accept[index] - rq_offer[index];
    if (accept_latency < 0 || accept_latency > 1) begin
      fail($sformatf("first access accepted %0d cycles after it was offered", accept_latency));
      accept_latency = 1;
    end
    response_latency = rq_finish[index] - rq_accept[index];
    if (rq_resp[index] !== OKAY || rq_data[index] !== ID_VALUE) begin
      fail($sformatf("ID read: resp %0d data %h", rq_resp[index], rq_data[index]));
    end

    base = 2 * (now() + 24);
    if ((base & 1) != stream_parity) base++;
    stream_base = base;
    watchdog_cycle = stream_base + last_pin + 3000;
    make_plan(now() + 1);
    $display("stream starts at core cycle %0d, accept latency %0d, response latency %0d",
             stream_base, accept_latency, response_latency);
    $display("plan: %0d commits (%0d at a block's cycle 0, %0d written across a block start), %0d AXI resets",
             commits_total, commits_at_cycle0, commits_split, plan_resets);
    $display("plan: %0d reads of LINE between a group's writes and its COMMIT", plan_lines);
  endtask

  task automatic wait_stream_end();
    wait_axi((stream_base + last_pin + 8) / 2);
  endtask

  task automatic final_reads();
    int index;
    index = queue_read(address(0, REG_BLOCKS), now() + 1, 0);
    wait_read(index);
    if (rq_resp[index] !== OKAY || rq_data[index] !== count_mem[0][63:32]) begin
      fail($sformatf("BLOCKS at the end: expected %0d, seen resp %0d value %0d",
                     count_mem[0][63:32], rq_resp[index], rq_data[index]));
    end
    index = queue_read(address(0, REG_ABORTS), now() + 1, 0);
    wait_read(index);
    if (rq_resp[index] !== OKAY || rq_data[index] !== count_mem[0][31:0]) begin
      fail($sformatf("ABORTS at the end: expected %0d, seen resp %0d value %0d",
                     count_mem[0][31:0], rq_resp[index], rq_data[index]));
    end
    if (blocks_now != count_mem[0][63:32]) begin
      fail($sformatf("bench: expect.hex completes %0d blocks, counts.hex says %0d", blocks_now, count_mem[0][63:32]));
    end
    read_any(address(0, REG_STATUS));
    read_any(address(0, REG_SNAP_TIME));
    read_any(address(0, REG_SNAP_BLOCKS));
    if (expect_next != expect_count) begin
      fail($sformatf("%0d of %0d expected LLR words were due", expect_next, expect_count));
    end
  endtask

  // Core reset driven by the bench after the stream, aligned to axi edges, with
  // accesses during it and in the first cycle after it. Timed accesses are
  // three cycles apart, the closest a slave with registered ready can take them.
  task automatic core_reset_probe(input int strobes);
    int first;
    int length;
    int index;
    int during;
    logic [31:0] prior;
    length = 18;
    first = now() + 6;
    prior = stage_value[1];
    core_reset_from = 2 * first;
    core_reset_to = 2 * first + 2 * length - 1;
    if (strobes != 0) begin
      pulse_sync(2 * first - 1);
      pulse_sync(2 * first + 3);
      pulse_sync(2 * first + 8);
    end

    // core run is low in axi cycles first+1 .. first+length
    void'(timed_read(address(0, REG_BLOCKS), first + 1));
    void'(timed_write(address(0, REG_PRIOR), 32'h5A5A_0F0F, first + 4));
    void'(timed_read(address(0, REG_PRIOR), first + 7));
    void'(timed_read(address(0, REG_STATUS), first + 10));
    void'(timed_write(address(0, REG_ABORTS), 32'h0000_0001, first + 13));
    during = timed_read(address(0, REG_SNAP_TIME), first + 16);
    index = timed_read(address(0, REG_BLOCKS), first + length + 1);
    check_read_at(during, first + 16);
    if (rq_resp[during] !== SLVERR) fail("SNAP_TIME read during a core reset not answered SLVERR");
    check_read_at(index, first + length + 1);
    if (rq_resp[index] !== OKAY || rq_data[index] !== 32'h0) begin
      fail($sformatf("BLOCKS in the first cycle after a core reset: resp %0d value %0d", rq_resp[index], rq_data[index]));
    end
    read_check(address(0, REG_PRIOR), 32'h5A5A_0F0F, OKAY);
    read_check(address(0, REG_ABORTS), 32'h0, OKAY);
    read_check(address(0, REG_SNAP_TIME), 32'h0, OKAY);
    read_check(address(0, REG_STATUS), 32'h3, OKAY);
    write_check(address(0, REG_PRIOR), prior, 4'hF, OKAY);
    if (strobes != 0) begin
      pulse_sync(2 * now() + 5);
      wait_axi(now() + 6);
      read_check(address(0, REG_SNAP_TIME), timestamp(2 * (now() - 6) + 5), OKAY);
      read_check(address(0, REG_SNAP_BLOCKS), 32'h0, OKAY);
    end
  endtask

  // RUNS
  task automatic run_workload();
    measure = 1'b1;
    start_run(0);
    run_plan();
    wait_stream_end();
    final_reads();
    if (latency_min != latency_max) begin
      fail($sformatf("latency varies from %0d to %0d cycles", latency_min, latency_max));
    end
    if (latency_max != LATENCY) begin
      fail($sformatf("latency %0d cycles, the specification gives %0d", latency_max, LATENCY));
    end
    if (taken_total != llr_words || fifo_head != fifo_tail) begin
      fail($sformatf("%0d symbol words taken, %0d LLR words sent", taken_total, llr_words));
    end
    if (taken_last > taken_first) begin
      realtime span;
      span = (taken_last_time - taken_first_time) * (taken_last - taken_first + 1) / (taken_last - taken_first);
      $display("sustained stretch: %0d words in %0d core cycles, %0.3f ns", taken_total, taken_last - taken_first + 1, span);
      $display("FIGURE throughput_gbd %0.4f", 4.0 * taken_total / span);
    end
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic run_gaps();
    start_run(0);
    run_plan();
    while (now() < (stream_base + last_pin) / 2) begin
      read_any(address(0, REG_BLOCKS));
      read_any(address(0, REG_ABORTS));
      wait_axi(now() + 29);
    end
    wait_stream_end();
    final_reads();
  endtask

  task automatic run_config();
    start_run(0);
    run_plan();
    wait_stream_end();
    final_reads();
  endtask

  task automatic run_core_reset();
    int low_first [0:15];
    int low_last [0:15];
    int count;
    int single;
    logic [31:0] prior;
    start_run(0);
    run_plan();

    count = 0;
    for (int pin = 0; pin < stim_count && count < 16; pin++) begin
      if (!stim_mem[pin][66] && (pin == 0 || stim_mem[pin - 1][66])) begin
        low_first[count] = pin;
        low_last[count] = pin;
        while (low_last[count] + 1 < stim_count && !stim_mem[low_last[count] + 1][66]) low_last[count]++;
        count++;
      end
    end

    // core run is low in core cycles first+1 .. last+2 of each reset
    single = 0;
    prior = stage_value[1];
    for (int reset = 0; reset < count; reset++) begin
      int first;
      int last;
      int inside_first;
      int inside_last;
      int after;
      first = stream_base + low_first[reset];
      last = stream_base + low_last[reset];
      inside_first = (first + 2) >> 1;
      inside_last = (last + 1) >> 1;
      after = (last + 4) >> 1;
      while (now() + 12 < inside_first - accept_latency) begin
        read_any(address(0, REG_BLOCKS));
        wait_axi(now() + 9);
      end
      if (after - 3 >= inside_first) begin
        int during;
        int outside;
        during = timed_read(address(0, REG_BLOCKS), after - 3);
        outside = timed_read(address(0, REG_BLOCKS), after);
        check_read_at(during, after - 3);
        if (rq_resp[during] !== SLVERR) fail("BLOCKS read during a core reset not answered SLVERR");
        check_read_at(outside, after);
        if (rq_resp[outside] !== OKAY) fail("BLOCKS read in the first cycle after a core reset not answered OKAY");
      end else if (inside_last == inside_first) begin
        int index;
        if (single % 2 == 0) begin
          index = timed_read(address(0, REG_ABORTS), inside_first);
          check_read_at(index, inside_first);
          if (rq_resp[index] !== SLVERR) fail("ABORTS read during a core reset not answered SLVERR");
        end else begin
          index = timed_write(address(0, REG_PRIOR), 32'hC3C3_A5A5, inside_first);
          check_write_at(index, inside_first);
          read_check(address(0, REG_PRIOR), 32'hC3C3_A5A5, OKAY);
          write_check(address(0, REG_PRIOR), prior, 4'hF, OKAY);
        end
        single++;
      end
    end
    wait_stream_end();
    final_reads();
    core_reset_probe(0);
    wait_axi(now() + 20);
  endtask

  task automatic run_axi_reset();
    int last_start;
    int index;
    int probe;
    int first;
    logic [31:0] pattern;
    start_run(0);
    line_in_checks = 1'b1;

    // A register above that differs from its reset value tells an old answer from a new one.
    probe = 0;
    pattern = 32'hA000_0000;
    write_check(address(1, 12'h010), pattern, 4'hF, OKAY);
    while (plan_next < plan_total) begin
      if (plan_kind[plan_next] == PLAN_RESET) begin
        first = plan_at[plan_next];

        // forwarded read still waiting for its answer when the reset arrives
        wait_axi(first - 7);
        set_above(1'b0, 0, 15);
        index = queue_read(address(1, 12'h010), first - 6, 0);
        wait_axi(first - 3);
        set_above(1'b0, 0, 1);
        axi_reset_pulse(first, plan_to[plan_next]);
        plan_next++;
        if (!rq_aborted[index]) fail("forwarded read in flight across an AXI reset was answered");

        // offered in the last refused cycle, held until taken
        if (probe % 2 == 0) begin
          read_any(address(0, REG_DEMAP_ACT));
        end else begin
          read_check(address(1, 12'h010), 32'h0, OKAY);
        end
        probe++;
        pattern++;
        write_check(address(1, 12'h010), pattern, 4'hF, OKAY);
      end else begin
        run_plan_group();
      end
    end

    // Further resets after the last block's cycle 0, while its LLRs drain
    last_start = 0;
    for (int j = 0; j < block_count; j++) last_start = stream_base + block_pin(j) + 1;
    wait_axi((last_start >> 1) + 2);

    // every configuration register back to its reset value
    write_check(address(0, REG_DEMAP), 32'hFFFF_FFFF, 4'hF, OKAY);
    write_check(address(0, REG_PRIOR), 32'hA5C3_5A3C, 4'hF, OKAY);
    write_check(address(0, REG_PILOT), 32'hFFFF_FFFF, 4'hF, OKAY);
    write_check(address(0, REG_CTRL), 32'h1, 4'hF, OKAY);
    read_check(address(0, REG_DEMAP_ACT), DEMAP_MASK, OKAY);
    read_check(address(0, REG_PRIOR_ACT), 32'hA5C3_5A3C, OKAY);
    read_check(address(0, REG_PILOT_ACT), PILOT_MASK, OKAY);
    write_check(address(0, REG_PILOT), 32'h0000_1234, 4'hF, OKAY);
    set_above(1'b0, 0, 15);
    first = now() + 8;
    index = queue_write(address(1, 12'h020), 32'h5555_AAAA, 4'hF, first - 6, 0);
    wait_axi(first - 3);
    set_above(1'b0, 0, 1);
    axi_reset_pulse(first, first + 1);
    if (!wq_aborted[index]) fail("forwarded write in flight across an AXI reset was answered");
    read_check(address(0, REG_DEMAP), DEMAP_RESET, OKAY);
    read_check(address(0, REG_PRIOR), PRIOR_RESET, OKAY);
    read_check(address(0, REG_PILOT), PILOT_RESET, OKAY);
    read_check(address(0, REG_DEMAP_ACT), DEMAP_RESET, OKAY);
    read_check(address(0, REG_PRIOR_ACT), PRIOR_RESET, OKAY);
    read_check(address(0, REG_PILOT_ACT), PILOT_RESET, OKAY);
    read_check(address(0, REG_CTRL), 32'h0, OKAY);
    read_check(address(0, REG_ID), ID_VALUE, OKAY);
    read_check(address(0, REG_STATUS), 32'h3, OKAY);
    read_check(address(1, 12'h020), 32'h0, OKAY);

    // one-cycle pulses, with the access raised in the engine's first accepting
    // cycle or in the host's first cycle out of reset, and another one offered
    // in the cycle before the pulse
    first = now() + 4;
    void'(queue_read(address(0, REG_ID), first - 1, 0));
    index = queue_write(address(0, REG_PILOT), 32'h0001_2345, 4'hF, first + 3, 0);
    axi_reset_pulse(first, first);
    wait_write(index);
    if (wq_offer[index] != first + 3) fail("bench: access not raised in the first accepting cycle");
    read_check(address(0, REG_PILOT), 32'h0001_2345 & PILOT_MASK, OKAY);
    first = now() + 4;
    void'(queue_write(address(1, 12'h030), 32'hDEAD_0000, 4'hF, first - 1, 0));
    index = queue_write(address(1, 12'h030), 32'h0BAD_CAFE, 4'hF, first + 1, 0);
    axi_reset_pulse(first, first);
    wait_write(index);
    if (wq_offer[index] != first + 1) fail("bench: access not raised in the first cycle after the pulse");
    read_check(address(1, 12'h030), 32'h0BAD_CAFE, OKAY);

    // hop 0 and hop 1 writes offered in the last refused cycle
    first = now() + 4;
    axi_reset_pulse(first, first + 2);
    write_check(address(0, REG_DEMAP), 32'h0009_0733, 4'hF, OKAY);
    read_check(address(0, REG_DEMAP), 32'h0009_0733, OKAY);
    first = now() + 4;
    axi_reset_pulse(first, first + 2);
    write_check(address(1, 12'h034), 32'h7777_8888, 4'hF, OKAY);
    read_check(address(1, 12'h034), 32'h7777_8888, OKAY);

    wait_stream_end();
    final_reads();
  endtask

  task automatic run_axi();
    int write_first;
    int write_second;
    int write_third;
    int index;
    int start;
    logic [31:0] demap;
    logic [31:0] prior;
    logic [31:0] pilot;
    int last_start;
    start_run(0);
    line_in_checks = 1'b1;
    run_plan();
    demap = stage_value[0];
    prior = stage_value[1];
    pilot = stage_value[2];

    // plain registers
    read_check(address(0, REG_ID), ID_VALUE, OKAY);
    read_check(address(0, REG_STATUS), 32'h3, OKAY);
    read_check(address(0, REG_CTRL), 32'h0, OKAY);
    read_check(address(0, REG_DEMAP_ACT), demap, OKAY);

    // write and read of one register offered in the same cycle: the write goes first
    start = now() + 2;
    write_first = queue_write(address(0, REG_DEMAP), 32'hFFF5_FA33, 4'hF, start, 0);
    index = queue_read(address(0, REG_DEMAP), start, 0);
    wait_write(write_first);
    wait_read(index);
    if (rq_accept[index] < wq_accept[write_first]) fail("read offered with a write in the same cycle was served first");
    if (rq_data[index] !== (32'hFFF5_FA33 & DEMAP_MASK)) begin
      fail($sformatf("read after write of DEMAP returned %h", rq_data[index]));
    end

    // a write that waited longer goes before a later read
    for (int offset = 1; offset <= 7; offset++) begin
      line_catch();
      start = now() + 2;
      write_first = queue_write(address(0, REG_PILOT), 32'h0000_1111, 4'hF, start, 3);
      write_second = queue_write(address(0, REG_PILOT), 32'h0000_2222, 4'hF, start, 0);
      wq_overlap[write_second] = 1'b1;
      index = queue_read(address(0, REG_PILOT), start + accept_latency + offset, 0);
      rq_overlap[index] = 1'b1;
      wait_write(write_second);
      wait_read(index);
      if (rq_offer[index] > wq_offer[write_second] && rq_accept[index] < wq_accept[write_second]) begin
        fail($sformatf("read valid from axi cycle %0d accepted in %0d, before the write valid from %0d (accepted in %0d)",
                       rq_offer[index], rq_accept[index], wq_offer[write_second], wq_accept[write_second]));
      end
      if (rq_data[index] !== (32'h0000_2222 & PILOT_MASK)) fail($sformatf("read after a waiting write returned %h", rq_data[index]));
    end

    // a write waiting behind back-to-back reads, one at a time and pipelined, goes before every later read
    for (int pipelined = 0; pipelined < 2; pipelined++) begin
      int first_read;
      line_catch();
      start = now() + 2;
      first_read = read_total;
      for (int k = 0; k < 16; k++) begin
        index = queue_read(address(0, REG_ID), start, 1);
        rq_overlap[index] = pipelined != 0 && k > 0;
      end
      write_first = queue_write(address(0, REG_PILOT), 32'h0000_3300 + pipelined, 4'hF, start + 3, 0);
      wait_write(write_first);
      wait_read(index);
      for (int k = first_read; k <= index; k++) begin
        if (rq_offer[k] > wq_offer[write_first] && rq_accept[k] < wq_accept[write_first]) begin
          fail($sformatf("waiting write valid from axi cycle %0d accepted in %0d, after a read valid from %0d (accepted in %0d)",
                         wq_offer[write_first], wq_accept[write_first], rq_offer[k], rq_accept[k]));
        end
      end
    end

    // a waiting read goes before the next write
    start = now() + 2;
    write_first = queue_write(address(0, REG_PRIOR), 32'h0102_0304, 4'hF, start, 3);
    write_second = queue_write(address(0, REG_PRIOR), 32'h0506_0708, 4'hF, start, 0);
    write_third = queue_write(address(0, REG_PRIOR), 32'h090A_0B0C, 4'hF, start, 0);
    index = queue_read(address(0, REG_PRIOR), start + 2, 0);
    wait_write(write_third);
    wait_read(index);
    if (!(rq_accept[index] > wq_accept[write_first] && rq_accept[index] < wq_accept[write_second])) begin
      fail($sformatf("waiting read accepted in axi cycle %0d, writes in %0d and %0d",
                     rq_accept[index], wq_accept[write_first], wq_accept[write_second]));
    end
    if (rq_data[index] !== 32'h0102_0304) fail($sformatf("waiting read returned %h", rq_data[index]));
    read_check(address(0, REG_PRIOR), 32'h090A_0B0C, OKAY);

    // byte strobes
    write_check(address(0, REG_PRIOR), 32'hFFFF_FFFF, 4'hF, OKAY);
    write_check(address(0, REG_PRIOR), 32'h1234_5678, 4'b0101, OKAY);
    read_check(address(0, REG_PRIOR), 32'hFF34_FF78, OKAY);
    write_check(address(0, REG_PRIOR), 32'hAABB_CCDD, 4'b1010, OKAY);
    read_check(address(0, REG_PRIOR), 32'hAA34_CC78, OKAY);
    write_check(address(0, REG_PRIOR), 32'h0000_0000, 4'b0000, OKAY);
    read_check(address(0, REG_PRIOR), 32'hAA34_CC78, OKAY);
    write_check(address(0, REG_DEMAP), 32'h0000_0000, 4'hF, OKAY);
    write_check(address(0, REG_DEMAP), 32'hFFFF_FFFF, 4'b0100, OKAY);
    read_check(address(0, REG_DEMAP), 32'h001F_0000, OKAY);
    write_check(address(0, REG_PILOT), 32'h0000_0000, 4'hF, OKAY);
    write_check(address(0, REG_PILOT), 32'hFFFF_FFFF, 4'b0011, OKAY);
    read_check(address(0, REG_PILOT), 32'h0000_FF3F, OKAY);

    // low address bits are ignored
    write_check(18'h00016, 32'h1357_9BDF, 4'hF, OKAY);
    read_check(18'h00017, 32'h1357_9BDF, OKAY);

    // address and data of a write offered in different cycles
    index = queue_write(address(0, REG_PRIOR), 32'h3C3C_5A5A, 4'hF, now() + 1, 0);
    wq_lag[index] = 3;
    wait_write(index);
    index = queue_write(address(0, REG_PILOT), 32'h0002_4411, 4'hF, now() + 1, 0);
    wq_lag[index] = -2;
    wait_write(index);
    read_check(address(0, REG_PRIOR), 32'h3C3C_5A5A, OKAY);
    read_check(address(0, REG_PILOT), 32'h0002_4411, OKAY);

    // read-only and unmapped offsets
    write_check(address(0, REG_ID), 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(address(0, REG_STATUS), 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(address(0, REG_DEMAP_ACT), 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(address(0, REG_PRIOR_ACT), 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(address(0, REG_PILOT_ACT), 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(address(0, REG_BLOCKS), 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(address(0, REG_ABORTS), 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(address(0, REG_SNAP_TIME), 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(address(0, REG_SNAP_BLOCKS), 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(address(0, REG_LINE), 32'hFFFF_FFFF, 4'hF, SLVERR);
    read_check(address(0, REG_ID), ID_VALUE, OKAY);
    read_check(address(0, REG_DEMAP_ACT), demap, OKAY);
    read_check(address(0, REG_PRIOR_ACT), prior, OKAY);
    read_check(address(0, REG_PILOT_ACT), pilot, OKAY);
    for (int slot = 0; slot < 8; slot++) begin
      logic [11:0] offset;
      case (slot)
        0: offset = 12'h00C;
        1: offset = 12'h01C;
        2: offset = 12'h02C;
        3: offset = 12'h030;
        4: offset = 12'h03C;
        5: offset = 12'h054;
        6: offset = 12'h400;
        default: offset = 12'hFFC;
      endcase
      write_check(address(0, offset), 32'hFFFF_FFFF, 4'hF, SLVERR);
      read_check(address(0, offset), 32'h0, SLVERR);
    end

    // hop 1 to the register file above
    set_above(1'b0, 0, 1);
    for (int slot = 0; slot < 6; slot++) begin
      set_above(1'b0, slot % 4, 1 + (slot * 3) % 7);
      write_check(address(1, 12'(16'h0100 + 4 * slot)), 32'hC0DE_0000 + slot, 4'hF, OKAY);
    end
    for (int slot = 0; slot < 6; slot++) begin
      int read_index;
      set_above(1'b0, (slot + 2) % 4, 1 + (slot * 5) % 6);
      read_index = queue_read(address(1, 12'(16'h0100 + 4 * slot)), now() + 1, slot % 3);
      wait_read(read_index);
      if (rq_resp[read_index] !== OKAY || rq_data[read_index] !== 32'hC0DE_0000 + slot) begin
        fail($sformatf("hop 1 read %0d: resp %0d data %h", slot, rq_resp[read_index], rq_data[read_index]));
      end
    end
    set_above(1'b0, 1, 2);
    index = queue_write(address(1, 12'h0104), 32'h9999_9999, 4'b1001, now() + 1, 2);
    wait_write(index);
    read_check(address(1, 12'h0104), 32'h99DE_0099, OKAY);
    write_check(address(1, 12'h0FFC), 32'h8765_4321, 4'hF, OKAY);
    read_check(address(1, 12'h0FFF), 32'h8765_4321, OKAY);
    index = queue_write(address(1, 12'h0FF9), 32'h2468_ACE0, 4'hF, now() + 1, 1);
    wq_lag[index] = 2;
    wait_write(index);
    read_check(address(1, 12'h0FF8), 32'h2468_ACE0, OKAY);

    // a waiting read and a write in the same cycle at hop 1
    start = now() + 2;
    write_first = queue_write(address(1, 12'h0108), 32'h4444_4444, 4'hF, start, 0);
    index = queue_read(address(1, 12'h0108), start, 0);
    wait_write(write_first);
    wait_read(index);
    if (rq_data[index] !== 32'h4444_4444) fail($sformatf("hop 1 read after write returned %h", rq_data[index]));

    // hop counts past the top of the column
    read_check(address(2, REG_ID), 32'h0, DECERR);
    write_check(address(5, REG_DEMAP), 32'h1, 4'hF, DECERR);
    set_above(1'b1, 0, 1);
    read_check(address(1, 12'h0100), 32'h0, DECERR);
    write_check(address(1, 12'h0100), 32'h1, 4'hF, DECERR);
    read_check(address(2, REG_ID), 32'h0, DECERR);
    read_check(address(63, REG_ID), 32'h0, DECERR);
    write_check(address(63, 12'h0FFC), 32'hFFFF_FFFF, 4'hF, DECERR);
    index = queue_read(address(40, REG_ID), now() + 1, 3);
    wait_read(index);
    if (rq_resp[index] !== DECERR) fail("hop 40 read not answered DECERR");
    read_check(address(0, REG_ID), ID_VALUE, OKAY);
    set_above(1'b0, 0, 1);
    read_check(address(1, 12'h0100), 32'hC0DE_0000, OKAY);

    // COMMIT after the last block has started
    last_start = 0;
    for (int j = 0; j < block_count; j++) last_start = stream_base + block_pin(j) + 1;
    wait_axi((last_start >> 1) + 1);
    write_check(address(0, REG_DEMAP), 32'h000A_0B0C, 4'hF, OKAY);
    write_check(address(0, REG_CTRL), 32'h0, 4'hF, OKAY);
    read_check(address(0, REG_DEMAP_ACT), demap, OKAY);
    write_check(address(0, REG_CTRL), 32'h1, 4'hF, OKAY);
    read_check(address(0, REG_DEMAP_ACT), 32'h000A_0B0C, OKAY);
    read_check(address(0, REG_PRIOR_ACT), stage_value[1], OKAY);

    wait_stream_end();
    final_reads();
    $display("contested accepts: %0d first valid together, %0d with the read waiting, %0d with the write waiting",
             contest_same, contest_read_waiting, contest_write_waiting);
    if (contest_same == 0 || contest_read_waiting == 0 || contest_write_waiting == 0) begin
      fail("bench: an arbitration case was not reached");
    end
  endtask

  task automatic run_sync();
    int done_cycle [0:63];
    int done_count;
    int index;
    int target;
    start_run(1);
    line_in_checks = 1'b1;

    // core cycles in which BLOCKS takes a new value
    done_count = 0;
    for (int line = 0; line < expect_count && done_count < 64; line++) begin
      if (expect_position[line] == 31) begin
        done_cycle[done_count] = stream_base + expect_cycle(line) + 1;
        done_count++;
      end
    end
    run_plan();

    // strobes in both core phases, registered just before or just after an increment of BLOCKS
    for (int strobe = 0; strobe < 4 && strobe < done_count; strobe++) begin
      pulse_sync(done_cycle[strobe] - 2 + (strobe % 2));
    end
    for (int strobe = 0; strobe < 4 && strobe < done_count; strobe++) begin
      int registered;
      registered = done_cycle[strobe] - 1 + (strobe % 2);
      wait_axi((registered >> 1) + 2);
      read_check(address(0, REG_SNAP_TIME), timestamp(registered - 1), OKAY);
      read_check(address(0, REG_SNAP_BLOCKS), strobe + (strobe % 2), OKAY);
    end

    // BLOCKS read at the edge where it increments, and three cycles later
    target = -1;
    for (int done = 4; done < done_count; done++) begin
      if ((done_cycle[done] & 1) == 0 && now() + 4 < (done_cycle[done] >> 1) - 1) begin
        target = (done_cycle[done] >> 1) - 1;
        wait_axi(target - accept_latency - 1);
        index = timed_read(address(0, REG_BLOCKS), target);
        void'(timed_read(address(0, REG_BLOCKS), target + 3));
        check_read_at(index, target);
        if (rq_data[index] !== done) begin
          fail($sformatf("BLOCKS read at its increment edge returned %0d, expected the old value %0d", rq_data[index], done));
        end
        index++;
        check_read_at(index, target + 3);
        if (rq_data[index] !== done + 1) begin
          fail($sformatf("BLOCKS after its increment returned %0d, expected %0d", rq_data[index], done + 1));
        end
        break;
      end
    end
    if (target < 0) fail("bench: no BLOCKS increment at an axi edge to read at");

    wait_stream_end();
    final_reads();
    pulse_sync(2 * now() + 5);
    wait_axi(now() + 6);
    read_check(address(0, REG_SNAP_BLOCKS), count_mem[0][63:32], OKAY);
    core_reset_probe(1);
    wait_axi(now() + 10);
  endtask

  // LINE RUN
  function automatic logic [31:0] line_before(input int index);
    return (index > 0) ? line_value(index - 1) : 32'h0;
  endfunction

  function automatic int line_edge_core(input int index);
    return stream_base + line_edge(index);
  endfunction

  task automatic line_expect_read(input int index, input int target, input logic [1:0] resp, input logic [31:0] data,
                                  input string what);
    check_read_at(index, target);
    if (rq_done[index] && !rq_aborted[index] && (rq_resp[index] !== resp || rq_data[index] !== data)) begin
      fail($sformatf("LINE read %s: expected resp %0d data %h, seen resp %0d data %h", what, resp, data,
                     rq_resp[index], rq_data[index]));
    end
  endtask

  task automatic run_line();
    int index;
    int after_index;
    int first;
    int last;
    int target;
    int edge_block;
    int next_block;
    int low_first;
    int low_last;
    int inside_first;
    int inside_last;
    int during [0:2];
    int written_write;
    int negative_seen;
    int positive_seen;
    int pilot_seen;
    logic [31:0] held;
    start_run(0);
    line_in_checks = 1'b1;

    // AXI reset in mid-traffic, with LINE read in the first accepting cycle
    while (plan_next < plan_total) begin
      if (plan_kind[plan_next] == PLAN_RESET) begin
        first = plan_at[plan_next];
        last = plan_to[plan_next];
        wait_axi(first - 1);
        index = queue_read(address(0, REG_LINE), last + 3, 0);
        axi_reset_pulse(first, last);
        plan_next++;
        wait_read(index);
        if (rq_offer[index] != last + 3) fail("bench: LINE read not raised in the first accepting cycle after the AXI reset");
        if (rq_resp[index] !== OKAY || rq_data[index] !== line_now) begin
          fail($sformatf("LINE read in the first cycle after an AXI reset: expected %h, seen resp %0d data %h",
                         line_now, rq_resp[index], rq_data[index]));
        end
        if (line_now == 32'h0) fail("bench: no line registered before the AXI reset");
      end else begin
        run_plan_group();
      end
    end

    // reads around a change edge between AXI edges, and at the AXI edge that ends the next block's cycle 96
    // That AXI edge follows the change edge by one core cycle, so a LINE that changes one edge late fails there. The
    // read at the first fit edge after the core reset, which is an AXI edge, fails on one that changes an edge early.
    edge_block = -1;
    for (int block = 1; block < line_count && edge_block < 0; block++) begin
      if (line_mem[block][0] && line_edge_core(block) % 2 == 0 && (line_edge_core(block) >> 1) > now() + 8 &&
          line_mem[block + 1][0] && line_edge(block + 1) == line_edge(block) + 32) begin
        edge_block = block;
      end
    end
    if (edge_block < 0) begin
      fail("bench: no pair of blocks whose fit edges fall between AXI edges");
    end else begin
      next_block = edge_block + 1;
      target = (line_edge_core(edge_block) >> 1) - 1;
      if (line_before(edge_block) == line_value(edge_block) || line_value(edge_block) == line_value(next_block)) begin
        fail("bench: LINE does not change at the edges chosen");
      end
      wait_axi(target - accept_latency - 1);
      index = timed_read(address(0, REG_LINE), target);
      after_index = timed_read(address(0, REG_LINE), target + 3);
      line_expect_read(index, target, OKAY, line_before(edge_block), "at the AXI edge before LINE changes");
      line_expect_read(after_index, target + 3, OKAY, line_value(edge_block), "three AXI cycles later");
      target = line_edge_core(next_block) >> 1;
      wait_axi(target - accept_latency - 1);
      index = timed_read(address(0, REG_LINE), target);
      line_expect_read(index, target, OKAY, line_value(next_block), "at the AXI edge that ends the block's cycle 96");
    end

    // aborted blocks leave LINE, read at the first AXI edge after the edge of their fit slot
    for (int block = 1; block < block_count; block++) begin
      if (block_field(block, 3)[0] && (line_edge_core(block) >> 1) > now() + 4) begin
        if (line_mem[block][0] || line_value(block) != line_before(block) || line_value(block) == 32'h0) begin
          fail($sformatf("bench: line.hex gives aborted block %0d a line of its own", block));
        end
        target = (line_edge_core(block) + 1) >> 1;
        wait_axi(target - accept_latency - 1);
        index = timed_read(address(0, REG_LINE), target);
        line_expect_read(index, target, OKAY, line_before(block), "after the fit slot of an aborted block");
      end
    end

    // a write to LINE is refused and changes nothing, checked in a long window
    index = -1;
    for (int block = 0; block + 1 < line_count && index < 0; block++) begin
      if (line_mem[block][0] && (line_edge_core(block) >> 1) > now() && line_edge(block + 1) - line_edge(block) > 100) begin
        index = block;
      end
    end
    if (index < 0) fail("bench: no long LINE window for the write");
    else wait_axi((line_edge_core(index) >> 1) + 2);
    held = line_now;
    read_check(address(0, REG_LINE), held, OKAY);
    write_check(address(0, REG_LINE), 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(address(0, REG_LINE), 32'h0000_0000, 4'hF, SLVERR);
    read_check(address(0, REG_LINE), held, OKAY);
    if (line_now != held) fail("bench: LINE changed while its write was checked");
    read_check(address(0, REG_DEMAP), stage_value[0], OKAY);
    read_check(address(0, REG_PILOT_ACT), active_value[2], OKAY);

    // core reset in mid-traffic: reads and a write during it, a read in the first cycle after it
    low_first = -1;
    for (int pin = 0; pin < stim_count && low_first < 0; pin++) begin
      if (!stim_mem[pin][66]) low_first = pin;
    end
    if (low_first < 0) begin
      fail("bench: the line case has no core reset");
    end else begin
      low_last = low_first;
      while (low_last + 1 < stim_count && !stim_mem[low_last + 1][66]) low_last++;
      first = stream_base + low_first;
      last = stream_base + low_last;
      inside_first = (first + 2) >> 1;
      inside_last = (last + 1) >> 1;
      target = (last + 4) >> 1;
      if (inside_first + 6 > inside_last || inside_first - accept_latency - 1 <= now()) begin
        fail("bench: no room for three accesses during the core reset of the line case");
      end
      wait_axi(inside_first - accept_latency - 1);
      during[0] = timed_read(address(0, REG_LINE), inside_first);
      written_write = timed_write(address(0, REG_LINE), 32'h0000_0400, inside_first + 3);
      during[1] = timed_read(address(0, REG_LINE), inside_first + 6);
      after_index = timed_read(address(0, REG_LINE), target);
      line_expect_read(during[0], inside_first, SLVERR, 32'h0, "during a core reset");
      check_write_at(written_write, inside_first + 3);
      if (wq_resp[written_write] !== SLVERR) fail("LINE write during a core reset not answered SLVERR");
      line_expect_read(during[1], inside_first + 6, SLVERR, 32'h0, "during a core reset");
      line_expect_read(after_index, target, OKAY, 32'h0, "in the first cycle after a core reset");

      // Blocks in flight at the reset are forgotten, so LINE stays 0 until the first block after it.
      next_block = -1;
      for (int block = 0; block < line_count && next_block < 0; block++) begin
        if (line_mem[block][0] && block_pin(block) > low_last) next_block = block;
      end
      if (next_block < 0 || line_edge_core(next_block) % 2 != 1) begin
        fail("bench: no block after the core reset whose fit edge falls on an AXI edge");
      end else begin
        target = line_edge_core(next_block) >> 1;
        wait_axi(target - accept_latency - 1);
        index = timed_read(address(0, REG_LINE), target);
        after_index = timed_read(address(0, REG_LINE), target + 3);
        line_expect_read(index, target, OKAY, 32'h0, "at the edge of the first fit after a core reset");
        line_expect_read(after_index, target + 3, OKAY, line_value(next_block), "after the first fit after a core reset");
      end
    end

    wait_stream_end();
    final_reads();

    // both slope signs and the pilot line were read
    negative_seen = 0;
    positive_seen = 0;
    pilot_seen = 0;
    for (int block = 0; block < line_next; block++) begin
      if (line_seen[block] && line_mem[block][0]) begin
        if (line_value(block)[31]) negative_seen++;
        if (!line_value(block)[31] && line_value(block)[31:10] != 22'h0) positive_seen++;
        if (!block_field(block, 2)[16]) pilot_seen++;
      end
    end
    $display("LINE run: %0d negative and %0d positive slopes read, %0d pilot lines read", negative_seen, positive_seen,
             pilot_seen);
    if (negative_seen == 0 || positive_seen == 0 || pilot_seen == 0) fail("bench: the line case missed a slope sign or the pilot line");
  endtask

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    case (test_name)
      "axi", "sync": scenario = "short";
      default: scenario = test_name;
    endcase
    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "config", "limits", "weights": run_config();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "axi": run_axi();
      "sync": run_sync();
      "line": run_line();
      default: begin
        host_tick();
        fail($sformatf("unknown test %s", test_name));
      end
    endcase
    finish_run();
  end

endmodule
