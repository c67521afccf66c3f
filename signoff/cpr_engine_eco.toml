include = "signoff/cpr_engine.limits.toml"
design = "designs/cpr_engine_eco.json"

# The register comparison with the resynthesized RTL leaves 60 arithmetic registers undecided at the default effort
# and 7 at four times it (sixteen times leaves the same 7).
patience = 4

[files]
synth = "build/eco/synth/cpr_engine.v"
def = "build/eco/pnr/7_final.def"
gds = "build/eco/pnr/7_final.gds"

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

# The power target of release 1.1 holds for the ECO.
[[goal]]
figure = "power_mw"
max = 75.0

# The ECO places new cells in free sites and moves or removes none of the 1.1 layout's.
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# The clock gate bench reads every gate's enable, which the design's own bench must not reach.
[[extra_bench]]
top = "cpr_gate_tb"
files = ["sim/fakeram_32x46.v", "sim/ICGx4_ASAP7_75t_R.v", "tb/cpr_axi_above.sv", "tests/cpr_gate_probe.sv", "tests/cpr_gate_schedule.sv", "tests/cpr_gate_tb.sv"]
plusargs = ["+test=gate_traffic", "+test=gate_gaps", "+test=gate_axi", "+test=gate_core_reset", "+test=gate_axi_reset"]

# Twice the design review's estimate of 72 cells
[[goal]]
figure = "cells_added"
max = 144

# The ECO starts from the 1.1 final layout. Only the new register joins the clock tree, as a sink of the fitter's
# gated clock at the leaf of its scan neighbour. The logic of every other register must be that of 1.1, which also
# covers the registers that the comparison with the resynthesized RTL leaves undecided.
[frozen]
start = "build/pnr/cpr_engine/7_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
except = ["u_fit.line_loaded*", "u_axi.rdata_hold*", "u_axi.rresp_hold*", "u_fit.line_slope*17*"]
reason = "u_fit.line_loaded is the one register that the LINE register adds, clocked by the fitter's gated clock like the line registers that it qualifies; rdata_hold and rresp_hold[1] take the LINE read, and line_slope[17] takes its scan input from line_loaded, which joins the chain in front of it"
