// Phase and gain error of one lane against its decision or pilot.
module cpr_error #(
  parameter int LANE = 0                // pilots sit in lane 0 only
) (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               in_valid,
  input  logic               in_first,
  input  logic               in_last,
  input  logic signed [8:0]  in_i,
  input  logic signed [8:0]  in_q,
  input  logic signed [3:0]  level_i,
  input  logic signed [3:0]  level_q,
  input  logic [3:0]         weight,

  input  logic [7:0]         pilot_pattern,
  input  logic [5:0]         pilot_weight,

  output logic               out_valid,
  output logic               out_first,
  output logic               out_last,
  output logic signed [11:0] error_phase,
  output logic signed [11:0] error_gain,
  output logic [5:0]         out_weight,
  output logic               busy
);

  // FLAGS
  logic [2:1] valid;
  logic [2:1] first;
  logic [2:1] last;

  always_ff @(posedge clk)
    if (!rst_n) begin
      valid <= '0;
      out_valid <= 1'b0;
      first <= '0;
      last <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      valid <= {valid[1], in_valid};
      out_valid <= valid[2];
      first <= {first[1], in_valid & in_first};
      last <= {last[1], in_valid & in_last};
      out_first <= first[2];
      out_last <= last[2];
    end

  assign busy = |valid | out_valid;

  // BLOCK CONFIGURATION AND WORD COUNT
  logic       load;
  logic [7:0] pattern_held;
  logic [5:0] pilot_weight_held;
  logic [5:0] pilot_weight_now;
  logic [4:0] word_count;
  logic [4:0] word_now;

  assign load = in_valid & in_first;
  assign pilot_weight_now = load ? pilot_weight : pilot_weight_held;
  assign word_now = in_first ? 5'd0 : word_count;

  always_ff @(posedge clk) begin
    if (load) begin
      pattern_held <= pilot_pattern;
      pilot_weight_held <= pilot_weight;
    end
    if (in_valid)
      word_count <= word_now + 5'd1;
  end

  // PILOT SUBSTITUTION
  // Pilot p is lane 0 of word 8p, with quadrant q: 0 (+5,+5), 1 (-5,+5), 2 (-5,-5), 3 (+5,-5).
  logic              pilot;
  logic [1:0]        quadrant;
  logic signed [3:0] decision_i;
  logic signed [3:0] decision_q;
  logic [5:0]        weight_now;

  assign pilot = LANE == 0 && (in_first || word_count[2:0] == 3'd0);
  assign quadrant = in_first ? pilot_pattern[1:0] : pattern_held[2 * word_count[4:3] +: 2];
  assign decision_i = pilot ? ((quadrant == 2'd1 || quadrant == 2'd2) ? -4'sd5 : 4'sd5) : level_i;
  assign decision_q = pilot ? (quadrant[1] ? -4'sd5 : 4'sd5) : level_q;
  assign weight_now = pilot ? pilot_weight_now : {2'd0, weight};

  // STAGE 1: CROSS AND DOT PRODUCTS, SCALE TABLE
  // For an odd level k, |k| >> 1 is k[2:1], inverted when k is negative.
  logic [1:0]         index_i;
  logic [1:0]         index_q;
  logic [12:0]        phase_scale;
  logic [15:0]        gain_scale;
  logic signed [12:0] cross_1;
  logic signed [12:0] dot_1;
  logic [12:0]        phase_scale_1;
  logic [15:0]        gain_scale_1;
  logic [5:0]         weight_1;

  assign index_i = decision_i[3] ? ~decision_i[2:1] : decision_i[2:1];
  assign index_q = decision_q[3] ? ~decision_q[2:1] : decision_q[2:1];

  cpr_error_rom u_scale_rom (
    .mag_i       (index_i),
    .mag_q       (index_q),
    .phase_scale (phase_scale),
    .gain_scale  (gain_scale)
  );

  logic signed [12:0] wide_i;
  logic signed [12:0] wide_q;
  logic signed [12:0] wide_decision_i;
  logic signed [12:0] wide_decision_q;

  assign wide_i = {{4{in_i[8]}}, in_i};
  assign wide_q = {{4{in_q[8]}}, in_q};
  assign wide_decision_i = {{9{decision_i[3]}}, decision_i};
  assign wide_decision_q = {{9{decision_q[3]}}, decision_q};

  always_ff @(posedge clk) begin
    cross_1 <= wide_q * wide_decision_i - wide_i * wide_decision_q;
    dot_1 <= wide_i * wide_decision_i + wide_q * wide_decision_q;
    phase_scale_1 <= phase_scale;
    gain_scale_1 <= gain_scale;
    weight_1 <= weight_now;
  end

  // STAGE 2: SCALING PRODUCTS AND ROUNDING
  // Ties round away from zero: a negative product takes one less than half before the floor shift.
  // The gain error is centred by subtracting 4096 << 8 before the shift, which rounds alike.
  logic signed [25:0] phase_product;
  logic signed [28:0] gain_product;
  logic signed [21:0] phase_shifted_2;
  logic signed [20:0] gain_shifted_2;
  logic [5:0]         weight_2;

  assign phase_product = 26'(cross_1) * $signed({13'd0, phase_scale_1}) + 26'sd8 - 26'(cross_1[12]);
  assign gain_product = 29'(dot_1) * $signed({13'd0, gain_scale_1}) + 29'sd128 - 29'(dot_1[12]) - 29'sd1048576;

  always_ff @(posedge clk) begin
    phase_shifted_2 <= 22'(phase_product >>> 4);
    gain_shifted_2 <= 21'(gain_product >>> 8);
    weight_2 <= weight_1;
  end

  // STAGE 3: SATURATION
  always_ff @(posedge clk) begin
    if (phase_shifted_2 > 22'sd2047)
      error_phase <= 12'sd2047;
    else if (phase_shifted_2 < -22'sd2048)
      error_phase <= -12'sd2048;
    else
      error_phase <= phase_shifted_2[11:0];

    if (gain_shifted_2 > 21'sd2047)
      error_gain <= 12'sd2047;
    else if (gain_shifted_2 < -21'sd2048)
      error_gain <= -12'sd2048;
    else
      error_gain <= gain_shifted_2[11:0];

    out_weight <= weight_2;
  end

endmodule
