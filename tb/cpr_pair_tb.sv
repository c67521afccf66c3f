// Self-checking testbench of cpr_pair, two engines stacked in one column.
`timescale 1ns/1ps

module cpr_pair_tb;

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
  localparam int CYCLES       = 16384;   // core cycles of one run
  localparam int AXI_CYCLES   = CYCLES / 2;
  localparam int CASE_STIM    = 8192;
  localparam int CASE_EXPECT  = 8192;
  localparam int CASE_BLOCKS  = 512;
  localparam int BLOCK_LIMIT  = 512;     // blocks of one copy
  localparam int EVENT_LIMIT  = 1024;
  localparam int QUEUE        = 1024;
  localparam int CHECK_FROM   = 8;       // first core cycle whose LLR outputs are judged
  localparam int MONITOR_FROM = 3;       // first axi cycle whose AXI outputs are judged
  localparam int SLACK        = 6;       // cycles a counter may take to show an event
  localparam int LINE_FROM    = 97;      // cycles from a block's start on the pins to the first that shows its refined line

  // CLOCKS
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  real  period_ns = 0.941;
  int   high_ps;
  int   low_ps;

  // axi_clk toggles on every core rising edge, so the two clocks share every other rising edge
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

  // Core cycle k runs from rising edge k to edge k+1, and axi cycle a covers core cycles 2a and 2a+1.
  int cycle = -1;

  // PINS
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   c0_scan_in = 8'h00;
  logic [7:0]   c1_scan_in = 8'h00;
  logic [7:0]   c0_scan_out;
  logic [7:0]   c1_scan_out;

  logic         c0_sym_valid = 1'b0;
  logic         c0_sym_start = 1'b0;
  logic [63:0]  c0_sym_data = 64'h0;
  logic         c0_llr_valid;
  logic         c0_llr_start;
  logic [119:0] c0_llr_data;
  logic         c1_sym_valid = 1'b0;
  logic         c1_sym_start = 1'b0;
  logic [63:0]  c1_sym_data = 64'h0;
  logic         c1_llr_valid;
  logic         c1_llr_start;
  logic [119:0] c1_llr_data;

  logic [31:0]  ts_in_time = 32'h0;
  logic         ts_in_sync = 1'b0;
  logic [31:0]  ts_out_time;
  logic         ts_out_sync;

  logic         s_axi_awvalid = 1'b0;
  logic         s_axi_awready;
  logic [17:0]  s_axi_awaddr = 18'h0;
  logic         s_axi_wvalid = 1'b0;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata = 32'h0;
  logic [3:0]   s_axi_wstrb = 4'h0;
  logic         s_axi_bvalid;
  logic         s_axi_bready = 1'b0;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid = 1'b0;
  logic         s_axi_arready;
  logic [17:0]  s_axi_araddr = 18'h0;
  logic         s_axi_rvalid;
  logic         s_axi_rready = 1'b0;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;

  logic         m_axi_awvalid;
  logic [17:0]  m_axi_awaddr;
  logic         m_axi_wvalid;
  logic [31:0]  m_axi_wdata;
  logic [3:0]   m_axi_wstrb;
  logic         m_axi_bready;
  logic         m_axi_arvalid;
  logic [17:0]  m_axi_araddr;
  logic         m_axi_rready;

  // Top of the column: every north request is taken and answered with DECERR at once.
  logic         m_axi_awready = 1'b1;
  logic         m_axi_wready = 1'b1;
  logic         m_axi_bvalid = 1'b1;
  logic [1:0]   m_axi_bresp = DECERR;
  logic         m_axi_arready = 1'b1;
  logic         m_axi_rvalid = 1'b1;
  logic [31:0]  m_axi_rdata = 32'h0;
  logic [1:0]   m_axi_rresp = DECERR;

  cpr_pair dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (scan_en),
    .c0_sym_valid  (c0_sym_valid),
    .c0_sym_start  (c0_sym_start),
    .c0_sym_data   (c0_sym_data),
    .c0_llr_valid  (c0_llr_valid),
    .c0_llr_start  (c0_llr_start),
    .c0_llr_data   (c0_llr_data),
    .c0_scan_in    (c0_scan_in),
    .c0_scan_out   (c0_scan_out),
    .c1_sym_valid  (c1_sym_valid),
    .c1_sym_start  (c1_sym_start),
    .c1_sym_data   (c1_sym_data),
    .c1_llr_valid  (c1_llr_valid),
    .c1_llr_start  (c1_llr_start),
    .c1_llr_data   (c1_llr_data),
    .c1_scan_in    (c1_scan_in),
    .c1_scan_out   (c1_scan_out),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .ts_in_time    (ts_in_time),
    .ts_in_sync    (ts_in_sync),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bresp   (m_axi_bresp),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .ts_out_time   (ts_out_time),
    .ts_out_sync   (ts_out_sync)
  );

  // REPORTING
  string test_name = "workload";
  int    errors = 0;
  int    plan_errors = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60) begin
      $display("MISMATCH core cycle %0d (axi cycle %0d): %s", cycle, cycle >>> 1, message);
    end
  endfunction

  // Faults of the bench's own plan are counted apart, so that they are not taken for the design's.
  function automatic void plan_fail(input string message);
    plan_errors++;
    fail({"bench plan: ", message});
  endfunction

  // CASE FILES
  logic [67:0]  case_stim [0:CASE_STIM-1];
  logic [155:0] case_expect [0:CASE_EXPECT-1];
  logic [159:0] case_blocks [0:CASE_BLOCKS-1];
  logic [63:0]  case_counts [0:0];
  int           case_position [0:CASE_EXPECT-1];   // word of its block, or -1
  string        case_name = "";
  int           case_stim_count = 0;
  int           case_expect_count = 0;
  int           case_block_count = 0;

  function automatic int case_expect_pin(input int index);
    return int'(case_expect[index][155:124]);
  endfunction

  function automatic int case_block_pin(input int index);
    return int'(case_blocks[index][159:128]);
  endfunction

  function automatic logic [31:0] case_block_field(input int index, input int field);
    return case_blocks[index][127 - 32*field -: 32];   // 0 DEMAP, 1 PRIOR, 2 PILOT, 3 flags
  endfunction

  task automatic load_case(input string name);
    string folder;
    int position;
    if (name == case_name) return;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int index = 0; index < CASE_STIM; index++) case_stim[index] = {1'b1, 67'h0};
    for (int index = 0; index < CASE_EXPECT; index++) case_expect[index] = {32'hFFFF_FFFF, 124'h0};
    for (int index = 0; index < CASE_BLOCKS; index++) case_blocks[index] = {32'hFFFF_FFFF, 128'h0};
    case_counts[0] = 64'hFFFF_FFFF_FFFF_FFFF;
    $readmemh({folder, "stim.hex"}, case_stim);
    $readmemh({folder, "expect.hex"}, case_expect);
    $readmemh({folder, "blocks.hex"}, case_blocks);
    $readmemh({folder, "counts.hex"}, case_counts);

    // Bit 67 of a stimulus line is always zero, so a set bit marks the end of the file.
    case_stim_count = 0;
    while (case_stim_count < CASE_STIM && !case_stim[case_stim_count][67]) case_stim_count++;
    case_expect_count = 0;
    while (case_expect_count < CASE_EXPECT && case_expect_pin(case_expect_count) != -1) case_expect_count++;
    case_block_count = 0;
    while (case_block_count < CASE_BLOCKS && case_block_pin(case_block_count) != -1) case_block_count++;
    if (case_stim_count == 0 || case_expect_count == 0 || case_block_count == 0 || case_counts[0][63:32] == 32'hFFFF_FFFF) begin
      plan_fail($sformatf("case %s is missing or empty", name));
    end

    position = -1;
    for (int index = 0; index < case_expect_count; index++) begin
      if (case_expect[index][120]) begin
        position = 0;
      end else if (index > 0 && position >= 0 && case_expect_pin(index) == case_expect_pin(index - 1) + 1) begin
        position++;
      end else begin
        position = -1;
      end
      case_position[index] = position;
    end
  endtask

  // expect line of a pin cycle, or -1
  function automatic int case_expect_find(input int pin);
    int low;
    int high;
    low = 0;
    high = case_expect_count - 1;
    while (low <= high) begin
      int middle;
      middle = (low + high) / 2;
      if (case_expect_pin(middle) == pin) return middle;
      if (case_expect_pin(middle) < pin) low = middle + 1;
      else high = middle - 1;
    end
    return -1;
  endfunction

  // RUN PLAN
  // Everything on the core side is planned before the clocks start, in core cycles.
  logic         core_pin_plan [0:CYCLES-1];
  logic         sync_plan [0:CYCLES-1];
  logic         axi_pin_plan [0:AXI_CYCLES-1];
  logic [65:0]  stim_plan [0:1][0:CYCLES-1];      // valid, start, data
  int           stim_owner [0:1][0:CYCLES-1];     // block of the word, or -1
  logic         expect_valid [0:1][0:CYCLES-1];
  logic [120:0] expect_word [0:1][0:CYCLES-1];    // llr_start, llr_data
  int           expect_position [0:1][0:CYCLES-1];
  bit           expect_from_case [0:1][0:CYCLES-1];

  int           block_count [0:1];
  int           block_start [0:1][0:BLOCK_LIMIT-1];      // core cycle of word 0 on the pins
  logic [31:0]  block_config [0:1][0:BLOCK_LIMIT-1][0:2];
  logic [31:0]  block_flags [0:1][0:BLOCK_LIMIT-1];
  bit           block_replayed [0:1][0:BLOCK_LIMIT-1];

  int           done_count [0:1];                        // blocks whose last LLR word leaves
  int           done_at [0:1][0:BLOCK_LIMIT-1];          // cycle BLOCKS may first show it
  int           abort_count [0:1];
  int           abort_at [0:1][0:BLOCK_LIMIT-1];         // cycle ABORTS may first show it
  int           case_streams [0:1];
  int           case_blocks_expected [0:1];              // counts.hex of the copy's only case, or -1
  int           case_aborts_expected [0:1];
  int           plan_end = 0;                            // last core cycle with a planned event
  int           stream_end = 0;                          // last core cycle of any stream
  int           last_clear [0:CYCLES-1];                 // last cycle before it with core stage 2 low

  function automatic logic core_pin(input int c);
    if (c < 0) return 1'b0;
    if (c >= CYCLES) return 1'b1;
    return core_pin_plan[c];
  endfunction

  function automatic logic core_stage2(input int c);
    return core_pin(c - 2);
  endfunction

  function automatic logic core_run(input int c);
    return core_pin(c - 1) && core_pin(c - 2);
  endfunction

  function automatic logic axi_pin(input int a);
    if (a < 0) return 1'b0;
    if (a >= AXI_CYCLES) return 1'b1;
    return axi_pin_plan[a];
  endfunction

  function automatic logic axi_stage2(input int a);
    return axi_pin(a - 2);
  endfunction

  function automatic logic axi_run(input int a);
    return axi_pin(a - 1) && axi_pin(a - 2);
  endfunction

  function automatic logic [31:0] timestamp(input int c);
    return c * 32'h9E37_79B9 + 32'h0F0F_1234;
  endfunction

  function automatic logic sync_at(input int c);
    if (c < 0 || c >= CYCLES) return 1'b0;
    return sync_plan[c];
  endfunction

  task automatic plan_clear();
    for (int c = 0; c < CYCLES; c++) begin
      core_pin_plan[c] = c > 11;
      sync_plan[c] = 1'b0;
      for (int copy = 0; copy < 2; copy++) begin
        stim_plan[copy][c] = 66'h0;
        stim_owner[copy][c] = -1;
        expect_valid[copy][c] = 1'b0;
        expect_word[copy][c] = 121'h0;
        expect_position[copy][c] = -1;
        expect_from_case[copy][c] = 1'b0;
      end
    end
    for (int a = 0; a < AXI_CYCLES; a++) axi_pin_plan[a] = a > 5;
    for (int copy = 0; copy < 2; copy++) begin
      block_count[copy] = 0;
      done_count[copy] = 0;
      abort_count[copy] = 0;
      case_streams[copy] = 0;
      case_blocks_expected[copy] = -1;
      case_aborts_expected[copy] = -1;
    end
  endtask

  function automatic void note_stream(input int last);
    if (last > stream_end) stream_end = last;
    if (last > plan_end) plan_end = last;
  endfunction

  function automatic int add_block(input int copy, input int start, input logic [31:0] demap, input logic [31:0] prior,
                                   input logic [31:0] pilot, input logic [31:0] flags, input bit replayed);
    int index;
    index = block_count[copy];
    if (index >= BLOCK_LIMIT) begin
      plan_fail("too many blocks");
      return BLOCK_LIMIT - 1;
    end
    block_start[copy][index] = start;
    block_config[copy][index][0] = demap;
    block_config[copy][index][1] = prior;
    block_config[copy][index][2] = pilot;
    block_flags[copy][index] = flags;
    block_replayed[copy][index] = replayed;
    block_count[copy]++;
    return index;
  endfunction

  // Whole case on one copy, pin cycle 0 in core cycle base. Core resets in its
  // stimulus drive core_rst_n of both copies.
  task automatic stream_case(input int copy, input string name, input int base);
    load_case(name);
    if (base + case_stim_count + 200 >= CYCLES) plan_fail($sformatf("case %s does not fit the run", name));
    for (int t = 0; t < case_stim_count; t++) begin
      stim_plan[copy][base + t] = case_stim[t][65:0];
      stim_owner[copy][base + t] = -2;
      if (!case_stim[t][66]) core_pin_plan[base + t] = 1'b0;
    end
    for (int index = 0; index < case_expect_count; index++) begin
      int c;
      c = base + case_expect_pin(index);
      expect_valid[copy][c] = 1'b1;
      expect_word[copy][c] = case_expect[index][120:0];
      expect_position[copy][c] = case_position[index];
      expect_from_case[copy][c] = 1'b1;
    end
    for (int index = 0; index < case_block_count; index++) begin
      logic [31:0] flags;
      int start;
      int block;
      start = base + case_block_pin(index);
      flags = case_block_field(index, 3);
      block = add_block(copy, start, case_block_field(index, 0), case_block_field(index, 1), case_block_field(index, 2),
                        flags, 1'b0);
      if (flags[0]) begin
        for (int word = 1; word < 32; word++) begin
          logic [67:0] line;
          line = case_stim[case_block_pin(index) + word];
          if (!line[65] || line[64]) begin
            abort_at[copy][abort_count[copy]] = start + word + 1;
            abort_count[copy]++;
            break;
          end
        end
      end
    end
    case_streams[copy]++;
    case_blocks_expected[copy] = (case_streams[copy] == 1) ? int'(case_counts[0][63:32]) : -1;
    case_aborts_expected[copy] = (case_streams[copy] == 1) ? int'(case_counts[0][31:0]) : -1;
    note_stream(base + case_expect_pin(case_expect_count - 1) + 1);
  endtask

  // One block of a case at a new start. A later block may cut it short, which only a
  // core reset makes legal.
  task automatic replay_block(input int copy, input string name, input int source, input int start);
    int pin;
    int block;
    logic [31:0] flags;
    load_case(name);
    if (source >= case_block_count) begin
      plan_fail($sformatf("case %s has no block %0d", name, source));
      return;
    end
    pin = case_block_pin(source);
    flags = case_block_field(source, 3);
    if (flags[0] || flags[2]) plan_fail($sformatf("block %0d of case %s is not complete", source, name));
    if (start + 32 + LATENCY + 8 >= CYCLES) plan_fail("replayed block does not fit the run");
    block = add_block(copy, start, case_block_field(source, 0), case_block_field(source, 1), case_block_field(source, 2),
                      flags & 32'h2, 1'b1);
    for (int word = 0; word < 32; word++) begin
      int line;
      stim_plan[copy][start + word] = case_stim[pin + word][65:0];
      stim_owner[copy][start + word] = block;
      line = case_expect_find(pin + word + LATENCY + 1);
      if (line < 0 || case_position[line] != word) begin
        plan_fail($sformatf("case %s block %0d word %0d has no LLR line", name, source, word));
      end else begin
        int c;
        c = start + word + LATENCY + 1;
        expect_valid[copy][c] = 1'b1;
        expect_word[copy][c] = case_expect[line][120:0];
        expect_position[copy][c] = word;
        expect_from_case[copy][c] = 1'b0;
      end
    end
    case_streams[copy] = 2;
    case_blocks_expected[copy] = -1;
    case_aborts_expected[copy] = -1;
    note_stream(start + 32 + LATENCY);
  endtask

  // first low pin cycle in a range, or -1
  function automatic int low_between(input int from, input int to);
    for (int c = from; c <= to; c++) begin
      if (!core_pin(c)) return c;
    end
    return -1;
  endfunction

  // Core resets applied to the planned streams. A block whose word 0 was on the pins in
  // reset cycle r or earlier loses every LLR word due in r+2 or later, and a start on
  // the pins while the domain does not run is refused.
  task automatic plan_resets();
    last_clear[0] = -1000;
    for (int c = 1; c < CYCLES; c++) last_clear[c] = core_stage2(c - 1) ? last_clear[c - 1] : c - 1;
    for (int copy = 0; copy < 2; copy++) begin
      for (int c = 0; c < CYCLES; c++) begin
        int start;
        if (!expect_valid[copy][c]) continue;
        start = c - LATENCY - 1 - expect_position[copy][c];
        if (expect_from_case[copy][c] && expect_position[copy][c] < 0) continue;
        if (!core_run(start) || low_between(start, c - 2) >= 0) begin
          if (expect_from_case[copy][c]) begin
            plan_fail($sformatf("copy %0d: the case expects an LLR word in cycle %0d that a core reset removes", copy, c));
          end
          expect_valid[copy][c] = 1'b0;
          expect_word[copy][c] = 121'h0;
          expect_position[copy][c] = -1;
        end
      end

      // A replayed block cut short by a later one must have been forgotten first.
      for (int block = 0; block < block_count[copy]; block++) begin
        int start;
        if (!block_replayed[copy][block]) continue;
        start = block_start[copy][block];
        if (!core_run(start)) continue;
        for (int word = 1; word < 32; word++) begin
          if (stim_owner[copy][start + word] != block) begin
            if (low_between(start, start + word - 1) < 0) begin
              plan_fail($sformatf("copy %0d: block at cycle %0d is cut at word %0d with no core reset before", copy, start, word));
            end
            break;
          end
        end
      end

      // Completed blocks, from the cycle after the last word's LLRs
      done_count[copy] = 0;
      for (int c = 0; c < CYCLES; c++) begin
        if (expect_valid[copy][c] && expect_position[copy][c] == 31 && done_count[copy] < BLOCK_LIMIT) begin
          done_at[copy][done_count[copy]] = c + 1;
          done_count[copy]++;
        end
      end
    end
  endtask

  // Bounds of a counter in core cycle s. An event may show up to SLACK cycles after
  // its cycle, and stage 2 low clears the counter.
  function automatic void counter_bounds(input int copy, input bit aborts, input int s, output int low, output int high);
    int cleared;
    int total;
    cleared = (s <= 0) ? -1000 : (s >= CYCLES) ? last_clear[CYCLES - 1] : last_clear[s];
    low = 0;
    high = 0;
    total = aborts ? abort_count[copy] : done_count[copy];
    for (int index = 0; index < total; index++) begin
      int event_at;
      event_at = aborts ? abort_at[copy][index] : done_at[copy][index];
      if (event_at > cleared && event_at + SLACK <= s) low++;
      if (event_at <= s && event_at + SLACK > cleared) high++;
    end
  endfunction

  // bench core reset
  task automatic plan_core_reset(input int first, input int last);
    for (int c = first; c <= last; c++) core_pin_plan[c] = 1'b0;
    for (int copy = 0; copy < 2; copy++) begin
      case_blocks_expected[copy] = -1;
      case_aborts_expected[copy] = -1;
    end
    if (last > plan_end) plan_end = last;
  endtask

  task automatic plan_sync(input int c);
    sync_plan[c] = 1'b1;
  endtask

  // workload block of copy 1, apart from copy 0's
  function automatic int rotated(input int block);
    return (block + 61) % 128;
  endfunction

  // PIN DRIVERS
  always @(posedge core_clk) begin : core_pins
    int next;
    next = cycle + 1;
    cycle <= next;
    core_rst_n <= core_pin(next);
    if (next >= 0 && next < CYCLES) begin
      {c0_sym_valid, c0_sym_start, c0_sym_data} <= stim_plan[0][next];
      {c1_sym_valid, c1_sym_start, c1_sym_data} <= stim_plan[1][next];
    end else begin
      {c0_sym_valid, c0_sym_start, c0_sym_data} <= 66'h0;
      {c1_sym_valid, c1_sym_start, c1_sym_data} <= 66'h0;
    end
    ts_in_time <= timestamp(next);
    ts_in_sync <= sync_at(next);
  end

  // CORE CHECKS
  int          llr_words [0:1];
  logic [31:0] snap_time_state [0:1];
  int          snap_low_state [0:1];
  int          snap_high_state [0:1];
  logic [31:0] snap_time_seen [0:1][0:CYCLES-1];
  int          snap_low_seen [0:1][0:CYCLES-1];
  int          snap_high_seen [0:1][0:CYCLES-1];
  int          snapshots_taken [0:1];

  // workload figures
  bit          measure = 1'b0;
  int          taken_cycle [0:1][0:8191];
  int          taken_head [0:1];
  int          taken_tail [0:1];
  int          taken_first [0:1];
  int          taken_last [0:1];
  realtime     taken_first_time [0:1];
  realtime     taken_last_time [0:1];
  int          latency_min = 1000000;
  int          latency_max = -1;

  task automatic core_check(input int c);
    for (int copy = 0; copy < 2; copy++) begin
      logic valid;
      logic start;
      logic [119:0] data;
      valid = (copy == 0) ? c0_llr_valid : c1_llr_valid;
      start = (copy == 0) ? c0_llr_start : c1_llr_start;
      data = (copy == 0) ? c0_llr_data : c1_llr_data;

      // INPUT WORDS
      if (measure && stim_plan[copy][c][65] && core_run(c)) begin
        taken_cycle[copy][taken_tail[copy] % 8192] = c;
        taken_tail[copy]++;
        if (taken_first[copy] < 0) begin
          taken_first[copy] = c;
          taken_first_time[copy] = $realtime;
        end
        taken_last[copy] = c;
        taken_last_time[copy] = $realtime;
      end

      // LLR OUTPUTS
      if (c >= CHECK_FROM) begin
        if (expect_valid[copy][c]) begin
          if (valid !== 1'b1 || start !== expect_word[copy][c][120] || data !== expect_word[copy][c][119:0]) begin
            fail($sformatf("c%0d LLR word %0d of the block from cycle %0d: expected start %0d data %h, seen valid %b start %b data %h",
                           copy, expect_position[copy][c], c - LATENCY - 1 - expect_position[copy][c],
                           expect_word[copy][c][120], expect_word[copy][c][119:0], valid, start, data));
          end
          llr_words[copy]++;
        end else if (valid !== 1'b0 || start !== 1'b0 || data !== 120'h0) begin
          fail($sformatf("c%0d no LLR word due, seen valid %b start %b data %h", copy, valid, start, data));
        end

        // Every LLR word leaves exactly LATENCY cycles after its symbols entered the port register.
        if (valid === 1'b1) begin
          int source;
          source = c - LATENCY - 1;
          if (source < 0 || !stim_plan[copy][source][65] || !core_run(source)) begin
            fail($sformatf("c%0d LLR word with no symbol word taken in cycle %0d", copy, source));
          end else if (start !== stim_plan[copy][source][64]) begin
            fail($sformatf("c%0d llr_start %b but sym_start was %b in cycle %0d", copy, start, stim_plan[copy][source][64], source));
          end
          if (measure) begin
            if (taken_head[copy] < taken_tail[copy]) begin
              int latency;
              latency = c - taken_cycle[copy][taken_head[copy] % 8192] - 1;
              taken_head[copy]++;
              if (latency < latency_min) latency_min = latency;
              if (latency > latency_max) latency_max = latency;
            end else begin
              fail($sformatf("c%0d LLR word with no symbol word waiting", copy));
            end
          end
        end
      end

      // SNAPSHOT MODEL
      // Copy k sees the strobe k+1 cycles after the pair's ts_in pins.
      snap_time_seen[copy][c] = snap_time_state[copy];
      snap_low_seen[copy][c] = snap_low_state[copy];
      snap_high_seen[copy][c] = snap_high_state[copy];
      if (!core_stage2(c)) begin
        snap_time_state[copy] = 32'h0;
        snap_low_state[copy] = 0;
        snap_high_state[copy] = 0;
      end else if (core_run(c) && sync_at(c - 1 - copy)) begin
        int low;
        int high;
        counter_bounds(copy, 1'b0, c, low, high);
        snap_time_state[copy] = timestamp(c - 1 - copy);
        snap_low_state[copy] = low;
        snap_high_state[copy] = high;
        snapshots_taken[copy]++;
      end
    end

    // TIMESTAMP CHAIN
    if (c >= 2 && (ts_out_time !== timestamp(c - 2) || ts_out_sync !== sync_at(c - 2))) begin
      fail($sformatf("ts_out expected time %h sync %b (ts_in of cycle %0d), seen time %h sync %b",
                     timestamp(c - 2), sync_at(c - 2), c - 2, ts_out_time, ts_out_sync));
    end
  endtask

  // COPY MODELS
  // Copy 1 takes a forwarded access in a cycle the pair's ports do not show, so a
  // change of its active set is known only to lie within a window.
  logic [31:0] staging [0:1][0:2];
  logic [31:0] active [0:1][0:2];
  int          change_count [0:1];
  int          change_from [0:1][0:EVENT_LIMIT-1];    // first core cycle the new set may show
  int          change_to [0:1][0:EVENT_LIMIT-1];      // first core cycle it must show
  logic [31:0] change_value [0:1][0:EVENT_LIMIT-1][0:2];
  int          commit_count [0:1];

  function automatic logic [31:0] reset_value(input int field);
    return (field == 0) ? DEMAP_RESET : (field == 1) ? PRIOR_RESET : PILOT_RESET;
  endfunction

  function automatic logic [11:0] field_offset(input int field);
    return (field == 0) ? REG_DEMAP : (field == 1) ? REG_PRIOR : REG_PILOT;
  endfunction

  function automatic void add_change(input int copy, input int from, input int to);
    int index;
    index = change_count[copy];
    if (index >= EVENT_LIMIT) return;
    change_from[copy][index] = from;
    change_to[copy][index] = to;
    for (int field = 0; field < 3; field++) change_value[copy][index][field] = active[copy][field];
    change_count[copy]++;
  endfunction

  function automatic void models_reset(input int from, input int to);
    for (int copy = 0; copy < 2; copy++) begin
      for (int field = 0; field < 3; field++) begin
        staging[copy][field] = reset_value(field);
        active[copy][field] = reset_value(field);
      end
      add_change(copy, from, to);
    end
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe,
                                        input logic [31:0] mask);
    logic [31:0] value;
    value = old_value;
    for (int lane = 0; lane < 4; lane++) begin
      if (strobe[lane]) value[8*lane +: 8] = data[8*lane +: 8];
    end
    return value & mask;
  endfunction

  function automatic bit core_register(input logic [11:0] offset);
    return offset == REG_BLOCKS || offset == REG_ABORTS || offset == REG_SNAP_TIME || offset == REG_SNAP_BLOCKS ||
           offset == REG_LINE;
  endfunction

  // write response and effect
  function automatic logic [1:0] write_effect(input int copy, input logic [17:0] addr, input logic [31:0] data,
                                              input logic [3:0] strobe, input int from, input int to);
    logic [11:0] offset;
    offset = {addr[11:2], 2'b00};
    case (offset)
      REG_DEMAP: staging[copy][0] = merge(staging[copy][0], data, strobe, DEMAP_MASK);
      REG_PRIOR: staging[copy][1] = merge(staging[copy][1], data, strobe, PRIOR_MASK);
      REG_PILOT: staging[copy][2] = merge(staging[copy][2], data, strobe, PILOT_MASK);
      REG_CTRL: begin
        if (data[0] && strobe[0]) begin
          for (int field = 0; field < 3; field++) active[copy][field] = staging[copy][field];
          add_change(copy, from, to);
          commit_count[copy]++;
        end
      end
      default: return SLVERR;
    endcase
    return OKAY;
  endfunction

  // LINE MODEL
  // The bench has no model of the refined line. It knows when LINE must read 0 and when
  // it must hold its value, and leaves the value itself to the engine bench. A read takes
  // LINE at an axi_clk edge, so it sees LINE as it was in an odd core cycle.
  bit          line_seen [0:1];           // a LINE value was read since the last core reset
  logic [31:0] line_seen_value [0:1];
  int          line_seen_from [0:1];      // earliest core cycle that read can have seen
  int          line_reads [0:3];          // judged as 0, as held, as free, and refused in reset

  // Fits that change LINE between a read of core cycle from and one of core cycle to.
  // Aborted blocks and blocks refused at the pins have none.
  function automatic bit line_fit_between(input int copy, input int from, input int to);
    for (int block = 0; block < block_count[copy]; block++) begin
      int shown;
      if (block_flags[copy][block][0] || !core_run(block_start[copy][block])) continue;
      shown = block_start[copy][block] + LINE_FROM;
      if (shown > from && shown <= to) return 1'b1;
    end
    return 1'b0;
  endfunction

  // LINE may differ from 0 in core cycle s
  function automatic bit line_may_show(input int copy, input int s);
    int cleared;
    cleared = (s <= 0) ? -1000 : (s >= CYCLES) ? last_clear[CYCLES - 1] : last_clear[s];
    for (int block = 0; block < block_count[copy]; block++) begin
      int start;
      start = block_start[copy][block];
      if (block_flags[copy][block][0] || !core_run(start)) continue;
      if (start > cleared && start + LINE_FROM <= s) return 1'b1;
    end
    return 1'b0;
  endfunction

  // read served somewhere in core cycles low to high
  function automatic bit read_matches(input int copy, input logic [17:0] addr, input int low, input int high,
                                      input logic [1:0] resp, input logic [31:0] data, output string expected);
    logic [11:0] offset;
    bit run_high;
    bit run_low;
    bit value_ok;
    offset = {addr[11:2], 2'b00};
    run_high = 1'b1;
    run_low = 1'b1;
    for (int c = low; c <= high; c++) begin
      if (core_run(c)) run_low = 1'b0;
      else run_high = 1'b0;
    end
    case (offset)
      REG_ID: begin
        expected = $sformatf("OKAY %h", ID_VALUE);
        return resp == OKAY && data == ID_VALUE;
      end
      REG_CTRL: begin
        expected = "OKAY 0";
        return resp == OKAY && data == 32'h0;
      end
      // Bit 0 is judged only where stage 2 and the run state agree, since the two
      // differ in the first cycle of a reset.
      REG_STATUS: begin
        bit all_high;
        bit all_low;
        all_high = 1'b1;
        all_low = 1'b1;
        for (int c = low; c <= high; c++) begin
          if (core_stage2(c) || core_run(c)) all_low = 1'b0;
          if (!core_stage2(c) || !core_run(c)) all_high = 1'b0;
        end
        expected = $sformatf("OKAY bit 1 set, bit 0 %s", all_high ? "1" : all_low ? "0" : "either");
        return resp == OKAY && data[31:1] == 31'h1 && (all_high ? data[0] : all_low ? !data[0] : 1'b1);
      end
      REG_DEMAP, REG_PRIOR, REG_PILOT: begin
        int field;
        field = (offset == REG_DEMAP) ? 0 : (offset == REG_PRIOR) ? 1 : 2;
        expected = $sformatf("OKAY %h", staging[copy][field]);
        return resp == OKAY && data == staging[copy][field];
      end
      REG_DEMAP_ACT, REG_PRIOR_ACT, REG_PILOT_ACT: begin
        int field;
        field = (offset == REG_DEMAP_ACT) ? 0 : (offset == REG_PRIOR_ACT) ? 1 : 2;
        expected = $sformatf("OKAY %h", active[copy][field]);
        return resp == OKAY && data == active[copy][field];
      end
      REG_BLOCKS, REG_ABORTS, REG_SNAP_BLOCKS: begin
        int min_value;
        int max_value;
        min_value = 1 << 30;
        max_value = -1;
        for (int c = low; c <= high; c++) begin
          int bound_low;
          int bound_high;
          if (offset == REG_SNAP_BLOCKS) begin
            bound_low = snap_low_seen[copy][c];
            bound_high = snap_high_seen[copy][c];
          end else begin
            counter_bounds(copy, offset == REG_ABORTS, c, bound_low, bound_high);
          end
          if (bound_low < min_value) min_value = bound_low;
          if (bound_high > max_value) max_value = bound_high;
        end
        value_ok = resp == OKAY && int'(data) >= min_value && int'(data) <= max_value;
        expected = $sformatf("OKAY %0d to %0d", min_value, max_value);
      end
      REG_SNAP_TIME: begin
        value_ok = 1'b0;
        for (int c = low; c <= high; c++) begin
          if (data == snap_time_seen[copy][c]) value_ok = resp == OKAY;
        end
        expected = $sformatf("OKAY %h", snap_time_seen[copy][high]);
      end
      // LINE reads 0 until the first fit after a core reset, holds its value between fits,
      // and repeats the slope's sign bit 27 in bits 31 to 28.
      REG_LINE: begin
        bit zero;
        bit held;
        int first;
        int last;
        first = low | 1;
        last = (high - 1) | 1;
        zero = 1'b1;
        for (int c = first; c <= last; c += 2) begin
          if (line_may_show(copy, c)) zero = 1'b0;
        end
        held = line_seen[copy] && !line_fit_between(copy, line_seen_from[copy], last) &&
               last_clear[(last < CYCLES) ? last : CYCLES - 1] < line_seen_from[copy];
        if (zero) begin
          expected = "OKAY 0";
          value_ok = resp == OKAY && data == 32'h0;
        end else if (held) begin
          expected = $sformatf("OKAY %h, as read before with no fit between", line_seen_value[copy]);
          value_ok = resp == OKAY && data == line_seen_value[copy];
        end else begin
          expected = "OKAY with bits 31 to 28 equal to bit 27";
          value_ok = resp == OKAY && data[31:28] == {4{data[27]}};
        end
        if (resp == OKAY) begin
          line_reads[zero ? 0 : held ? 1 : 2]++;
          line_seen[copy] = 1'b1;
          line_seen_value[copy] = data;
          line_seen_from[copy] = first;
        end else begin
          if (resp == SLVERR) line_reads[3]++;
          line_seen[copy] = 1'b0;
        end
      end
      default: begin
        expected = "SLVERR";
        return resp == SLVERR;
      end
    endcase

    // Core-domain registers answer SLVERR with data 0 while the core domain does not run.
    if (run_low) begin
      expected = "SLVERR 0";
      return resp == SLVERR && data == 32'h0;
    end
    if (!run_high) begin
      expected = {expected, " or SLVERR 0"};
      return value_ok || (resp == SLVERR && data == 32'h0);
    end
    return value_ok;
  endfunction

  // AXI HOST
  // Two channel machines, writes and reads, each offering its queued requests in
  // order. At the end of axi cycle a they take what the pins showed and choose the
  // pins of cycle a+1. The host master shares axi_rst_n with the column.
  typedef struct {
    logic [17:0] addr;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          start;      // earliest axi cycle to offer it
    int          hold;       // cycles its response waits for ready
    bit          overlap;    // may be offered while the one before waits for its response
    int          offer;
    int          accept;
    int          respond;    // first cycle its response is valid
    int          finish;
    logic [1:0]  resp;
    logic [31:0] rdata;
    bit          done;
    bit          lost;
  } request_t;

  localparam int WRITE = 0;
  localparam int READ = 1;

  request_t    requests [0:1][0:QUEUE-1];
  int          channel_total [0:1];
  int          channel_next [0:1];
  bit          channel_offering [0:1];
  int          channel_answer [0:1];
  int          channel_seen [0:1];
  logic        valid_next [0:1];
  logic        ready_next [0:1];
  logic [17:0] addr_next [0:1];
  logic [31:0] data_next = 32'h0;
  logic [3:0]  strobe_next = 4'h0;

  task automatic channel_step(input int channel, input int a);
    int index;
    if (!axi_pin(a)) begin
      for (index = channel_answer[channel]; index < channel_next[channel] + int'(channel_offering[channel]); index++) begin
        requests[channel][index].lost = 1'b1;
        requests[channel][index].done = 1'b1;
      end
      channel_next[channel] = index;
      channel_answer[channel] = index;
      channel_offering[channel] = 1'b0;
      channel_seen[channel] = 0;
    end else begin
      logic response_valid;
      logic response_ready;
      logic accepted;
      response_valid = (channel == WRITE) ? s_axi_bvalid : s_axi_rvalid;
      response_ready = (channel == WRITE) ? s_axi_bready : s_axi_rready;
      accepted = (channel == WRITE) ? (s_axi_awready && s_axi_wready) : s_axi_arready;
      index = channel_answer[channel];
      if (index < channel_next[channel] && response_valid === 1'b1) begin
        if (requests[channel][index].respond < 0) requests[channel][index].respond = a;
        if (response_ready) begin
          requests[channel][index].resp = (channel == WRITE) ? s_axi_bresp : s_axi_rresp;
          requests[channel][index].rdata = (channel == WRITE) ? 32'h0 : s_axi_rdata;
          requests[channel][index].finish = a;
          requests[channel][index].done = 1'b1;
          channel_answer[channel]++;
          channel_seen[channel] = 0;
        end else begin
          channel_seen[channel]++;
        end
      end
      if (channel_offering[channel] && accepted === 1'b1) begin
        requests[channel][channel_next[channel]].accept = a;
        channel_next[channel]++;
        channel_offering[channel] = 1'b0;
      end
    end

    if (!axi_pin(a + 1)) begin
      valid_next[channel] = 1'b0;
      ready_next[channel] = 1'b0;
    end else begin
      index = channel_next[channel];
      if (!channel_offering[channel] && index < channel_total[channel] && requests[channel][index].start <= a + 1 &&
          (channel_answer[channel] == index || requests[channel][index].overlap)) begin
        channel_offering[channel] = 1'b1;
        requests[channel][index].offer = a + 1;
        addr_next[channel] = requests[channel][index].addr;
        if (channel == WRITE) begin
          data_next = requests[channel][index].data;
          strobe_next = requests[channel][index].strobe;
        end
      end
      valid_next[channel] = channel_offering[channel];
      index = channel_answer[channel];
      ready_next[channel] = index < channel_next[channel] && channel_seen[channel] >= requests[channel][index].hold;
    end
  endtask

  always @(posedge axi_clk) begin : axi_pins
    axi_rst_n <= axi_pin((cycle + 1) >>> 1);
    s_axi_awvalid <= valid_next[WRITE];
    s_axi_wvalid <= valid_next[WRITE];
    s_axi_awaddr <= addr_next[WRITE];
    s_axi_wdata <= data_next;
    s_axi_wstrb <= strobe_next;
    s_axi_bready <= ready_next[WRITE];
    s_axi_arvalid <= valid_next[READ];
    s_axi_araddr <= addr_next[READ];
    s_axi_rready <= ready_next[READ];
  end

  // AXI MONITOR
  // The pair's slave port is copy 0's. The monitor follows the transaction in flight
  // through the column: hop 0 is served by copy 0, hop 1 by copy 1, and any higher
  // hop leaves copy 1 on the pair's north port with two hops taken off.
  bit          busy = 1'b0;            // a transaction is in flight
  logic        t_write;
  logic [17:0] t_addr;
  logic [31:0] t_data;
  logic [3:0]  t_strobe;
  int          t_hop;
  int          t_accept;
  int          t_first = -1;           // first cycle with its response valid
  int          t_north = 0;            // north port: 0 not yet, 1 request sent, 2 answered
  int          t_north_request;
  int          t_north_answer;
  logic [1:0]  t_resp;
  logic [31:0] t_rdata;
  int          free_from = 0;          // first cycle the slave may accept
  int          write_since = -1;       // first cycle of the write request now on the pins
  int          read_since = -1;
  bit          late_reported = 1'b0;
  logic [45:0] south_early;            // AXI outputs in the first core cycle of the axi cycle
  logic [71:0] north_early;
  logic [17:0] north_awaddr = 18'h0;
  logic [31:0] north_wdata = 32'h0;
  logic [3:0]  north_wstrb = 4'h0;
  logic [17:0] north_araddr = 18'h0;

  // statistics
  int          served [0:3];           // by hop: 0, 1, 2 and above, cancelled by a reset
  int          refused = 0;            // requests on the pins while the AXI domain is in reset
  int          contest_same = 0;       // write and read first valid in the same cycle
  int          contest_read_first = 0; // read valid before the write
  int          contest_write_first = 0;// write valid before the read, both waiting for a busy slave
  int          contest_free = 0;       // orders not judged

  function automatic logic [45:0] south_outputs();
    return {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rresp, s_axi_rdata,
            m_axi_awvalid, m_axi_wvalid, m_axi_bready, m_axi_arvalid, m_axi_rready};
  endfunction

  function automatic logic [71:0] north_outputs();
    return {m_axi_awaddr, m_axi_wdata, m_axi_wstrb, m_axi_araddr};
  endfunction

  function automatic string kind(input logic is_write);
    return is_write ? "write" : "read";
  endfunction

  task automatic axi_monitor(input int a);
    logic write_request;
    logic write_accept;
    logic read_accept;
    logic run;

    run = axi_run(a);
    write_request = s_axi_awvalid && s_axi_wvalid;

    if (a < MONITOR_FROM) begin
      busy = 0;
      free_from = a + 1;
      write_since = -1;
      read_since = -1;
      return;
    end

    // Every AXI output changes only at an axi_clk edge.
    if (south_outputs() !== south_early || north_outputs() !== north_early) begin
      fail("an AXI output changed between two axi_clk edges");
    end

    // IDLE VALUES
    if (s_axi_bvalid !== 1'b1 && s_axi_bresp !== 2'b00) fail($sformatf("s_axi_bresp %b while bvalid is low", s_axi_bresp));
    if (s_axi_rvalid !== 1'b1 && (s_axi_rresp !== 2'b00 || s_axi_rdata !== 32'h0)) begin
      fail($sformatf("s_axi_rresp %b rdata %h while rvalid is low", s_axi_rresp, s_axi_rdata));
    end
    if (s_axi_awready !== s_axi_wready) fail($sformatf("s_axi_awready %b and wready %b differ", s_axi_awready, s_axi_wready));
    if (s_axi_awready === 1'b1 && !write_request) fail("s_axi_awready without a write request");
    if (s_axi_arready === 1'b1 && !s_axi_arvalid) fail("s_axi_arready without a read request");
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid})) fail("unknown s_axi ready or valid");
    if (write_request && write_since < 0) write_since = a;
    if (s_axi_arvalid && read_since < 0) read_since = a;

    // RESET
    if (!run) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid) begin
        fail($sformatf("s_axi ready or response valid while the AXI domain is in reset (awready %b arready %b bvalid %b rvalid %b)",
                       s_axi_awready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end
      if (busy) served[3]++;
      if (write_request || s_axi_arvalid) refused++;
      busy = 0;
      free_from = a + 1;
      if (!axi_stage2(a) && axi_stage2(a - 1)) models_reset(2*a - 2, 2*a + 2);
      north_check(a);
      if (!write_request) write_since = -1;
      if (!s_axi_arvalid) read_since = -1;
      return;
    end

    // RESPONSES
    if (busy) begin
      logic valid_now;
      logic ready_now;
      logic [1:0] resp_now;
      logic [31:0] data_now;
      int earliest;
      valid_now = t_write ? s_axi_bvalid : s_axi_rvalid;
      ready_now = t_write ? s_axi_bready : s_axi_rready;
      resp_now = t_write ? s_axi_bresp : s_axi_rresp;
      data_now = t_write ? 32'h0 : s_axi_rdata;
      if (t_write ? s_axi_rvalid : s_axi_bvalid) fail($sformatf("s_axi response of a %s during a %s", kind(!t_write), kind(t_write)));
      case (t_hop)
        0: earliest = t_accept + 1;
        1: earliest = t_accept + 3;
        default: earliest = (t_north == 2) ? t_north_answer + 2 : 1 << 30;
      endcase
      if (valid_now) begin
        if (a < earliest) begin
          fail($sformatf("%s at hop %0d accepted in axi cycle %0d answered in %0d, before the column can answer it",
                         kind(t_write), t_hop, t_accept, a));
        end
        if (t_first < 0) begin
          t_first = a;
          t_resp = resp_now;
          t_rdata = data_now;
          judge_response(a, resp_now, data_now);
        end else if (resp_now !== t_resp || data_now !== t_rdata) begin
          fail($sformatf("s_axi response changed from %b %h to %b %h before it was taken", t_resp, t_rdata, resp_now, data_now));
        end
        if (ready_now) begin
          busy = 0;
          free_from = a + 1;
        end
      end else if (t_first >= 0) begin
        fail("s_axi response valid fell before it was taken");
        busy = 0;
        free_from = a + 1;
      end else if (a - ((t_hop >= 2 && t_north == 2) ? t_north_answer : t_accept) > 40) begin
        fail($sformatf("%s at hop %0d accepted in axi cycle %0d got no response", kind(t_write), t_hop, t_accept));
        busy = 0;
        free_from = a + 1;
      end
    end else if (s_axi_bvalid || s_axi_rvalid) begin
      fail($sformatf("s_axi response with no transaction in flight (bvalid %b rvalid %b)", s_axi_bvalid, s_axi_rvalid));
    end

    north_check(a);

    // ACCEPTS
    write_accept = write_request && s_axi_awready && s_axi_wready;
    read_accept = s_axi_arvalid && s_axi_arready;
    if (write_accept && read_accept) fail("a write and a read accepted in the same cycle");
    if (write_accept || read_accept) begin
      if (busy || a < free_from) fail($sformatf("%s accepted while a transaction is in flight", kind(write_accept)));
      if (write_request && s_axi_arvalid) judge_order(write_accept);
      busy = 1;
      t_write = write_accept;
      t_addr = write_accept ? s_axi_awaddr : s_axi_araddr;
      t_data = s_axi_wdata;
      t_strobe = s_axi_wstrb;
      t_hop = int'(t_addr[17:12]);
      t_accept = a;
      t_first = -1;
      t_north = 0;
      late_reported = 1'b0;
      served[(t_hop > 2) ? 2 : t_hop]++;
      if (write_accept) write_since = -1;
      if (read_accept) read_since = -1;
    end else if (!busy && !late_reported && (write_since >= 0 || read_since >= 0)) begin
      int waiting;
      waiting = (write_since >= 0 && (read_since < 0 || write_since < read_since)) ? write_since : read_since;
      if (waiting < free_from) waiting = free_from;
      if (a - waiting >= 8) begin
        fail($sformatf("request waiting since axi cycle %0d not accepted by an idle slave", waiting));
        late_reported = 1'b1;
      end
    end
    if (!write_request) write_since = -1;
    if (!s_axi_arvalid) read_since = -1;
  endtask

  // Arbitration. The write goes first when both kinds first became valid in the same
  // cycle, the read when it was valid first, and the write when it was valid first and
  // both waited for a busy slave. Other orders are not judged.
  task automatic judge_order(input logic write_accept);
    int rule;   // 1 write, 2 read, 0 open
    rule = 0;
    if (write_since == read_since && read_since >= free_from) begin
      rule = 1;
      contest_same++;
    end else if (read_since < write_since) begin
      rule = 2;
      contest_read_first++;
    end else if (write_since < read_since && read_since < free_from) begin
      rule = 1;
      contest_write_first++;
    end else begin
      contest_free++;
      $display("axi cycle %0d: the %s was served first, with the write valid since %0d, the read since %0d and the slave free from %0d (order not judged)",
               now(), kind(write_accept), write_since, read_since, free_from);
    end
    if (rule != 0 && write_accept != (rule == 1)) begin
      fail($sformatf("arbitration: the %s was served first (write valid since axi cycle %0d, read since %0d, slave free from %0d)",
                     kind(write_accept), write_since, read_since, free_from));
    end
  endtask

  task automatic judge_response(input int a, input logic [1:0] resp, input logic [31:0] data);
    string expected;
    bit match;
    logic [1:0] write_resp;
    int low;
    int high;
    case (t_hop)
      0: begin
        low = 2*t_accept;
        high = 2*t_accept + 1;
      end
      1: begin
        low = 2*t_accept + 2;
        high = 2*a - 3;
      end
      default: begin
        low = 0;
        high = 0;
      end
    endcase
    if (t_hop >= 2) begin
      expected = "DECERR 0";
      match = resp == DECERR && data == 32'h0;
    end else if (t_write) begin
      // The commit of a copy acts at the edge that ends the cycle it takes the write in.
      write_resp = write_effect(t_hop, t_addr, t_data, t_strobe, low + 2, high + 1);
      expected = (write_resp == OKAY) ? "OKAY" : "SLVERR";
      match = resp == write_resp;
    end else begin
      match = read_matches(t_hop, t_addr, low, high, resp, data, expected);
    end
    if (!match) begin
      fail($sformatf("%s of %h (hop %0d, offset %h) accepted in axi cycle %0d: expected %s, seen resp %b data %h",
                     kind(t_write), t_addr, t_hop, {t_addr[11:2], 2'b00}, t_accept, expected, resp, data));
    end
  endtask

  // The pair's north port is copy 1's master, with every input tied off.
  task automatic north_check(input int a);
    logic [17:0] forwarded;
    bit new_request;
    forwarded = {t_addr[17:12] - 6'd2, t_addr[11:0]};
    new_request = 1'b0;
    if (m_axi_awvalid !== m_axi_wvalid) fail($sformatf("m_axi_awvalid %b and wvalid %b differ", m_axi_awvalid, m_axi_wvalid));

    // The reset acts at the end of the first cycle with stage 2 low.
    if (!axi_stage2(a - 1)) begin
      if (m_axi_awvalid !== 1'b0 || m_axi_arvalid !== 1'b0 || m_axi_bready !== 1'b0 || m_axi_rready !== 1'b0) begin
        fail("m_axi valid or ready during or right after an AXI reset");
      end
      if (m_axi_awaddr !== 18'h0 || m_axi_wdata !== 32'h0 || m_axi_wstrb !== 4'h0 || m_axi_araddr !== 18'h0) begin
        fail($sformatf("m_axi request not cleared by the AXI reset: awaddr %h wdata %h wstrb %h araddr %h",
                       m_axi_awaddr, m_axi_wdata, m_axi_wstrb, m_axi_araddr));
      end
      north_keep();
      return;
    end
    if (!axi_run(a)) begin
      north_keep();
      return;
    end

    if (m_axi_awvalid === 1'b1 || m_axi_arvalid === 1'b1) begin
      if (!(busy && t_hop >= 2 && t_north == 0)) begin
        fail($sformatf("m_axi request with no forwarded request waiting (awvalid %b arvalid %b)", m_axi_awvalid, m_axi_arvalid));
      end else if (a < t_accept + 2) begin
        fail($sformatf("request accepted in axi cycle %0d left the north port in %0d, before copy 1 could take it", t_accept, a));
      end else if (t_write ? m_axi_arvalid : m_axi_awvalid) begin
        fail($sformatf("m_axi %s request for a forwarded %s", kind(!t_write), kind(t_write)));
      end else if (t_write ? (m_axi_awaddr !== forwarded || m_axi_wdata !== t_data || m_axi_wstrb !== t_strobe)
                           : m_axi_araddr !== forwarded) begin
        fail($sformatf("m_axi %s: expected address %h data %h strobe %h, seen awaddr %h wdata %h wstrb %h araddr %h",
                       kind(t_write), forwarded, t_data, t_strobe, m_axi_awaddr, m_axi_wdata, m_axi_wstrb, m_axi_araddr));
      end
      if (busy && t_hop >= 2 && t_north == 0) begin
        new_request = 1'b1;
        t_north = 1;
        t_north_request = a;
      end
      if (m_axi_bready === 1'b1 || m_axi_rready === 1'b1) fail("m_axi ready high in the cycle of its request");
    end else if (m_axi_bready === 1'b1 || m_axi_rready === 1'b1) begin
      if (!(busy && t_hop >= 2 && t_north == 1)) begin
        fail($sformatf("m_axi bready %b rready %b with no forwarded request waiting for its response", m_axi_bready, m_axi_rready));
      end else if (m_axi_bready === 1'b1 && m_axi_rready === 1'b1) begin
        fail("m_axi bready and rready together");
      end else if (t_write ? m_axi_rready : m_axi_bready) begin
        fail($sformatf("m_axi ready of a %s for a forwarded %s", kind(!t_write), kind(t_write)));
      end else begin
        t_north = 2;
        t_north_answer = a;
      end
    end else if (busy && t_hop >= 2) begin
      if (t_north == 0 && a - t_accept > 20) begin
        fail($sformatf("forwarded %s accepted in axi cycle %0d never left the north port", kind(t_write), t_accept));
        t_north = 2;
        t_north_answer = a;
      end else if (t_north == 1 && a - t_north_request > 20) begin
        fail($sformatf("forwarded %s sent north in axi cycle %0d never took its response", kind(t_write), t_north_request));
        t_north = 2;
        t_north_answer = a;
      end
    end
    if ($isunknown({m_axi_awvalid, m_axi_arvalid, m_axi_bready, m_axi_rready})) fail("unknown m_axi valid or ready");

    // Request fields hold the last forwarded request.
    if (!new_request) begin
      if (m_axi_awaddr !== north_awaddr || m_axi_wdata !== north_wdata || m_axi_wstrb !== north_wstrb ||
          m_axi_araddr !== north_araddr) begin
        fail($sformatf("m_axi request fields changed with no new request: awaddr %h wdata %h wstrb %h araddr %h",
                       m_axi_awaddr, m_axi_wdata, m_axi_wstrb, m_axi_araddr));
      end
    end else if (t_write) begin
      if (!(m_axi_araddr === north_araddr || m_axi_araddr === forwarded)) fail("m_axi_araddr changed by a forwarded write");
    end else begin
      if (!(m_axi_awaddr === north_awaddr || m_axi_awaddr === forwarded) || m_axi_wdata !== north_wdata ||
          m_axi_wstrb !== north_wstrb) begin
        fail("m_axi write fields changed by a forwarded read");
      end
    end
    north_keep();
  endtask

  task automatic north_keep();
    north_awaddr = m_axi_awaddr;
    north_wdata = m_axi_wdata;
    north_wstrb = m_axi_wstrb;
    north_araddr = m_axi_araddr;
  endtask

  // SEQUENCER
  event axi_sampled;
  int   watchdog_cycle = CYCLES - 8;

  always @(negedge core_clk) begin : sequencer
    if (cycle >= 0) begin
      core_check(cycle);
      if (cycle[0]) begin
        axi_monitor(cycle >>> 1);
        channel_step(WRITE, cycle >>> 1);
        channel_step(READ, cycle >>> 1);
        -> axi_sampled;
      end else begin
        south_early = south_outputs();
        north_early = north_outputs();
      end
      if (cycle >= watchdog_cycle) begin
        fail("watchdog: the run did not finish");
        finish_run();
      end
      if (errors > 300) finish_run();
    end
  end

  task automatic finish_run();
    $display("run %s: c0 %0d and c1 %0d LLR words checked; AXI hop 0 %0d, hop 1 %0d, hop 2 and above %0d, cancelled by reset %0d, refused in reset %0d",
             test_name, llr_words[0], llr_words[1], served[0], served[1], served[2], served[3], refused);
    $display("contested accepts: %0d first valid together, %0d read first, %0d write first while busy, %0d not judged",
             contest_same, contest_read_first, contest_write_first, contest_free);
    $display("LINE reads: %0d judged as 0, %0d as held, %0d free, %0d refused in a core reset",
             line_reads[0], line_reads[1], line_reads[2], line_reads[3]);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches (%0d of them in the bench plan)", errors, plan_errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // HOST TASKS
  int accept_latency = 1;     // axi cycles from offer to accept at an idle slave
  int turnaround = 0;         // further cycles before the slave takes a request that waited for it
  int hop_latency [0:2];      // axi cycles from accept to response, by hop

  function automatic int now();
    return cycle >>> 1;
  endfunction

  task automatic tick();
    @(axi_sampled);
  endtask

  task automatic wait_axi(input int target);
    while (now() < target) tick();
  endtask

  function automatic logic [17:0] address(input int hop, input logic [11:0] offset);
    return {hop[5:0], offset};
  endfunction

  function automatic int queue(input int channel, input logic [17:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                               input int start, input int hold);
    int index;
    index = channel_total[channel];
    requests[channel][index].addr = addr;
    requests[channel][index].data = data;
    requests[channel][index].strobe = strobe;
    requests[channel][index].start = start;
    requests[channel][index].hold = hold;
    requests[channel][index].overlap = 1'b0;
    requests[channel][index].offer = -1;
    requests[channel][index].accept = -1;
    requests[channel][index].respond = -1;
    requests[channel][index].finish = -1;
    requests[channel][index].resp = 2'b00;
    requests[channel][index].rdata = 32'h0;
    requests[channel][index].done = 1'b0;
    requests[channel][index].lost = 1'b0;
    channel_total[channel]++;
    return index;
  endfunction

  task automatic wait_done(input int channel, input int index);
    int limit;
    limit = now() + 400;
    while (!requests[channel][index].done && now() < limit) tick();
    if (!requests[channel][index].done) begin
      fail($sformatf("%s of %h never completed", kind(channel == WRITE), requests[channel][index].addr));
    end
  endtask

  task automatic write_check(input logic [17:0] addr, input logic [31:0] data, input logic [3:0] strobe, input logic [1:0] resp);
    int index;
    index = queue(WRITE, addr, data, strobe, now() + 1, 0);
    wait_done(WRITE, index);
    if (requests[WRITE][index].lost) begin
      fail($sformatf("write to %h lost", addr));
    end else if (requests[WRITE][index].done && requests[WRITE][index].resp !== resp) begin
      fail($sformatf("write of %h to %h: expected resp %b, seen %b", data, addr, resp, requests[WRITE][index].resp));
    end
  endtask

  task automatic read_check(input logic [17:0] addr, input logic [31:0] data, input logic [1:0] resp);
    int index;
    index = queue(READ, addr, 32'h0, 4'h0, now() + 1, 0);
    wait_done(READ, index);
    if (requests[READ][index].lost) begin
      fail($sformatf("read of %h lost", addr));
    end else if (requests[READ][index].done && (requests[READ][index].resp !== resp || requests[READ][index].rdata !== data)) begin
      fail($sformatf("read of %h: expected resp %b data %h, seen resp %b data %h", addr, resp, data,
                     requests[READ][index].resp, requests[READ][index].rdata));
    end
  endtask

  // read judged by the monitor alone
  task automatic read_any(input logic [17:0] addr);
    int index;
    index = queue(READ, addr, 32'h0, 4'h0, now() + 1, 0);
    wait_done(READ, index);
  endtask

  // request timed for an idle slave
  function automatic int timed(input int channel, input logic [17:0] addr, input logic [31:0] data, input int target);
    int index;
    index = queue(channel, addr, data, 4'hF, target - accept_latency, 0);
    requests[channel][index].overlap = 1'b1;
    return index;
  endfunction

  // A timed access that the slave took late says nothing of the design, but its check is void.
  task automatic expect_accept(input int channel, input int index, input int target);
    wait_done(channel, index);
    if (requests[channel][index].accept != target) begin
      plan_fail($sformatf("%s of %h accepted in axi cycle %0d, planned for %0d", kind(channel == WRITE),
                          requests[channel][index].addr, requests[channel][index].accept, target));
    end
  endtask

  // An access offered in the last refused cycle after an AXI reset whose pin was low
  // through axi cycle last is taken as one offered in the first accepting cycle.
  function automatic int probe(input int channel, input logic [17:0] addr, input logic [31:0] data, input int last);
    int index;
    index = queue(channel, addr, data, 4'hF, last + 2, 0);
    return index;
  endfunction

  task automatic expect_first_accept(input int channel, input int index, input int last);
    wait_done(channel, index);
    if (requests[channel][index].lost || requests[channel][index].offer != last + 2 ||
        requests[channel][index].accept < last + 3 || requests[channel][index].accept > last + 3 + accept_latency) begin
      fail($sformatf("%s of %h offered in axi cycle %0d, the last refused one, accepted in %0d; the first accepting cycle is %0d",
                     kind(channel == WRITE), requests[channel][index].addr, requests[channel][index].offer,
                     requests[channel][index].accept, last + 3));
    end
  endtask

  // AXI reset, pins chosen one cycle ahead
  task automatic axi_reset(input int first, input int last);
    if (first <= now() + 1) plan_fail($sformatf("AXI reset planned for axi cycle %0d is late", first));
    for (int a = first; a <= last; a++) axi_pin_plan[a] = 1'b0;
  endtask

  // settled counter value
  function automatic int settled(input int copy, input bit aborts);
    int low;
    int high;
    counter_bounds(copy, aborts, 2*now(), low, high);
    if (low != high) plan_fail($sformatf("c%0d %s read while it may still change", copy, aborts ? "ABORTS" : "BLOCKS"));
    return low;
  endfunction

  // BLOCKS and ABORTS of each copy at its own hop. Where a copy streamed one case alone,
  // the bench's count of its blocks must also agree with the case's counts.
  task automatic final_counts();
    for (int copy = 0; copy < 2; copy++) begin
      int blocks;
      int aborts;
      blocks = settled(copy, 1'b0);
      aborts = settled(copy, 1'b1);
      if (case_blocks_expected[copy] >= 0 && (blocks != case_blocks_expected[copy] || aborts != case_aborts_expected[copy])) begin
        plan_fail($sformatf("c%0d counts %0d blocks and %0d aborts, the case %0d and %0d", copy, blocks, aborts,
                            case_blocks_expected[copy], case_aborts_expected[copy]));
      end
      read_check(address(copy, REG_BLOCKS), blocks, OKAY);
      read_check(address(copy, REG_ABORTS), aborts, OKAY);
    end
  endtask

  task automatic start_domains();
    int index;
    int first;
    wait_axi(9);
    index = queue(READ, address(0, REG_ID), 32'h0, 4'h0, now() + 1, 0);
    wait_done(READ, index);
    accept_latency = requests[READ][index].accept - requests[READ][index].offer;
    hop_latency[0] = requests[READ][index].respond - requests[READ][index].accept;
    for (int hop = 1; hop <= 2; hop++) begin
      index = queue(READ, address(hop, REG_ID), 32'h0, 4'h0, now() + 1, 0);
      wait_done(READ, index);
      hop_latency[hop] = requests[READ][index].respond - requests[READ][index].accept;
      if (requests[READ][index].resp !== ((hop == 1) ? OKAY : DECERR) || requests[READ][index].rdata !== ((hop == 1) ? ID_VALUE : 32'h0)) begin
        fail($sformatf("ID read at hop %0d: resp %b data %h", hop, requests[READ][index].resp, requests[READ][index].rdata));
      end
    end
    if (accept_latency < 0 || accept_latency > 2) begin
      fail($sformatf("an idle slave took %0d cycles to accept", accept_latency));
      accept_latency = 1;
    end
    first = queue(READ, address(0, REG_ID), 32'h0, 4'h0, now() + 1, 0);
    index = queue(READ, address(0, REG_ID), 32'h0, 4'h0, now() + 1, 0);
    requests[READ][index].overlap = 1'b1;
    wait_done(READ, index);
    turnaround = requests[READ][index].accept - requests[READ][first].finish - 1;
    $display("accept latency %0d axi cycles, %0d more after a response; response latency %0d at hop 0, %0d at hop 1, %0d at hop 2",
             accept_latency, turnaround, hop_latency[0], hop_latency[1], hop_latency[2]);
  endtask

  // CONFIGURATION JOBS
  // Each block needs the active set of its copy in its cycle 0. Where that set
  // changes, the staging registers are written and COMMIT is timed to act after the
  // cycle 0 of the copy's previous block and before the block's own.
  int          job_count = 0;
  int          job_next = 0;
  int          job_copy [0:EVENT_LIMIT-1];
  int          job_after [0:EVENT_LIMIT-1];
  int          job_before [0:EVENT_LIMIT-1];
  logic [31:0] job_value [0:EVENT_LIMIT-1][0:2];

  task automatic build_jobs();
    for (int copy = 0; copy < 2; copy++) begin
      logic [31:0] previous [0:2];
      int previous_c0;
      for (int field = 0; field < 3; field++) previous[field] = reset_value(field);
      previous_c0 = -1000;
      for (int block = 0; block < block_count[copy]; block++) begin
        int c0;
        bit differs;
        if (block_flags[copy][block][0] || !core_run(block_start[copy][block])) continue;
        c0 = block_start[copy][block] + 1;
        differs = 1'b0;
        for (int field = 0; field < 3; field++) begin
          if (block_config[copy][block][field] != previous[field]) differs = 1'b1;
        end
        if (block_flags[copy][block][1]) begin
          for (int field = 0; field < 3; field++) begin
            if (block_config[copy][block][field] != reset_value(field)) plan_fail("a block marked for reset values has others");
          end
        end else if (differs) begin
          int slot;
          slot = job_count;
          while (slot > 0 && job_before[slot - 1] > c0) begin
            job_copy[slot] = job_copy[slot - 1];
            job_after[slot] = job_after[slot - 1];
            job_before[slot] = job_before[slot - 1];
            for (int field = 0; field < 3; field++) job_value[slot][field] = job_value[slot - 1][field];
            slot--;
          end
          job_copy[slot] = copy;
          job_after[slot] = previous_c0;
          job_before[slot] = c0;
          for (int field = 0; field < 3; field++) job_value[slot][field] = block_config[copy][block][field];
          job_count++;
        end
        for (int field = 0; field < 3; field++) previous[field] = block_config[copy][block][field];
        previous_c0 = c0;
      end
    end
  endtask

  task automatic run_job(input int job);
    int copy;
    bit differs;
    copy = job_copy[job];
    for (int field = 0; field < 3; field++) begin
      if (staging[copy][field] != job_value[job][field]) begin
        write_check(address(copy, field_offset(field)), job_value[job][field], 4'hF, OKAY);
      end
    end
    differs = 1'b0;
    for (int field = 0; field < 3; field++) begin
      if (active[copy][field] != job_value[job][field]) differs = 1'b1;
    end
    if (differs) begin
      int earliest;
      int index;
      // Copy 1 may take a forwarded write one cycle after copy 0 does.
      earliest = (copy == 0) ? job_after[job] / 2 : (job_after[job] - 2) / 2;
      if (earliest < 0) earliest = 0;
      index = queue(WRITE, address(copy, REG_CTRL), 32'h1, 4'hF, earliest - accept_latency, 0);
      wait_done(WRITE, index);
      if (requests[WRITE][index].resp !== OKAY) fail($sformatf("COMMIT of c%0d answered %b", copy, requests[WRITE][index].resp));
      if (requests[WRITE][index].accept < earliest) plan_fail($sformatf("COMMIT of c%0d accepted too early", copy));
      if ((copy == 0) ? 2*requests[WRITE][index].accept + 2 > job_before[job]
                      : 2*requests[WRITE][index].respond - 2 > job_before[job]) begin
        plan_fail($sformatf("COMMIT of c%0d for the block with cycle 0 in %0d is late (accepted in axi cycle %0d)",
                            copy, job_before[job], requests[WRITE][index].accept));
      end
    end
  endtask

  // jobs due before a core cycle
  task automatic run_jobs(input int limit);
    while (job_next < job_count && job_before[job_next] < limit) begin
      run_job(job_next);
      job_next++;
    end
  endtask

  // configuration seen by each block
  task automatic check_captures();
    int checked;
    checked = 0;
    for (int copy = 0; copy < 2; copy++) begin
      for (int block = 0; block < block_count[copy]; block++) begin
        int c0;
        int last;
        bit open;
        if (block_flags[copy][block][0] || !core_run(block_start[copy][block])) continue;
        c0 = block_start[copy][block] + 1;
        last = -1;
        open = 1'b0;
        for (int change = 0; change < change_count[copy]; change++) begin
          if (change_to[copy][change] <= c0) last = change;
          else if (change_from[copy][change] <= c0) open = 1'b1;
        end
        if (open || last < 0) begin
          plan_fail($sformatf("c%0d block with cycle 0 in %0d starts while its active set may be changing", copy, c0));
          continue;
        end
        for (int field = 0; field < 3; field++) begin
          if (change_value[copy][last][field] != block_config[copy][block][field]) begin
            plan_fail($sformatf("c%0d block with cycle 0 in %0d found register %0d = %h, its case needs %h", copy, c0, field,
                                change_value[copy][last][field], block_config[copy][block][field]));
          end
        end
        checked++;
      end
    end
    $display("configuration of %0d blocks checked at their cycle 0; %0d commits in copy 0 and %0d in copy 1",
             checked, commit_count[0], commit_count[1]);
  endtask

  task automatic wait_streams();
    wait_axi((stream_end + 8) / 2);
  endtask

  // strobe cycle clear of any change of BLOCKS
  function automatic int quiet_cycle(input int target, input int parity);
    for (int c = target; c < target + 200; c++) begin
      bit quiet;
      if ((c & 1) != parity) continue;
      quiet = 1'b1;
      for (int copy = 0; copy < 2; copy++) begin
        for (int index = 0; index < done_count[copy]; index++) begin
          int seen;
          seen = c + 1 + copy;
          if (seen >= done_at[copy][index] - 2 && seen <= done_at[copy][index] + SLACK + 2) quiet = 1'b0;
        end
      end
      if (quiet) return c;
    end
    plan_fail("no quiet cycle for a strobe");
    return target;
  endfunction

  // RUNS
  localparam int BASE = 300;   // core cycle of pin cycle 0 of the first streams
  localparam int NORTH_SPACING = 64;

  int case_pins [0:CASE_BLOCKS-1];
  int case_flags [0:CASE_BLOCKS-1];
  int case_pin_count = 0;

  task automatic collect_pins(input string name);
    load_case(name);
    case_pin_count = case_block_count;
    for (int block = 0; block < case_block_count; block++) begin
      case_pins[block] = case_block_pin(block);
      case_flags[block] = int'(case_block_field(block, 3));
    end
  endtask

  // case on one copy, workload blocks beside it on the other
  task automatic plan_beside(input int copy, input string name, input int base, input int shift, input int delay);
    collect_pins(name);
    stream_case(copy, name, base);
    for (int block = 0; block < case_pin_count; block++) begin
      replay_block(1 - copy, "workload", rotated(block + shift), base + delay + case_pins[block]);
    end
  endtask

  task automatic run_workload();
    realtime total;
    start_domains();
    run_jobs(CYCLES);
    wait_streams();
    final_counts();
    if (latency_min != LATENCY || latency_max != LATENCY) begin
      fail($sformatf("latency from %0d to %0d cycles, expected %0d", latency_min, latency_max, LATENCY));
    end
    total = 0.0;
    for (int copy = 0; copy < 2; copy++) begin
      int span;
      realtime span_ns;
      if (taken_head[copy] != taken_tail[copy]) begin
        fail($sformatf("c%0d took %0d symbol words and sent %0d LLR words", copy, taken_tail[copy], taken_head[copy]));
      end
      span = taken_last[copy] - taken_first[copy] + 1;
      if (span > 1) begin
        span_ns = (taken_last_time[copy] - taken_first_time[copy]) * span / (span - 1);
        $display("c%0d sustained stretch: %0d words in %0d core cycles, %0.3f ns, %0.4f GBd", copy, taken_tail[copy], span,
                 span_ns, 4.0 * taken_tail[copy] / span_ns);
        total += 4.0 * taken_tail[copy] / span_ns;
      end
    end
    $display("FIGURE throughput_gbd %0.4f", total);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic run_axi();
    int write_index;
    int read_index;
    int first;
    int last_c0;
    int hops [0:4];
    logic [31:0] value;
    start_domains();

    // LINE before the first refined line
    read_check(address(0, REG_LINE), 32'h0, OKAY);
    read_check(address(1, REG_LINE), 32'h0, OKAY);
    run_jobs(CYCLES);

    // copy 1 registers, and copy 0 untouched by them
    read_check(address(1, REG_STATUS), 32'h3, OKAY);
    read_check(address(1, REG_CTRL), 32'h0, OKAY);
    read_check(address(1, REG_PILOT_ACT), active[1][2], OKAY);
    value = staging[0][0];
    write_check(address(1, REG_DEMAP), 32'hFFF5_FA33, 4'hF, OKAY);
    read_check(address(1, REG_DEMAP), 32'hFFF5_FA33 & DEMAP_MASK, OKAY);
    read_check(address(0, REG_DEMAP), value, OKAY);
    value = staging[1][1];
    write_check(address(0, REG_PRIOR), 32'h1122_3344, 4'hF, OKAY);
    read_check(address(1, REG_PRIOR), value, OKAY);
    read_check(address(0, REG_PRIOR), 32'h1122_3344, OKAY);

    // byte strobes and ignored low address bits at hop 1
    write_check(address(1, REG_PRIOR), 32'hFFFF_FFFF, 4'hF, OKAY);
    write_check(address(1, REG_PRIOR), 32'h1234_5678, 4'b0101, OKAY);
    read_check(address(1, REG_PRIOR), 32'hFF34_FF78, OKAY);
    value = merge(staging[1][2], 32'hFFFF_FFFF, 4'b0110, PILOT_MASK);
    write_check(address(1, REG_PILOT), 32'hFFFF_FFFF, 4'b0110, OKAY);
    read_check(address(1, REG_PILOT), value, OKAY);
    write_check(address(1, 12'h016), 32'h0A0B_0C0D, 4'hF, OKAY);
    read_check(address(1, 12'h017), 32'h0A0B_0C0D, OKAY);

    // read-only and unmapped offsets at hop 1
    write_check(address(1, REG_ID), 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(address(1, REG_STATUS), 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(address(1, REG_PILOT_ACT), 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(address(1, REG_BLOCKS), 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(address(1, REG_SNAP_TIME), 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(address(1, 12'h030), 32'hFFFF_FFFF, 4'hF, SLVERR);
    write_check(address(1, 12'hFFC), 32'hFFFF_FFFF, 4'hF, SLVERR);
    read_any(address(1, REG_LINE));
    read_any(address(1, 12'h800));
    read_check(address(1, REG_ID), ID_VALUE, OKAY);
    read_any(address(1, REG_BLOCKS));
    read_any(address(1, REG_ABORTS));

    // hop counts past the top of the column end with DECERR, and the column goes on
    hops = '{2, 63, 3, 17, 40};
    for (int slot = 0; slot < 5; slot++) begin
      read_check(address(hops[slot], REG_ID), 32'h0, DECERR);
      read_check(address(0, REG_ID), ID_VALUE, OKAY);
      write_check(address(hops[slot], 12'h0FC), 32'h5A5A_A5A5 ^ slot, 4'b1011, DECERR);
      read_check(address(1, REG_ID), ID_VALUE, OKAY);
      write_check(address(1, REG_PRIOR), 32'h0102_0304 + slot, 4'hF, OKAY);
      read_check(address(1, REG_PRIOR), 32'h0102_0304 + slot, OKAY);
    end

    // one transaction in flight
    write_index = queue(WRITE, address(1, REG_DEMAP), 32'h0007_0820, 4'hF, now() + 2, 6);
    read_index = queue(READ, address(0, REG_ID), 32'h0, 4'h0, now() + 3, 0);
    wait_done(WRITE, write_index);
    wait_done(READ, read_index);
    if (requests[READ][read_index].accept <= requests[WRITE][write_index].finish) fail("read accepted during a hop 1 write");
    read_index = queue(READ, address(2, REG_PILOT), 32'h0, 4'h0, now() + 2, 5);
    write_index = queue(WRITE, address(1, REG_PRIOR), 32'h0403_0201, 4'hF, now() + 4, 0);
    wait_done(READ, read_index);
    wait_done(WRITE, write_index);
    if (requests[WRITE][write_index].accept <= requests[READ][read_index].finish) fail("write accepted during a hop 2 read");
    first = queue(READ, address(1, REG_PRIOR), 32'h0, 4'h0, now() + 2, 4);
    read_index = queue(READ, address(0, REG_PRIOR), 32'h0, 4'h0, now() + 2, 0);
    requests[READ][read_index].overlap = 1'b1;
    wait_done(READ, first);
    wait_done(READ, read_index);
    if (requests[READ][read_index].accept <= requests[READ][first].finish) fail("read accepted during a hop 1 read");
    if (requests[READ][first].rdata !== 32'h0403_0201) fail("hop 1 read after a hop 1 write returned the old value");
    first = queue(WRITE, address(63, REG_DEMAP), 32'h1111_1111, 4'hF, now() + 2, 3);
    write_index = queue(WRITE, address(0, REG_PILOT), 32'h0002_1C10, 4'hF, now() + 2, 0);
    requests[WRITE][write_index].overlap = 1'b1;
    wait_done(WRITE, first);
    wait_done(WRITE, write_index);
    if (requests[WRITE][write_index].accept <= requests[WRITE][first].finish) fail("write accepted during a hop 63 write");

    // write and read offered together
    for (int hop = 0; hop < 2; hop++) begin
      value = 32'h0001_5A3C ^ hop;
      first = now() + 3;
      write_index = queue(WRITE, address(hop, REG_PILOT), value, 4'hF, first, 0);
      read_index = queue(READ, address(hop, REG_PILOT), 32'h0, 4'h0, first, 0);
      wait_done(WRITE, write_index);
      wait_done(READ, read_index);
      if (requests[READ][read_index].accept < requests[WRITE][write_index].accept) fail($sformatf("hop %0d read offered with a write served first", hop));
      if (requests[READ][read_index].rdata !== (value & PILOT_MASK)) fail($sformatf("hop %0d read offered with a write returned %h", hop, requests[READ][read_index].rdata));
    end

    // read waiting before a write, slave busy
    first = queue(WRITE, address(1, REG_DEMAP), 32'h0008_0840, 4'hF, now() + 2, 6);
    read_index = queue(READ, address(1, REG_DEMAP), 32'h0, 4'h0, now() + 4, 0);
    write_index = queue(WRITE, address(1, REG_DEMAP), 32'h0009_0733, 4'hF, now() + 6, 0);
    requests[WRITE][write_index].overlap = 1'b1;
    wait_done(WRITE, write_index);
    wait_done(READ, read_index);
    if (requests[READ][read_index].accept > requests[WRITE][write_index].accept) fail("a read waiting before a write was served after it");
    if (requests[READ][read_index].rdata !== 32'h0008_0840) fail($sformatf("waiting read returned %h", requests[READ][read_index].rdata));
    read_check(address(1, REG_DEMAP), 32'h0009_0733, OKAY);

    // write waiting before a read, slave busy
    first = queue(READ, address(1, REG_ID), 32'h0, 4'h0, now() + 2, 6);
    write_index = queue(WRITE, address(0, REG_DEMAP), 32'h000A_0B0C, 4'hF, now() + 4, 0);
    read_index = queue(READ, address(0, REG_DEMAP), 32'h0, 4'h0, now() + 6, 0);
    requests[READ][read_index].overlap = 1'b1;
    wait_done(WRITE, write_index);
    wait_done(READ, read_index);
    if (requests[WRITE][write_index].accept > requests[READ][read_index].accept) fail("a write waiting before a read for a busy slave was served after it");
    if (requests[READ][read_index].rdata !== (32'h000A_0B0C & DEMAP_MASK)) fail($sformatf("read after a waiting write returned %h", requests[READ][read_index].rdata));

    // COMMIT of one copy alone
    last_c0 = 0;
    for (int copy = 0; copy < 2; copy++) begin
      for (int block = 0; block < block_count[copy]; block++) begin
        if (block_start[copy][block] + 1 > last_c0) last_c0 = block_start[copy][block] + 1;
      end
    end
    while (now() < last_c0 / 2 + 1) begin
      read_any(address(0, REG_BLOCKS));
      read_any(address(1, REG_BLOCKS));
      read_any(address(1, REG_SNAP_BLOCKS));
    end
    value = active[0][0];
    write_check(address(1, REG_DEMAP), 32'h0005_0B0C, 4'hF, OKAY);
    write_check(address(1, REG_CTRL), 32'h1, 4'hF, OKAY);
    read_check(address(1, REG_DEMAP_ACT), 32'h0005_0B0C, OKAY);
    read_check(address(0, REG_DEMAP_ACT), value, OKAY);
    write_check(address(0, REG_CTRL), 32'h0, 4'hF, OKAY);
    read_check(address(0, REG_DEMAP_ACT), value, OKAY);
    write_check(address(0, REG_CTRL), 32'h1, 4'hF, OKAY);
    read_check(address(0, REG_DEMAP_ACT), 32'h000A_0B0C, OKAY);
    read_check(address(1, REG_DEMAP_ACT), 32'h0005_0B0C, OKAY);
    read_check(address(1, REG_PRIOR_ACT), staging[1][1], OKAY);

    wait_streams();
    final_counts();
    if (contest_same < 2 || contest_read_first == 0 || contest_write_first == 0) fail("bench: an arbitration case was not reached");

    // LINE after the last fit: a write is refused and changes nothing
    for (int hop = 0; hop < 2; hop++) begin
      read_any(address(hop, REG_LINE));
      write_check(address(hop, REG_LINE), 32'hFFFF_FFFF, 4'hF, SLVERR);
      read_any(address(hop, REG_LINE));
    end
    if (line_reads[0] < 2 || line_reads[1] < 2) fail("bench: a LINE read was not judged as 0 or as held");
  endtask

  // SYNC RUN
  int strobe_at [0:15];
  int strobe_total = 0;
  int extra_first = 0;         // bench core reset, pin low for EXTRA_LENGTH cycles
  localparam int EXTRA_LENGTH = 120;

  function automatic int even(input int c);
    return c + (c & 1);
  endfunction

  task automatic plan_sync_run();
    plan_beside(0, "short", BASE, 0, 48);
    extra_first = even(stream_end + 300);
    plan_core_reset(extra_first, extra_first + EXTRA_LENGTH - 1);
    plan_resets();

    // strobes in both phases of axi_clk, one pair in consecutive cycles
    strobe_at[0] = quiet_cycle(BASE + 20, 0);
    strobe_at[1] = quiet_cycle(BASE + 100, 1);
    strobe_at[2] = quiet_cycle(BASE + 170, 0);
    strobe_at[3] = quiet_cycle(BASE + 240, 1);
    strobe_at[4] = quiet_cycle(strobe_at[3] + 1, 0);
    strobe_at[5] = quiet_cycle(BASE + 320, 1);
    strobe_at[6] = quiet_cycle(BASE + 400, 0);
    strobe_total = 7;
    for (int strobe = 0; strobe < strobe_total; strobe++) plan_sync(strobe_at[strobe]);

    // strobes during the bench core reset are ignored, and one after it
    plan_sync(extra_first + 10);
    plan_sync(extra_first + 21);
    plan_sync(extra_first + EXTRA_LENGTH + 30);
  endtask

  task automatic snapshot_check(input int strobe);
    string phase;
    phase = (strobe % 2 == 0) ? "on an axi_clk edge" : "between axi_clk edges";
    $display("strobe on ts_in_sync in core cycle %0d, which starts %s: SNAP_BLOCKS %0d in copy 0 and %0d in copy 1",
             strobe, phase, snap_low_state[0], snap_low_state[1]);
    for (int copy = 0; copy < 2; copy++) begin
      if (snap_low_state[copy] != snap_high_state[copy]) plan_fail("SNAP_BLOCKS read while it is not settled");
      read_check(address(copy, REG_SNAP_TIME), timestamp(strobe), OKAY);
      read_check(address(copy, REG_SNAP_BLOCKS), snap_low_state[copy], OKAY);
    end
  endtask

  task automatic run_sync();
    int during;
    int after;
    int index;
    start_domains();
    run_jobs(CYCLES);
    for (int strobe = 0; strobe < strobe_total; strobe++) begin
      if (strobe + 1 < strobe_total && strobe_at[strobe + 1] <= strobe_at[strobe] + 2) continue;
      wait_axi((strobe_at[strobe] + 4) / 2 + 1);
      snapshot_check(strobe_at[strobe]);
      if (strobe + 1 < strobe_total && 2*now() + 2 >= strobe_at[strobe + 1]) plan_fail("snapshot reads overlap the next strobe");
    end
    wait_streams();
    final_counts();

    // bench core reset
    during = extra_first / 2 + 8;
    index = timed(READ, address(0, REG_SNAP_TIME), 32'h0, during);
    expect_accept(READ, index, during);
    if (requests[READ][index].resp !== SLVERR) fail("SNAP_TIME read during a core reset not answered SLVERR");
    read_check(address(1, REG_SNAP_BLOCKS), 32'h0, SLVERR);
    read_check(address(0, REG_LINE), 32'h0, SLVERR);
    write_check(address(1, REG_LINE), 32'h0, 4'hF, SLVERR);
    read_check(address(0, REG_STATUS), 32'h2, OKAY);
    read_check(address(1, REG_STATUS), 32'h2, OKAY);
    read_check(address(1, REG_PRIOR_ACT), active[1][1], OKAY);
    after = (extra_first + EXTRA_LENGTH + 2 + 1) / 2;
    index = timed(READ, address(0, REG_SNAP_TIME), 32'h0, after);
    expect_accept(READ, index, after);
    if (requests[READ][index].resp !== OKAY || requests[READ][index].rdata !== 32'h0) begin
      fail($sformatf("SNAP_TIME in the first cycle after a core reset: resp %b data %h", requests[READ][index].resp, requests[READ][index].rdata));
    end
    read_check(address(1, REG_SNAP_TIME), 32'h0, OKAY);
    read_check(address(1, REG_SNAP_BLOCKS), 32'h0, OKAY);
    read_check(address(0, REG_BLOCKS), 32'h0, OKAY);
    wait_axi((extra_first + EXTRA_LENGTH + 34) / 2 + 1);
    snapshot_check(extra_first + EXTRA_LENGTH + 30);
    if (snapshots_taken[0] != strobe_total + 1 || snapshots_taken[1] != strobe_total + 1) begin
      fail($sformatf("bench: %0d and %0d snapshots taken, %0d planned", snapshots_taken[0], snapshots_taken[1], strobe_total + 1));
    end
    wait_axi(now() + 8);
  endtask

  // RESETS RUN
  int          phase_b = 0;      // core cycle of pin cycle 0 of the second part
  int          case_reset_first [0:7];
  int          case_reset_last [0:7];
  int          case_reset_total = 0;
  int          axi_reset_first [0:2];
  int          axi_reset_last [0:2];
  int          c0_b [0:31];      // cycle 0 of each block of the second part

  task automatic plan_resets_run();
    int flagged [0:31];
    int flagged_total;
    int next_flagged;

    // core resets of the core_reset case, with workload blocks on copy 1
    plan_beside(0, "core_reset", BASE, 0, 0);
    for (int c = BASE; c < plan_end; c++) begin
      if (!core_pin_plan[c] && core_pin_plan[c - 1]) begin
        case_reset_first[case_reset_total] = c;
        case_reset_last[case_reset_total] = c;
        while (!core_pin_plan[case_reset_last[case_reset_total] + 1]) case_reset_last[case_reset_total]++;
        case_reset_total++;
      end
    end
    extra_first = even(stream_end + 60);
    plan_core_reset(extra_first, extra_first + EXTRA_LENGTH - 1);

    // AXI resets of the axi_reset case. Copy 1 streams blocks that need the reset values
    // except for three blocks, whose configuration is written at hop 1 in between.
    phase_b = even(extra_first + EXTRA_LENGTH + 200);
    collect_pins("axi_reset");
    flagged_total = 0;
    for (int block = 0; block < case_pin_count; block++) begin
      c0_b[block] = phase_b + case_pins[block] + 1;
      if (case_flags[block][1]) begin
        flagged[flagged_total] = block;
        flagged_total++;
      end
    end
    stream_case(0, "axi_reset", phase_b);
    next_flagged = 4;
    for (int block = 0; block < case_pin_count; block++) begin
      if (block >= 13 && block <= 15) begin
        replay_block(1, "workload", rotated(block + 40), phase_b + case_pins[block]);
      end else begin
        replay_block(1, "axi_reset", flagged[next_flagged % flagged_total], phase_b + case_pins[block]);
        next_flagged++;
      end
    end

    // before block 0, between blocks 6 and 7, between blocks 15 and 16
    axi_reset_first[0] = c0_b[0] / 2 - 14;
    axi_reset_last[0] = axi_reset_first[0] + 2;
    axi_reset_first[1] = c0_b[6] / 2 + 2;
    axi_reset_last[1] = axi_reset_first[1];
    axi_reset_first[2] = c0_b[15] / 2 + 2;
    axi_reset_last[2] = axi_reset_first[2] + 1;
    for (int reset = 0; reset < 3; reset++) begin
      for (int a = axi_reset_first[reset]; a <= axi_reset_last[reset]; a++) axi_pin_plan[a] = 1'b0;
    end
  endtask

  task automatic run_resets();
    int index;
    int first;
    int last;
    start_domains();
    run_jobs(phase_b);

    // Core resets of the case: a core register refused while the core does not run, and
    // answered from the first axi cycle whose two core cycles both run.
    for (int reset = 0; reset < case_reset_total; reset++) begin
      int during;
      int after;
      bit both;
      during = (case_reset_first[reset] + 2) / 2;
      after = (case_reset_last[reset] + 4) / 2;
      if (2*during + 1 > case_reset_last[reset] + 2) during = -1;
      both = after - during >= accept_latency + hop_latency[0] + turnaround + 1;
      if (during >= 0 && (both || reset % 2 == 0)) begin
        index = timed(READ, address(0, REG_BLOCKS), 32'h0, during);
        expect_accept(READ, index, during);
        if (requests[READ][index].resp !== SLVERR) fail("BLOCKS read during a core reset not answered SLVERR");
      end
      if (during < 0 || both || reset % 2 == 1) begin
        index = timed(READ, address(0, REG_BLOCKS), 32'h0, after);
        expect_accept(READ, index, after);
        if (requests[READ][index].resp !== OKAY) fail("BLOCKS read in the first cycle after a core reset not answered OKAY");
      end
      read_any(address(1, REG_BLOCKS));
    end

    // bench core reset, copies idle
    wait_axi(extra_first / 2 + 4);
    read_check(address(1, REG_BLOCKS), 32'h0, SLVERR);
    read_check(address(1, REG_SNAP_TIME), 32'h0, SLVERR);
    write_check(address(1, REG_ABORTS), 32'h0, 4'hF, SLVERR);
    read_check(address(0, REG_STATUS), 32'h2, OKAY);
    read_check(address(1, REG_STATUS), 32'h2, OKAY);
    write_check(address(1, REG_PRIOR), 32'hC3C3_A5A5, 4'hF, OKAY);
    read_check(address(1, REG_PRIOR), 32'hC3C3_A5A5, OKAY);
    if (2*now() + 8 >= extra_first + EXTRA_LENGTH) plan_fail("accesses during the bench core reset ran past it");
    first = (extra_first + EXTRA_LENGTH + 2 + 1) / 2;
    index = timed(READ, address(1, REG_BLOCKS), 32'h0, first);
    expect_accept(READ, index, first);
    if (requests[READ][index].resp !== OKAY || requests[READ][index].rdata !== 32'h0) begin
      fail($sformatf("hop 1 BLOCKS in the first cycle after a core reset: resp %b data %h",
                     requests[READ][index].resp, requests[READ][index].rdata));
    end
    read_check(address(0, REG_BLOCKS), 32'h0, OKAY);
    read_check(address(0, REG_ABORTS), 32'h0, OKAY);
    read_check(address(0, REG_LINE), 32'h0, OKAY);
    read_check(address(1, REG_LINE), 32'h0, OKAY);
    read_check(address(1, REG_STATUS), 32'h3, OKAY);

    // AXI reset before the second part. A hop 1 read in flight is never answered, and
    // a read held from the last refused cycle gets the reset value, not the old answer.
    first = axi_reset_first[0];
    last = axi_reset_last[0];
    index = timed(READ, address(1, REG_PRIOR), 32'h0, first - 1);
    wait_done(READ, index);
    if (!requests[READ][index].lost) fail("hop 1 read in flight across an AXI reset was answered");
    index = probe(READ, address(1, REG_PRIOR), 32'h0, last);
    expect_first_accept(READ, index, last);
    if (requests[READ][index].resp !== OKAY || requests[READ][index].rdata !== PRIOR_RESET) begin
      fail($sformatf("hop 1 PRIOR read in the first cycle after an AXI reset: resp %b data %h",
                     requests[READ][index].resp, requests[READ][index].rdata));
    end
    run_jobs(c0_b[7]);

    // one-cycle AXI reset, hop 2 write in flight
    first = axi_reset_first[1];
    last = axi_reset_last[1];
    index = timed(WRITE, address(2, REG_DEMAP), 32'h7777_8888, first - 1);
    wait_done(WRITE, index);
    if (!requests[WRITE][index].lost) fail("hop 2 write in flight across an AXI reset was answered");
    index = probe(WRITE, address(1, REG_PILOT), 32'h0001_2345, last);
    expect_first_accept(WRITE, index, last);
    if (requests[WRITE][index].resp !== OKAY) fail("hop 1 write in the first cycle after an AXI reset not answered OKAY");
    read_check(address(1, REG_PILOT_ACT), PILOT_RESET, OKAY);
    read_check(address(0, REG_DEMAP_ACT), DEMAP_RESET, OKAY);
    run_jobs(c0_b[16]);

    // Two-cycle AXI reset: a hop 0 response held back when it arrives is never presented.
    first = axi_reset_first[2];
    last = axi_reset_last[2];
    index = queue(READ, address(0, REG_BLOCKS), 32'h0, 4'h0, first - 3 - accept_latency, 12);
    wait_done(READ, index);
    if (!requests[READ][index].lost) fail("hop 0 read held across an AXI reset was answered");
    if (requests[READ][index].respond < 0) plan_fail("the held read had no response before the AXI reset");
    index = probe(WRITE, address(0, REG_DEMAP), 32'h0009_0733, last);
    expect_first_accept(WRITE, index, last);
    read_check(address(0, REG_DEMAP_ACT), DEMAP_RESET, OKAY);
    read_check(address(1, REG_DEMAP_ACT), DEMAP_RESET, OKAY);
    run_jobs(CYCLES);
    wait_streams();
    final_counts();

    // configuration back to reset values
    for (int copy = 0; copy < 2; copy++) begin
      write_check(address(copy, REG_DEMAP), 32'hFFFF_FFFF, 4'hF, OKAY);
      write_check(address(copy, REG_PRIOR), 32'hA5C3_5A3C ^ copy, 4'hF, OKAY);
      write_check(address(copy, REG_PILOT), 32'hFFFF_FFFF, 4'hF, OKAY);
      write_check(address(copy, REG_CTRL), 32'h1, 4'hF, OKAY);
      write_check(address(copy, REG_PILOT), 32'h0000_1234, 4'hF, OKAY);
    end
    read_check(address(1, REG_PRIOR_ACT), 32'hA5C3_5A3D, OKAY);
    read_check(address(0, REG_PILOT_ACT), PILOT_MASK, OKAY);
    write_check(address(2, REG_PRIOR), 32'h1357_9BDF, 4'hF, DECERR);
    first = now() + 4;
    index = timed(WRITE, address(1, REG_DEMAP), 32'h0000_0001, first - 1);
    axi_reset(first, first + 3);
    wait_done(WRITE, index);
    for (int copy = 0; copy < 2; copy++) begin
      for (int field = 0; field < 3; field++) begin
        read_check(address(copy, field_offset(field)), reset_value(field), OKAY);
        read_check(address(copy, field_offset(field) + 12'h010), reset_value(field), OKAY);
      end
    end
    read_check(address(1, REG_ID), ID_VALUE, OKAY);
  endtask

  // LIMITS, CONFIGURATION AND NORTH RUNS
  task automatic run_limits();
    start_domains();
    run_jobs(CYCLES);
    while (now() < stream_end / 2) begin
      read_any(address(1, REG_ABORTS));
      read_any(address(1, REG_BLOCKS));
      read_any(address(0, REG_BLOCKS));
      read_any(address(0, REG_LINE));
      wait_axi(now() + 23);
    end
    wait_streams();
    final_counts();
  endtask

  // Every block of a case on one copy, a fixed number of cycles apart
  task automatic replay_case(input int copy, input string name, input int base, input int spacing);
    load_case(name);
    for (int block = 0; block < case_block_count; block++) begin
      replay_block(copy, name, block, base + spacing*block);
    end
  endtask

  int north_reset_base = 0;     // core cycle of pin cycle 0 of the core_reset case

  // Copy 1 plays the limits, weights and core_reset cases while copy 0 streams gaps and
  // then workload blocks. The limits and weights blocks are replayed 64 cycles apart,
  // because a hop 1 write takes about six axi cycles and these blocks may need three
  // writes and COMMIT each.
  task automatic plan_north_run();
    int base;
    stream_case(0, "gaps", BASE);
    replay_case(1, "limits", BASE, NORTH_SPACING);
    base = BASE + NORTH_SPACING*(case_block_count + 1);
    replay_case(1, "weights", base, NORTH_SPACING);
    north_reset_base = even(stream_end + 200);
    plan_beside(1, "core_reset", north_reset_base, 71, 0);
  endtask

  // The COMMIT of copy 0 for its workload blocks must wait for the last gaps block, longer
  // than the host waits for one request, so counters are read until then.
  task automatic run_north();
    start_domains();
    run_jobs(north_reset_base);
    while (now() < (north_reset_base - 200) / 2) begin
      read_any(address(1, REG_BLOCKS));
      read_any(address(0, REG_ABORTS));
      wait_axi(now() + 23);
    end
    run_jobs(CYCLES);
    while (now() < stream_end / 2) begin
      read_any(address(1, REG_BLOCKS));
      read_any(address(1, REG_ABORTS));
      read_any(address(1, REG_LINE));
      wait_axi(now() + 23);
    end
    wait_streams();
    final_counts();
  endtask

  task automatic run_config();
    start_domains();
    run_jobs(CYCLES);
    wait_streams();
    final_counts();
  endtask

  // MAIN
  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    plan_clear();
    models_reset(0, 0);
    for (int copy = 0; copy < 2; copy++) begin
      llr_words[copy] = 0;
      snap_time_state[copy] = 32'h0;
      snap_low_state[copy] = 0;
      snap_high_state[copy] = 0;
      snapshots_taken[copy] = 0;
      taken_head[copy] = 0;
      taken_tail[copy] = 0;
      taken_first[copy] = -1;
      taken_last[copy] = -1;
      commit_count[copy] = 0;
      line_seen[copy] = 1'b0;
    end
    for (int index = 0; index < 4; index++) line_reads[index] = 0;
    for (int channel = 0; channel < 2; channel++) begin
      channel_total[channel] = 0;
      channel_next[channel] = 0;
      channel_offering[channel] = 1'b0;
      channel_answer[channel] = 0;
      channel_seen[channel] = 0;
      valid_next[channel] = 1'b0;
      ready_next[channel] = 1'b0;
      addr_next[channel] = 18'h0;
    end
    for (int index = 0; index < 4; index++) served[index] = 0;

    case (test_name)
      "workload": begin
        measure = 1'b1;
        stream_case(0, "workload", BASE);
        for (int block = 0; block < 128; block++) begin
          if (block < 6) replay_block(1, "short", block, BASE + 4 + 32*block);
          else replay_block(1, "workload", rotated(block), BASE + 4 + 32*block);
        end
      end
      "axi": plan_beside(0, "short", BASE, 0, 0);
      "sync": plan_sync_run();
      "resets": plan_resets_run();
      "limits": begin
        stream_case(0, "limits", BASE);
        stream_case(1, "gaps", BASE);
      end
      "config": plan_beside(0, "config", BASE, 17, 0);
      "north": plan_north_run();
      default: plan_fail($sformatf("unknown test %s", test_name));
    endcase
    if (test_name != "sync") plan_resets();
    build_jobs();
    watchdog_cycle = plan_end + 3000;
    if (watchdog_cycle > CYCLES - 8) watchdog_cycle = CYCLES - 8;
    $display("run %s: streams end in core cycle %0d, %0d configuration jobs, c0 %0d blocks, c1 %0d blocks",
             test_name, plan_end, job_count, block_count[0], block_count[1]);

    case (test_name)
      "workload": run_workload();
      "axi": run_axi();
      "sync": run_sync();
      "resets": run_resets();
      "limits": run_limits();
      "north": run_north();
      "config": run_config();
      default: tick();
    endcase
    check_captures();
    finish_run();
  end

endmodule
