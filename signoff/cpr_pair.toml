include = ["signoff/cpr_pair.limits.toml", "signoff/cpr_pair_power.toml"]
design = "designs/cpr_pair.json"
# The pair plans no logic of its own: its netlist holds the two engine instances, and the flow adds only port buffers.
cells = 2

[files]
synth = "build/cpr_pair/synth/cpr_pair.v"
def = "build/pair/6_final.def"
gds = "build/pair/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_pair_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpr_pair_shift.sdc"]

# Release 1.4: the engine is the ECO of the 1.3 layout, whose own run is named cpr_engine_eco.
[[macro]]
name = "cpr_engine"
lef = "build/eco/pnr/views/cpr_engine.lef"
gds = "build/eco/pnr/7_final.gds"
lib = { slow = "build/eco/pnr/views/cpr_engine_SS.lib", typical = "build/eco/pnr/views/cpr_engine_TT.lib", fast = "build/eco/pnr/views/cpr_engine_FF.lib" }
report = "build/signoff/cpr_engine_eco/report.json"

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
files = ["sim/fakeram_32x46.v", "sim/ICGx4_ASAP7_75t_R.v", "tests/cpr_gate_probe.sv", "tests/cpr_gate_schedule.sv", "tests/cpr_pair_gate_tb.sv"]
plusargs = ["+test=gate_traffic", "+test=gate_gaps", "+test=gate_axi", "+test=gate_core_reset", "+test=gate_axi_reset"]
