include = "signoff/cpr_engine_compact_1125.limits.toml"
design = "designs/cpr_engine_compact_1125.json"

[files]
synth = "build/compact17/synth/cpr_engine.v"
def = "build/pnr/cpr_engine_compact_1125/7_final.def"
gds = "build/pnr/cpr_engine_compact_1125/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_engine_1125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_engine_shift.sdc"]

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement, and the RTL leaves scan_in unread and scan_out at 0"

# The clock gate bench reads every gate's enable, which the design's own bench must not reach.
[[extra_bench]]
top = "cpr_gate_tb"
files = ["sim/fakeram_32x46.v", "sim/ICGx4_ASAP7_75t_R.v", "tb/cpr_axi_above.sv", "tests/cpr_gate_probe.sv", "tests/cpr_gate_schedule_compact.sv", "tests/cpr_gate_tb.sv"]
plusargs = ["+test=gate_traffic", "+test=gate_gaps", "+test=gate_axi", "+test=gate_core_reset", "+test=gate_axi_reset", "+test=gate_scan"]
