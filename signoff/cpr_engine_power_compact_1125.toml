# Release 1.8 on the workload run of the locked 1.3 bench, as signoff/cpr_engine_power_compact.toml measures release
# 1.7, so that make power-workload sets its energy per symbol beside those of 1.5 and 1.7. The bench copy runs at
# 888 ps (AXI 1776 ps), the nearest period on its 1 ps grid not slower than the grade's 888.889 ps.
include = "signoff/cpr_engine_compact_1125.limits.toml"
design = "signoff/cpr_engine_power_compact_1125.json"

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

[power]
workload = "test=workload"
