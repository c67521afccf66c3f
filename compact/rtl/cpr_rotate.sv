// Derotation and gain scaling of one lane.
module cpr_rotate (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_last,
  input  logic signed [7:0] in_i,
  input  logic signed [7:0] in_q,
  input  logic [9:0]        phase,
  input  logic [9:0]        gain,

  output logic              out_valid,
  output logic              out_first,
  output logic              out_last,
  output logic signed [8:0] out_i,
  output logic signed [8:0] out_q,
  output logic              busy
);

  // FLAGS
  logic [4:1] valid;
  logic [4:1] first;
  logic [4:1] last;

  always_ff @(posedge clk)
    if (!rst_n) begin
      valid <= '0;
      out_valid <= 1'b0;
      first <= '0;
      last <= '0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      valid <= {valid[3:1], in_valid};
      out_valid <= valid[4];
      first <= {first[3:1], in_valid & in_first};
      last <= {last[3:1], in_valid & in_last};
      out_first <= first[4];
      out_last <= last[4];
    end

  assign busy = |valid | out_valid;

  // STAGE 1: SINE TABLE AND SIGNS
  logic [8:0]        angle_index;
  logic [8:0]        mirror_index;
  logic [8:0]        angle_sine;
  logic [8:0]        mirror_sine;
  logic              sine_negative;
  logic              cosine_negative;
  logic signed [8:0] wide_i;
  logic signed [8:0] wide_q;

  assign angle_index = {1'b0, phase[7:0]};
  assign mirror_index = 9'd256 - angle_index;
  assign sine_negative = phase[9];
  assign cosine_negative = phase[9] ^ phase[8];
  assign wide_i = {in_i[7], in_i};
  assign wide_q = {in_q[7], in_q};

  cpr_sine_rom u_angle_rom (
    .index (angle_index),
    .value (angle_sine)
  );

  cpr_sine_rom u_mirror_rom (
    .index (mirror_index),
    .value (mirror_sine)
  );

  logic [8:0]        sine_1;
  logic [8:0]        cosine_1;
  logic signed [8:0] cosine_i_1;    // x_i times the sign of the cosine
  logic signed [8:0] sine_q_1;      // x_q times the sign of the sine
  logic signed [8:0] cosine_q_1;
  logic signed [8:0] sine_i_1;      // minus x_i times the sign of the sine
  logic [9:0]        gain_1;

  always_ff @(posedge clk) begin
    sine_1 <= phase[8] ? mirror_sine : angle_sine;
    cosine_1 <= phase[8] ? angle_sine : mirror_sine;
    cosine_i_1 <= cosine_negative ? -wide_i : wide_i;
    sine_q_1 <= sine_negative ? -wide_q : wide_q;
    cosine_q_1 <= cosine_negative ? -wide_q : wide_q;
    sine_i_1 <= sine_negative ? wide_i : -wide_i;
    gain_1 <= gain;
  end

  // STAGE 2: COMPLEX PRODUCT TERMS
  logic signed [17:0] term_ii_2;
  logic signed [17:0] term_iq_2;
  logic signed [17:0] term_qq_2;
  logic signed [17:0] term_qi_2;
  logic [9:0]         gain_2;

  always_ff @(posedge clk) begin
    term_ii_2 <= cosine_i_1 * $signed({1'b0, cosine_1});
    term_iq_2 <= sine_q_1 * $signed({1'b0, sine_1});
    term_qq_2 <= cosine_q_1 * $signed({1'b0, cosine_1});
    term_qi_2 <= sine_i_1 * $signed({1'b0, sine_1});
    gain_2 <= gain_1;
  end

  // STAGE 3: COMPLEX SUMS
  logic signed [17:0] product_i_3;
  logic signed [17:0] product_q_3;
  logic [9:0]         gain_i_3;     // one copy for each gain product
  logic [9:0]         gain_q_3;

  always_ff @(posedge clk) begin
    product_i_3 <= term_ii_2 + term_iq_2;
    product_q_3 <= term_qq_2 + term_qi_2;
    gain_i_3 <= gain_2;
    gain_q_3 <= gain_2;
  end

  // STAGE 4: GAIN PRODUCTS
  logic signed [27:0] scaled_i_4;
  logic signed [27:0] scaled_q_4;

  always_ff @(posedge clk) begin
    scaled_i_4 <= product_i_3 * $signed({1'b0, gain_i_3});
    scaled_q_4 <= product_q_3 * $signed({1'b0, gain_q_3});
  end

  // STAGE 5: ROUNDING AND SATURATION
  // Ties round away from zero: a negative value takes one less than half before the floor shift.
  logic signed [10:0] shifted_i;
  logic signed [10:0] shifted_q;

  assign shifted_i = 11'((scaled_i_4 + 28'sd65536 - 28'(scaled_i_4[27])) >> 17);
  assign shifted_q = 11'((scaled_q_4 + 28'sd65536 - 28'(scaled_q_4[27])) >> 17);

  always_ff @(posedge clk) begin
    if (shifted_i > 11'sd255)
      out_i <= 9'sd255;
    else if (shifted_i < -11'sd256)
      out_i <= -9'sd256;
    else
      out_i <= shifted_i[8:0];

    if (shifted_q > 11'sd255)
      out_q <= 9'sd255;
    else if (shifted_q < -11'sd256)
      out_q <= -9'sd256;
    else
      out_q <= shifted_q[8:0];
  end

endmodule
