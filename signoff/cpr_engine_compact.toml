include = "signoff/cpr_engine_compact.limits.toml"
design = "designs/cpr_engine_compact.json"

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

# As in the 1062.5 MHz engine, synthesis by unit keeps each lane's copy of the flag pipelines of the second-pass
# demapper that the RTL reader joins across lanes. Our own proof of the synthesized and final netlists against the
# compact RTL (make compact-equivalence), with registers left unpaired, covers them.
[[retimed]]
registers = ["g_pass2[1].u_pass2_demap.first", "g_pass2[2].u_pass2_demap.first", "g_pass2[3].u_pass2_demap.first"]
reason = "synthesis by unit keeps the lanes' duplicate pipeline flags that the RTL joins; make compact-equivalence proves them"

# The clock gate bench reads every gate's enable, which the design's own bench must not reach.
[[extra_bench]]
top = "cpr_gate_tb"
files = ["sim/fakeram_32x46.v", "sim/ICGx4_ASAP7_75t_R.v", "tb/cpr_axi_above.sv", "tests/cpr_gate_probe.sv", "tests/cpr_gate_schedule_compact.sv", "tests/cpr_gate_tb.sv"]
plusargs = ["+test=gate_traffic", "+test=gate_gaps", "+test=gate_axi", "+test=gate_core_reset", "+test=gate_axi_reset", "+test=gate_scan"]
