create_clock -name core_clk -period 888.889 [get_ports core_clk]
create_clock -name axi_clk -period 1777.778 [get_ports axi_clk]
