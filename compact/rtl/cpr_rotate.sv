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

  // STAGE 2: COMPLEX SUMS
  // Each sum of two products is built as one tree, so the cut after stage 2 is the two 18-bit sums rather than the
  // four products.
  logic signed [17:0] product_i_2;
  logic signed [17:0] product_q_2;
  logic [9:0]         gain_2;

  always_ff @(posedge clk) begin
    product_i_2 <= cosine_i_1 * $signed({1'b0, cosine_1}) + sine_q_1 * $signed({1'b0, sine_1});
    product_q_2 <= cosine_q_1 * $signed({1'b0, cosine_1}) + sine_i_1 * $signed({1'b0, sine_1});
    gain_2 <= gain_1;
  end

  // STAGE 3: GAIN PRODUCTS AND ROUNDING
  // Ties round away from zero: a negative value takes one less than half before the floor shift. The sign of the
  // scaled value is known from the factors, so the rounding constant joins the product's tree.
  logic signed [27:0] scaled_i;
  logic signed [27:0] scaled_q;
  logic               negative_i;
  logic               negative_q;
  logic signed [10:0] shifted_i_3;
  logic signed [10:0] shifted_q_3;

  assign scaled_i = product_i_2 * $signed({1'b0, gain_2});
  assign scaled_q = product_q_2 * $signed({1'b0, gain_2});
  assign negative_i = product_i_2[17] && gain_2 != 10'd0;
  assign negative_q = product_q_2[17] && gain_2 != 10'd0;

  always_ff @(posedge clk) begin
    shifted_i_3 <= 11'((scaled_i + 28'sd65536 - 28'(negative_i)) >> 17);
    shifted_q_3 <= 11'((scaled_q + 28'sd65536 - 28'(negative_q)) >> 17);
  end

  // STAGE 4: SATURATION
  logic signed [8:0] saturated_i_4;
  logic signed [8:0] saturated_q_4;

  always_ff @(posedge clk) begin
    if (shifted_i_3 > 11'sd255)
      saturated_i_4 <= 9'sd255;
    else if (shifted_i_3 < -11'sd256)
      saturated_i_4 <= -9'sd256;
    else
      saturated_i_4 <= shifted_i_3[8:0];

    if (shifted_q_3 > 11'sd255)
      saturated_q_4 <= 9'sd255;
    else if (shifted_q_3 < -11'sd256)
      saturated_q_4 <= -9'sd256;
    else
      saturated_q_4 <= shifted_q_3[8:0];
  end

  // STAGE 5
  always_ff @(posedge clk) begin
    out_i <= saturated_i_4;
    out_q <= saturated_q_4;
  end

endmodule
