include = ["signoff/cpr_pair_compact_1125.limits.toml", "signoff/cpr_pair_compact_1125_power.toml"]
design = "designs/cpr_pair_compact_1125.json"
# The pair plans no logic of its own: its netlist holds the two engine instances, and the flow adds only port buffers.
cells = 2

[files]
synth = "build/compact18/pair_synth/cpr_pair.v"
def = "build/pair_compact_1125/6_final.def"
gds = "build/pair_compact_1125/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_pair_1125_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_pair_shift.sdc"]

# The compact engine at the 144 GBd grade, whose own run is named cpr_engine_compact_1125.
[[macro]]
name = "cpr_engine"
lef = "build/pnr/cpr_engine_compact_1125/views/cpr_engine.lef"
gds = "build/pnr/cpr_engine_compact_1125/7_final.gds"
lib = { slow = "build/pnr/cpr_engine_compact_1125/views/cpr_engine_SS.lib", typical = "build/pnr/cpr_engine_compact_1125/views/cpr_engine_TT.lib", fast = "build/pnr/cpr_engine_compact_1125/views/cpr_engine_FF.lib" }
report = "build/signoff/cpr_engine_compact_1125/report.json"

[[macro]]
name = "fakeram_32x46"
model = ["sim/fakeram_32x46.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["c*_scan_in*", "c*_scan_out*"]
stage = "layout"
reason = "the engines' scan chains are stitched inside each engine after its global placement, and its RTL leaves scan_in unread and scan_out at 0"

# The clock gate bench reads every gate's enable in both engines, which the design's own bench must not reach.
[[extra_bench]]
top = "cpr_pair_gate_tb"
files = ["sim/fakeram_32x46.v", "sim/ICGx4_ASAP7_75t_R.v", "tests/cpr_gate_probe.sv", "tests/cpr_gate_schedule_compact.sv", "tests/cpr_pair_gate_tb.sv"]
plusargs = ["+test=gate_traffic", "+test=gate_gaps", "+test=gate_axi", "+test=gate_core_reset", "+test=gate_axi_reset"]
