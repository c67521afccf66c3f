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
  // The step flags load and select 176 accumulator bits, so each lane has its own copy.
  logic [3:0] step_valid;
  logic [3:0] step_first;
  logic       step_last;

  always_ff @(posedge clk)
    if (!rst_n) begin
      step_valid <= '0;
      out_valid <= 1'b0;
      step_first <= '0;
      step_last <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
    end else begin
      step_valid <= {4{in_valid}};
      out_valid <= step_valid[0];
      step_first <= {4{in_valid & in_first}};
      step_last <= in_valid & in_last;
      out_first <= step_first[0];
      out_last <= step_last;
    end

  assign busy = step_valid[0] | out_valid;

  // LINE CAPTURE
  // The line is registered with the first word, so the lane starts are formed from flops in the next cycle.
  // The phase accumulators start half a phase step high, so the rounded phase is a plain bit field, and the
  // offset and the triple slopes are added here to leave one add for each lane start.
  logic [19:0] slope_wide;
  logic [23:0] gain_slope_wide;
  logic [19:0] theta0_held;
  logic [17:0] slope_held;
  logic [19:0] slope_triple_held;
  logic [23:0] gain0_held;
  logic [15:0] gain_slope_held;
  logic [23:0] gain_slope_triple_held;

  assign slope_wide = {{2{line_slope[17]}}, line_slope};
  assign gain_slope_wide = {{8{line_gain_slope[15]}}, line_gain_slope};

  always_ff @(posedge clk)
    if (in_valid && in_first) begin
      theta0_held <= line_theta0 + 20'd512;
      slope_held <= line_slope;
      slope_triple_held <= slope_wide + (slope_wide << 1);
      gain0_held <= {6'd0, line_gain0} + 24'd128;
      gain_slope_held <= line_gain_slope;
      gain_slope_triple_held <= gain_slope_wide + (gain_slope_wide << 1);
    end

  // LANE OFFSETS
  logic [19:0] slope_step;
  logic [23:0] gain_slope_step;
  logic [19:0] theta_start [4];
  logic [23:0] gain_start [4];

  assign slope_step = {{2{slope_held[17]}}, slope_held};
  assign gain_slope_step = {{8{gain_slope_held[15]}}, gain_slope_held};

  assign theta_start[0] = theta0_held;
  assign theta_start[1] = theta0_held + slope_step;
  assign theta_start[2] = theta0_held + (slope_step << 1);
  assign theta_start[3] = theta0_held + slope_triple_held;

  assign gain_start[0] = gain0_held;
  assign gain_start[1] = gain0_held + gain_slope_step;
  assign gain_start[2] = gain0_held + (gain_slope_step << 1);
  assign gain_start[3] = gain0_held + gain_slope_triple_held;

  // ACCUMULATORS
  logic [19:0] theta_step;
  logic [23:0] gain_step;
  logic [19:0] theta_sum [4];
  logic [23:0] gain_sum [4];
  logic [23:0] gain_next [4];

  assign theta_step = slope_step << 2;
  assign gain_step = gain_slope_step << 2;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    assign gain_next[l] = step_first[l] ? gain_start[l] : gain_sum[l] + gain_step;

    // The phase leaves from its own copy of the top accumulator bits, because the sine tables of the rotator
    // load it heavily.
    logic [19:0] theta_next;

    assign theta_next = step_first[l] ? theta_start[l] : theta_sum[l] + theta_step;

    always_ff @(posedge clk)
      if (step_valid[l]) begin
        theta_sum[l] <= theta_next;
        gain_sum[l] <= gain_next[l];
        phase[l] <= theta_next[19:10];
      end

    // ROUNDING AND SATURATION
    always_ff @(posedge clk)
      if (step_valid[l]) begin
        if (gain_next[l][23])
          gain[l] <= 10'd0;
        else if (gain_next[l][22:18] != 5'd0)
          gain[l] <= 10'd1023;
        else
          gain[l] <= gain_next[l][17:8];
      end
  end

endmodule
