module cpr_engine (core_clk, axi_clk);
  input core_clk;
  input axi_clk;
endmodule
