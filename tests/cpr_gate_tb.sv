// Clock gate bench of cpr_engine, with every gate's enable held to the specification's schedule in every cycle.
`timescale 1ns/1ps

// The path counts from the project's root, where every bench runs, since Verilator does not look beside this file.
`include "tests/cpr_gate_scan.sv"

module cpr_gate_tb;

  localparam int CYCLES = 4096;              // core cycles of the longest run
  localparam int AXI_CYCLES = CYCLES / 2;

  localparam logic [11:0] REG_ID     = 12'h000;
  localparam logic [11:0] REG_CTRL   = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DEMAP  = 12'h010;
  localparam logic [11:0] REG_PRIOR  = 12'h014;
  localparam logic [11:0] REG_PILOT  = 12'h018;
  localparam logic [11:0] REG_BLOCKS = 12'h040;
  localparam logic [11:0] REG_UNUSED = 12'h100;

  // PROBES
  // The probe sits on the gating cell and not on cpr_clock_gate, because the mutant check simulates a flattened
  // netlist that keeps the cells but not the wrapper. The cell's ENA is the wrapper's open.
  bind ICGx4_ASAP7_75t_R cpr_gate_probe probe (.enable(ENA));
  bind ICGx4_ASAP7_75t_R cpr_gate_edge_probe edge_probe (.clock(CLK), .gated_clock(GCLK));

  // CLOCKS
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  real  period_ns = 0.941;
  int   high_ps;
  int   low_ps;

  // axi_clk toggles on every core rising edge, so axi cycle a covers core cycles 2a and 2a+1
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

  int cycle = -1;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  // PINS
  logic         core_rst_n = 1'b0;
  logic         axi_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_out;
  logic         sym_valid = 1'b0;
  logic         sym_start = 1'b0;
  logic [63:0]  sym_data = 64'h0;
  logic         llr_valid;
  logic         llr_start;
  logic [119:0] llr_data;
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
    .scan_in       (8'h00),
    .scan_out      (scan_out),
    .sym_valid     (sym_valid),
    .sym_start     (sym_start),
    .sym_data      (sym_data),
    .llr_valid     (llr_valid),
    .llr_start     (llr_start),
    .llr_data      (llr_data),
    .ts_in_time    (32'h0),
    .ts_in_sync    (1'b0),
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
  // The engine above shares axi_rst_n with the engine, as every engine of a column does.
  logic [3:0] above_ready_delay = 4'd0;
  logic [3:0] above_response_delay = 4'd1;

  cpr_axi_above above (
    .clk            (axi_clk),
    .rst_n          (axi_rst_n),
    .ready_delay    (above_ready_delay),
    .response_delay (above_response_delay),
    .awvalid        (m_axi_awvalid),
    .awaddr         (m_axi_awaddr),
    .awready        (m_axi_awready),
    .wvalid         (m_axi_wvalid),
    .wdata          (m_axi_wdata),
    .wstrb          (m_axi_wstrb),
    .wready         (m_axi_wready),
    .bvalid         (m_axi_bvalid),
    .bresp          (m_axi_bresp),
    .bready         (m_axi_bready),
    .arvalid        (m_axi_arvalid),
    .araddr         (m_axi_araddr),
    .arready        (m_axi_arready),
    .rvalid         (m_axi_rvalid),
    .rresp          (m_axi_rresp),
    .rdata          (m_axi_rdata),
    .rready         (m_axi_rready)
  );

  // GATE SCHEDULE
  cpr_gate_schedule #(
    .ENGINE ("cpr_gate_tb.dut")
  ) schedule (
    .core_clk   (core_clk),
    .axi_clk    (axi_clk),
    .core_rst_n (core_rst_n),
    .axi_rst_n  (axi_rst_n),
    .sym_valid  (sym_valid),
    .sym_start  (sym_start)
  );

  cpr_gate_scan scan_check (
    .core_clk (core_clk),
    .scan_en  (scan_en)
  );

  // REPORTING
  string test_name = "gate_traffic";
  int    errors = 0;
  int    run_end = CYCLES - 16;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("MISMATCH core cycle %0d (axi cycle %0d): %s", cycle, cycle >> 1, message);
    end
  endfunction

  // STIMULUS PLAN
  // Pins in each core cycle, and the AXI reset pin in each axi cycle, planned ahead of the cycle.
  bit plan_valid [CYCLES];
  bit plan_start [CYCLES];
  bit plan_core_low [CYCLES];
  bit plan_axi_low [AXI_CYCLES];
  bit plan_scan [CYCLES];

  initial begin
    for (int k = 0; k < CYCLES; k++) begin
      plan_valid[k] = 1'b0;
      plan_start[k] = 1'b0;
      plan_core_low[k] = k <= 11;
      plan_scan[k] = 1'b0;
    end
    for (int a = 0; a < AXI_CYCLES; a++) begin
      plan_axi_low[a] = a <= 7;
    end
  end

  // A block whose word 0 is on the pins in core cycle pin; fewer than 32 words end it with sym_valid low.
  function automatic void add_block(input int pin, input int words);
    for (int word = 0; word < words; word++) begin
      plan_valid[pin + word] = 1'b1;
      plan_start[pin + word] = word == 0;
    end
  endfunction

  function automatic void add_blocks(input int pin, input int count);
    for (int index = 0; index < count; index++) begin
      add_block(pin + 32*index, 32);
    end
  endfunction

  // Valid words with no block in progress
  function automatic void add_stray(input int pin, input int count);
    for (int word = 0; word < count; word++) begin
      plan_valid[pin + word] = 1'b1;
      plan_start[pin + word] = 1'b0;
    end
  endfunction

  function automatic void add_core_reset(input int first, input int last);
    for (int k = first; k <= last; k++) begin
      plan_core_low[k] = 1'b1;
    end
  endfunction

  function automatic void add_scan(input int first, input int last);
    for (int k = first; k <= last; k++) begin
      plan_scan[k] = 1'b1;
    end
  endfunction

  function automatic void add_axi_reset(input int first, input int last);
    for (int a = first; a <= last; a++) begin
      plan_axi_low[a] = 1'b1;
    end
  endfunction

  always @(posedge core_clk) begin : core_drive
    int next;
    next = cycle + 1;
    core_rst_n <= !(next < CYCLES && plan_core_low[next]);
    sym_valid <= next < CYCLES && plan_valid[next];
    sym_start <= next < CYCLES && plan_start[next];
    sym_data <= {$urandom, $urandom};
    scan_en <= next < CYCLES && plan_scan[next];
  end

  // AXI HOST
  // The host decides at the end of each axi cycle what its pins carry in the next one.
  logic        host_awvalid = 1'b0;
  logic        host_wvalid = 1'b0;
  logic [17:0] host_awaddr = 18'h0;
  logic [31:0] host_wdata = 32'h0;
  logic [3:0]  host_wstrb = 4'hF;
  logic        host_arvalid = 1'b0;
  logic [17:0] host_araddr = 18'h0;
  logic        host_ready = 1'b0;
  int          writes_local = 0;
  int          writes_forwarded = 0;
  int          reads = 0;

  always @(posedge axi_clk) begin : axi_drive
    int next;
    next = (cycle + 1) >> 1;
    axi_rst_n <= !(next < AXI_CYCLES && plan_axi_low[next]);
    s_axi_awvalid <= host_awvalid;
    s_axi_wvalid <= host_wvalid;
    s_axi_awaddr <= host_awaddr;
    s_axi_wdata <= host_wdata;
    s_axi_wstrb <= host_wstrb;
    s_axi_arvalid <= host_arvalid;
    s_axi_araddr <= host_araddr;
    s_axi_bready <= host_ready;
    s_axi_rready <= host_ready;
  end

  function automatic int axi_now();
    return cycle >>> 1;
  endfunction

  // The AXI domain runs in axi cycle a when its reset pin was high in cycles a-1 and a-2.
  function automatic logic axi_runs(input int a);
    return a >= 2 && !plan_axi_low[a - 1] && !plan_axi_low[a - 2];
  endfunction

  // End of the current axi cycle, where its pins are sampled
  task automatic axi_tick();
    @(negedge core_clk);
    while (!cycle[0]) @(negedge core_clk);
  endtask

  task automatic wait_axi(input int a);
    while (axi_now() < a) axi_tick();
  endtask

  function automatic logic [17:0] address(input int hop, input logic [11:0] offset);
    return {6'(hop), offset};
  endfunction

  // One write, one read, or both offered in the same cycle, from the next axi cycle on. The write's awvalid leads
  // its wvalid by lag cycles. An idle slave asserts ready in the cycle after it sees the request, and a write
  // goes first when both became valid together, so the write's grant is planned before it is offered.
  task automatic axi_access(input logic write_on, input logic [17:0] write_addr, input logic [31:0] data,
                            input logic read_on, input logic [17:0] read_addr, input int lag, input logic wait_answer);
    int offer;
    int planned;
    int limit;
    logic write_granted;
    logic read_granted;
    logic write_answered;
    logic read_answered;

    offer = axi_now() + 1;
    planned = offer + lag;
    while (!axi_runs(planned)) planned++;
    planned++;
    if (write_on && write_addr[17:12] == 6'd0) begin
      schedule.expect_config(planned);
    end
    host_awvalid = write_on;
    host_wvalid = write_on && lag == 0;
    host_awaddr = write_addr;
    host_wdata = data;
    host_arvalid = read_on;
    host_araddr = read_addr;
    host_ready = 1'b1;
    write_granted = !write_on;
    read_granted = !read_on;
    write_answered = !write_on || !wait_answer;
    read_answered = !read_on || !wait_answer;
    limit = offer + 200;

    while (!(write_granted && read_granted && write_answered && read_answered) && axi_now() < limit) begin
      axi_tick();
      if (!write_granted && s_axi_awvalid && s_axi_wvalid && s_axi_awready && s_axi_wready) begin
        write_granted = 1'b1;
        host_awvalid = 1'b0;
        host_wvalid = 1'b0;
        if (axi_now() != planned) begin
          fail($sformatf("write to %h offered from axi cycle %0d granted in %0d, the interface gives %0d",
                         write_addr, offer, axi_now(), planned));
        end
        if (write_addr[17:12] == 6'd0) writes_local++;
        else writes_forwarded++;
      end else if (!write_granted && axi_now() + 1 >= offer + lag) begin
        host_wvalid = 1'b1;
      end
      if (!read_granted && s_axi_arvalid && s_axi_arready) begin
        read_granted = 1'b1;
        host_arvalid = 1'b0;
        reads++;
      end
      if (write_granted && !write_answered && s_axi_bvalid) write_answered = 1'b1;
      if (read_granted && !read_answered && s_axi_rvalid) read_answered = 1'b1;
    end
    if (!(write_granted && read_granted && write_answered && read_answered)) begin
      fail($sformatf("AXI access offered from axi cycle %0d not finished after 200 cycles", offer));
    end
    host_awvalid = 1'b0;
    host_wvalid = 1'b0;
    host_arvalid = 1'b0;
  endtask

  task automatic write(input int hop, input logic [11:0] offset, input logic [31:0] data);
    axi_access(1'b1, address(hop, offset), data, 1'b0, 18'h0, 0, 1'b1);
    axi_tick();
  endtask

  task automatic read(input int hop, input logic [11:0] offset);
    axi_access(1'b0, 18'h0, 32'h0, 1'b1, address(hop, offset), 0, 1'b1);
    axi_tick();
  endtask

  // AXI reset with its pin low in axi cycles first to last, returning in the last cycle the domain refuses
  task automatic axi_reset(input int first, input int last);
    if (axi_now() >= first - 1) fail($sformatf("bench: AXI reset planned for axi cycle %0d is late", first));
    add_axi_reset(first, last);
    wait_axi(last + 1);
  endtask

  // RUNS
  // Back to back, then a pause that drains every pass, then a shorter run and a lone block.
  task automatic run_traffic();
    add_blocks(20, 16);
    add_blocks(800, 6);
    add_block(1200, 32);
    run_end = 1400;
  endtask

  // Lone blocks with long idle stretches, aborts by sym_valid falling and by a new start, stray words and starts
  // without sym_valid. Banks: an aborted block leaves its bank to the next one.
  task automatic run_gaps();
    add_block(20, 32);
    add_block(270, 1);
    add_block(400, 10);
    add_stray(415, 22);
    add_block(600, 32);
    add_block(800, 8);
    add_block(808, 32);
    plan_start[1000] = 1'b1;
    add_stray(1010, 5);
    add_block(1100, 31);
    add_block(1300, 31);
    add_blocks(1331, 2);
    add_block(1395, 5);
    add_blocks(1400, 2);
    add_block(1700, 1);
    add_block(1701, 32);
    add_block(1900, 32);
    plan_valid[1917] = 1'b0;
    plan_start[1917] = 1'b1;
    add_block(2150, 32);
    run_end = 2400;
  endtask

  // Writes with hop 0 (the engine's own configuration gate, one of them with no byte strobe) and hop 1 and 2
  // (forwarded), reads, a write and a read offered together, and a write whose data comes late, while blocks run.
  task automatic run_axi();
    add_blocks(20, 4);
    add_block(400, 32);
    add_blocks(700, 3);
    run_end = 1100;
    fork
      begin
        wait_axi(12);
        write(0, REG_DEMAP, 32'h0005_0520);
        write(0, REG_PRIOR, 32'h0102_0304);
        write(0, REG_PILOT, 32'h0003_0110);
        write(0, REG_CTRL, 32'h1);
        write(0, REG_ID, 32'h1234_5678);
        write(0, REG_UNUSED, 32'h0);
        host_wstrb = 4'h0;
        write(0, REG_PRIOR, 32'hFFFF_FFFF);
        host_wstrb = 4'hF;
        write(0, REG_BLOCKS, 32'h0);
        read(0, REG_STATUS);
        read(0, REG_DEMAP);
        write(1, REG_DEMAP, 32'h0000_0111);
        above_ready_delay = 4'd3;
        above_response_delay = 4'd5;
        write(1, REG_PRIOR, 32'h0000_0222);
        write(2, REG_PILOT, 32'h0000_0333);
        read(1, REG_DEMAP);
        above_ready_delay = 4'd0;
        above_response_delay = 4'd1;
        wait_axi(180);
        axi_access(1'b1, address(0, REG_PRIOR), 32'h0A0B_0C0D, 1'b1, address(0, REG_ID), 0, 1'b1);
        axi_tick();
        axi_access(1'b1, address(1, REG_PRIOR), 32'h0000_0444, 1'b1, address(0, REG_PRIOR), 0, 1'b1);
        axi_tick();
        axi_access(1'b1, address(0, REG_DEMAP), 32'h0006_0610, 1'b0, 18'h0, 2, 1'b1);
        axi_tick();
        axi_access(1'b1, address(0, REG_CTRL), 32'h1, 1'b0, 18'h0, 0, 1'b1);
        wait_axi(330);
        write(0, REG_PILOT, 32'h0003_0010);
        write(1, REG_CTRL, 32'h1);
        write(0, REG_CTRL, 32'h1);
      end
    join_none
  endtask

  // Back-to-back blocks with a one-cycle core reset in mid-block, followed by a start in the last refused cycle
  // and another in the first accepted one, a five-cycle reset during which a configuration write is granted,
  // and a two-cycle reset that starts on a word 0.
  task automatic run_core_reset();
    add_blocks(20, 8);
    add_block(276, 26);
    add_core_reset(300, 300);
    plan_valid[302] = 1'b1;
    plan_start[302] = 1'b1;
    add_blocks(303, 30);
    add_core_reset(700, 704);
    add_core_reset(1007, 1008);
    run_end = 1500;
    fork
      begin
        wait_axi(349);
        write(0, REG_DEMAP, 32'h0004_0410);
        write(0, REG_BLOCKS, 32'h0);
        wait_axi(600);
        write(0, REG_CTRL, 32'h1);
      end
    join_none
  endtask

  // Back-to-back blocks while the AXI domain is reset alone: once with a forwarded write waiting for the engine
  // above, then with a configuration write offered in the last refused cycle, and once more for one cycle with
  // the next write offered in the first accepted cycle.
  int reset_first = 0;

  task automatic run_axi_reset();
    add_blocks(20, 32);
    run_end = 1200;
    fork
      begin
        wait_axi(40);
        write(0, REG_DEMAP, 32'h0004_0410);
        above_response_delay = 4'd12;
        axi_access(1'b1, address(1, REG_DEMAP), 32'h0000_0555, 1'b0, 18'h0, 0, 1'b0);
        reset_first = axi_now() + 3;
        axi_reset(reset_first, reset_first + 2);
        above_response_delay = 4'd1;
        axi_access(1'b1, address(0, REG_PRIOR), 32'h0000_00FF, 1'b0, 18'h0, 0, 1'b1);
        axi_tick();
        write(1, REG_PRIOR, 32'h0000_0666);
        write(0, REG_CTRL, 32'h1);
        wait_axi(300);
        axi_reset(302, 302);
        axi_tick();
        write(0, REG_PILOT, 32'h0003_0011);
        read(0, REG_STATUS);
        wait_axi(450);
        write(0, REG_CTRL, 32'h1);
      end
    join_none
  endtask

  // Shift with blocks in both passes and a configuration write granted, then shift with the engine idle, then blocks
  // through every bank and another write with scan_en low again.
  task automatic run_scan();
    add_blocks(20, 4);
    add_scan(150, 229);
    add_scan(420, 479);
    add_blocks(520, 5);
    run_end = 900;
    fork
      begin
        wait_axi(90);
        write(0, REG_DEMAP, 32'h0005_0520);
        wait_axi(300);
        write(0, REG_CTRL, 32'h1);
      end
    join_none
  endtask

  // SEQUENCER
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "gate_traffic";
    case (test_name)
      "gate_traffic":    run_traffic();
      "gate_gaps":       run_gaps();
      "gate_axi":        run_axi();
      "gate_core_reset": run_core_reset();
      "gate_axi_reset":  run_axi_reset();
      "gate_scan":       run_scan();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        run_end = 20;
      end
    endcase
  end

  // The run ends at run_end, and the watchdog ends it at CYCLES whatever the host is doing.
  always @(negedge core_clk) begin : finish
    if (cycle == run_end || cycle >= CYCLES - 8) begin
      if (cycle >= CYCLES - 8) fail("watchdog: the run did not finish");
      finish_run();
    end
  end

  task automatic finish_run();
    schedule.report();
    scan_check.report(test_name == "gate_scan");
    $display("run %s: %0d core cycles, AXI %0d local writes, %0d forwarded writes, %0d reads",
             test_name, cycle, writes_local, writes_forwarded, reads);
    errors += schedule.errors + scan_check.errors;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d mismatches", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

endmodule
