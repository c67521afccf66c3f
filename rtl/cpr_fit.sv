// Weighted least-squares fit of a block's phase and gain line.
module cpr_fit (
  input  logic               clk,
  input  logic               rst_n,

  input  logic               closing,
  input  logic               start,
  input  logic [12:0]        sum_weight,
  input  logic [18:0]        sum_weight_n,
  input  logic [25:0]        sum_weight_nn,
  input  logic signed [24:0] sum_phase0,
  input  logic signed [30:0] sum_phase1,
  input  logic signed [24:0] sum_gain0,
  input  logic signed [30:0] sum_gain1,

  input  logic [19:0]        initial_theta0,
  input  logic [17:0]        initial_slope,
  input  logic [17:0]        initial_gain0,
  input  logic [15:0]        initial_gain_slope,
  input  logic               fit_phase_en,
  input  logic               fit_gain_en,

  output logic               line_valid,
  output logic [19:0]        line_theta0,
  output logic [17:0]        line_slope,
  output logic [17:0]        line_gain0,
  output logic [15:0]        line_gain_slope,
  output logic               line_loaded,       // a refined line since reset
  output logic               busy
);

  // SCHEDULE
  // step[k] is high k cycles after start; the latency does not depend on the data.
  logic [13:1] step;

  always_ff @(posedge clk)
    if (!rst_n) begin
      step <= '0;
      line_valid <= 1'b0;
      line_loaded <= 1'b0;
    end else begin
      step <= {step[12:1], start};
      line_valid <= step[13];
      if (step[13])
        line_loaded <= 1'b1;
    end

  assign busy = start | (|step) | line_valid;

  // CAPTURE
  logic [12:0]        weight_held;
  logic [18:0]        weight_n_held;
  logic [25:0]        weight_nn_held;
  logic signed [30:0] phase0_held;
  logic signed [30:0] phase1_held;
  logic signed [30:0] gain0_held;
  logic signed [30:0] gain1_held;
  logic [19:0]        theta0_held;
  logic [17:0]        slope_held;
  logic [17:0]        gain_line0_held;
  logic [15:0]        gain_line_slope_held;
  logic               phase_enable_held;
  logic               gain_enable_held;

  always_ff @(posedge clk)
    if (start) begin
      weight_held <= sum_weight;
      weight_n_held <= sum_weight_n;
      weight_nn_held <= sum_weight_nn;
      phase0_held <= 31'(sum_phase0);
      phase1_held <= sum_phase1;
      gain0_held <= 31'(sum_gain0);
      gain1_held <= sum_gain1;
      theta0_held <= initial_theta0;
      slope_held <= initial_slope;
      gain_line0_held <= initial_gain0;
      gain_line_slope_held <= initial_gain_slope;
      phase_enable_held <= fit_phase_en;
      gain_enable_held <= fit_gain_en;
    end

  // SHARED MULTIPLIER
  // One multiplier pair forms X * Y - U * V for the determinant, then the numerators of a, b, ag and bg,
  // and at the end the two gain products. U is the sum of w * n except for the gain products.
  logic               ag_negative;
  logic               bg_negative;
  logic signed [20:0] ag_next;
  logic signed [17:0] bg_next;
  logic [25:0]        operand_x;
  logic signed [30:0] operand_y;
  logic [18:0]        operand_u;
  logic signed [30:0] operand_v;
  logic [25:0]        factor_x;
  logic signed [30:0] factor_y;
  logic [18:0]        factor_u;
  logic signed [30:0] factor_v;
  logic [51:0]        product_sum [2];     // X * Y, then U * V, in carry-save form
  logic [51:0]        product_carry [2];
  logic signed [51:0] difference_next;
  logic [4:0]         difference_load;
  logic signed [51:0] numerator [4];

  // Operands of the next product are registered a cycle ahead. The sums are final only in the start cycle,
  // so the determinant takes them directly, through a select copied for every eight operand bits to keep
  // the fan-out of the late start off the multiplier inputs.
  logic [3:0] first_x;
  logic [3:0] first_y;
  logic [2:0] first_u;
  logic [3:0] first_v;

  always_ff @(posedge clk)
    if (!rst_n) begin
      first_x <= '0;
      first_y <= '0;
      first_u <= '0;
      first_v <= '0;
    end else begin
      first_x <= {4{closing}};
      first_y <= {4{closing}};
      first_u <= {3{closing}};
      first_v <= {4{closing}};
    end

  always_ff @(posedge clk)
    if (step[11]) begin
      operand_x <= 26'(gain_line0_held);
      operand_y <= 31'(ag_next);
      operand_u <= 19'(gain_line0_held);
      operand_v <= 31'(bg_next);
    end else if (start) begin
      operand_x <= sum_weight_nn;
      operand_y <= 31'(sum_phase0);
      operand_u <= sum_weight_n;
      operand_v <= sum_phase1;
    end else if (step[1]) begin
      operand_x <= 26'(weight_held);
      operand_y <= phase1_held;
      operand_u <= weight_n_held;
      operand_v <= phase0_held;
    end else if (step[2]) begin
      operand_x <= weight_nn_held;
      operand_y <= gain0_held;
      operand_u <= weight_n_held;
      operand_v <= gain1_held;
    end else if (step[3]) begin
      operand_x <= 26'(weight_held);
      operand_y <= gain1_held;
      operand_u <= weight_n_held;
      operand_v <= gain0_held;
    end

  logic [25:0] first_sum_x;
  logic [30:0] first_sum_y;
  logic [18:0] first_sum_u;
  logic [30:0] first_sum_v;

  assign first_sum_x = 26'(sum_weight);
  assign first_sum_y = 31'(sum_weight_nn);
  assign first_sum_u = sum_weight_n;
  assign first_sum_v = 31'(sum_weight_n);

  always_comb begin
    for (int k = 0; k < 26; k++)
      factor_x[k] = first_x[k / 8] ? first_sum_x[k] : operand_x[k];
    for (int k = 0; k < 31; k++)
      factor_y[k] = first_y[k / 8] ? first_sum_y[k] : operand_y[k];
    for (int k = 0; k < 19; k++)
      factor_u[k] = first_u[k / 8] ? first_sum_u[k] : operand_u[k];
    for (int k = 0; k < 31; k++)
      factor_v[k] = first_v[k / 8] ? first_sum_v[k] : operand_v[k];
  end

  // PARTIAL PRODUCT TREES
  // Each product is reduced to a sum and a carry modulo 2^52 by rows of full adders and registered in that
  // form, so the carry-propagate add falls into the next cycle with the difference. Tree 0 is X * Y, tree 1 U * V.
  function automatic int reduced(input int rows);
    reduced = 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(input int rows, input int level);
    rows_at = rows;
    for (int k = 0; k < level; k++)
      rows_at = reduced(rows_at);
  endfunction

  localparam int LEVELS = 7;                // brings 26 rows down to two

  logic [51:0] rows [2][26];

  always_comb begin
    for (int k = 0; k < 26; k++)
      rows[0][k] = factor_x[k] ? 52'(factor_y) << k : 52'd0;
    for (int k = 0; k < 26; k++)
      rows[1][k] = k < 19 && factor_u[k % 19] ? 52'(factor_v) << k : 52'd0;
  end

  for (genvar t = 0; t < 2; t++) begin : g_tree
    localparam int ROWS = t == 0 ? 26 : 19;

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int COUNT = rows_at(ROWS, level);
      localparam int GROUPS = COUNT / 3;

      logic [51:0] in_rows [26];
      logic [51:0] out_rows [26];

      if (level == 0) begin : g_first
        assign in_rows = rows[t];
      end else begin : g_next
        assign in_rows = g_level[level - 1].out_rows;
      end

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [51:0] first;
        logic [51:0] second;
        logic [51:0] third;

        assign first = in_rows[3 * g];
        assign second = in_rows[3 * g + 1];
        assign third = in_rows[3 * g + 2];
        assign out_rows[2 * g] = first ^ second ^ third;
        assign out_rows[2 * g + 1] = ((first & second) | (first & third) | (second & third)) << 1;
      end

      for (genvar k = 2 * GROUPS; k < 26; k++) begin : g_pass
        if (k < 2 * GROUPS + COUNT % 3) begin : g_left
          assign out_rows[k] = in_rows[k + GROUPS];
        end else begin : g_empty
          assign out_rows[k] = 52'd0;
        end
      end
    end

    always_ff @(posedge clk) begin
      product_sum[t] <= g_level[LEVELS - 1].out_rows[0];
      product_carry[t] <= g_level[LEVELS - 1].out_rows[1];
    end
  end

  always_ff @(posedge clk)
    difference_load <= {step[4:1], start};

  assign difference_next = product_sum[0] + product_carry[0] - product_sum[1] - product_carry[1];

  always_ff @(posedge clk)
    for (int i = 0; i < 4; i++)
      if (difference_load[i + 1])
        numerator[i] <= difference_next;

  // NORMALIZATION
  // The rounding constant of a is 2^(50 - lz); that of ag, four places lower, is the same vector shifted.
  logic [39:0] determinant;
  logic [5:0]  leading_zeros;
  logic [5:0]  leading_zeros_count;
  logic        singular;
  logic [15:0] divisor;
  logic        divisor_power;      // divisor is exactly 2^15, so the reciprocal is 2^16
  logic [5:0]  shift_phase;
  logic [69:0] round_phase;
  logic [74:0] overflow_mask;

  always_ff @(posedge clk)
    if (difference_load[0])
      determinant <= difference_next[39:0];

  cpr_lzd #(
    .WIDTH (40)
  ) u_lzd (
    .value (determinant),
    .count (leading_zeros_count)
  );

  always_ff @(posedge clk)
    if (step[2]) begin
      leading_zeros <= leading_zeros_count;
      singular <= determinant == 40'd0;
    end

  // The rounding constant and the overflow mask are decoded once from the leading zeros and held, so the
  // decoders stay off the final add and the saturation.
  always_ff @(posedge clk)
    if (step[3]) begin
      divisor <= 16'((determinant << leading_zeros) >> 24);
      shift_phase <= 6'd51 - leading_zeros;
      round_phase <= 70'd1 << (6'd50 - leading_zeros);
      overflow_mask <= ~((75'd1 << (7'd70 - 7'(leading_zeros))) - 75'd1);
    end

  // RECIPROCAL
  // Restoring radix-4 division of 2^31 by the divisor, two steps a cycle, so one hexadecimal digit
  // a cycle leaves for the products. The top bit of the quotient is set only by a divisor of 2^15.
  logic [17:0] divisor_triple;
  logic [15:0] remainder;
  logic [15:0] remainder_middle;
  logic [15:0] remainder_next;
  logic [1:0]  digit_high;
  logic [1:0]  digit_low;
  logic [3:0]  digit;

  function automatic logic [17:0] radix4_step(input logic [15:0] rest, input logic [15:0] value, input logic [17:0] triple);
    logic [17:0] shifted;
    logic [17:0] twice;
    shifted = {rest, 2'd0};
    twice = {1'b0, value, 1'b0};
    if (shifted >= triple)
      radix4_step = {2'd3, 16'(shifted - triple)};
    else if (shifted >= twice)
      radix4_step = {2'd2, 16'(shifted - twice)};
    else if (shifted >= {2'd0, value})
      radix4_step = {2'd1, 16'(shifted - {2'd0, value})};
    else
      radix4_step = {2'd0, 16'(shifted)};
  endfunction

  assign {digit_high, remainder_middle} = radix4_step(remainder, divisor, divisor_triple);
  assign {digit_low, remainder_next} = radix4_step(remainder_middle, divisor, divisor_triple);

  always_ff @(posedge clk)
    if (step[4]) begin
      divisor_triple <= {2'd0, divisor} + {1'd0, divisor, 1'b0};
      divisor_power <= divisor == 16'h8000;
      remainder <= divisor == 16'h8000 ? 16'd0 : 16'h8000;
    end else if (step[5] || step[6] || step[7] || step[8]) begin
      remainder <= remainder_next;
      digit <= {digit_high, digit_low};
    end

  // PRODUCTS WITH THE RECIPROCAL
  // Horner steps on the digits as they leave the divider, kept in carry-save form so that a step is three
  // rows of full adders. The carry-propagate add follows the last digit, with the rounding constant, less
  // one for a negative product, so that a floor shift rounds half away from zero.
  logic signed [69:0] scaled [4];      // the sum register holds the product once the carries are resolved

  function automatic logic [139:0] carry_save(input logic [69:0] first, input logic [69:0] second, input logic [69:0] third);
    logic [69:0] sum;
    logic [69:0] carry;
    sum = first ^ second ^ third;
    carry = ((first & second) | (first & third) | (second & third)) << 1;
    carry_save = {carry, sum};
  endfunction

  for (genvar i = 0; i < 4; i++) begin : g_scaled
    logic [69:0] round_constant;
    logic [69:0] row [4];
    logic [69:0] partial_sum;
    logic [69:0] partial_carry;
    logic [69:0] inner_sum;
    logic [69:0] inner_carry;
    logic [69:0] rows_sum;
    logic [69:0] rows_carry;
    logic [69:0] outer_sum;
    logic [69:0] outer_carry;
    logic [69:0] next_sum;
    logic [69:0] next_carry;
    logic [69:0] first_sum;
    logic [69:0] first_carry;

    assign round_constant = i < 2 ? round_phase : round_phase >> 4;

    always_comb
      for (int k = 0; k < 4; k++)
        row[k] = digit[k] ? 70'(numerator[i]) << k : 70'd0;

    assign {inner_carry, inner_sum} = carry_save(partial_sum << 4, partial_carry << 4, row[0]);
    assign {rows_carry, rows_sum} = carry_save(row[1], row[2], row[3]);
    assign {outer_carry, outer_sum} = carry_save(inner_sum, inner_carry, rows_sum);
    assign {next_carry, next_sum} = carry_save(outer_sum, outer_carry, rows_carry);
    assign {first_carry, first_sum} = carry_save(rows_sum, rows_carry, row[0]);

    always_ff @(posedge clk)
      if (step[6]) begin
        partial_sum <= divisor_power ? 70'(numerator[i]) << 4 : first_sum;
        partial_carry <= divisor_power ? 70'd0 : first_carry;
      end else if (step[7] || step[8] || step[9]) begin
        partial_sum <= next_sum;
        partial_carry <= next_carry;
      end else if (step[10]) begin
        partial_sum <= partial_sum + partial_carry + round_constant - 70'(numerator[i][51]);
      end

    assign scaled[i] = partial_sum;
  end

  // SHIFT AND SATURATION
  // A result of B bits overflows when the top 71 - s - B bits of the product are not all equal, which is
  // lz + 0, 2, 3 and 6 bits for a, b, ag and bg. The mask marks bit j of the product when j >= 70 - lz.
  logic signed [69:0] shifted [4];
  logic [68:0]        change [4];
  logic [3:0]         overflow;
  logic signed [19:0] fit_a;
  logic signed [17:0] fit_b;

  localparam int SPAN [4] = '{0, 2, 3, 6};

  for (genvar i = 0; i < 4; i++) begin : g_overflow
    assign change[i] = scaled[i][69:1] ^ scaled[i][68:0];
    assign overflow[i] = |(change[i] & overflow_mask[SPAN[i] +: 69]);
  end

  assign shifted[0] = scaled[0] >>> shift_phase;
  assign shifted[1] = scaled[1] >>> shift_phase;
  assign shifted[2] = scaled[2] >>> (shift_phase - 6'd4);
  assign shifted[3] = scaled[3] >>> (shift_phase - 6'd4);

  always_comb begin
    if (singular)
      ag_next = '0;
    else if (overflow[2])
      ag_next = scaled[2][69] ? -21'sd1048576 : 21'sd1048575;
    else
      ag_next = shifted[2][20:0];

    if (singular)
      bg_next = '0;
    else if (overflow[3])
      bg_next = scaled[3][69] ? -18'sd131072 : 18'sd131071;
    else
      bg_next = shifted[3][17:0];
  end

  always_ff @(posedge clk)
    if (step[11]) begin
      if (singular)
        fit_a <= '0;
      else if (overflow[0])
        fit_a <= scaled[0][69] ? -20'sd524288 : 20'sd524287;
      else
        fit_a <= shifted[0][19:0];

      if (singular)
        fit_b <= '0;
      else if (overflow[1])
        fit_b <= scaled[1][69] ? -18'sd131072 : 18'sd131071;
      else
        fit_b <= shifted[1][17:0];

      ag_negative <= ag_next[20];
      bg_negative <= bg_next[17];
    end

  // REFINED PHASE LINE
  logic [19:0]        theta0_next;
  logic signed [18:0] slope_sum;
  logic [17:0]        slope_next;

  assign slope_sum = 19'($signed(slope_held)) + 19'(fit_b);

  always_ff @(posedge clk)
    if (step[12]) begin
      theta0_next <= phase_enable_held ? theta0_held + fit_a : theta0_held;
      if (!phase_enable_held)
        slope_next <= slope_held;
      else if (slope_sum > 19'sd131071)
        slope_next <= 18'h1ffff;
      else if (slope_sum < -19'sd131072)
        slope_next <= 18'h20000;
      else
        slope_next <= slope_sum[17:0];
    end

  // REFINED GAIN LINE
  // G - rnd(P, 20) is formed as one floor shift of (G << 20) - P + 2^19 - 1, plus one for a negative P.
  logic signed [40:0] gain_total;
  logic signed [37:0] gain_slope_total;
  logic signed [20:0] gain_shifted;
  logic signed [17:0] gain_slope_shifted;

  assign gain_total = $signed({3'd0, gain_line0_held, 20'd0}) - 41'(product_sum[0]) - 41'(product_carry[0])
                    + 41'sd524287 + 41'(ag_negative);
  assign gain_slope_total = $signed({{2{gain_line_slope_held[15]}}, gain_line_slope_held, 20'd0})
                          - 38'(product_sum[1]) - 38'(product_carry[1]) + 38'sd524287 + 38'(bg_negative);
  assign gain_shifted = 21'(gain_total >>> 20);
  assign gain_slope_shifted = 18'(gain_slope_total >>> 20);

  // OUTPUT LINE
  always_ff @(posedge clk)
    if (step[13]) begin
      line_theta0 <= theta0_next;
      line_slope <= slope_next;
      if (!gain_enable_held)
        line_gain0 <= gain_line0_held;
      else if (gain_shifted < 0)
        line_gain0 <= 18'd0;
      else if (gain_shifted > 21'sd262143)
        line_gain0 <= 18'd262143;
      else
        line_gain0 <= gain_shifted[17:0];
      if (!gain_enable_held)
        line_gain_slope <= gain_line_slope_held;
      else if (gain_slope_shifted > 18'sd32767)
        line_gain_slope <= 16'h7fff;
      else if (gain_slope_shifted < -18'sd32768)
        line_gain_slope <= 16'h8000;
      else
        line_gain_slope <= gain_slope_shifted[15:0];
    end

endmodule
