// Side-by-side bench of the compact rotator, error unit and demapper passes against their release 1.4 units.
module cpr_unit_compare_tb;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int WORDS = 32;
  localparam int DEFAULT_CYCLES = 5_000_000;
  localparam int RESET_CHANCE = 10_000;     // one reset in this many cycles on average
  localparam int REPORT_LIMIT = 10;
  localparam int GROUPS = 4;                // rotator, error units, first pass, second pass
  localparam int ROTATE = 0;
  localparam int ERROR = 1;
  localparam int PASS1 = 2;
  localparam int PASS2 = 3;
  localparam string GROUP_NAMES [GROUPS] = '{"rotator", "error", "pass 1", "pass 2"};

  // CLOCK
  logic core_clk = 1'b0;

  initial
    forever begin
      #500;
      core_clk = 1'b1;
      #500;
      core_clk = 1'b0;
    end

  // STIMULUS STATE
  typedef struct {
    int   word;                             // word of the running block, or -1 between blocks
    int   gap;                              // idle cycles left before the next block
    bit   noisy;                            // configuration ports change between block starts
    logic valid;
    logic first;
    logic last;
  } blocks_t;

  blocks_t blocks [GROUPS];

  logic rst_n = 1'b0;
  logic pass_window = 1'b0;
  logic pass_enable;
  logic pass_clk;
  int   reset_left = 8;
  int   cycle = 0;
  int   cycles = DEFAULT_CYCLES;
  bit   started = 1'b0;
  bit   primed [GROUPS];
  int   mismatches = 0;

  // rotator
  logic              rotate_valid;
  logic              rotate_first;
  logic              rotate_last;
  logic signed [7:0] rotate_i;
  logic signed [7:0] rotate_q;
  logic [9:0]        rotate_phase;
  logic [9:0]        rotate_gain;

  // error units of lanes 0 and 1
  logic              error_valid;
  logic              error_first;
  logic              error_last;
  logic signed [8:0] error_i;
  logic signed [8:0] error_q;
  logic signed [3:0] error_level_i;
  logic signed [3:0] error_level_q;
  logic [3:0]        error_weight;
  logic [7:0]        error_pattern;
  logic [5:0]        error_pilot_weight;

  // demapper passes, index 0 for the first pass
  logic [1:0]            demap_valid;
  logic [1:0]            demap_first;
  logic [1:0]            demap_last;
  logic [1:0][3:0][8:0]  demap_i;
  logic [1:0][3:0][8:0]  demap_q;
  logic [1:0][7:0]       demap_scale;
  logic [1:0][3:0][7:0]  demap_prior;
  logic [1:0][4:0]       demap_rel_shift;
  logic [1:0][3:0]       demap_llr_shift;

  // PASS CLOCK
  // As in the engine, the pass gate is open while a unit holds a valid word or one arrives, and at random otherwise.
  logic [2:0] base_busy_rotate_error;
  logic [7:0] base_busy_demap;

  assign pass_enable = pass_window | rotate_valid | error_valid | (|demap_valid) | (|base_busy_rotate_error)
                     | (|base_busy_demap);

  cpr_clock_gate u_gate_pass (
    .clk       (core_clk),
    .enable    (pass_enable),
    .in_reset  (1'b0),
    .scan_en   (1'b0),
    .gated_clk (pass_clk)
  );

  // ROTATORS
  logic [21:0] rotate_base;
  logic [21:0] rotate_compact;

  cpr_rotate_base u_rotate_base (
    .clk       (pass_clk),
    .rst_n     (rst_n),
    .in_valid  (rotate_valid),
    .in_first  (rotate_first),
    .in_last   (rotate_last),
    .in_i      (rotate_i),
    .in_q      (rotate_q),
    .phase     (rotate_phase),
    .gain      (rotate_gain),
    .out_valid (rotate_base[0]),
    .out_first (rotate_base[1]),
    .out_last  (rotate_base[2]),
    .out_i     (rotate_base[11:3]),
    .out_q     (rotate_base[20:12]),
    .busy      (rotate_base[21])
  );

  cpr_rotate u_rotate (
    .clk       (pass_clk),
    .rst_n     (rst_n),
    .in_valid  (rotate_valid),
    .in_first  (rotate_first),
    .in_last   (rotate_last),
    .in_i      (rotate_i),
    .in_q      (rotate_q),
    .phase     (rotate_phase),
    .gain      (rotate_gain),
    .out_valid (rotate_compact[0]),
    .out_first (rotate_compact[1]),
    .out_last  (rotate_compact[2]),
    .out_i     (rotate_compact[11:3]),
    .out_q     (rotate_compact[20:12]),
    .busy      (rotate_compact[21])
  );

  assign base_busy_rotate_error[0] = rotate_base[21];

  // ERROR UNITS
  logic [1:0][33:0] error_base;
  logic [1:0][33:0] error_compact;

  for (genvar e = 0; e < 2; e++) begin : g_error
    cpr_error_base #(
      .LANE (e)
    ) u_base (
      .clk           (pass_clk),
      .rst_n         (rst_n),
      .in_valid      (error_valid),
      .in_first      (error_first),
      .in_last       (error_last),
      .in_i          (error_i),
      .in_q          (error_q),
      .level_i       (error_level_i),
      .level_q       (error_level_q),
      .weight        (error_weight),
      .pilot_pattern (error_pattern),
      .pilot_weight  (error_pilot_weight),
      .out_valid     (error_base[e][0]),
      .out_first     (error_base[e][1]),
      .out_last      (error_base[e][2]),
      .error_phase   (error_base[e][14:3]),
      .error_gain    (error_base[e][26:15]),
      .out_weight    (error_base[e][32:27]),
      .busy          (error_base[e][33])
    );

    cpr_error #(
      .LANE (e)
    ) u_compact (
      .clk           (pass_clk),
      .rst_n         (rst_n),
      .in_valid      (error_valid),
      .in_first      (error_first),
      .in_last       (error_last),
      .in_i          (error_i),
      .in_q          (error_q),
      .level_i       (error_level_i),
      .level_q       (error_level_q),
      .weight        (error_weight),
      .pilot_pattern (error_pattern),
      .pilot_weight  (error_pilot_weight),
      .out_valid     (error_compact[e][0]),
      .out_first     (error_compact[e][1]),
      .out_last      (error_compact[e][2]),
      .error_phase   (error_compact[e][14:3]),
      .error_gain    (error_compact[e][26:15]),
      .out_weight    (error_compact[e][32:27]),
      .busy          (error_compact[e][33])
    );

    assign base_busy_rotate_error[1 + e] = error_base[e][33];
  end

  // DEMAPPER PASSES
  // Each pass is four lanes of release 1.4 against the compact lead lane and three followers, wired as in the
  // compact engine, with one configuration and one set of flags for all lanes.
  logic [1:0][3:0][63:0] demap_base;
  logic [1:0][3:0][63:0] demap_compact;

  for (genvar p = 0; p < 2; p++) begin : g_pass
    logic [3:0][7:0]   config_scale;
    logic [3:0][107:0] config_cost_1;
    logic [3:0][107:0] config_cost_2;
    logic [3:0][19:0]  config_select;
    logic [3:0][19:0]  config_above;

    for (genvar l = 0; l < 4; l++) begin : g_lane
      cpr_demap_base #(
        .FIRST_PASS (p == 0)
      ) u_base (
        .clk       (pass_clk),
        .core_clk  (core_clk),
        .rst_n     (rst_n),
        .in_reset  (1'b0),
        .scan_en   (1'b0),
        .in_valid  (demap_valid[p]),
        .in_first  (demap_first[p]),
        .in_last   (demap_last[p]),
        .in_i      (demap_i[p][l]),
        .in_q      (demap_q[p][l]),
        .scale     (demap_scale[p]),
        .prior1    (demap_prior[p][0]),
        .prior3    (demap_prior[p][1]),
        .prior5    (demap_prior[p][2]),
        .prior7    (demap_prior[p][3]),
        .rel_shift (demap_rel_shift[p]),
        .llr_shift (demap_llr_shift[p]),
        .out_valid (demap_base[p][l][0]),
        .out_first (demap_base[p][l][1]),
        .out_last  (demap_base[p][l][2]),
        .out_i     (demap_base[p][l][11:3]),
        .out_q     (demap_base[p][l][20:12]),
        .level_i   (demap_base[p][l][24:21]),
        .level_q   (demap_base[p][l][28:25]),
        .weight    (demap_base[p][l][32:29]),
        .llr       (demap_base[p][l][62:33]),
        .busy      (demap_base[p][l][63])
      );

      cpr_demap #(
        .FIRST_PASS (p == 0),
        .LEAD       (l == 0)
      ) u_compact (
        .clk           (pass_clk),
        .core_clk      (core_clk),
        .rst_n         (rst_n),
        .in_reset      (1'b0),
        .scan_en       (1'b0),
        .in_valid      (demap_valid[p]),
        .in_first      (demap_first[p]),
        .in_last       (demap_last[p]),
        .in_i          (demap_i[p][l]),
        .in_q          (demap_q[p][l]),
        .scale         (demap_scale[p]),
        .prior1        (demap_prior[p][0]),
        .prior3        (demap_prior[p][1]),
        .prior5        (demap_prior[p][2]),
        .prior7        (demap_prior[p][3]),
        .rel_shift     (demap_rel_shift[p]),
        .llr_shift     (demap_llr_shift[p]),
        .out_valid     (demap_compact[p][l][0]),
        .out_first     (demap_compact[p][l][1]),
        .out_last      (demap_compact[p][l][2]),
        .out_i         (demap_compact[p][l][11:3]),
        .out_q         (demap_compact[p][l][20:12]),
        .level_i       (demap_compact[p][l][24:21]),
        .level_q       (demap_compact[p][l][28:25]),
        .weight        (demap_compact[p][l][32:29]),
        .llr           (demap_compact[p][l][62:33]),
        .busy          (demap_compact[p][l][63]),
        .config_scale  (config_scale[l]),
        .config_cost_1 (config_cost_1[l]),
        .config_cost_2 (config_cost_2[l]),
        .config_select (config_select[l]),
        .config_above  (config_above[l]),
        .lead_scale    (config_scale[0]),
        .lead_cost_1   (config_cost_1[0]),
        .lead_cost_2   (config_cost_2[0]),
        .lead_select   (config_select[0]),
        .lead_above    (config_above[0])
      );

      assign base_busy_demap[4 * p + l] = demap_base[p][l][63];
    end
  end

  // VALUES
  // Corner values come from short lists, the rest is uniform. Each list holds the extremes and the values next to
  // them, and the inputs that put a product on a rounding tie.
  function automatic logic [7:0] sample_8();
    logic [7:0] corners [12] = '{8'h00, 8'hFF, 8'h01, 8'h7F, 8'h80, 8'h81, 8'h40, 8'hC0, 8'h20, 8'hE0, 8'h02, 8'hFE};
    return $urandom_range(1) ? corners[$urandom_range(11)] : 8'($urandom);
  endfunction

  // Distances of 32, 48, 64, 80 and 96 tie two metrics when the priors are equal.
  function automatic logic [8:0] sample_9();
    logic [8:0] corners [20] = '{9'h000, 9'h1FF, 9'h001, 9'h0FF, 9'h100, 9'h101, 9'h0FE, 9'h080, 9'h180,
                                 9'd32, 9'd48, 9'd64, 9'd80, 9'd96, -9'sd32, -9'sd48, -9'sd64, -9'sd80, -9'sd96,
                                 9'd33};
    return $urandom_range(1) ? corners[$urandom_range(19)] : 9'($urandom);
  endfunction

  // A quarter turn gives a sine of exactly 511, so -128 at a gain of 512 rounds at half.
  function automatic logic [9:0] sample_phase();
    int boundary;
    boundary = 128 * $urandom_range(7);
    case ($urandom_range(3))
      0: return 10'(boundary);
      1: return 10'(boundary + 1);
      2: return 10'(boundary - 1);
      default: return 10'($urandom);
    endcase
  endfunction

  function automatic logic [9:0] sample_gain();
    logic [9:0] corners [8] = '{10'd0, 10'd1, 10'd1023, 10'd512, 10'd511, 10'd513, 10'd256, 10'd1022};
    return $urandom_range(1) ? corners[$urandom_range(7)] : 10'($urandom);
  endfunction

  function automatic logic [3:0] sample_level();
    logic [3:0] odd [8] = '{4'sd1, 4'sd3, 4'sd5, 4'sd7, -4'sd1, -4'sd3, -4'sd5, -4'sd7};
    return $urandom_range(7) == 0 ? 4'($urandom) : odd[$urandom_range(7)];
  endfunction

  function automatic logic [7:0] sample_config_8();
    logic [7:0] corners [6] = '{8'd0, 8'd255, 8'd1, 8'd254, 8'd128, 8'd127};
    return $urandom_range(2) == 0 ? 8'($urandom) : corners[$urandom_range(5)];
  endfunction

  // CORNER COUNTS
  typedef struct {
    int blocks [GROUPS];
    int back_to_back [GROUPS];
    int gaps [GROUPS];
    int aborted [GROUPS];
    int resets;
    int resets_in_block;
    int rotate_gain_zero;
    int rotate_gain_full;
    int rotate_octants [8];
    int rotate_tie_negative;
    int rotate_tie_positive;
    int rotate_saturated_high;
    int rotate_saturated_low;
    int error_tie_negative;
    int error_tie_positive;
    int error_saturated_high;
    int error_saturated_low;
    int error_pilots;
    int demap_scale_zero;
    int demap_scale_full;
    int demap_prior_zero;
    int demap_prior_full;
    int demap_rel_shifts [32];
    int demap_llr_shifts [16];
    int demap_in_flight;
    int demap_metric_ties;
    int demap_llr_saturated;
  } counts_t;

  counts_t counts;

  // BLOCKS
  // A block is 32 words in consecutive cycles. Blocks run back to back or after a gap of 1 to 8 or 9 to 120
  // cycles, and a reset ends the running block.
  function automatic int sample_gap();
    case ($urandom_range(4))
      0, 1: return 0;
      2, 3: return $urandom_range(8, 1);
      default: return $urandom_range(120, 9);
    endcase
  endfunction

  task automatic step_blocks(inout blocks_t b, input int group);
    b.valid = 1'b0;
    b.first = 1'b0;
    b.last = 1'b0;
    if (!rst_n) begin
      if (b.word >= 0)
        counts.aborted[group]++;
      b.word = -1;
      b.gap = $urandom_range(6);
    end else if (b.word < 0 && b.gap > 0) begin
      b.gap--;
    end else begin
      if (b.word < 0) begin
        b.word = 0;
        b.noisy = $urandom_range(1);
      end
      b.valid = 1'b1;
      b.first = b.word == 0;
      b.last = b.word == WORDS - 1;
      if (b.word == WORDS - 1) begin
        b.word = -1;
        b.gap = sample_gap();
        if (b.gap == 0)
          counts.back_to_back[group]++;
        else
          counts.gaps[group]++;
      end else begin
        b.word++;
      end
    end
  endtask

  // CORNERS
  // Ties are counted on the raw products of release 1.4, before the rounding constant.
  logic signed [27:0] rotate_scaled [2];
  logic signed [25:0] error_raw_phase;
  logic signed [28:0] error_raw_gain;

  assign rotate_scaled[0] = u_rotate_base.scaled_i_4;
  assign rotate_scaled[1] = u_rotate_base.scaled_q_4;
  assign error_raw_phase = (26'(g_error[0].u_base.phase_high_2) <<< 6) + 26'(g_error[0].u_base.phase_low_2);
  assign error_raw_gain = (29'(g_error[0].u_base.gain_high_2) <<< 8) + 29'(g_error[0].u_base.gain_low_2);

  task automatic count_corners();
    if (rotate_valid && rotate_gain == 10'd0)
      counts.rotate_gain_zero++;
    if (rotate_valid && rotate_gain == 10'd1023)
      counts.rotate_gain_full++;
    if (rotate_valid && rotate_phase[6:0] == 7'd0)
      counts.rotate_octants[rotate_phase[9:7]]++;
    if (u_rotate_base.valid[4])
      for (int k = 0; k < 2; k++)
        if (rotate_scaled[k][16:0] == 17'h10000) begin
          if (rotate_scaled[k] < 0)
            counts.rotate_tie_negative++;
          else
            counts.rotate_tie_positive++;
        end
    if (u_rotate_base.valid[4] && (u_rotate_base.shifted_i > 11'sd255 || u_rotate_base.shifted_q > 11'sd255))
      counts.rotate_saturated_high++;
    if (u_rotate_base.valid[4] && (u_rotate_base.shifted_i < -11'sd256 || u_rotate_base.shifted_q < -11'sd256))
      counts.rotate_saturated_low++;

    if (g_error[0].u_base.valid[2]) begin
      if (error_raw_phase[3:0] == 4'h8)
        if (error_raw_phase < 0)
          counts.error_tie_negative++;
        else
          counts.error_tie_positive++;
      if (error_raw_gain[7:0] == 8'h80)
        if (error_raw_gain < 0)
          counts.error_tie_negative++;
        else
          counts.error_tie_positive++;
      if (g_error[0].u_base.phase_shifted > 22'sd2047 || g_error[0].u_base.gain_shifted > 21'sd2047)
        counts.error_saturated_high++;
      if (g_error[0].u_base.phase_shifted < -22'sd2048 || g_error[0].u_base.gain_shifted < -21'sd2048)
        counts.error_saturated_low++;
    end
    if (error_valid && g_error[0].u_base.pilot)
      counts.error_pilots++;

    for (int p = 0; p < 2; p++)
      if (demap_valid[p] && demap_first[p]) begin
        counts.demap_scale_zero += demap_scale[p] == 8'd0;
        counts.demap_scale_full += demap_scale[p] == 8'd255;
        for (int k = 0; k < 4; k++) begin
          counts.demap_prior_zero += demap_prior[p][k] == 8'd0;
          counts.demap_prior_full += demap_prior[p][k] == 8'd255;
        end
        if (p == 0)
          counts.demap_rel_shifts[demap_rel_shift[p]]++;
        else
          counts.demap_llr_shifts[demap_llr_shift[p]]++;
      end
    if (demap_valid[0] && demap_first[0] && g_pass[0].g_lane[0].u_base.valid != 3'd0)
      counts.demap_in_flight++;
    if (demap_valid[1] && demap_first[1] && g_pass[1].g_lane[0].u_base.valid != 3'd0)
      counts.demap_in_flight++;
    if (g_pass[0].g_lane[0].u_base.valid[2] && (g_pass[0].g_lane[0].u_base.near_equal_2[0] != 6'd0
                                                || g_pass[0].g_lane[0].u_base.near_equal_2[1] != 6'd0))
      counts.demap_metric_ties++;
    if (demap_base[1][0][0])
      for (int j = 0; j < 6; j++)
        if (demap_base[1][0][33 + 5 * j +: 5] == 5'h0F || demap_base[1][0][33 + 5 * j +: 5] == 5'h11)
          counts.demap_llr_saturated++;
  endtask

  // STIMULUS
  // Inputs change on the falling edge, half a cycle away from every rising edge of the core and gated clocks.
  task automatic drive_inputs();
    if (reset_left > 0) begin
      reset_left--;
    end else if ($urandom_range(RESET_CHANCE - 1) == 0) begin
      reset_left = $urandom_range(6, 1);
      counts.resets++;
      for (int g = 0; g < GROUPS; g++)
        if (blocks[g].word > 0) begin
          counts.resets_in_block++;
          break;
        end
    end
    rst_n = reset_left == 0;

    for (int g = 0; g < GROUPS; g++) begin
      step_blocks(blocks[g], g);
      if (blocks[g].first)
        counts.blocks[g]++;
    end

    rotate_valid = blocks[ROTATE].valid;
    rotate_first = blocks[ROTATE].first;
    rotate_last = blocks[ROTATE].last;
    rotate_i = sample_8();
    rotate_q = sample_8();
    rotate_phase = sample_phase();
    rotate_gain = sample_gain();

    error_valid = blocks[ERROR].valid;
    error_first = blocks[ERROR].first;
    error_last = blocks[ERROR].last;
    error_i = sample_9();
    error_q = sample_9();
    error_level_i = sample_level();
    error_level_q = sample_level();
    error_weight = 4'($urandom);
    if (blocks[ERROR].first || blocks[ERROR].noisy) begin
      error_pattern = 8'($urandom);
      error_pilot_weight = $urandom_range(3) == 0 ? 6'd63 : 6'($urandom);
    end

    for (int p = 0; p < 2; p++) begin
      demap_valid[p] = blocks[PASS1 + p].valid;
      demap_first[p] = blocks[PASS1 + p].first;
      demap_last[p] = blocks[PASS1 + p].last;
      for (int l = 0; l < 4; l++) begin
        demap_i[p][l] = sample_9();
        demap_q[p][l] = sample_9();
      end
      if (blocks[PASS1 + p].first || blocks[PASS1 + p].noisy) begin
        demap_scale[p] = sample_config_8();
        if ($urandom_range(3) == 0) begin
          demap_prior[p] = {4{sample_config_8()}};
        end else begin
          for (int k = 0; k < 4; k++)
            demap_prior[p][k] = sample_config_8();
        end
        demap_rel_shift[p] = 5'($urandom);
        demap_llr_shift[p] = 4'($urandom);
      end
    end


    pass_window = $urandom_range(1);
  endtask

  // COMPARISON
  // Flags and busy are compared from the end of the first reset, and data once the first word 0 has left the unit
  // of release 1.4, since until then the configuration registers of both designs are unknown.
  task automatic compare(input int group, input int lane, input logic [67:0] base, input logic [67:0] compact,
                         input logic [67:0] control_bits);
    logic [67:0] mask;
    mask = primed[group] ? '1 : control_bits;
    if (((base ^ compact) & mask) !== '0) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT)
        $display("MISMATCH cycle %0d %s lane %0d: release 1.4 %h, compact %h", cycle, GROUP_NAMES[group], lane,
                 base & mask, compact & mask);
    end
    if (primed[group] && $isunknown(base))
      $error("cycle %0d %s lane %0d: unknown output %h of release 1.4", cycle, GROUP_NAMES[group], lane, base);
  endtask

  task automatic compare_outputs();
    compare(ROTATE, 0, 68'(rotate_base), 68'(rotate_compact), 68'h0_0000_0000_0020_0007);
    for (int e = 0; e < 2; e++)
      compare(ERROR, e, 68'(error_base[e]), 68'(error_compact[e]), 68'h0_0000_0002_0000_0007);
    for (int p = 0; p < 2; p++)
      for (int l = 0; l < 4; l++)
        compare(PASS1 + p, l, 68'(demap_base[p][l]), 68'(demap_compact[p][l]), 68'h0_8000_0000_0000_0007);
    if (rotate_base[1])
      primed[ROTATE] = 1'b1;
    if (error_base[0][1])
      primed[ERROR] = 1'b1;
    if (demap_base[0][0][1])
      primed[PASS1] = 1'b1;
    if (demap_base[1][0][1])
      primed[PASS2] = 1'b1;
  endtask

  // RUN
  initial begin
    if (!$value$plusargs("cycles=%d", cycles))
      cycles = DEFAULT_CYCLES;
    for (int g = 0; g < GROUPS; g++) begin
      blocks[g] = '{word: -1, gap: $urandom_range(20), noisy: 1'b0, valid: 1'b0, first: 1'b0, last: 1'b0};
      primed[g] = 1'b0;
    end
    error_pattern = 8'($urandom);
    error_pilot_weight = 6'($urandom);
    demap_scale = 16'($urandom);
    demap_prior = 64'({$urandom, $urandom});
    demap_rel_shift = 10'($urandom);
    demap_llr_shift = 8'($urandom);
    drive_inputs();

    while (cycle < cycles) begin
      @(negedge core_clk);
      cycle++;
      if (rst_n)
        started = 1'b1;
      if (started) begin
        compare_outputs();
        count_corners();
      end
      if (mismatches > REPORT_LIMIT)
        break;
      drive_inputs();
    end

    report();
  end

  // REPORT
  int hits;
  int classes;

  task automatic corner(input string name, input int count);
    classes++;
    if (count > 0)
      hits++;
    $display("  %-52s %0d%s", name, count, count > 0 ? "" : "  (never reached)");
  endtask

  task automatic report();
    int octants;
    int rel_shifts;
    int llr_shifts;
    octants = 0;
    rel_shifts = 0;
    llr_shifts = 0;
    for (int k = 0; k < 8; k++)
      octants += counts.rotate_octants[k] > 0;
    for (int k = 0; k < 32; k++)
      rel_shifts += counts.demap_rel_shifts[k] > 0;
    for (int k = 0; k < 16; k++)
      llr_shifts += counts.demap_llr_shifts[k] > 0;

    hits = 0;
    classes = 0;
    $display("corners:");
    for (int g = 0; g < GROUPS; g++) begin
      corner({GROUP_NAMES[g], " blocks"}, counts.blocks[g]);
      corner({GROUP_NAMES[g], " blocks back to back"}, counts.back_to_back[g]);
      corner({GROUP_NAMES[g], " blocks after a gap"}, counts.gaps[g]);
      corner({GROUP_NAMES[g], " blocks ended by a reset"}, counts.aborted[g]);
    end
    corner("resets", counts.resets);
    corner("resets in mid-block", counts.resets_in_block);
    corner("rotator words at gain 0", counts.rotate_gain_zero);
    corner("rotator words at gain 1023", counts.rotate_gain_full);
    corner("rotator octant boundaries (of 8)", octants == 8 ? octants : 0);
    corner("rotator ties of negative products", counts.rotate_tie_negative);
    corner("rotator ties of positive products", counts.rotate_tie_positive);
    corner("rotator outputs saturated high", counts.rotate_saturated_high);
    corner("rotator outputs saturated low", counts.rotate_saturated_low);
    corner("error ties of negative products", counts.error_tie_negative);
    corner("error ties of positive products", counts.error_tie_positive);
    corner("error products saturated high", counts.error_saturated_high);
    corner("error products saturated low", counts.error_saturated_low);
    corner("error pilot words in lane 0", counts.error_pilots);
    corner("demapper blocks at scale 0", counts.demap_scale_zero);
    corner("demapper blocks at scale 255", counts.demap_scale_full);
    corner("demapper priors at 0", counts.demap_prior_zero);
    corner("demapper priors at 255", counts.demap_prior_full);
    corner("first-pass shifts (of 32)", rel_shifts == 32 ? rel_shifts : 0);
    corner("second-pass shifts (of 16)", llr_shifts == 16 ? llr_shifts : 0);
    corner("block starts with the last block in stages 1 to 3", counts.demap_in_flight);
    corner("first-pass words with tied metrics", counts.demap_metric_ties);
    corner("second-pass LLRs at 15 or -15", counts.demap_llr_saturated);

    if (mismatches == 0 && hits == classes)
      $display("unit compare: PASS, %0d cycles, %0d of %0d corner classes hit, no mismatch", cycle, hits, classes);
    else
      $display("unit compare: FAIL, %0d cycles, %0d of %0d corner classes hit, %0d mismatches", cycle, hits, classes,
               mismatches);
    if (mismatches != 0 || hits != classes)
      $fatal(1, "unit compare failed");
    $finish;
  endtask

endmodule
