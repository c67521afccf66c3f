// Four demapper lanes of release 1.4 against a compact pass, the lead lane and three followers.
module proof_unit_demap #(
  parameter bit FIRST_PASS = 1'b1,
  parameter bit ENTRY = 1'b0            // 1: a block starts in the first cycle, with no reset in it or the next
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_reset,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic             in_first,
  input  logic             in_last,
  input  logic [3:0][8:0]  in_i,
  input  logic [3:0][8:0]  in_q,
  input  logic [7:0]       scale,
  input  logic [7:0]       prior1,
  input  logic [7:0]       prior3,
  input  logic [7:0]       prior5,
  input  logic [7:0]       prior7,
  input  logic [4:0]       rel_shift,
  input  logic [3:0]       llr_shift,
  output logic             differ
);

  // Four stages, and the configuration is whole three edges after a block start
  localparam int DEPTH = 4;
  localparam int LOADED = 3;

  logic [3:0] steps = '0;

  always_ff @(posedge clk)
    if (steps != 4'd15)
      steps <= steps + 4'd1;

  // BLOCK START
  logic valid;
  logic first;
  logic reset_n;

  assign valid = in_valid || (ENTRY && steps == 4'd0);
  assign first = in_first || (ENTRY && steps == 4'd0);
  assign reset_n = rst_n || (ENTRY && steps <= 4'd1);

  // CLOCKS
  // The pass clock is left ungated. Its gate is open whenever a lane holds a valid word or one arrives, and the
  // configuration gate opens only then, so a closed pass gate stops both designs alike.
  // LANES
  logic [3:0][67:0]  base;
  logic [3:0][67:0]  compact;
  logic [3:0][7:0]   config_scale;
  logic [3:0][107:0] config_cost_1;
  logic [3:0][107:0] config_cost_2;
  logic [3:0][19:0]  config_select;
  logic [3:0][19:0]  config_above;

  for (genvar l = 0; l < 4; l++) begin : g_lane
    cpr_demap_base #(
      .FIRST_PASS (FIRST_PASS)
    ) u_base (
      .clk       (clk),
      .core_clk  (clk),
      .rst_n     (reset_n),
      .in_reset, .scan_en, .in_last, .scale, .prior1, .prior3, .prior5, .prior7, .rel_shift, .llr_shift,
      .in_valid  (valid),
      .in_first  (first),
      .in_i      (in_i[l]),
      .in_q      (in_q[l]),
      .out_valid (base[l][0]),
      .out_first (base[l][1]),
      .out_last  (base[l][2]),
      .out_i     (base[l][11:3]),
      .out_q     (base[l][20:12]),
      .level_i   (base[l][24:21]),
      .level_q   (base[l][28:25]),
      .weight    (base[l][32:29]),
      .llr       (base[l][62:33]),
      .busy      (base[l][63])
    );

    cpr_demap #(
      .FIRST_PASS (FIRST_PASS),
      .LEAD       (l == 0)
    ) u_compact (
      .clk           (clk),
      .core_clk      (clk),
      .rst_n         (reset_n),
      .in_reset, .scan_en, .in_last, .scale, .prior1, .prior3, .prior5, .prior7, .rel_shift, .llr_shift,
      .in_valid      (valid),
      .in_first      (first),
      .in_i          (in_i[l]),
      .in_q          (in_q[l]),
      .out_valid     (compact[l][0]),
      .out_first     (compact[l][1]),
      .out_last      (compact[l][2]),
      .out_i         (compact[l][11:3]),
      .out_q         (compact[l][20:12]),
      .level_i       (compact[l][24:21]),
      .level_q       (compact[l][28:25]),
      .weight        (compact[l][32:29]),
      .llr           (compact[l][62:33]),
      .busy          (compact[l][63]),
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

    assign base[l][67:64] = '0;
    assign compact[l][67:64] = '0;
  end

  // BLOCK CONFIGURATION
  // Each lane of release 1.4 holds its own copy of what the lead lane holds for the pass, and every lane's flags
  // open its configuration gate.
  logic [3:0] lane_related;

  for (genvar l = 0; l < 4; l++) begin : g_related
    logic held;
    logic derived;
    logic decoded;
    logic flags;

    assign held = g_lane[l].u_base.scale_held == g_lane[0].u_compact.scale_held
               && g_lane[l].u_base.prior_held[0] == g_lane[0].u_compact.g_lead.prior_held[0]
               && g_lane[l].u_base.prior_held[1] == g_lane[0].u_compact.g_lead.prior_held[1]
               && g_lane[l].u_base.prior_held[2] == g_lane[0].u_compact.g_lead.prior_held[2]
               && g_lane[l].u_base.prior_held[3] == g_lane[0].u_compact.g_lead.prior_held[3]
               && g_lane[l].u_base.shift_held == g_lane[0].u_compact.g_lead.shift_held;
    assign derived = g_lane[l].u_base.cost_step_1 == g_lane[0].u_compact.cost_step_1
                  && g_lane[l].u_base.cost_step_2 == g_lane[0].u_compact.cost_step_2
                  && g_lane[l].u_base.shift_1 == g_lane[0].u_compact.g_lead.shift_1
                  && g_lane[l].u_base.shift_2 == g_lane[0].u_compact.g_lead.shift_2;
    if (FIRST_PASS) begin : g_weight
      assign decoded = g_lane[l].u_base.g_weight.select_3 == g_lane[0].u_compact.select_3
                    && g_lane[l].u_base.g_weight.above_3 == g_lane[0].u_compact.above_3;
    end else begin : g_llr
      assign decoded = g_lane[l].u_base.g_llr.select_3 == g_lane[0].u_compact.select_3
                    && g_lane[l].u_base.g_llr.above_3 == g_lane[0].u_compact.above_3;
    end
    assign flags = g_lane[l].u_base.valid == g_lane[0].u_base.valid
                && g_lane[l].u_base.first == g_lane[0].u_base.first
                && g_lane[l].u_base.last == g_lane[0].u_base.last
                && g_lane[l].u_compact.valid == g_lane[0].u_base.valid
                && g_lane[l].u_compact.first == g_lane[0].u_base.first
                && g_lane[l].u_compact.last == g_lane[0].u_base.last;
    assign lane_related[l] = held && derived && decoded && flags;
  end

  logic related;

  assign related = &lane_related;

  // After a block start the configuration is whole on the third edge. Otherwise the lanes power up related.
  assign differ = (steps >= 4'(ENTRY ? LOADED : 0) && !related) || (steps >= 4'(DEPTH) && base != compact);

endmodule
