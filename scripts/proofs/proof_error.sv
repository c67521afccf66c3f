// Error unit of lane 0 against its mutant, compared from the third clock edge after power-up.
module proof_error (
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

  // The mutant reads the other copy of the cross product, which keeps its own power-up value until the first edge,
  // so the outputs are compared from the third edge on.
  logic [1:0] cycle = 2'd0;

  always_ff @(posedge clk)
    if (cycle != 2'd3)
      cycle <= cycle + 2'd1;

  // UNITS
  logic [33:0] gold;
  logic [33:0] mutant;

  cpr_error #(
    .LANE (0)
  ) u_gold (
    .clk, .rst_n, .in_valid, .in_first, .in_last, .in_i, .in_q, .level_i, .level_q, .weight, .pilot_pattern, .pilot_weight,
    .out_valid   (gold[0]),
    .out_first   (gold[1]),
    .out_last    (gold[2]),
    .error_phase (gold[14:3]),
    .error_gain  (gold[26:15]),
    .out_weight  (gold[32:27]),
    .busy        (gold[33])
  );

  cpr_error_mutant #(
    .LANE (0)
  ) u_mutant (
    .clk, .rst_n, .in_valid, .in_first, .in_last, .in_i, .in_q, .level_i, .level_q, .weight, .pilot_pattern, .pilot_weight,
    .out_valid   (mutant[0]),
    .out_first   (mutant[1]),
    .out_last    (mutant[2]),
    .error_phase (mutant[14:3]),
    .error_gain  (mutant[26:15]),
    .out_weight  (mutant[32:27]),
    .busy        (mutant[33])
  );

  assign differ = cycle == 2'd3 && gold != mutant;

endmodule
