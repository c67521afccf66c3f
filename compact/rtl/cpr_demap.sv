// Max-log 8-PAM demapper of one lane, both dimensions.
module cpr_demap #(
  parameter bit FIRST_PASS = 1'b1,      // 1: decision and weight, 0: LLRs
  parameter bit LEAD = 1'b1             // 1: builds the block configuration for every lane of its pass
) (
  input  logic              clk,
  input  logic              core_clk,           // ungated, for the configuration gate
  input  logic              rst_n,
  input  logic              in_reset,
  input  logic              scan_en,

  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_last,
  input  logic signed [8:0] in_i,
  input  logic signed [8:0] in_q,

  input  logic [7:0]        scale,
  input  logic [7:0]        prior1,
  input  logic [7:0]        prior3,
  input  logic [7:0]        prior5,
  input  logic [7:0]        prior7,
  input  logic [4:0]        rel_shift,
  input  logic [3:0]        llr_shift,

  output logic              out_valid,
  output logic              out_first,
  output logic              out_last,
  output logic signed [8:0] out_i,
  output logic signed [8:0] out_q,
  output logic signed [3:0] level_i,
  output logic signed [3:0] level_q,
  output logic [3:0]        weight,
  output logic [29:0]       llr,
  output logic              busy,

  // block configuration of the lead lane, read by the other lanes of the pass
  output logic [7:0]        config_scale,
  output logic [107:0]      config_cost_1,
  output logic [107:0]      config_cost_2,
  output logic [19:0]       config_select,
  output logic [19:0]       config_above,
  input  logic [7:0]        lead_scale,
  input  logic [107:0]      lead_cost_1,
  input  logic [107:0]      lead_cost_2,
  input  logic [19:0]       lead_select,
  input  logic [19:0]       lead_above
);

  // FLAGS
  logic [3:1] valid;
  logic [3:1] first;
  logic [3:1] last;

  always_ff @(posedge clk)
    if (!rst_n) begin
      valid <= '0;
      out_valid <= 1'b0;
      first <= '0;
      last <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      valid <= {valid[2:1], in_valid};
      out_valid <= valid[3];
      first <= {first[2:1], in_valid & in_first};
      last <= {last[2:1], in_valid & in_last};
      out_first <= first[3];
      out_last <= last[3];
    end

  assign busy = |valid | out_valid;

  // BLOCK CONFIGURATION
  // Every lane of a pass sees the same configuration with word 0 in the same cycle, so the lead lane holds it and
  // derives the cost steps and shift decode once for the pass. Word 0 uses the inputs directly, later words the
  // copy taken with word 0.
  // Index x = 0..3 stands for the level magnitude L = 1, 3, 5, 7, whose cost is C = 8*scale*L*L + 64*prior.
  // Pairs (x, y) with x < y come in the order (0,1) (0,2) (0,3) (1,2) (1,3) (2,3); their cost step is
  // E = C_y - C_x, and their metrics differ by k * distance with k = L_y - L_x.
  localparam int PAIR_LOW [6] = '{0, 0, 0, 1, 1, 2};
  localparam int PAIR_HIGH [6] = '{1, 2, 3, 2, 3, 3};
  localparam int SELECT_BITS = FIRST_PASS ? 20 : 16;

  logic                    load;
  logic [7:0]              scale_held;
  logic [7:0]              scale_now;
  logic signed [17:0]      cost_step_1 [6];
  logic signed [17:0]      cost_step_2 [6];
  logic [SELECT_BITS-1:0]  select_3;     // one-hot shift
  logic [19:0]             above_3;      // bits at or above shift + 4

  assign load = in_valid & in_first;
  assign scale_now = load ? scale : scale_held;

  if (LEAD) begin : g_lead
    logic [7:0]         prior_held [4];
    logic [4:0]         shift_held;
    logic [7:0]         prior_now [4];
    logic [4:0]         shift_now;
    logic [4:0]         shift_in;       // rel_shift in the first pass, llr_shift in the second
    logic signed [17:0] cost_step_now [6];
    logic [4:0]         shift_1;
    logic [4:0]         shift_2;

    assign shift_in = FIRST_PASS ? rel_shift : {1'b0, llr_shift};

    // CONFIGURATION GATE
    // The configuration and the registers derived from it change only while word 0 of a block passes stages 0 to
    // 2, so their clock runs in those three cycles alone.
    logic config_clk;
    logic config_enable;

    assign config_enable = load | first[1] | first[2];

    cpr_clock_gate u_gate_config (
      .clk       (core_clk),
      .enable    (config_enable),
      .in_reset  (in_reset),
      .scan_en   (scan_en),
      .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk)
      if (load) begin
        scale_held <= scale;
        prior_held[0] <= prior1;
        prior_held[1] <= prior3;
        prior_held[2] <= prior5;
        prior_held[3] <= prior7;
        shift_held <= shift_in;
      end

    assign prior_now[0] = load ? prior1 : prior_held[0];
    assign prior_now[1] = load ? prior3 : prior_held[1];
    assign prior_now[2] = load ? prior5 : prior_held[2];
    assign prior_now[3] = load ? prior7 : prior_held[3];
    assign shift_now = load ? shift_in : shift_held;

    // COST STEPS
    for (genvar p = 0; p < 6; p++) begin : g_cost_step
      localparam int SQUARE_STEP = 8 * ((2 * PAIR_HIGH[p] + 1) ** 2 - (2 * PAIR_LOW[p] + 1) ** 2);

      assign cost_step_now[p] = 18'(SQUARE_STEP) * $signed({10'd0, scale_now})
                              + $signed({4'd0, prior_now[PAIR_HIGH[p]], 6'd0}) - $signed({4'd0, prior_now[PAIR_LOW[p]], 6'd0});
    end

    always_ff @(posedge config_clk) begin
      cost_step_1 <= cost_step_now;
      cost_step_2 <= cost_step_1;
      shift_1 <= shift_now;
      shift_2 <= shift_1;
    end

    // SHIFT DECODE
    // The shift of each pass is decoded in stage 3 into a one-hot select and a mask of the bits at or above
    // shift + 4, so that stage 4 needs no barrel shifter.
    always_ff @(posedge config_clk) begin
      for (int b = 0; b < SELECT_BITS; b++)
        select_3[b] <= shift_2 == 5'(b);
      for (int b = 0; b < 20; b++)
        above_3[b] <= 6'(b) >= 6'(shift_2) + 6'd4;
    end

    assign config_scale = scale_held;
    assign config_select = 20'(select_3);
    assign config_above = above_3;
    for (genvar p = 0; p < 6; p++) begin : g_config
      assign config_cost_1[18 * p +: 18] = cost_step_1[p];
      assign config_cost_2[18 * p +: 18] = cost_step_2[p];
    end
  end else begin : g_follow
    assign scale_held = lead_scale;
    assign select_3 = lead_select[SELECT_BITS-1:0];
    assign above_3 = lead_above;
    for (genvar p = 0; p < 6; p++) begin : g_config
      assign cost_step_1[p] = lead_cost_1[18 * p +: 18];
      assign cost_step_2[p] = lead_cost_2[18 * p +: 18];
    end

    assign config_scale = '0;
    assign config_cost_1 = '0;
    assign config_cost_2 = '0;
    assign config_select = '0;
    assign config_above = '0;
  end

  // STAGE 1: SCALED MAGNITUDE
  // Per-dimension signals, index 0 for I and 1 for Q
  logic signed [8:0]  y_in [2];
  logic [15:0]        distance_1 [2];   // scale * |y|
  logic               negative_1 [2];

  assign y_in[0] = in_i;
  assign y_in[1] = in_q;

  logic [15:0]        distance_2 [2];
  logic [5:0]         near_less_2 [2];      // metric of x below that of y, levels on the side of y
  logic [5:0]         near_equal_2 [2];
  logic [5:0]         far_less_2 [2];       // the same for the levels on the other side
  logic               positive_2 [2];
  logic [3:0]         near_win [2];         // one-hot decision magnitude
  logic [1:0]         bit_negative [2];     // raw LLR of bits 1 and 0 below zero

  logic [19:0]        magnitude_3 [2][3];

  for (genvar d = 0; d < 2; d++) begin : g_dimension

    // STAGE 1
    logic [8:0] y_magnitude;

    assign y_magnitude = y_in[d][8] ? 9'(-y_in[d]) : 9'(y_in[d]);

    always_ff @(posedge clk) begin
      negative_1[d] <= y_in[d][8];
      distance_1[d] <= {8'd0, scale_now} * {7'd0, y_magnitude};
    end

    // STAGE 2: ORDER OF THE METRICS
    // Near metrics C - L * distance: x below y when k * distance < E. Far metrics C + L * distance: x below y
    // when k * distance + E > 0.
    logic signed [20:0] distance;
    logic signed [20:0] level_step [6];

    assign distance = 21'({1'b0, distance_1[d]});

    for (genvar p = 0; p < 6; p++) begin : g_pair
      if (PAIR_HIGH[p] - PAIR_LOW[p] == 3) begin : g_six
        assign level_step[p] = (distance <<< 2) + (distance <<< 1);
      end else begin : g_power
        assign level_step[p] = distance <<< (PAIR_HIGH[p] - PAIR_LOW[p]);
      end
    end

    always_ff @(posedge clk) begin
      distance_2[d] <= distance_1[d];
      for (int p = 0; p < 6; p++) begin
        near_less_2[d][p] <= level_step[p] < 21'(cost_step_1[p]);
        near_equal_2[d][p] <= level_step[p] == 21'(cost_step_1[p]);
        far_less_2[d][p] <= level_step[p] + 21'(cost_step_1[p]) > 0;
      end
      positive_2[d] <= !negative_1[d] && distance_1[d] != 16'd0;
    end

    // STAGE 3: BIT METRICS AND DECISION
    // The multiples L * distance are formed here from the distance alone, beside the decision logic, so stage 2
    // registers 16 bits a dimension rather than four 19-bit multiples.
    logic [18:0] multiple [4];

    assign multiple[0] = 19'(distance_2[d]);
    assign multiple[1] = 19'(distance_2[d]) + {2'd0, distance_2[d], 1'b0};
    assign multiple[2] = 19'(distance_2[d]) + {1'd0, distance_2[d], 2'd0};
    assign multiple[3] = {distance_2[d], 3'd0} - 19'(distance_2[d]);

    logic less [4][4];          // near metric x below y
    logic less_equal [4][4];
    logic beats [4][4];         // x wins over y, ties to the level of the decision rule
    logic far_beats [4][4];
    logic [3:0] far_win;

    always_comb begin
      for (int x = 0; x < 4; x++)
        for (int y = 0; y < 4; y++) begin
          less[x][y] = 1'b0;
          less_equal[x][y] = 1'b1;
          far_beats[x][y] = 1'b1;
        end
      for (int p = 0; p < 6; p++) begin
        less[PAIR_LOW[p]][PAIR_HIGH[p]] = near_less_2[d][p];
        less_equal[PAIR_LOW[p]][PAIR_HIGH[p]] = near_less_2[d][p] | near_equal_2[d][p];
        less[PAIR_HIGH[p]][PAIR_LOW[p]] = !(near_less_2[d][p] | near_equal_2[d][p]);
        less_equal[PAIR_HIGH[p]][PAIR_LOW[p]] = !near_less_2[d][p];
        far_beats[PAIR_LOW[p]][PAIR_HIGH[p]] = far_less_2[d][p];
        far_beats[PAIR_HIGH[p]][PAIR_LOW[p]] = !far_less_2[d][p];
      end
      // Ties go to the lowest level index of the 8-PAM, the smaller magnitude for a positive decision
      for (int x = 0; x < 4; x++)
        for (int y = 0; y < 4; y++)
          if (x < y)
            beats[x][y] = positive_2[d] ? less_equal[x][y] : less[x][y];
          else
            beats[x][y] = positive_2[d] ? less[x][y] : less_equal[x][y];
      for (int x = 0; x < 4; x++) begin
        near_win[d][x] = 1'b1;
        far_win[x] = 1'b1;
        for (int y = 0; y < 4; y++)
          if (x != y) begin
            near_win[d][x] = near_win[d][x] & beats[x][y];
            far_win[x] = far_win[x] & far_beats[x][y];
          end
      end
    end

    // Bit 1 compares the best of levels 1, 3 with the best of 5, 7, and bit 0 the best of 3, 5 with the
    // best of 1, 7. Each difference is k * distance - E of one pair, taken in the order that makes it positive.
    logic [2:0]         one_pair;
    logic [2:0]         zero_pair;
    logic               zero_reversed;    // the pair runs from the outer level to the inner one
    logic signed [20:0] one_step;
    logic signed [20:0] zero_step;
    logic signed [20:0] one_cost;
    logic signed [20:0] zero_cost;

    always_comb begin
      case ({less_equal[0][1], less_equal[2][3]})
        2'b11: one_pair = 3'd1;
        2'b10: one_pair = 3'd2;
        2'b01: one_pair = 3'd3;
        default: one_pair = 3'd4;
      endcase
      case ({less_equal[1][2], less_equal[0][3]})
        2'b11: zero_pair = 3'd0;
        2'b10: zero_pair = 3'd4;
        2'b01: zero_pair = 3'd1;
        default: zero_pair = 3'd5;
      endcase
    end

    assign zero_reversed = zero_pair == 3'd0 || zero_pair == 3'd1;
    assign one_cost = 21'(cost_step_2[one_pair]);
    assign zero_cost = 21'(cost_step_2[zero_pair]);
    assign one_step = one_pair == 3'd2 ? 21'({multiple[1], 1'b0})
                    : one_pair == 3'd3 ? 21'({multiple[0], 1'b0}) : 21'({multiple[0], 2'b0});
    assign zero_step = zero_pair == 3'd0 || zero_pair == 3'd5 ? 21'({multiple[0], 1'b0}) : 21'({multiple[0], 2'b0});

    assign bit_negative[d][1] = near_less_2[d][one_pair];
    assign bit_negative[d][0] = zero_reversed ? !(near_less_2[d][zero_pair] | near_equal_2[d][zero_pair])
                              : near_less_2[d][zero_pair];

    // Bit 2 is min(far) - min(near) = (L_x + L_y) * distance + C_y - C_x, with x the near and y the far winner
    logic [19:0]        span;
    logic signed [20:0] span_cost;
    logic               span_subtract;
    logic [18:0]        half_span [8];

    assign half_span[0] = '0;
    assign half_span[1] = multiple[0];
    assign half_span[2] = {multiple[0][17:0], 1'b0};
    assign half_span[3] = multiple[1];
    assign half_span[4] = {multiple[0][16:0], 2'b0};
    assign half_span[5] = multiple[2];
    assign half_span[6] = {multiple[1][17:0], 1'b0};
    assign half_span[7] = multiple[3];

    always_comb begin
      span = '0;
      span_cost = '0;
      span_subtract = 1'b0;
      for (int x = 0; x < 4; x++)
        for (int y = 0; y < 4; y++)
          if (near_win[d][x] && far_win[y]) begin
            span = span | {half_span[x + y + 1], 1'b0};
            for (int p = 0; p < 6; p++)
              if ((PAIR_LOW[p] == x && PAIR_HIGH[p] == y) || (PAIR_LOW[p] == y && PAIR_HIGH[p] == x))
                span_cost = span_cost | 21'(cost_step_2[p]);
            span_subtract = span_subtract | (y < x);
          end
    end

    always_ff @(posedge clk) begin
      magnitude_3[d][1] <= 20'(bit_negative[d][1] ? one_cost - one_step : one_step - one_cost);
      magnitude_3[d][0] <= 20'(bit_negative[d][0] ^ zero_reversed ? zero_cost - zero_step : zero_step - zero_cost);
      magnitude_3[d][2] <= 20'(span_subtract ? $signed({1'b0, span}) - span_cost : $signed({1'b0, span}) + span_cost);
    end
  end

  // STAGE 4
  if (FIRST_PASS) begin : g_weight
    logic signed [8:0] y_1 [2];
    logic signed [8:0] y_2 [2];
    logic signed [8:0] y_3 [2];
    logic signed [3:0] level_3 [2];
    logic [15:1] at_least [6];  // reliability of bit j is t or more
    logic [16:1] minimum;          // bit 16 stays clear to end the thermometer code
    logic [3:0]  weight_next;

    for (genvar d = 0; d < 2; d++) begin : g_dimension
      logic [2:0] level_magnitude;

      always_comb begin
        level_magnitude = '0;
        for (int x = 0; x < 4; x++)
          if (near_win[d][x])
            level_magnitude = level_magnitude | 3'(2 * x + 1);
      end

      always_ff @(posedge clk) begin
        y_1[d] <= y_in[d];
        y_2[d] <= y_1[d];
        y_3[d] <= y_2[d];
        level_3[d] <= positive_2[d] ? $signed({1'b0, level_magnitude}) : -$signed({1'b0, level_magnitude});
      end
    end

    // Reliability min(15, |raw| >> rel_shift) of each bit, and the least of the six as a thermometer code
    for (genvar j = 0; j < 6; j++) begin : g_bit
      logic [22:0] padded;
      logic [3:0]  field;
      logic [3:0]  reliability;

      assign padded = {3'd0, magnitude_3[j / 3][j % 3]};

      always_comb begin
        field = '0;
        for (int b = 0; b < 20; b++)
          field = field | ({4{select_3[b]}} & padded[b +: 4]);
        reliability = |(magnitude_3[j / 3][j % 3] & above_3) ? 4'd15 : field;
        for (int t = 1; t < 16; t++)
          at_least[j][t] = reliability >= 4'(t);
      end
    end

    always_comb begin
      minimum = {1'b0, at_least[0] & at_least[1] & at_least[2] & at_least[3] & at_least[4] & at_least[5]};
      weight_next = '0;
      for (int t = 1; t < 16; t++)
        if (minimum[t] && !minimum[t + 1])
          weight_next = weight_next | 4'(t);
    end

    always_ff @(posedge clk) begin
      weight <= weight_next;
      level_i <= level_3[0];
      level_q <= level_3[1];
      out_i <= y_3[0];
      out_q <= y_3[1];
    end

    assign llr = '0;
  end else begin : g_llr
    logic [2:0]  raw_negative_3 [2];
    logic [4:0]  llr_value [6];

    // Bit 2 is negative when y is at or above zero
    for (genvar d = 0; d < 2; d++) begin : g_dimension
      logic negative_2;

      always_ff @(posedge clk) begin
        negative_2 <= negative_1[d];
        raw_negative_3[d] <= {!negative_2, bit_negative[d]};
      end
    end

    // Round half away from zero on the magnitude, saturate to 15, then restore the sign
    for (genvar j = 0; j < 6; j++) begin : g_bit
      logic [20:0] padded;
      logic [3:0]  field;
      logic        round_bit;
      logic [3:0]  llr_magnitude;

      assign padded = {magnitude_3[j / 3][j % 3], 1'b0};

      always_comb begin
        field = '0;
        round_bit = 1'b0;
        for (int b = 0; b < 16; b++) begin
          field = field | ({4{select_3[b]}} & padded[b + 1 +: 4]);
          round_bit = round_bit | (select_3[b] & padded[b]);
        end
        if ((|(magnitude_3[j / 3][j % 3] & above_3)) || field == 4'd15)
          llr_magnitude = 4'd15;
        else
          llr_magnitude = field + 4'(round_bit);
        llr_value[j] = raw_negative_3[j / 3][j % 3] ? 5'(-{1'b0, llr_magnitude}) : {1'b0, llr_magnitude};
      end
    end

    always_ff @(posedge clk)
      for (int j = 0; j < 6; j++)
        llr[5 * j +: 5] <= llr_value[j];

    assign weight = '0;
    assign level_i = '0;
    assign level_q = '0;
    assign out_i = '0;
    assign out_q = '0;
  end

endmodule
