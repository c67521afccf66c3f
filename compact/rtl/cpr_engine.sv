// Pilot-aided carrier phase and gain tracking engine.
module cpr_engine (
  input  logic         core_clk,
  input  logic         axi_clk,
  input  logic         core_rst_n,
  input  logic         axi_rst_n,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // SYMBOL PORT
  input  logic         sym_valid,
  input  logic         sym_start,
  input  logic [63:0]  sym_data,

  // LLR PORT
  output logic         llr_valid,
  output logic         llr_start,
  output logic [119:0] llr_data,

  // TIMESTAMP
  input  logic [31:0]  ts_in_time,
  input  logic         ts_in_sync,
  output logic [31:0]  ts_out_time,
  output logic         ts_out_sync,

  // AXI SLAVE
  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [17:0]  s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [17:0]  s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  // AXI MASTER
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [17:0]  m_axi_awaddr,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [31:0]  m_axi_wdata,
  output logic [3:0]   m_axi_wstrb,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [17:0]  m_axi_araddr,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [31:0]  m_axi_rdata,
  input  logic [1:0]   m_axi_rresp
);

  localparam int CONFIG_WIDTH = 65;

  typedef struct packed {
    logic       fit_gain_en;
    logic       fit_phase_en;
    logic [7:0] pilot_pattern;
    logic [5:0] pilot_weight;
    logic [7:0] prior7;
    logic [7:0] prior5;
    logic [7:0] prior3;
    logic [7:0] prior1;
    logic [4:0] rel_shift;
    logic [3:0] llr_shift;
    logic [7:0] scale;
  } config_t;

  typedef struct packed {
    logic [19:0] theta0;
    logic [17:0] slope;
    logic [17:0] gain0;
    logic [15:0] gain_slope;
  } line_t;

  // SCAN
  // The chains are stitched after placement, so the RTL leaves them open.
  assign scan_out = 8'd0;

  // RESETS
  logic core_sync_rst_n;
  logic core_in_reset;
  logic core_run;
  logic axi_sync_rst_n;
  logic axi_in_reset;
  logic axi_run;

  cpr_reset u_core_reset (
    .clk         (core_clk),
    .reset_pin_n (core_rst_n),
    .rst_n       (core_sync_rst_n),
    .in_reset    (core_in_reset),
    .run         (core_run)
  );

  cpr_reset u_axi_reset (
    .clk         (axi_clk),
    .reset_pin_n (axi_rst_n),
    .rst_n       (axi_sync_rst_n),
    .in_reset    (axi_in_reset),
    .run         (axi_run)
  );

  // CLOCK GATES
  logic pilot_clk;
  logic pass1_clk;
  logic fit_clk;
  logic pass2_clk;
  logic config_clk;
  logic pilot_enable;
  logic pass1_enable;
  logic fit_enable;
  logic pass2_enable;
  logic config_enable;

  cpr_clock_gate u_gate_pilot (
    .clk       (core_clk),
    .enable    (pilot_enable),
    .in_reset  (core_in_reset),
    .scan_en   (scan_en),
    .gated_clk (pilot_clk)
  );

  cpr_clock_gate u_gate_pass1 (
    .clk       (core_clk),
    .enable    (pass1_enable),
    .in_reset  (core_in_reset),
    .scan_en   (scan_en),
    .gated_clk (pass1_clk)
  );

  cpr_clock_gate u_gate_fit (
    .clk       (core_clk),
    .enable    (fit_enable),
    .in_reset  (core_in_reset),
    .scan_en   (scan_en),
    .gated_clk (fit_clk)
  );

  cpr_clock_gate u_gate_pass2 (
    .clk       (core_clk),
    .enable    (pass2_enable),
    .in_reset  (core_in_reset),
    .scan_en   (scan_en),
    .gated_clk (pass2_clk)
  );

  cpr_clock_gate u_gate_config (
    .clk       (axi_clk),
    .enable    (config_enable),
    .in_reset  (axi_in_reset),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  // FRAMING
  logic        word_valid;
  logic        block_start;
  logic        block_abort;
  logic        block_written;
  logic [1:0]  block_bank;
  logic        write_request;
  logic [4:0]  write_word;
  logic [63:0] write_data;
  logic        pilot_valid;
  logic [1:0]  pilot_index;
  logic [15:0] pilot_data;
  logic [31:0] aborts;
  logic        stray;
  logic        clear_request;

  cpr_frame u_frame (
    .clk           (core_clk),
    .rst_n         (core_sync_rst_n),
    .run           (core_run),
    .sym_valid     (sym_valid),
    .sym_start     (sym_start),
    .sym_data      (sym_data),
    .word_valid    (word_valid),
    .block_start   (block_start),
    .block_abort   (block_abort),
    .block_written (block_written),
    .block_bank    (block_bank),
    .write_request (write_request),
    .write_word    (write_word),
    .write_data    (write_data),
    .pilot_valid   (pilot_valid),
    .pilot_index   (pilot_index),
    .pilot_data    (pilot_data),
    .aborts        (aborts),
    .clear_request (clear_request),
    .stray         (stray)
  );

  // PILOT UNIT
  config_t block_config;
  logic    pilot_busy;
  logic    pilot_line_valid;
  line_t   pilot_line;

  // Every pilot, start and abort comes with a word in the port register, and the enable is then one flop away.
  assign pilot_enable = pilot_busy | word_valid;

  cpr_pilot u_pilot (
    .clk             (pilot_clk),
    .rst_n           (core_sync_rst_n),
    .block_start     (block_start),
    .block_abort     (block_abort),
    .pilot_pattern   (block_config.pilot_pattern),
    .pilot_valid     (pilot_valid),
    .pilot_index     (pilot_index),
    .pilot_data      (pilot_data),
    .busy            (pilot_busy),
    .line_valid      (pilot_line_valid),
    .line_theta0     (pilot_line.theta0),
    .line_slope      (pilot_line.slope),
    .line_gain0      (pilot_line.gain0),
    .line_gain_slope (pilot_line.gain_slope)
  );

  // SCHEDULE
  config_t     active_config;
  config_t     pass1_config;
  config_t     fit_config;
  config_t     pass2_config;
  logic        refined_line_valid;
  line_t       refined_line;
  line_t       pass1_line;
  line_t       fit_line;
  line_t       pass2_line;
  logic [3:0]  bank_access;
  logic [3:0]  bank_write;
  logic [19:0] bank_address;
  logic        pass1_read_valid;
  logic [4:0]  pass1_read_word;
  logic [1:0]  pass1_read_bank;
  logic        pass2_read_valid;
  logic [4:0]  pass2_read_word;
  logic [1:0]  pass2_read_bank;
  logic        pass1_window;
  logic        pass2_window;
  logic        block_done;
  logic [31:0] blocks;

  cpr_sched #(
    .CONFIG_WIDTH (CONFIG_WIDTH)
  ) u_sched (
    .clk                (core_clk),
    .rst_n              (core_sync_rst_n),
    .block_start        (block_start),
    .block_written      (block_written),
    .block_bank         (block_bank),
    .write_request      (write_request),
    .write_word         (write_word),
    .active_config      (active_config),
    .block_config       (block_config),
    .pass1_config       (pass1_config),
    .fit_config         (fit_config),
    .pass2_config       (pass2_config),
    .pilot_line_valid   (pilot_line_valid),
    .pilot_line         (pilot_line),
    .refined_line_valid (refined_line_valid),
    .refined_line       (refined_line),
    .pass1_line         (pass1_line),
    .fit_line           (fit_line),
    .pass2_line         (pass2_line),
    .bank_access        (bank_access),
    .bank_write         (bank_write),
    .bank_address       (bank_address),
    .pass1_read_valid   (pass1_read_valid),
    .pass1_read_word    (pass1_read_word),
    .pass1_read_bank    (pass1_read_bank),
    .pass2_read_valid   (pass2_read_valid),
    .pass2_read_word    (pass2_read_word),
    .pass2_read_bank    (pass2_read_bank),
    .pass1_window       (pass1_window),
    .pass2_window       (pass2_window),
    .block_done         (block_done),
    .blocks             (blocks)
  );

  // BANKS
  // Macro A of a bank holds lanes 0 and 1, macro B lanes 2 and 3.
  logic [255:0] bank_data;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    cpr_sram_32x46 u_bank_a (
      .clk        (core_clk),
      .in_reset   (core_in_reset),
      .scan_en    (scan_en),
      .access     (bank_access[b]),
      .write      (bank_write[b]),
      .address    (bank_address[5*b +: 5]),
      .write_data (write_data[31:0]),
      .read_data  (bank_data[64*b +: 32])
    );

    cpr_sram_32x46 u_bank_b (
      .clk        (core_clk),
      .in_reset   (core_in_reset),
      .scan_en    (scan_en),
      .access     (bank_access[b]),
      .write      (bank_write[b]),
      .address    (bank_address[5*b +: 5]),
      .write_data (write_data[63:32]),
      .read_data  (bank_data[64*b+32 +: 32])
    );
  end

  // READ REGISTERS
  logic [63:0] pass1_data;
  logic [63:0] pass2_data;

  cpr_bank_read u_bank_read (
    .clk              (core_clk),
    .rst_n            (core_sync_rst_n),
    .bank_data        (bank_data),
    .pass1_read_valid (pass1_read_valid),
    .pass1_read_bank  (pass1_read_bank),
    .pass2_read_valid (pass2_read_valid),
    .pass2_read_bank  (pass2_read_bank),
    .pass1_data       (pass1_data),
    .pass2_data       (pass2_data)
  );

  // FIRST PASS LINE
  logic            line1_valid;
  logic            line1_first;
  logic            line1_last;
  logic [3:0][9:0] line1_phase;
  logic [3:0][9:0] line1_gain;
  logic            line1_busy;

  cpr_line u_line1 (
    .clk             (pass1_clk),
    .rst_n           (core_sync_rst_n),
    .in_valid        (pass1_read_valid),
    .in_first        (pass1_read_word == 5'd0),
    .in_last         (pass1_read_word == 5'd31),
    .line_theta0     (pass1_line.theta0),
    .line_slope      (pass1_line.slope),
    .line_gain0      (pass1_line.gain0),
    .line_gain_slope (pass1_line.gain_slope),
    .out_valid       (line1_valid),
    .out_first       (line1_first),
    .out_last        (line1_last),
    .phase           (line1_phase),
    .gain            (line1_gain),
    .busy            (line1_busy)
  );

  // FIRST PASS LANES
  logic [3:0]       rotate1_valid;
  logic [3:0]       rotate1_first;
  logic [3:0]       rotate1_last;
  logic [3:0][8:0]  rotate1_i;
  logic [3:0][8:0]  rotate1_q;
  logic [3:0]       rotate1_busy;
  logic [3:0]       demap1_valid;
  logic [3:0]       demap1_first;
  logic [3:0]       demap1_last;
  logic [3:0][8:0]  demap1_i;
  logic [3:0][8:0]  demap1_q;
  logic [3:0][3:0]  demap1_level_i;
  logic [3:0][3:0]  demap1_level_q;
  logic [3:0][3:0]  demap1_weight;
  logic [3:0]       demap1_busy;
  logic [3:0][7:0]   demap1_scale;        // block configuration, driven by lane 0 alone
  logic [3:0][107:0] demap1_cost_1;
  logic [3:0][107:0] demap1_cost_2;
  logic [3:0][19:0]  demap1_select;
  logic [3:0][19:0]  demap1_above;
  logic [3:0]       error_valid;
  logic [3:0]       error_first;
  logic [3:0]       error_last;
  logic [3:0][11:0] error_phase;
  logic [3:0][11:0] error_gain;
  logic [3:0][5:0]  error_weight;
  logic [3:0]       error_busy;

  for (genvar l = 0; l < 4; l++) begin : g_pass1
    cpr_rotate u_pass1_rotate (
      .clk       (pass1_clk),
      .rst_n     (core_sync_rst_n),
      .in_valid  (line1_valid),
      .in_first  (line1_first),
      .in_last   (line1_last),
      .in_i      (pass1_data[16*l +: 8]),
      .in_q      (pass1_data[16*l+8 +: 8]),
      .phase     (line1_phase[l]),
      .gain      (line1_gain[l]),
      .out_valid (rotate1_valid[l]),
      .out_first (rotate1_first[l]),
      .out_last  (rotate1_last[l]),
      .out_i     (rotate1_i[l]),
      .out_q     (rotate1_q[l]),
      .busy      (rotate1_busy[l])
    );

    cpr_demap #(
      .FIRST_PASS (1'b1),
      .LEAD       (l == 0)
    ) u_pass1_demap (
      .clk       (pass1_clk),
      .core_clk  (core_clk),
      .rst_n     (core_sync_rst_n),
      .in_reset  (core_in_reset),
      .scan_en   (scan_en),
      .in_valid  (rotate1_valid[l]),
      .in_first  (rotate1_first[l]),
      .in_last   (rotate1_last[l]),
      .in_i      (rotate1_i[l]),
      .in_q      (rotate1_q[l]),
      .scale     (pass1_config.scale),
      .prior1    (pass1_config.prior1),
      .prior3    (pass1_config.prior3),
      .prior5    (pass1_config.prior5),
      .prior7    (pass1_config.prior7),
      .rel_shift (pass1_config.rel_shift),
      .llr_shift (pass1_config.llr_shift),
      .out_valid (demap1_valid[l]),
      .out_first (demap1_first[l]),
      .out_last  (demap1_last[l]),
      .out_i     (demap1_i[l]),
      .out_q     (demap1_q[l]),
      .level_i   (demap1_level_i[l]),
      .level_q   (demap1_level_q[l]),
      .weight    (demap1_weight[l]),
      .llr       (),
      .busy      (demap1_busy[l]),
      .config_scale  (demap1_scale[l]),
      .config_cost_1 (demap1_cost_1[l]),
      .config_cost_2 (demap1_cost_2[l]),
      .config_select (demap1_select[l]),
      .config_above  (demap1_above[l]),
      .lead_scale    (demap1_scale[0]),
      .lead_cost_1   (demap1_cost_1[0]),
      .lead_cost_2   (demap1_cost_2[0]),
      .lead_select   (demap1_select[0]),
      .lead_above    (demap1_above[0])
    );

    cpr_error #(
      .LANE (l)
    ) u_error (
      .clk           (pass1_clk),
      .rst_n         (core_sync_rst_n),
      .in_valid      (demap1_valid[l]),
      .in_first      (demap1_first[l]),
      .in_last       (demap1_last[l]),
      .in_i          (demap1_i[l]),
      .in_q          (demap1_q[l]),
      .level_i       (demap1_level_i[l]),
      .level_q       (demap1_level_q[l]),
      .weight        (demap1_weight[l]),
      .pilot_pattern (pass1_config.pilot_pattern),
      .pilot_weight  (pass1_config.pilot_weight),
      .out_valid     (error_valid[l]),
      .out_first     (error_first[l]),
      .out_last      (error_last[l]),
      .error_phase   (error_phase[l]),
      .error_gain    (error_gain[l]),
      .out_weight    (error_weight[l]),
      .busy          (error_busy[l])
    );
  end

  // Open while words are read or any stage holds one
  assign pass1_enable = pass1_window | line1_busy | (|rotate1_busy) | (|demap1_busy) | (|error_busy);

  // ACCUMULATORS AND FITTER
  logic        accum_closing;
  logic        accum_done;
  logic [12:0] sum_weight;
  logic [18:0] sum_weight_n;
  logic [25:0] sum_weight_nn;
  logic [24:0] sum_phase0;
  logic [30:0] sum_phase1;
  logic [24:0] sum_gain0;
  logic [30:0] sum_gain1;
  logic        accum_busy;
  logic        fit_busy;

  // Open from the first error until the refined line leaves
  assign fit_enable = (|error_busy) | accum_busy | fit_busy;

  cpr_accum u_accum (
    .clk           (fit_clk),
    .rst_n         (core_sync_rst_n),
    .in_valid      (error_valid[0]),
    .in_first      (error_first[0]),
    .in_last       (error_last[0]),
    .error_phase   (error_phase),
    .error_gain    (error_gain),
    .weight        (error_weight),
    .closing       (accum_closing),
    .done          (accum_done),
    .sum_weight    (sum_weight),
    .sum_weight_n  (sum_weight_n),
    .sum_weight_nn (sum_weight_nn),
    .sum_phase0    (sum_phase0),
    .sum_phase1    (sum_phase1),
    .sum_gain0     (sum_gain0),
    .sum_gain1     (sum_gain1),
    .busy          (accum_busy)
  );

  logic line_loaded;

  cpr_fit u_fit (
    .clk                (fit_clk),
    .rst_n              (core_sync_rst_n),
    .closing            (accum_closing),
    .start              (accum_done),
    .sum_weight         (sum_weight),
    .sum_weight_n       (sum_weight_n),
    .sum_weight_nn      (sum_weight_nn),
    .sum_phase0         (sum_phase0),
    .sum_phase1         (sum_phase1),
    .sum_gain0          (sum_gain0),
    .sum_gain1          (sum_gain1),
    .initial_theta0     (fit_line.theta0),
    .initial_slope      (fit_line.slope),
    .initial_gain0      (fit_line.gain0),
    .initial_gain_slope (fit_line.gain_slope),
    .fit_phase_en       (fit_config.fit_phase_en),
    .fit_gain_en        (fit_config.fit_gain_en),
    .line_valid         (refined_line_valid),
    .line_theta0        (refined_line.theta0),
    .line_slope         (refined_line.slope),
    .line_gain0         (refined_line.gain0),
    .line_gain_slope    (refined_line.gain_slope),
    .line_loaded        (line_loaded),
    .busy               (fit_busy)
  );

  // SECOND PASS LINE
  logic            line2_valid;
  logic            line2_first;
  logic            line2_last;
  logic [3:0][9:0] line2_phase;
  logic [3:0][9:0] line2_gain;
  logic            line2_busy;

  cpr_line u_line2 (
    .clk             (pass2_clk),
    .rst_n           (core_sync_rst_n),
    .in_valid        (pass2_read_valid),
    .in_first        (pass2_read_word == 5'd0),
    .in_last         (pass2_read_word == 5'd31),
    .line_theta0     (pass2_line.theta0),
    .line_slope      (pass2_line.slope),
    .line_gain0      (pass2_line.gain0),
    .line_gain_slope (pass2_line.gain_slope),
    .out_valid       (line2_valid),
    .out_first       (line2_first),
    .out_last        (line2_last),
    .phase           (line2_phase),
    .gain            (line2_gain),
    .busy            (line2_busy)
  );

  // SECOND PASS LANES
  logic [3:0]       rotate2_valid;
  logic [3:0]       rotate2_first;
  logic [3:0]       rotate2_last;
  logic [3:0][8:0]  rotate2_i;
  logic [3:0][8:0]  rotate2_q;
  logic [3:0]       rotate2_busy;
  logic [3:0]       demap2_valid;
  logic [3:0]       demap2_first;
  logic [3:0]       demap2_last;
  logic [3:0][29:0] demap2_llr;
  logic [3:0]       demap2_busy;
  logic [3:0][7:0]   demap2_scale;        // block configuration, driven by lane 0 alone
  logic [3:0][107:0] demap2_cost_1;
  logic [3:0][107:0] demap2_cost_2;
  logic [3:0][19:0]  demap2_select;
  logic [3:0][19:0]  demap2_above;

  for (genvar l = 0; l < 4; l++) begin : g_pass2
    cpr_rotate u_pass2_rotate (
      .clk       (pass2_clk),
      .rst_n     (core_sync_rst_n),
      .in_valid  (line2_valid),
      .in_first  (line2_first),
      .in_last   (line2_last),
      .in_i      (pass2_data[16*l +: 8]),
      .in_q      (pass2_data[16*l+8 +: 8]),
      .phase     (line2_phase[l]),
      .gain      (line2_gain[l]),
      .out_valid (rotate2_valid[l]),
      .out_first (rotate2_first[l]),
      .out_last  (rotate2_last[l]),
      .out_i     (rotate2_i[l]),
      .out_q     (rotate2_q[l]),
      .busy      (rotate2_busy[l])
    );

    cpr_demap #(
      .FIRST_PASS (1'b0),
      .LEAD       (l == 0)
    ) u_pass2_demap (
      .clk       (pass2_clk),
      .core_clk  (core_clk),
      .rst_n     (core_sync_rst_n),
      .in_reset  (core_in_reset),
      .scan_en   (scan_en),
      .in_valid  (rotate2_valid[l]),
      .in_first  (rotate2_first[l]),
      .in_last   (rotate2_last[l]),
      .in_i      (rotate2_i[l]),
      .in_q      (rotate2_q[l]),
      .scale     (pass2_config.scale),
      .prior1    (pass2_config.prior1),
      .prior3    (pass2_config.prior3),
      .prior5    (pass2_config.prior5),
      .prior7    (pass2_config.prior7),
      .rel_shift (pass2_config.rel_shift),
      .llr_shift (pass2_config.llr_shift),
      .out_valid (demap2_valid[l]),
      .out_first (demap2_first[l]),
      .out_last  (demap2_last[l]),
      .out_i     (),
      .out_q     (),
      .level_i   (),
      .level_q   (),
      .weight    (),
      .llr       (demap2_llr[l]),
      .busy      (demap2_busy[l]),
      .config_scale  (demap2_scale[l]),
      .config_cost_1 (demap2_cost_1[l]),
      .config_cost_2 (demap2_cost_2[l]),
      .config_select (demap2_select[l]),
      .config_above  (demap2_above[l]),
      .lead_scale    (demap2_scale[0]),
      .lead_cost_1   (demap2_cost_1[0]),
      .lead_cost_2   (demap2_cost_2[0]),
      .lead_select   (demap2_select[0]),
      .lead_above    (demap2_above[0])
    );
  end

  // Open while words are read or any stage holds one
  assign pass2_enable = pass2_window | line2_busy | (|rotate2_busy) | (|demap2_busy);

  // LLR OUTPUT
  // The second pass leaves word w in the demappers in cycle 108 + w, so one stage more puts it on the port in cycle 110 + w.
  localparam int LLR_DELAY = 1;

  cpr_llr_out #(
    .DELAY (LLR_DELAY)
  ) u_llr_out (
    .clk        (core_clk),
    .rst_n      (core_sync_rst_n),
    .run        (core_run),
    .valid      (demap2_valid[0]),
    .first      (demap2_first[0]),
    .last       (demap2_last[0]),
    .llrs       (demap2_llr),
    .llr_valid  (llr_valid),
    .llr_start  (llr_start),
    .llr_data   (llr_data),
    .block_done (block_done)
  );

  // TIMESTAMP
  logic [31:0] snap_time;
  logic [31:0] snap_blocks;

  cpr_ts u_ts (
    .core_clk    (core_clk),
    .core_rst_n  (core_sync_rst_n),
    .core_run    (core_run),
    .ts_in_time  (ts_in_time),
    .ts_in_sync  (ts_in_sync),
    .ts_out_time (ts_out_time),
    .ts_out_sync (ts_out_sync),
    .blocks      (blocks),
    .snap_time   (snap_time),
    .snap_blocks (snap_blocks)
  );

  // AXI REGISTER FILE
  cpr_axi u_axi (
    .axi_clk       (axi_clk),
    .config_clk    (config_clk),
    .config_enable (config_enable),
    .axi_rst_n     (axi_sync_rst_n),
    .axi_run       (axi_run),
    .core_run      (core_run),
    .core_running  (core_sync_rst_n),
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
    .blocks        (blocks),
    .aborts        (aborts),
    .snap_time     (snap_time),
    .snap_blocks   (snap_blocks),
    .line_theta0   (refined_line.theta0[19:10]),
    .line_slope    (refined_line.slope),
    .line_loaded   (line_loaded),
    .stray         (stray),
    .clear_request (clear_request),
    .scale         (active_config.scale),
    .llr_shift     (active_config.llr_shift),
    .rel_shift     (active_config.rel_shift),
    .prior1        (active_config.prior1),
    .prior3        (active_config.prior3),
    .prior5        (active_config.prior5),
    .prior7        (active_config.prior7),
    .pilot_weight  (active_config.pilot_weight),
    .pilot_pattern (active_config.pilot_pattern),
    .fit_phase_en  (active_config.fit_phase_en),
    .fit_gain_en   (active_config.fit_gain_en)
  );

endmodule
