# cpr_engine_compact at the 144 GBd speed grade: core_clk 1125 MHz, axi_clk 562.5 MHz from the same source.
# The function, names, layers and drop share are those of the compact engine (release 1.7), and the clocks, port
# budgets and power goal those of the 144 GBd grade of release 1.5: each external delay of the 1062.5 MHz engine
# scaled by 888.889 / 941 and rounded up to 0.1 ps (376 -> 355.2, 471 -> 445.0, 329 -> 310.8, AXI 941 -> 888.9).
# Uncertainty, clock insertion and skew are absolute and stay as they were; each SRAM's power scales with the clock.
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
# 1.5 mW at 1062.5 MHz, scaled with the clock: 1.5 * 1125 / 1062.5 = 1.588 mW.
macro_mw.fakeram_32x46 = 1.59

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.028]

[[timing.port]]
name = ["sym_*"]
modes = ["func"]
input_ns = [0.0, 0.3552]

[[timing.port]]
name = ["llr_*"]
modes = ["func"]
output_ns = [0.0, 0.4450]

[[timing.port]]
name = ["ts_in_*"]
modes = ["func"]
input_ns = [0.0, 0.3108]

[[timing.port]]
name = ["ts_out_*"]
modes = ["func"]
output_ns = [0.0, 0.3108]

[[timing.port]]
name = ["s_axi_*", "m_axi_*"]
modes = ["func"]
input_ns = [0.0, 0.8889]
output_ns = [0.0, 0.8889]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = ["*"]
input_ns = [0.0, 0.3552]
output_ns = [0.0, 0.4450]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# 4 symbols per core cycle, 4.5 GBd at 1125 MHz. The bench's clock has a 1 ps grid, so the bench runs at 888 ps,
# the nearest grid period not slower than 888.889 ps, and reads 4.5045 GBd at a full stream.
[[goal]]
figure = "bench_throughput_gbd"
min = 4.5

[[goal]]
figure = "bench_latency_cycles"
max = 128

# The power of the 1062.5 MHz engine's goal (75.0 mW) at the same energy per symbol: 75.0 * 1125 / 1062.5 = 79.41 mW.
[[goal]]
figure = "power_mw"
max = 79.4

# The outline of the compact engine (195.912 by 130.140 um), so that either grade takes the same place in the
# columns of a chip built on the compact engine.
[[goal]]
figure = "die_area_um2"
min = 25495
max = 25497

[[goal]]
figure = "die_width_um"
min = 195.91
max = 195.92

[[goal]]
figure = "die_height_um"
min = 130.13
max = 130.15
