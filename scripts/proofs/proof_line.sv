// First-pass line generator of the engine against a mutant copy that runs beside it on the same clock and inputs.
module proof_line (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        sym_valid,
  input  logic        sym_start,
  input  logic [63:0] sym_data,
  output logic        differ
);

  // POWER-UP RESET
  logic [1:0] cycle = 2'd0;

  always_ff @(posedge core_clk)
    if (cycle != 2'd3)
      cycle <= cycle + 2'd1;

  // ENGINE
  // The AXI side only reaches the line through the pilot line, which is cut to a free value.
  cpr_engine u_gold (
    .core_clk      (core_clk),
    .axi_clk       (1'b0),
    .core_rst_n    (core_rst_n && cycle == 2'd3),
    .axi_rst_n     (1'b0),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (),
    .sym_valid     (sym_valid),
    .sym_start     (sym_start),
    .sym_data      (sym_data),
    .llr_valid     (),
    .llr_start     (),
    .llr_data      (),
    .ts_in_time    ('0),
    .ts_in_sync    (1'b0),
    .ts_out_time   (),
    .ts_out_sync   (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  ('0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   ('0),
    .s_axi_wstrb   ('0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  ('0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .m_axi_awvalid (),
    .m_axi_awready (1'b0),
    .m_axi_awaddr  (),
    .m_axi_wvalid  (),
    .m_axi_wready  (1'b0),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (),
    .m_axi_bresp   ('0),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axi_rdata   ('0),
    .m_axi_rresp   ('0)
  );

  // LINE GENERATORS
  logic [83:0] gold;
  logic [83:0] mutant;

  assign gold = {u_gold.u_line1.out_valid, u_gold.u_line1.out_first, u_gold.u_line1.out_last, u_gold.u_line1.phase,
                 u_gold.u_line1.gain, u_gold.u_line1.busy};

  cpr_line_mutant #(
    .MUTANT (1'b1)
  ) u_mutant (
    .clk             (u_gold.pass1_clk),
    .rst_n           (u_gold.core_sync_rst_n),
    .in_valid        (u_gold.pass1_read_valid),
    .in_first        (u_gold.pass1_read_word == 5'd0),
    .in_last         (u_gold.pass1_read_word == 5'd31),
    .line_theta0     (u_gold.pass1_line.theta0),
    .line_slope      (u_gold.pass1_line.slope),
    .line_gain0      (u_gold.pass1_line.gain0),
    .line_gain_slope (u_gold.pass1_line.gain_slope),
    .out_valid       (mutant[83]),
    .out_first       (mutant[82]),
    .out_last        (mutant[81]),
    .phase           (mutant[80:41]),
    .gain            (mutant[40:1]),
    .busy            (mutant[0])
  );

  // The domain can run for two cycles before the power-up reset reaches it, which may leave the phase and gain apart
  // until the next block, so they are compared with every valid word after the reset.
  assign differ = gold[83:81] != mutant[83:81] || gold[0] != mutant[0]
                  || (cycle == 2'd3 && gold[83] && gold[80:1] != mutant[80:1]);

endmodule
