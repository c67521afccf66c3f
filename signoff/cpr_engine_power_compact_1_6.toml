# Release 1.6's compact engine on the workload run of the locked 1.3 bench, as signoff/cpr_engine_power_compact.toml
# measures release 1.7, so that make power-workload compares the two releases on one workload. Its files are those
# that make released-check rebuilds with COMPACT_RELEASE=1.6.
include = "signoff/cpr_engine_compact.limits.toml"
design = "signoff/cpr_engine_power_compact.json"

[files]
synth = "build/compact/synth/cpr_engine.v"
def = "build/pnr/cpr_engine_compact/7_final.def"
gds = "build/pnr/cpr_engine_compact/7_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpr_engine_func.sdc"]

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
