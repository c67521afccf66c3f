module scan_shift_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SHIFT_PERIOD = 5000;       // 200 MHz shift clock on both clock ports
  localparam int CHAINS = 8;
  localparam int ALTERNATING_BITS = 16;
  localparam int WALKING_BITS = 32;
  localparam int RANDOM_BITS = 64;
  localparam int PATTERN_BITS = ALTERNATING_BITS + WALKING_BITS + RANDOM_BITS;
  localparam int MAX_LENGTH = 1 << 16;

  // CHAIN TABLE
  // One word per chain: bit 31 set when the chain inverts, bits 19 to 0 its length in flops.
  logic [31:0] table_words [CHAINS];
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;
  int cycles;

  // PINS
  logic shift_clk = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  always #(SHIFT_PERIOD / 2) shift_clk = ~shift_clk;

  cpr_engine u_engine (
    .core_clk      (shift_clk),
    .axi_clk       (shift_clk),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .sym_valid     (1'b0),
    .sym_start     (1'b0),
    .sym_data      (64'd0),
    .llr_valid     (),
    .llr_start     (),
    .llr_data      (),
    .ts_in_time    (32'd0),
    .ts_in_sync    (1'b0),
    .ts_out_time   (),
    .ts_out_sync   (),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_awaddr  (18'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_araddr  (18'd0),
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
    .m_axi_bresp   (2'd0),
    .m_axi_arvalid (),
    .m_axi_arready (1'b0),
    .m_axi_araddr  (),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axi_rdata   (32'd0),
    .m_axi_rresp   (2'd0)
  );

  // PATTERNS
  // Each chain gets alternating bits, a walking one at its own offset, then its own
  // pseudo-random bits, so a connection that crosses chains shows on both.
  bit stream [CHAINS][];
  logic observed [CHAINS][];

  function automatic void make_stream(input int chain, input int bits);
    logic [15:0] lfsr = 16'hACE1 ^ (16'(chain) * 16'h1F35);

    stream[chain] = new[bits];
    for (int index = 0; index < bits; index++) begin
      if (index < ALTERNATING_BITS)
        stream[chain][index] = index[0];
      else if (index < ALTERNATING_BITS + WALKING_BITS)
        stream[chain][index] = index == ALTERNATING_BITS + 4 * chain;
      else begin
        stream[chain][index] = lfsr[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
      end
    end
  endfunction

  // A bit driven before rising edge t leaves the chain after edge t + length - 1.
  function automatic bit expected(input int chain, input int edge_index, input int chain_length, input bit inverted);
    return stream[chain][edge_index - chain_length + 1] ^ inverted;
  endfunction

  // Finds the chain, length and inversion that explain what a chain delivered, for the report.
  function automatic string measure(input int chain);
    for (int source = 0; source < CHAINS; source++)
      for (int trial = 1; trial <= cycles; trial++)
        for (int inverted = 0; inverted < 2; inverted++) begin
          int known = 0;
          bit consistent = 1'b1;

          for (int edge_index = trial - 1; edge_index < cycles && consistent; edge_index++)
            if (!$isunknown(observed[chain][edge_index])) begin
              known++;
              consistent = observed[chain][edge_index] == expected(source, edge_index, trial, inverted[0]);
            end
          if (consistent && known >= PATTERN_BITS / 2)
            return $sformatf("it delivers the bits of scan_in[%0d] after %0d flops%s", source, trial,
                             inverted ? ", inverted" : "");
        end
    return "no chain and length explain its output";
  endfunction

  // SHIFT
  int checked [CHAINS];
  int wrong [CHAINS];
  int unknown [CHAINS];
  int errors = 0;

  initial begin
    string table_file;

    if (!$value$plusargs("chains=%s", table_file))
      $fatal(1, "scan shift: no chain table given (+chains=FILE)");
    for (int chain = 0; chain < CHAINS; chain++)
      table_words[chain] = 'x;
    $readmemh(table_file, table_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(table_words[chain]) || table_words[chain][19:0] == 0) begin
        $display("scan shift: chain %0d is missing from the chain table", chain);
        errors++;
        length[chain] = 0;
        continue;
      end
      length[chain] = table_words[chain][19:0];
      invert[chain] = table_words[chain][31];
      longest = length[chain] > longest ? length[chain] : longest;
    end
    if (longest >= MAX_LENGTH)
      $fatal(1, "scan shift: a chain of %0d flops is longer than the bench allows", longest);
    cycles = longest - 1 + PATTERN_BITS;

    for (int chain = 0; chain < CHAINS; chain++) begin
      make_stream(chain, cycles);
      observed[chain] = new[cycles];
    end

    for (int chain = 0; chain < CHAINS; chain++)
      scan_in[chain] = stream[chain][0];
    for (int edge_index = 0; edge_index < cycles; edge_index++) begin
      @(posedge shift_clk);
      @(negedge shift_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][edge_index] = scan_out[chain];
        if (length[chain] > 0 && edge_index >= length[chain] - 1) begin
          checked[chain]++;
          if ($isunknown(scan_out[chain]))
            unknown[chain]++;
          else if (scan_out[chain] != expected(chain, edge_index, length[chain], invert[chain]))
            wrong[chain]++;
        end
        if (edge_index + 1 < cycles)
          scan_in[chain] = stream[chain][edge_index + 1];
      end
    end

    // RESULT
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0)
        continue;
      $display("scan shift: chain %0d: %0d flops%s, %0d bits checked, %0d wrong, %0d unknown", chain, length[chain],
               invert[chain] ? " inverting" : "", checked[chain], wrong[chain], unknown[chain]);
      if (checked[chain] == 0 || wrong[chain] + unknown[chain] > 0) begin
        errors++;
        $display("scan shift: chain %0d fails: %s", chain, measure(chain));
      end
    end
    if (longest == 0)
      $error("scan shift: nothing was checked");
    else if (errors > 0)
      $error("scan shift: FAILED, %0d of %0d chains", errors, CHAINS);
    else
      $display("scan shift: PASSED, %0d chains, %0d shift cycles", CHAINS, cycles);
    $finish;
  end

endmodule
