include = "signoff/cpr_engine.limits.toml"
design = "designs/cpr_engine.json"

[files]
synth = "build/cpr_engine/synth/cpr_engine.v"
def = "build/pnr/cpr_engine/7_final.def"
gds = "build/pnr/cpr_engine/7_final.gds"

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

# Synthesis keeps each unit's registers, so each lane keeps its own copy of the valid, first and last pipelines that
# the RTL reader joins across lanes (112 registers of the final netlist have no partner). The first flags of lanes 1
# to 3 of the second-pass demapper are then compared through their unpaired inputs and cannot be proved. The
# equivalence check of the synthesized and the placed netlist against the RTL (make equivalence), with registers left
# unpaired, proves them.
[[retimed]]
registers = ["g_pass2[1].u_pass2_demap.first", "g_pass2[2].u_pass2_demap.first", "g_pass2[3].u_pass2_demap.first"]
reason = "synthesis by unit keeps the lanes' duplicate pipeline flags that the RTL joins; make equivalence proves them"

# The power target of release 1.1, 10% below release 1.0, on the workload at TT
[[goal]]
figure = "power_mw"
max = 75.0

# The clock gate bench reads every gate's enable, which the design's own bench must not reach.
[[extra_bench]]
top = "cpr_gate_tb"
files = ["sim/fakeram_32x46.v", "sim/ICGx4_ASAP7_75t_R.v", "tb/cpr_axi_above.sv", "tests/cpr_gate_probe.sv", "tests/cpr_gate_schedule.sv", "tests/cpr_gate_tb.sv"]
plusargs = ["+test=gate_traffic", "+test=gate_gaps", "+test=gate_axi", "+test=gate_core_reset", "+test=gate_axi_reset", "+test=gate_scan"]
