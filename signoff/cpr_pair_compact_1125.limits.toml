# cpr_pair_compact at the 144 GBd speed grade: two cpr_engine_compact_1125 copies abutted north-south.
# Port budgets are the engine's at this grade (see cpr_engine_compact_1125.limits.toml).
kind = "block"
kit = "asap7"
related_clocks = [["core_clk", "axi_clk"]]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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
name = ["c*_sym_*"]
modes = ["func"]
input_ns = [0.0, 0.3552]

[[timing.port]]
name = ["c*_llr_*"]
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
