# The compact engine's power on the workload run of the locked 1.3 bench, which gave the 1.3 sign-off's figure, so that
# 1.3, 1.4, the 1125 MHz grade and the compact engine are compared on one workload (make power-workload). Only the power
# check is run on it. It runs a copy of that bench (make power-workload writes it) that expects the ID of register map
# revision 2, 0x43505202, and is the same in every other line, since the power check refuses a run that fails.
include = "signoff/cpr_engine_compact.limits.toml"
design = "signoff/cpr_engine_power_compact.json"

[files]
synth = "build/compact17/synth/cpr_engine.v"
def = "build/pnr/cpr_engine_compact17/7_final.def"
gds = "build/pnr/cpr_engine_compact17/7_final.gds"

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
