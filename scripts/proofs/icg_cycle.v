// Cycle model of the kit's x4 clock gate for the proofs, with the enable as it stands before the rising edge.
module ICGx4_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  assign GCLK = CLK & (ENA | SE);

endmodule
