// Rotator of release 1.4 against the compact rotator, from any state, compared from the fifth clock edge on.
module proof_unit_rotate (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              in_valid,
  input  logic              in_first,
  input  logic              in_last,
  input  logic signed [7:0] in_i,
  input  logic signed [7:0] in_q,
  input  logic [9:0]        phase,
  input  logic [9:0]        gain,
  output logic              differ
);

  // Every register of the rotator lies on a path from the inputs to the outputs, so five edges flush any state.
  localparam int DEPTH = 5;

  logic [3:0] steps = '0;

  always_ff @(posedge clk)
    if (steps != 4'd15)
      steps <= steps + 4'd1;

  // UNITS
  logic [21:0] base;
  logic [21:0] compact;

  cpr_rotate_base u_base (
    .clk, .rst_n, .in_valid, .in_first, .in_last, .in_i, .in_q, .phase, .gain,
    .out_valid (base[0]),
    .out_first (base[1]),
    .out_last  (base[2]),
    .out_i     (base[11:3]),
    .out_q     (base[20:12]),
    .busy      (base[21])
  );

  cpr_rotate u_compact (
    .clk, .rst_n, .in_valid, .in_first, .in_last, .in_i, .in_q, .phase, .gain,
    .out_valid (compact[0]),
    .out_first (compact[1]),
    .out_last  (compact[2]),
    .out_i     (compact[11:3]),
    .out_q     (compact[20:12]),
    .busy      (compact[21])
  );

  assign differ = steps >= 4'(DEPTH) && base != compact;

endmodule
