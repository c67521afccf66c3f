# cpr_pair of two cpr_engine_compact copies abutted north-south, at the engine's clocks and port budgets.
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
name = ["c*_sym_*"]
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["c*_llr_*"]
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
