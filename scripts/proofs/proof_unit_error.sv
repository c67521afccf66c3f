// Error unit of release 1.4 against the compact error unit.
module proof_unit_error #(
  parameter int LANE = 0,
  parameter bit ENTRY = 1'b0            // 1: a block starts in the first cycle
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_last,
  input  logic signed [8:0] in_i,
  input  logic signed [8:0] in_q,
  input  logic signed [3:0] level_i,
  input  logic signed [3:0] level_q,
  input  logic [3:0]        weight,
  input  logic [7:0]        pilot_pattern,
  input  logic [5:0]        pilot_weight,
  output logic              differ
);

  localparam int DEPTH = 3;

  logic [3:0] steps = '0;

  always_ff @(posedge clk)
    if (steps != 4'd15)
      steps <= steps + 4'd1;

  logic valid;
  logic first;

  assign valid = in_valid || (ENTRY && steps == 4'd0);
  assign first = in_first || (ENTRY && steps == 4'd0);

  // UNITS
  logic [33:0] base;
  logic [33:0] compact;

  cpr_error_base #(
    .LANE (LANE)
  ) u_base (
    .clk, .rst_n, .in_last, .in_i, .in_q, .level_i, .level_q, .weight, .pilot_pattern,
    .pilot_weight,
    .in_valid    (valid),
    .in_first    (first),
    .out_valid   (base[0]),
    .out_first   (base[1]),
    .out_last    (base[2]),
    .error_phase (base[14:3]),
    .error_gain  (base[26:15]),
    .out_weight  (base[32:27]),
    .busy        (base[33])
  );

  cpr_error #(
    .LANE (LANE)
  ) u_compact (
    .clk, .rst_n, .in_last, .in_i, .in_q, .level_i, .level_q, .weight, .pilot_pattern,
    .pilot_weight,
    .in_valid    (valid),
    .in_first    (first),
    .out_valid   (compact[0]),
    .out_first   (compact[1]),
    .out_last    (compact[2]),
    .error_phase (compact[14:3]),
    .error_gain  (compact[26:15]),
    .out_weight  (compact[32:27]),
    .busy        (compact[33])
  );

  // BLOCK STATE
  // The pilot pattern, pilot weight and word count outlive the pipeline, so both units must hold them alike. A block
  // start loads them, and otherwise the units power up with them related.
  logic related;

  assign related = u_base.word_count == u_compact.word_count
                && u_base.pattern_held == u_compact.pattern_held
                && u_base.pilot_weight_held == u_compact.pilot_weight_held;

  assign differ = (steps >= 4'(ENTRY) && !related) || (steps >= 4'(DEPTH) && base != compact);

endmodule
