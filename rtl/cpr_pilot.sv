// Pilot unit computing the initial phase and gain line of a block.
module cpr_pilot (
  input  logic        clk,
  input  logic        rst_n,

  // BLOCK EVENTS
  input  logic        block_start,
  input  logic        block_abort,
  input  logic [7:0]  pilot_pattern,        // PILOT[15:8] of the block the pilot belongs to

  // PILOT TAP
  input  logic        pilot_valid,
  input  logic [1:0]  pilot_index,
  input  logic [15:0] pilot_data,           // {Q, I} of lane 0

  output logic        busy,                 // work in flight

  // INITIAL LINE
  output logic        line_valid,
  output logic [19:0] line_theta0,
  output logic [17:0] line_slope,
  output logic [17:0] line_gain0,
  output logic [15:0] line_gain_slope
);

  // CONSTANTS
  localparam logic [15:0] ANGLE_OFFSET = 16'd5149;         // sum of the angles of iterations 2 to 11
  localparam logic signed [31:0] ROUND_HALF = 32'sd32768;

  function automatic logic [15:0] angle(input int iteration);
    case (iteration)
      0:       angle = 16'd8192;
      1:       angle = 16'd4836;
      2:       angle = 16'd2555;
      3:       angle = 16'd1297;
      4:       angle = 16'd651;
      5:       angle = 16'd326;
      6:       angle = 16'd163;
      7:       angle = 16'd81;
      8:       angle = 16'd41;
      9:       angle = 16'd20;
      10:      angle = 16'd10;
      default: angle = 16'd5;
    endcase
  endfunction

  // Signed width of Y before each iteration, enough for every pilot value
  function automatic int y_width(input int iteration);
    case (iteration)
      2:       y_width = 14;
      3:       y_width = 13;
      4:       y_width = 12;
      5:       y_width = 12;
      6:       y_width = 11;
      7:       y_width = 10;
      8:       y_width = 9;
      9:       y_width = 8;
      10:      y_width = 7;
      default: y_width = 6;
    endcase
  endfunction

  function automatic logic signed [16:0] narrow(input logic signed [16:0] value, input int width);
    narrow = (value <<< (17 - width)) >>> (17 - width);
  endfunction

  typedef struct packed {
    logic signed [16:0] x;
    logic signed [16:0] y;
    logic [3:0]         direction;          // Y was not negative
  } round_result;

  // COUNT vectoring iterations from FIRST on
  function automatic round_result vector_round(input logic signed [16:0] x_in,
                                               input logic signed [16:0] y_in,
                                               input int first,
                                               input int count);
    logic signed [16:0] x;
    logic signed [16:0] y;
    logic signed [16:0] x_next;
    logic signed [16:0] y_next;
    round_result result;
    x = x_in;
    y = y_in;
    result.direction = '0;
    for (int k = 0; k < count; k++) begin
      result.direction[k] = ~y[16];
      if (y[16]) begin
        x_next = x - (y >>> (first + k));
        y_next = y + (x >>> (first + k));
      end else begin
        x_next = x + (y >>> (first + k));
        y_next = y - (x >>> (first + k));
      end
      x = x_next;
      y = (first + k < 11) ? narrow(y_next, y_width(first + k + 1)) : y_next;
    end
    result.x = x;
    result.y = y;
    return result;
  endfunction

  // Sum of twice the angles of the iterations whose Y was not negative
  function automatic logic [15:0] angle_steps(input logic [3:0] direction, input int first, input int count);
    angle_steps = 16'd0;
    for (int k = 0; k < count; k++)
      if (direction[k])
        angle_steps = angle_steps + (angle(first + k) << 1);
  endfunction

  // PIPELINE CONTROL
  // Pilots arrive eight cycles apart and take eight cycles, so one pilot is in flight at a time. Only stage 1, the
  // sums and the line hold their values. Later stage registers load in every cycle and settle once stage 1 holds.
  logic [7:1] stage_valid;
  logic [1:0] number;                       // index of the pilot in flight
  logic       kill;

  assign kill = block_start | block_abort;

  always_ff @(posedge clk)
    if (!rst_n)
      stage_valid <= '0;
    else if (kill)
      stage_valid <= {6'd0, pilot_valid};
    else
      stage_valid <= {stage_valid[6:1], pilot_valid};

  logic       number_first;                 // number decoded for the sums
  logic       number_second;
  logic       number_last;

  always_ff @(posedge clk)
    if (pilot_valid) begin
      number <= pilot_index;
      number_first <= pilot_index == 2'd0;
      number_second <= pilot_index == 2'd1;
      number_last <= pilot_index == 2'd3;
    end

  // STAGE 1: DEROTATION AND ITERATIONS 0 AND 1
  // The first two iterations have a closed form in |vI| and |vQ|. Take A = |vQ| when Y starts non-negative and A = |vI|
  // otherwise, with B the other magnitude. In units of 32, X2 = 3 max + min, and Y2 = A - 3B when A >= B, else 3A - B.
  logic [1:0]        quadrant;
  logic signed [7:0] in_i;
  logic signed [7:0] in_q;
  logic [7:0]        abs_i;
  logic [7:0]        abs_q;
  logic              negative_i;            // vI < 0
  logic              negative_y;            // Y < 0 before iteration 0

  assign quadrant = pilot_pattern[2 * pilot_index +: 2];
  assign in_i = pilot_data[7:0];
  assign in_q = pilot_data[15:8];
  assign abs_i = in_i[7] ? -in_i : in_i;
  assign abs_q = in_q[7] ? -in_q : in_q;

  always_comb
    case (quadrant)
      2'd0: begin
        negative_i = in_i < 0;
        negative_y = negative_i ? in_q > 0 : in_q < 0;
      end
      2'd1: begin
        negative_i = in_q < 0;
        negative_y = negative_i ? in_i < 0 : in_i > 0;
      end
      2'd2: begin
        negative_i = in_i > 0;
        negative_y = negative_i ? in_q < 0 : in_q > 0;
      end
      default: begin
        negative_i = in_q > 0;
        negative_y = negative_i ? in_i > 0 : in_i < 0;
      end
    endcase

  // Every candidate is formed from |xI| and |xQ| alone, so the quadrant only selects. X2 = 3 max + min does not depend
  // on it at all. |vI| is |xI| in quadrants 0 and 2 and |xQ| in 1 and 3.
  logic              a_is_i;                // A is |xI|
  logic              i_not_less;
  logic              q_not_less;
  logic              direction1;            // Y1 >= 0
  logic [9:0]        x_max_i;
  logic [9:0]        x_max_q;
  logic signed [9:0] y_a_i;
  logic signed [9:0] y_a_q;

  assign a_is_i = negative_y ^ quadrant[0];
  assign i_not_less = abs_i >= abs_q;
  assign q_not_less = abs_q >= abs_i;
  assign direction1 = a_is_i ? i_not_less : q_not_less;

  assign x_max_i = 10'(3 * abs_i) + 10'(abs_q);
  assign x_max_q = 10'(3 * abs_q) + 10'(abs_i);
  assign y_a_i = i_not_less ? $signed(10'(abs_i)) - $signed(10'(3 * abs_q))
                            : $signed(10'(3 * abs_i)) - $signed(10'(abs_q));
  assign y_a_q = q_not_less ? $signed(10'(abs_q)) - $signed(10'(3 * abs_i))
                            : $signed(10'(3 * abs_q)) - $signed(10'(abs_i));

  logic [9:0]        x_stage1;
  logic signed [9:0] y_stage1;
  logic [2:0]        direction_stage1;      // vI < 0, Y >= 0, Y1 >= 0

  always_ff @(posedge clk)
    if (pilot_valid) begin
      x_stage1 <= q_not_less ? x_max_q : x_max_i;
      y_stage1 <= a_is_i ? y_a_i : y_a_q;
      direction_stage1 <= {negative_i, ~negative_y, direction1};
    end

  // STAGE 2: ITERATIONS 2 AND 3
  // The step accumulates phi minus the previous phi, less ANGLE_OFFSET, so that later iterations only add.
  round_result round2;
  logic [14:0]        x_stage2;
  logic signed [11:0] y_stage2;
  logic [1:0]         direction_stage2;
  logic [15:0]        phase_previous;       // phi of the previous pilot
  logic [15:0]        start_angle;
  logic [15:0]        step_stage2;

  assign round2 = vector_round({2'b0, x_stage1, 5'd0}, {{2{y_stage1[9]}}, y_stage1, 5'd0}, 2, 2);

  always_comb begin
    start_angle = direction_stage1[2] ? 16'd32768 - 16'd8192 - ANGLE_OFFSET : 16'd0 - 16'd8192 - ANGLE_OFFSET;
    start_angle = direction_stage1[1] ? start_angle + angle(0) : start_angle - angle(0);
    start_angle = direction_stage1[0] ? start_angle + angle(1) : start_angle - angle(1);
  end

  always_ff @(posedge clk) begin
    x_stage2 <= round2.x[14:0];
    y_stage2 <= round2.y[11:0];
    direction_stage2 <= round2.direction[1:0];
    step_stage2 <= (number == 2'd0) ? start_angle : start_angle - phase_previous;
  end

  // STAGE 3: ITERATIONS 4 AND 5
  round_result round3;
  logic [14:0]        x_stage3;
  logic signed [10:0] y_stage3;
  logic [1:0]         direction_stage3;
  logic [15:0]        step_stage3;

  assign round3 = vector_round({2'b0, x_stage2}, {{5{y_stage2[11]}}, y_stage2}, 4, 2);

  always_ff @(posedge clk) begin
    x_stage3 <= round3.x[14:0];
    y_stage3 <= round3.y[10:0];
    direction_stage3 <= round3.direction[1:0];
    step_stage3 <= step_stage2 + angle_steps({2'b0, direction_stage2}, 2, 2);
  end

  // STAGE 4: ITERATIONS 6 AND 7
  round_result round4;
  logic [14:0]       x_stage4;
  logic signed [8:0] y_stage4;
  logic [1:0]        direction_stage4;
  logic [15:0]       step_stage4;

  assign round4 = vector_round({2'b0, x_stage3}, {{6{y_stage3[10]}}, y_stage3}, 6, 2);

  always_ff @(posedge clk) begin
    x_stage4 <= round4.x[14:0];
    y_stage4 <= round4.y[8:0];
    direction_stage4 <= round4.direction[1:0];
    step_stage4 <= step_stage3 + angle_steps({2'b0, direction_stage3}, 4, 2);
  end

  // STAGE 5: ITERATIONS 8 TO 11
  // Y stays within +-142 from iteration 8 on, so Y >> i is 0 or -1 and X only counts up.
  round_result round5;
  logic [14:6] magnitude;                   // low bits never reach the mantissa
  logic [3:0]  direction_stage5;
  logic [15:0] step_stage5;

  assign round5 = vector_round({2'b0, x_stage4}, {{8{y_stage4[8]}}, y_stage4}, 8, 4);

  always_ff @(posedge clk) begin
    magnitude <= round5.x[14:6];
    direction_stage5 <= round5.direction;
    step_stage5 <= step_stage4 + angle_steps({2'b0, direction_stage4}, 6, 2);
  end

  // STAGE 6: PHASE STEP AND PILOT GAIN
  // The reciprocal is read for every exponent at once and the leading one of the magnitude picks the clamped
  // result, so the priority decode runs beside the table. Below 2048 the exponent is 0 and the mantissa of
  // exponent 1 is used.
  logic [11:0] recip [1:4];
  logic [9:0]  clamped [0:4];

  for (genvar e = 1; e <= 4; e++) begin : g_recip
    logic [11:0] shifted;

    cpr_pilot_recip_rom u_recip_rom (
      .index (magnitude[e + 9 -: 5]),
      .value (recip[e])
    );

    assign shifted = recip[e] >> e;
    assign clamped[e] = (shifted[11:10] != 2'd0) ? 10'd1023 : shifted[9:0];
  end

  assign clamped[0] = (recip[1][11:10] != 2'd0) ? 10'd1023 : recip[1][9:0];

  logic signed [15:0] delta;                // phi step from the previous pilot, or phi0
  logic [9:0]         gain;

  always_ff @(posedge clk) begin
    delta <= step_stage5 + angle_steps(direction_stage5, 8, 4);
    if (magnitude[14])
      gain <= clamped[4];
    else if (magnitude[13])
      gain <= clamped[3];
    else if (magnitude[12])
      gain <= clamped[2];
    else if (magnitude[11])
      gain <= clamped[1];
    else
      gain <= clamped[0];
  end

  // STAGE 7: UNWRAP AND SUMS
  // With d_p the unwrapped step of pilot p, the sums reduce to
  // u0 + u1 + u2 + u3 = 4 phi0 + 3 d1 + 2 d2 + d3 and X = 3 d1 + 4 d2 + 3 d3.
  logic [17:0]        theta_sum;            // sum of u, modulo 2^18
  logic signed [18:0] slope_sum;            // 3 d1 + 4 d2
  logic [11:0]        gain_total;           // c0 + c1 + c2 + c3
  logic signed [13:0] gain_slope_sum;       // -3 c0 - c1 + c2
  logic signed [13:0] gain_term;
  logic [17:0]        theta_base;
  logic [17:0]        theta_step;
  logic [17:0]        theta_extra;

  assign gain_term = $signed({4'd0, gain});

  // The theta sum takes 4, 3, 2 or 1 times delta as one three-input add, with the selects decoded ahead
  assign theta_base = number_first ? 18'd0 : theta_sum;
  assign theta_extra = number_second ? 18'(delta) : 18'd0;

  always_comb
    if (number_first)
      theta_step = {delta, 2'd0};
    else if (number_last)
      theta_step = 18'(delta);
    else
      theta_step = {delta[15], delta, 1'b0};

  always_ff @(posedge clk)
    if (stage_valid[6]) begin
      phase_previous <= (number == 2'd0) ? delta : phase_previous + delta;
      theta_sum <= theta_base + theta_step + theta_extra;
      case (number)
        2'd0: begin
          slope_sum <= '0;
          gain_total <= {2'd0, gain};
          gain_slope_sum <= -3 * gain_term;
        end
        2'd1: begin
          slope_sum <= 19'(3 * delta);
          gain_total <= gain_total + {2'd0, gain};
          gain_slope_sum <= gain_slope_sum - gain_term;
        end
        2'd2: begin
          slope_sum <= slope_sum + 19'(4 * delta);
          gain_total <= gain_total + {2'd0, gain};
          gain_slope_sum <= gain_slope_sum + gain_term;
        end
        default: begin
          gain_total <= gain_total + {2'd0, gain};
        end
      endcase
    end

  // SLOPE PRODUCTS
  // The first three pilots' share of each slope is multiplied out in two steps (3277 = 29 * 113 and 52429 = 13 * 4033).
  // The sums are complete after pilot 2, so both bases have settled long before pilot 3 needs them. They hold v + 2^15,
  // so v >> 16 rounds half up.
  logic signed [23:0] slope_part;           // (3 d1 + 4 d2) * 29
  logic signed [17:0] gain_slope_part;      // (-3 c0 - c1 + c2) * 13
  logic signed [31:0] slope_base;
  logic signed [29:0] gain_slope_base;

  always_ff @(posedge clk) begin
    slope_part <= 24'(slope_sum) * 24'sd29;
    gain_slope_part <= 18'(gain_slope_sum) * 18'sd13;
    slope_base <= 32'(slope_part) * 32'sd113 + ROUND_HALF;
    gain_slope_base <= 30'(gain_slope_part) * 30'sd4033 + 30'(ROUND_HALF);
  end

  // X * 3277 ends in exactly 2^15 only where X does, because 3277 is odd. Such a tie is taken down by one when X is
  // negative, to round away from zero. Xg * 52429 would need Xg to be a multiple of 2^15, so the gain slope has none.
  logic signed [19:0] slope_total;          // X
  logic signed [15:0] slope_floor;
  logic               slope_tie;
  logic signed [13:0] gain_slope_floor;

  assign slope_total = 20'(slope_sum) + 20'(3 * delta);

  always_ff @(posedge clk) begin
    slope_floor <= 16'((slope_base + 32'(32'sd9831 * delta)) >>> 16);
    slope_tie <= slope_total[15:0] == 16'h8000 && slope_total < 0;
    gain_slope_floor <= 14'((gain_slope_base + 30'(30'sd157287 * gain_term)) >>> 16);
  end

  // STAGE 8: LINE
  // Neither slope can reach its saturation limit, so no clamp is needed.
  logic signed [20:0] gain0;
  logic               line_done;
  logic [17:0]        theta0_high;

  assign gain0 = $signed({3'd0, gain_total, 6'd0}) - 21'sd48 * 21'(gain_slope_floor);
  assign line_done = stage_valid[7] && number == 2'd3 && !kill;

  always_ff @(posedge clk)
    if (!rst_n)
      line_valid <= 1'b0;
    else
      line_valid <= line_done;

  always_ff @(posedge clk)
    if (line_done) begin
      theta0_high <= theta_sum - 18'(12 * slope_floor) + (slope_tie ? 18'd12 : 18'd0);
      line_slope <= 18'(slope_floor) - 18'(slope_tie);
      line_gain_slope <= 16'(gain_slope_floor);
      if (gain0 < 0)
        line_gain0 <= 18'd0;
      else if (gain0 > 21'sd262143)
        line_gain0 <= 18'd262143;
      else
        line_gain0 <= gain0[17:0];
    end

  // theta0 = 4 * (sum of u) - 48 s is a multiple of 4
  assign line_theta0 = {theta0_high, 2'd0};

  assign busy = |stage_valid | line_valid;

endmodule
