// A reworked unit of release 1.4 against its compact unit, from power-up on, on a gated pass clock.
module proof_start #(
  parameter int UNIT = 0,               // 0: rotator, 1: error unit, 2: four demapper lanes
  parameter int LANE = 0,               // lane of the error unit
  parameter bit FIRST_PASS = 1'b1       // pass of the demapper
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         window,
  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_last,
  input  logic [127:0] data,
  output logic         differ
);

  localparam int LANES = UNIT == 2 ? 4 : 1;

  logic [2:0] steps = '0;

  always_ff @(posedge clk)
    if (steps != 3'd7)
      steps <= steps + 3'd1;

  // RESET AND FRAMING
  // Power-up ends with a reset in the first cycle, after which reset is free. One stage of the engine's reset
  // synchronizer gives both rst_n and in_reset.
  logic reset_n;
  logic in_reset;

  assign reset_n = rst_n && steps != 3'd0;
  assign in_reset = !reset_n;

  // After a reset the schedule reads a pass from word 0 and every unit hands on whole blocks, so a word reaches the
  // unit only inside a block that started with a first word since that reset.
  logic in_block = 1'b0;
  logic valid;

  always_ff @(posedge clk)
    if (!reset_n)
      in_block <= 1'b0;
    else if (in_valid && in_first)
      in_block <= 1'b1;

  assign valid = in_valid && (in_first || in_block);

  // PASS CLOCK
  // The engine opens the gate for its read window and while any unit of the pass is busy, which covers a word on
  // its way in. The window stands for both and is free, so every opening and closing that the engine allows is
  // covered, and so is the ungated clock. The other units' busy matches between the designs by their own proofs.
  logic [LANES-1:0] compact_busy;
  logic             pass_enable;
  logic             pass_clk;

  assign pass_enable = window | valid | (|compact_busy);

  cpr_clock_gate u_gate_pass (
    .clk       (clk),
    .enable    (pass_enable),
    .in_reset  (in_reset),
    .scan_en   (1'b0),
    .gated_clk (pass_clk)
  );

  // UNITS
  // Flags of each lane: valid, first, last and busy
  logic [LANES-1:0][3:0] base;
  logic [LANES-1:0][3:0] compact;
  logic                  config_enable;

  if (UNIT == 0) begin : g_rotate
    cpr_rotate_base u_base (
      .clk       (pass_clk),
      .rst_n     (reset_n),
      .in_valid  (valid),
      .in_first, .in_last,
      .in_i      (data[7:0]),
      .in_q      (data[15:8]),
      .phase     (data[25:16]),
      .gain      (data[35:26]),
      .out_valid (base[0][0]),
      .out_first (base[0][1]),
      .out_last  (base[0][2]),
      .out_i     (),
      .out_q     (),
      .busy      (base[0][3])
    );

    cpr_rotate u_compact (
      .clk       (pass_clk),
      .rst_n     (reset_n),
      .in_valid  (valid),
      .in_first, .in_last,
      .in_i      (data[7:0]),
      .in_q      (data[15:8]),
      .phase     (data[25:16]),
      .gain      (data[35:26]),
      .out_valid (compact[0][0]),
      .out_first (compact[0][1]),
      .out_last  (compact[0][2]),
      .out_i     (),
      .out_q     (),
      .busy      (compact[0][3])
    );

    assign config_enable = 1'b0;
  end else if (UNIT == 1) begin : g_error
    cpr_error_base #(
      .LANE (LANE)
    ) u_base (
      .clk           (pass_clk),
      .rst_n         (reset_n),
      .in_valid      (valid),
      .in_first, .in_last,
      .in_i          (data[8:0]),
      .in_q          (data[17:9]),
      .level_i       (data[21:18]),
      .level_q       (data[25:22]),
      .weight        (data[29:26]),
      .pilot_pattern (data[37:30]),
      .pilot_weight  (data[43:38]),
      .out_valid     (base[0][0]),
      .out_first     (base[0][1]),
      .out_last      (base[0][2]),
      .error_phase   (),
      .error_gain    (),
      .out_weight    (),
      .busy          (base[0][3])
    );

    cpr_error #(
      .LANE (LANE)
    ) u_compact (
      .clk           (pass_clk),
      .rst_n         (reset_n),
      .in_valid      (valid),
      .in_first, .in_last,
      .in_i          (data[8:0]),
      .in_q          (data[17:9]),
      .level_i       (data[21:18]),
      .level_q       (data[25:22]),
      .weight        (data[29:26]),
      .pilot_pattern (data[37:30]),
      .pilot_weight  (data[43:38]),
      .out_valid     (compact[0][0]),
      .out_first     (compact[0][1]),
      .out_last      (compact[0][2]),
      .error_phase   (),
      .error_gain    (),
      .out_weight    (),
      .busy          (compact[0][3])
    );

    assign config_enable = 1'b0;
  end else begin : g_demap
    logic [3:0][7:0]   config_scale;
    logic [3:0][107:0] config_cost_1;
    logic [3:0][107:0] config_cost_2;
    logic [3:0][19:0]  config_select;
    logic [3:0][19:0]  config_above;
    logic [3:0]        base_config_enable;

    for (genvar l = 0; l < 4; l++) begin : g_lane
      cpr_demap_base #(
        .FIRST_PASS (FIRST_PASS)
      ) u_base (
        .clk       (pass_clk),
        .core_clk  (clk),
        .rst_n     (reset_n),
        .in_reset  (in_reset),
        .scan_en   (1'b0),
        .in_valid  (valid),
        .in_first, .in_last,
        .in_i      (data[18 * l +: 9]),
        .in_q      (data[18 * l + 9 +: 9]),
        .scale     (data[79:72]),
        .prior1    (data[87:80]),
        .prior3    (data[95:88]),
        .prior5    (data[103:96]),
        .prior7    (data[111:104]),
        .rel_shift (data[116:112]),
        .llr_shift (data[120:117]),
        .out_valid (base[l][0]),
        .out_first (base[l][1]),
        .out_last  (base[l][2]),
        .out_i     (),
        .out_q     (),
        .level_i   (),
        .level_q   (),
        .weight    (),
        .llr       (),
        .busy      (base[l][3])
      );

      cpr_demap #(
        .FIRST_PASS (FIRST_PASS),
        .LEAD       (l == 0)
      ) u_compact (
        .clk           (pass_clk),
        .core_clk      (clk),
        .rst_n         (reset_n),
        .in_reset      (in_reset),
        .scan_en       (1'b0),
        .in_valid      (valid),
        .in_first, .in_last,
        .in_i          (data[18 * l +: 9]),
        .in_q          (data[18 * l + 9 +: 9]),
        .scale         (data[79:72]),
        .prior1        (data[87:80]),
        .prior3        (data[95:88]),
        .prior5        (data[103:96]),
        .prior7        (data[111:104]),
        .rel_shift     (data[116:112]),
        .llr_shift     (data[120:117]),
        .out_valid     (compact[l][0]),
        .out_first     (compact[l][1]),
        .out_last      (compact[l][2]),
        .out_i         (),
        .out_q         (),
        .level_i       (),
        .level_q       (),
        .weight        (),
        .llr           (),
        .busy          (compact[l][3]),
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

      assign base_config_enable[l] = g_lane[l].u_base.config_enable;
    end

    assign config_enable = (|base_config_enable) | g_lane[0].u_compact.g_lead.config_enable;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_busy
    assign compact_busy[l] = compact[l][3];
  end

  // HAND-OVER TO THE UNIT PROOFS
  // The rotator proof holds from the fifth pass edge after any state. The error unit's entry proof holds from the
  // third pass edge after a block start, and the demapper's from the fourth after a block start with no reset in it
  // or the next cycle. Each step proof then carries the equality on for every later input.
  logic [2:0] since = '0;                 // pass edges since the hand-over began, 0 before
  logic       starting = 1'b0;            // a demapper block started at the last pass edge, out of reset
  logic       start;
  logic       covered;

  assign start = valid && in_first;

  always_ff @(posedge pass_clk) begin
    starting <= start && reset_n;
    if (since != 3'd0 && since != 3'd7)
      since <= since + 3'd1;
    else if (since == 3'd0)
      case (UNIT)
        0: since <= 3'd1;
        1: since <= start ? 3'd1 : 3'd0;
        default: since <= starting && reset_n ? 3'd2 : 3'd0;
      endcase
  end

  assign covered = since >= 3'(UNIT == 0 ? 5 : UNIT == 1 ? 3 : 4);

  // CLAIM
  // From the reset edge on, every flag and busy match, no word leaves either design before the hand-over, and the
  // configuration clocks of the demappers tick only while the pass gate is open.
  logic [LANES-1:0] flags_differ;
  logic [LANES-1:0] early;

  for (genvar l = 0; l < LANES; l++) begin : g_claim
    assign flags_differ[l] = base[l] != compact[l];
    assign early[l] = (base[l][0] || compact[l][0]) && !covered;
  end

  assign differ = steps != 3'd0 && ((|flags_differ) || (|early) || (config_enable && !(pass_enable || in_reset)));

endmodule
