// Clock gate wrapper around the kit's integrated clock gating cell.
module cpr_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic in_reset,
  input  logic scan_en,
  output logic gated_clk
);

  // Open during reset, because every reset of the domain is synchronous
  logic open;

  assign open = enable | in_reset;

  ICGx4_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (open),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
