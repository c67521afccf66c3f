module fourstate_tb;

  timeunit 1ps;
  timeprecision 100fs;

  localparam real CORE_HALF = 470.5;
  localparam int COPIES = 3;                // both resets, core reset alone, AXI reset alone
  localparam int RESET_STEPS = 8;           // AXI cycles with the reset pins low
  localparam int ACTED_STEPS = 4;           // AXI cycles after which the pipelines have reset their domains
  localparam int IDLE_STEPS = 32;
  localparam int TIMEOUT_STEPS = 64;
  localparam int REPORT_LIMIT = 20;

  // CONFIGURATION REGISTERS
  localparam logic [11:0] ID_OFFSET = 12'h000;
  localparam logic [11:0] CTRL_OFFSET = 12'h004;
  localparam logic [11:0] STATUS_OFFSET = 12'h008;
  localparam logic [11:0] CONFIG_OFFSETS [6] = '{12'h010, 12'h014, 12'h018, 12'h020, 12'h024, 12'h028};
  localparam string CONFIG_NAMES [6] = '{"DEMAP", "PRIOR", "PILOT", "DEMAP_ACT", "PRIOR_ACT", "PILOT_ACT"};
  localparam logic [31:0] CONFIG_RESET [6] = '{32'h0006_0610, 32'h0000_0000, 32'h0003_0010,
                                               32'h0006_0610, 32'h0000_0000, 32'h0003_0010};
  // Every field differs from its reset value
  localparam logic [31:0] CONFIG_WRITTEN [3] = '{32'h0011_095A, 32'h8C4A_2E71, 32'h0000_C62B};
  localparam logic [31:0] ID_VALUE = 32'h4350_5201;

  // CLOCKS
  // Rising AXI edges coincide with every other rising core edge, as on the chip.
  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;

  initial
    forever begin
      #(CORE_HALF);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(CORE_HALF);
      core_clk = 1'b0;
    end

  // PINS
  logic [COPIES-1:0] core_rst_n;
  logic [COPIES-1:0] axi_rst_n;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic sym_valid = 1'b0;
  logic sym_start = 1'b0;
  logic [63:0] sym_data = 'x;
  logic [31:0] ts_in_time = 'x;
  logic ts_in_sync = 1'b0;

  logic s_axi_awvalid = 1'b0;
  logic [17:0] s_axi_awaddr = 'x;
  logic s_axi_wvalid = 1'b0;
  logic [31:0] s_axi_wdata = 'x;
  logic [3:0] s_axi_wstrb = 'x;
  logic s_axi_bready = 1'b0;
  logic s_axi_arvalid = 1'b0;
  logic [17:0] s_axi_araddr = 'x;
  logic s_axi_rready = 1'b0;

  // Nothing answers above, and data is unknown while its valid is low
  logic m_axi_awready = 1'b0;
  logic m_axi_wready = 1'b0;
  logic m_axi_bvalid = 1'b0;
  logic [1:0] m_axi_bresp = 'x;
  logic m_axi_arready = 1'b0;
  logic m_axi_rvalid = 1'b0;
  logic [31:0] m_axi_rdata = 'x;
  logic [1:0] m_axi_rresp = 'x;

  logic [COPIES-1:0] llr_valid;
  logic [COPIES-1:0] llr_start;
  logic [119:0] llr_data [COPIES];
  logic [COPIES-1:0] s_axi_awready;
  logic [COPIES-1:0] s_axi_wready;
  logic [COPIES-1:0] s_axi_bvalid;
  logic [1:0] s_axi_bresp [COPIES];
  logic [COPIES-1:0] s_axi_arready;
  logic [COPIES-1:0] s_axi_rvalid;
  logic [31:0] s_axi_rdata [COPIES];
  logic [1:0] s_axi_rresp [COPIES];
  logic [COPIES-1:0] m_axi_awvalid;
  logic [17:0] m_axi_awaddr [COPIES];
  logic [COPIES-1:0] m_axi_wvalid;
  logic [31:0] m_axi_wdata [COPIES];
  logic [3:0] m_axi_wstrb [COPIES];
  logic [COPIES-1:0] m_axi_bready;
  logic [COPIES-1:0] m_axi_arvalid;
  logic [17:0] m_axi_araddr [COPIES];
  logic [COPIES-1:0] m_axi_rready;

  // ENGINES
  // Only copy 0 sees AXI requests. The others keep their requests low, because their
  // other domain is never reset and may answer with unknowns.
  for (genvar copy = 0; copy < COPIES; copy++) begin : g_copy
    logic [7:0] scan_out;
    logic [31:0] ts_out_time;
    logic ts_out_sync;

    cpr_engine u_engine (
      .core_clk      (core_clk),
      .axi_clk       (axi_clk),
      .core_rst_n    (core_rst_n[copy]),
      .axi_rst_n     (axi_rst_n[copy]),
      .scan_en       (scan_en),
      .scan_in       (scan_in),
      .scan_out      (scan_out),
      .sym_valid     (sym_valid),
      .sym_start     (sym_start),
      .sym_data      (sym_data),
      .llr_valid     (llr_valid[copy]),
      .llr_start     (llr_start[copy]),
      .llr_data      (llr_data[copy]),
      .ts_in_time    (ts_in_time),
      .ts_in_sync    (ts_in_sync),
      .ts_out_time   (ts_out_time),
      .ts_out_sync   (ts_out_sync),
      .s_axi_awvalid (copy == 0 ? s_axi_awvalid : 1'b0),
      .s_axi_awready (s_axi_awready[copy]),
      .s_axi_awaddr  (s_axi_awaddr),
      .s_axi_wvalid  (copy == 0 ? s_axi_wvalid : 1'b0),
      .s_axi_wready  (s_axi_wready[copy]),
      .s_axi_wdata   (s_axi_wdata),
      .s_axi_wstrb   (s_axi_wstrb),
      .s_axi_bvalid  (s_axi_bvalid[copy]),
      .s_axi_bready  (copy == 0 ? s_axi_bready : 1'b0),
      .s_axi_bresp   (s_axi_bresp[copy]),
      .s_axi_arvalid (copy == 0 ? s_axi_arvalid : 1'b0),
      .s_axi_arready (s_axi_arready[copy]),
      .s_axi_araddr  (s_axi_araddr),
      .s_axi_rvalid  (s_axi_rvalid[copy]),
      .s_axi_rready  (copy == 0 ? s_axi_rready : 1'b0),
      .s_axi_rdata   (s_axi_rdata[copy]),
      .s_axi_rresp   (s_axi_rresp[copy]),
      .m_axi_awvalid (m_axi_awvalid[copy]),
      .m_axi_awready (m_axi_awready),
      .m_axi_awaddr  (m_axi_awaddr[copy]),
      .m_axi_wvalid  (m_axi_wvalid[copy]),
      .m_axi_wready  (m_axi_wready),
      .m_axi_wdata   (m_axi_wdata[copy]),
      .m_axi_wstrb   (m_axi_wstrb[copy]),
      .m_axi_bvalid  (m_axi_bvalid),
      .m_axi_bready  (m_axi_bready[copy]),
      .m_axi_bresp   (m_axi_bresp),
      .m_axi_arvalid (m_axi_arvalid[copy]),
      .m_axi_arready (m_axi_arready),
      .m_axi_araddr  (m_axi_araddr[copy]),
      .m_axi_rvalid  (m_axi_rvalid),
      .m_axi_rready  (m_axi_rready[copy]),
      .m_axi_rdata   (m_axi_rdata),
      .m_axi_rresp   (m_axi_rresp)
    );
  end

  // OUTPUT CHECKS
  // Outputs are sampled at every falling core edge, half a cycle from any rising edge.
  localparam string COPY_NAMES [COPIES] = '{"both resets", "core reset alone", "AXI reset alone"};

  logic [COPIES-1:0] check_core = '0;
  logic [COPIES-1:0] check_axi = '0;
  int checks = 0;
  int unknowns = 0;
  int wrong_values = 0;
  int errors = 0;
  int reported = 0;

  function automatic void check_output(input int copy, input string name, input bit unknown, input bit nonzero);
    checks++;
    if (unknown)
      unknowns++;
    else if (nonzero)
      wrong_values++;
    if ((unknown || nonzero) && reported < REPORT_LIMIT) begin
      reported++;
      $display("fourstate: %0t ps, %s: %s is %s", $realtime, COPY_NAMES[copy], name,
               unknown ? "unknown" : "not 0 while its valid is low");
    end
  endfunction

  always @(negedge core_clk)
    for (int copy = 0; copy < COPIES; copy++) begin
      if (check_core[copy]) begin
        check_output(copy, "llr_valid", $isunknown(llr_valid[copy]), 1'b0);
        check_output(copy, "llr_start", $isunknown(llr_start[copy]), !llr_valid[copy] && llr_start[copy]);
        check_output(copy, "llr_data", $isunknown(llr_data[copy]), !llr_valid[copy] && llr_data[copy] != '0);
      end
      if (check_axi[copy]) begin
        check_output(copy, "s_axi_awready", $isunknown(s_axi_awready[copy]), 1'b0);
        check_output(copy, "s_axi_wready", $isunknown(s_axi_wready[copy]), 1'b0);
        check_output(copy, "s_axi_bvalid", $isunknown(s_axi_bvalid[copy]), 1'b0);
        check_output(copy, "s_axi_bresp", $isunknown(s_axi_bresp[copy]), !s_axi_bvalid[copy] && s_axi_bresp[copy] != '0);
        check_output(copy, "s_axi_arready", $isunknown(s_axi_arready[copy]), 1'b0);
        check_output(copy, "s_axi_rvalid", $isunknown(s_axi_rvalid[copy]), 1'b0);
        check_output(copy, "s_axi_rresp", $isunknown(s_axi_rresp[copy]), !s_axi_rvalid[copy] && s_axi_rresp[copy] != '0);
        check_output(copy, "s_axi_rdata", $isunknown(s_axi_rdata[copy]), !s_axi_rvalid[copy] && s_axi_rdata[copy] != '0);
        check_output(copy, "m_axi_awvalid", $isunknown(m_axi_awvalid[copy]), 1'b0);
        check_output(copy, "m_axi_wvalid", $isunknown(m_axi_wvalid[copy]), 1'b0);
        check_output(copy, "m_axi_arvalid", $isunknown(m_axi_arvalid[copy]), 1'b0);
        check_output(copy, "m_axi_bready", $isunknown(m_axi_bready[copy]), 1'b0);
        check_output(copy, "m_axi_rready", $isunknown(m_axi_rready[copy]), 1'b0);
        check_output(copy, "m_axi_awaddr", $isunknown(m_axi_awaddr[copy]), 1'b0);
        check_output(copy, "m_axi_wdata", $isunknown(m_axi_wdata[copy]), 1'b0);
        check_output(copy, "m_axi_wstrb", $isunknown(m_axi_wstrb[copy]), 1'b0);
        check_output(copy, "m_axi_araddr", $isunknown(m_axi_araddr[copy]), 1'b0);
      end
    end

  // AXI ACCESSES
  // A step ends a quarter into an AXI cycle. Outputs seen there belong to this cycle,
  // and inputs set there are taken at its closing edge.
  task automatic axi_step();
    do
      @(negedge core_clk);
    while (!axi_clk);
  endtask

  task automatic fail(input string message);
    errors++;
    $display("fourstate: %0t ps, %s", $realtime, message);
  endtask

  task automatic axi_write(input logic [11:0] offset, input logic [31:0] data);
    int waited;

    s_axi_awvalid = 1'b1;
    s_axi_awaddr = {6'd0, offset};
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b1;
    for (waited = 0; !(s_axi_awready[0] === 1'b1 && s_axi_wready[0] === 1'b1) && waited < TIMEOUT_STEPS; waited++)
      axi_step();
    axi_step();
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 'x;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 'x;
    s_axi_wstrb = 'x;
    for (; s_axi_bvalid[0] !== 1'b1 && waited < TIMEOUT_STEPS; waited++)
      axi_step();
    if (waited >= TIMEOUT_STEPS)
      fail($sformatf("write of offset 0x%03h timed out", offset));
    else if (s_axi_bresp[0] !== 2'b00)
      fail($sformatf("write of offset 0x%03h answered %b", offset, s_axi_bresp[0]));
    axi_step();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] offset, input string name, input logic [31:0] expected);
    int waited;
    logic [31:0] data;

    s_axi_arvalid = 1'b1;
    s_axi_araddr = {6'd0, offset};
    s_axi_rready = 1'b1;
    for (waited = 0; s_axi_arready[0] !== 1'b1 && waited < TIMEOUT_STEPS; waited++)
      axi_step();
    axi_step();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 'x;
    for (; s_axi_rvalid[0] !== 1'b1 && waited < TIMEOUT_STEPS; waited++)
      axi_step();
    data = s_axi_rdata[0];
    if (waited >= TIMEOUT_STEPS)
      fail($sformatf("read of %s timed out", name));
    else if (s_axi_rresp[0] !== 2'b00)
      fail($sformatf("read of %s answered %b", name, s_axi_rresp[0]));
    else if (data !== expected)
      fail($sformatf("%s reads 0x%08h, expected 0x%08h", name, data, expected));
    axi_step();
    s_axi_rready = 1'b0;
  endtask

  // SEQUENCE
  // A plusarg names a domain whose reset is never asserted, to show that the check catches it.
  string skip_reset = "";

  initial begin
    void'($value$plusargs("skip_reset=%s", skip_reset));
    core_rst_n = 3'b100;
    axi_rst_n = 3'b010;
    if (skip_reset == "core")
      core_rst_n = '1;
    if (skip_reset == "axi")
      axi_rst_n = '1;

    // RESET FROM UNKNOWN
    repeat (ACTED_STEPS)
      axi_step();
    check_core = 3'b011;
    check_axi = 3'b101;
    repeat (RESET_STEPS - ACTED_STEPS)
      axi_step();
    core_rst_n = '1;
    axi_rst_n = '1;
    repeat (IDLE_STEPS)
      axi_step();

    // CONFIGURATION AFTER AN AXI RESET
    axi_read(ID_OFFSET, "ID", ID_VALUE);
    axi_read(STATUS_OFFSET, "STATUS", 32'h0000_0003);
    for (int index = 0; index < 3; index++)
      axi_write(CONFIG_OFFSETS[index], CONFIG_WRITTEN[index]);
    axi_write(CTRL_OFFSET, 32'h0000_0001);
    for (int index = 0; index < 6; index++)
      axi_read(CONFIG_OFFSETS[index], CONFIG_NAMES[index], CONFIG_WRITTEN[index % 3]);

    if (skip_reset != "axi")
      axi_rst_n[0] = 1'b0;
    repeat (ACTED_STEPS)
      axi_step();
    axi_rst_n[0] = 1'b1;
    repeat (IDLE_STEPS)
      axi_step();
    for (int index = 0; index < 6; index++)
      axi_read(CONFIG_OFFSETS[index], CONFIG_NAMES[index], CONFIG_RESET[index]);

    // CORE RESET ALONE
    if (skip_reset != "core")
      core_rst_n[0] = 1'b0;
    repeat (ACTED_STEPS)
      axi_step();
    axi_read(STATUS_OFFSET, "STATUS in core reset", 32'h0000_0002);
    core_rst_n[0] = 1'b1;
    repeat (IDLE_STEPS)
      axi_step();
    axi_read(STATUS_OFFSET, "STATUS after core reset", 32'h0000_0003);

    // RESULT
    $display("fourstate: %0d checks, %0d unknown, %0d not 0, %0d other errors", checks, unknowns, wrong_values, errors);
    if (checks == 0)
      $error("fourstate: nothing was checked");
    else if (unknowns + wrong_values + errors > 0)
      $error("fourstate: FAILED");
    else
      $display("fourstate: PASSED");
    $finish;
  end

endmodule
