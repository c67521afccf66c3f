# One AXI input's minimum delay is lowered by 60 ps, as a budget that forgot the chip's skew would leave it.
# Its hold at FF then falls under the skew allowance.
set_input_delay {*}[at_mean_arrival axi_clk] -min -60 [get_ports {s_axi_wdata[8]}]
puts "hold: s_axi_wdata\[8\] minimum input delay lowered to -60 ps"
