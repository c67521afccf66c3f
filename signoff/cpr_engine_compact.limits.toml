# cpr_engine at 1062.5 MHz in a smaller outline: the function of release 1.4 (register map revision 2),
# its clocks, modes, port names and budgets, layers, drop share and SRAM figures, with the cell area recovered
# and the die sized again from the netlist at the same 56% starting utilization and 3:2 aspect.
# The utilization is measured by the project's own check; these goals bound the outline that results.
kind = "block"
kit = "asap7"
cells = 104000
related_clocks = [["core_clk", "axi_clk"]]

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_32x46 = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.941
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.882
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
output_ns = [0.0, 0.471]

[[timing.port]]
name = ["ts_in_*"]
modes = ["func"]
input_ns = [0.0, 0.329]

[[timing.port]]
name = ["ts_out_*"]
modes = ["func"]
output_ns = [0.0, 0.329]

[[timing.port]]
name = ["s_axi_*", "m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.471]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[[goal]]
figure = "bench_throughput_gbd"
min = 4.25

[[goal]]
figure = "bench_latency_cycles"
max = 128

# The power of the 1062.5 MHz engine's goal since release 1.1.
[[goal]]
figure = "power_mw"
max = 75.0

# At least 10% below the 1.3 outline of 208.386 by 139.050 um (28,976 um2).
[[goal]]
figure = "die_area_um2"
max = 26078

# 3:2, wide by tall.
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.49
max = 1.51
