// Phase and gain of every lane along a block's line.
module cpr_line (
  input  logic             clk,
  input  logic             rst_n,

  input  logic             in_valid,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [19:0]      line_theta0,
  input  logic [17:0]      line_slope,
  input  logic [17:0]      line_gain0,
  input  logic [15:0]      line_gain_slope,

  output logic             out_valid,
  output logic             out_first,
  output logic             out_last,
  output logic [3:0][9:0]  phase,
  output logic [3:0][9:0]  gain,
  output logic             busy
);

  // FLAGS
  logic step_valid;
  logic step_first;
  logic step_last;

  always_ff @(posedge clk)
    if (!rst_n) begin
      step_valid <= 1'b0;
      out_valid <= 1'b0;
      step_first <= 1'b0;
      step_last <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      step_valid <= in_valid;
      out_valid <= step_valid;
      step_first <= in_valid & in_first;
      step_last <= in_valid & in_last;
      out_first <= step_first;
      out_last <= step_last;
    end

  assign busy = step_valid | out_valid;

  // LINE CAPTURE
  // The line is registered with the first word, so the lane starts are formed from flops in the next cycle and
  // the accumulators double as the phase outputs.
  logic [19:0] theta0_held;
  logic [17:0] slope_held;
  logic [17:0] gain0_held;
  logic [15:0] gain_slope_held;

  always_ff @(posedge clk)
    if (in_valid && in_first) begin
      theta0_held <= line_theta0;
      slope_held <= line_slope;
      gain0_held <= line_gain0;
      gain_slope_held <= line_gain_slope;
    end

  // LANE OFFSETS
  // The phase accumulators start half a phase step high, so the rounded phase is a plain bit field.
  logic [19:0] slope_wide;
  logic [23:0] gain_slope_wide;
  logic [19:0] theta_start [4];
  logic [23:0] gain_start [4];

  assign slope_wide = {{2{slope_held[17]}}, slope_held};
  assign gain_slope_wide = {{8{gain_slope_held[15]}}, gain_slope_held};

  assign theta_start[0] = theta0_held + 20'd512;
  assign theta_start[1] = theta_start[0] + slope_wide;
  assign theta_start[2] = theta_start[0] + (slope_wide << 1);
  assign theta_start[3] = theta_start[0] + (slope_wide << 1) + slope_wide;

  assign gain_start[0] = {6'd0, gain0_held} + 24'd128;
  assign gain_start[1] = gain_start[0] + gain_slope_wide;
  assign gain_start[2] = gain_start[0] + (gain_slope_wide << 1);
  assign gain_start[3] = gain_start[0] + (gain_slope_wide << 1) + gain_slope_wide;

  // ACCUMULATORS
  logic [19:0] theta_step;
  logic [23:0] gain_step;
  logic [19:0] theta_sum [4];
  logic [23:0] gain_sum [4];
  logic [23:0] gain_next [4];

  assign theta_step = slope_wide << 2;
  assign gain_step = gain_slope_wide << 2;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign gain_next[l] = step_first ? gain_start[l] : gain_sum[l] + gain_step;

    always_ff @(posedge clk)
      if (step_valid) begin
        theta_sum[l] <= step_first ? theta_start[l] : theta_sum[l] + theta_step;
        gain_sum[l] <= gain_next[l];
      end

    assign phase[l] = theta_sum[l][19:10];

    // ROUNDING AND SATURATION
    always_ff @(posedge clk)
      if (step_valid) begin
        if (gain_next[l][23])
          gain[l] <= 10'd0;
        else if (gain_next[l][22:18] != 5'd0)
          gain[l] <= 10'd1023;
        else
          gain[l] <= gain_next[l][17:8];
      end
  end

endmodule
