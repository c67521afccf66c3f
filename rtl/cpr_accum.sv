// Weighted sums of a block's phase and gain errors.
module cpr_accum (
  input  logic                clk,
  input  logic                rst_n,

  input  logic                in_valid,
  input  logic                in_first,
  input  logic                in_last,
  input  logic [3:0][11:0]    error_phase,    // signed, lane l at [l]
  input  logic [3:0][11:0]    error_gain,     // signed
  input  logic [3:0][5:0]     weight,

  output logic                closing,        // done follows in the next cycle
  output logic                done,
  output logic [12:0]         sum_weight,
  output logic [18:0]         sum_weight_n,
  output logic [25:0]         sum_weight_nn,
  output logic signed [24:0]  sum_phase0,
  output logic signed [30:0]  sum_phase1,
  output logic signed [24:0]  sum_gain0,
  output logic signed [30:0]  sum_gain1,
  output logic                busy
);

  // FLAGS
  logic [3:1] valid;
  logic [3:1] first;
  logic [2:1] last;

  always_ff @(posedge clk)
    if (!rst_n) begin
      valid <= '0;
      closing <= 1'b0;
      done <= 1'b0;
      first <= '0;
      last <= '0;
    end else begin
      valid <= {valid[2:1], in_valid};
      closing <= valid[2] & last[2];
      done <= closing;
      first <= {first[2:1], in_valid & in_first};
      last <= {last[1], in_valid & in_last};
    end

  assign busy = |valid | done;

  // WORD COUNT
  logic [4:0] word_count;
  logic [4:0] word_now;

  assign word_now = in_first ? 5'd0 : word_count;

  always_ff @(posedge clk)
    if (in_valid)
      word_count <= word_now + 5'd1;

  // STAGE 1: WEIGHTED ERRORS
  logic [4:0]         word_1;
  logic [5:0]         weight_1 [4];
  logic signed [17:0] weighted_phase_1 [4];
  logic signed [17:0] weighted_gain_1 [4];

  for (genvar l = 0; l < 4; l++) begin : g_lane
    logic signed [17:0] wide_weight;
    logic signed [17:0] wide_phase;
    logic signed [17:0] wide_gain;

    assign wide_weight = {12'd0, weight[l]};
    assign wide_phase = {{6{error_phase[l][11]}}, error_phase[l]};
    assign wide_gain = {{6{error_gain[l][11]}}, error_gain[l]};

    always_ff @(posedge clk) begin
      weight_1[l] <= weight[l];
      weighted_phase_1[l] <= wide_weight * wide_phase;
      weighted_gain_1[l] <= wide_weight * wide_gain;
    end
  end

  always_ff @(posedge clk)
    word_1 <= word_now;

  // STAGE 2: LANE SUMS OF THE WORD
  // Symbol n = 4 * word + lane, so each sum splits into a lane part here and a word part in stage 3.
  logic [4:0]         word_2;
  logic [4:0]         word_phase_2;         // copies of word_2 for the two wide products
  logic [4:0]         word_gain_2;
  logic [7:0]         lane_weight_2;        // sum of w
  logic [8:0]         lane_weight_l_2;      // sum of l * w
  logic [9:0]         lane_weight_ll_2;     // sum of l * l * w
  logic signed [19:0] lane_phase_2;         // sum of w * e_p
  logic signed [20:0] lane_phase_l_2;       // sum of l * w * e_p
  logic signed [19:0] lane_gain_2;
  logic signed [20:0] lane_gain_l_2;

  always_ff @(posedge clk) begin
    word_2 <= word_1;
    word_phase_2 <= word_1;
    word_gain_2 <= word_1;
    lane_weight_2 <= 8'(weight_1[0]) + 8'(weight_1[1]) + 8'(weight_1[2]) + 8'(weight_1[3]);
    lane_weight_l_2 <= 9'(weight_1[1]) + {2'd0, weight_1[2], 1'b0} + {3'd0, weight_1[3]} + {2'd0, weight_1[3], 1'b0};
    lane_weight_ll_2 <= 10'(weight_1[1]) + {2'd0, weight_1[2], 2'd0} + {1'd0, weight_1[3], 3'd0} + 10'(weight_1[3]);
    lane_phase_2 <= 20'(weighted_phase_1[0]) + 20'(weighted_phase_1[1]) + 20'(weighted_phase_1[2]) + 20'(weighted_phase_1[3]);
    lane_phase_l_2 <= 21'(weighted_phase_1[1]) + (21'(weighted_phase_1[2]) <<< 1) + (21'(weighted_phase_1[3]) <<< 1)
                    + 21'(weighted_phase_1[3]);
    lane_gain_2 <= 20'(weighted_gain_1[0]) + 20'(weighted_gain_1[1]) + 20'(weighted_gain_1[2]) + 20'(weighted_gain_1[3]);
    lane_gain_l_2 <= 21'(weighted_gain_1[1]) + (21'(weighted_gain_1[2]) <<< 1) + (21'(weighted_gain_1[3]) <<< 1)
                   + 21'(weighted_gain_1[3]);
  end

  // STAGE 3: WORD TERMS
  logic [9:0]         word_square;
  logic signed [26:0] word_phase_wide;
  logic signed [26:0] word_gain_wide;

  assign word_square = {5'd0, word_2} * {5'd0, word_2};
  assign word_phase_wide = {22'd0, word_phase_2};
  assign word_gain_wide = {22'd0, word_gain_2};

  logic [7:0]         term_weight_3;
  logic [14:0]        term_weight_n_3;
  logic [21:0]        term_weight_nn_3;
  logic signed [19:0] term_phase0_3;
  logic signed [26:0] term_phase1_3;
  logic signed [19:0] term_gain0_3;
  logic signed [26:0] term_gain1_3;

  always_ff @(posedge clk) begin
    term_weight_3 <= lane_weight_2;
    term_weight_n_3 <= {word_2, 2'd0} * {7'd0, lane_weight_2} + 15'(lane_weight_l_2);
    term_weight_nn_3 <= {8'd0, word_square, 4'd0} * {14'd0, lane_weight_2}
                      + {word_2, 3'd0} * {13'd0, lane_weight_l_2}
                      + 22'(lane_weight_ll_2);
    term_phase0_3 <= lane_phase_2;
    term_phase1_3 <= (word_phase_wide <<< 2) * 27'(lane_phase_2) + 27'(lane_phase_l_2);
    term_gain0_3 <= lane_gain_2;
    term_gain1_3 <= (word_gain_wide <<< 2) * 27'(lane_gain_2) + 27'(lane_gain_l_2);
  end

  // STAGE 4: BLOCK SUMS
  always_ff @(posedge clk)
    if (valid[3]) begin
      if (first[3]) begin
        sum_weight <= 13'(term_weight_3);
        sum_weight_n <= 19'(term_weight_n_3);
        sum_weight_nn <= 26'(term_weight_nn_3);
        sum_phase0 <= 25'(term_phase0_3);
        sum_phase1 <= 31'(term_phase1_3);
        sum_gain0 <= 25'(term_gain0_3);
        sum_gain1 <= 31'(term_gain1_3);
      end else begin
        sum_weight <= sum_weight + 13'(term_weight_3);
        sum_weight_n <= sum_weight_n + 19'(term_weight_n_3);
        sum_weight_nn <= sum_weight_nn + 26'(term_weight_nn_3);
        sum_phase0 <= sum_phase0 + 25'(term_phase0_3);
        sum_phase1 <= sum_phase1 + 31'(term_phase1_3);
        sum_gain0 <= sum_gain0 + 25'(term_gain0_3);
        sum_gain1 <= sum_gain1 + 31'(term_gain1_3);
      end
    end

endmodule
