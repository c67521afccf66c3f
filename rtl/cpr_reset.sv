// Two-stage synchronous reset pipeline for one clock domain.
module cpr_reset (
  input  logic clk,
  input  logic reset_pin_n,                 // reset port, synchronous to clk
  output logic rst_n,                       // synchronous reset of the domain's logic
  output logic in_reset,
  output logic run                          // accept, ready and valid qualifier
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_pin_n;
    stage2 <= stage1;
  end

  assign rst_n = stage2;
  assign in_reset = ~stage2;
  assign run = stage1 & stage2;

endmodule
