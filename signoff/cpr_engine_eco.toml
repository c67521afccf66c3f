include = "signoff/cpr_engine.limits.toml"
design = "designs/cpr_engine_eco.json"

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

# The ECO leaves the second-pass demappers as the 1.3 synthesis built them, each lane with its own flag pipelines
# that the RTL reader joins, so their first flags are compared as retimed, as in the base.
[[retimed]]
registers = ["g_pass2[1].u_pass2_demap.first", "g_pass2[2].u_pass2_demap.first", "g_pass2[3].u_pass2_demap.first"]
reason = "synthesis by unit keeps the lanes' duplicate pipeline flags that the RTL joins; make equivalence proves them"

# The power target of release 1.1 holds for the ECO.
[[goal]]
figure = "power_mw"
max = 75.0

# The change is made in metal alone, on spare cells that the 1.3 layout placed.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The clock gate bench reads every gate's enable, which the design's own bench must not reach.
[[extra_bench]]
top = "cpr_gate_tb"
files = ["sim/fakeram_32x46.v", "sim/ICGx4_ASAP7_75t_R.v", "tb/cpr_axi_above.sv", "tests/cpr_gate_probe.sv", "tests/cpr_gate_schedule.sv", "tests/cpr_gate_tb.sv"]
plusargs = ["+test=gate_traffic", "+test=gate_gaps", "+test=gate_axi", "+test=gate_core_reset", "+test=gate_axi_reset", "+test=gate_scan"]

# The ECO starts from the 1.3 final layout and changes connections and wires below M5 alone. The two spare
# registers that become u_frame.stray and u_frame.clear_taken take new inputs, and rdata_hold[0] to [2] take the new
# ID and the STRAY read. The logic of every other register must be that of 1.3.
[frozen]
start = "build/pnr/cpr_engine/7_final.def"
keep = ["base_layers", "placement", "clock_tree", "ports", "pins", "pin_order", "outline", "logic"]
layers = ["M5", "M6", "M7", "M8", "M9", "V4", "V5", "V6", "V7", "V8"]
except = ["u_axi.rdata_hold[0]*", "u_axi.rdata_hold[1]*", "u_axi.rdata_hold[2]*", "spare_frame_0_register", "spare_pass1_rotate0_0_register"]
reason = "spare_frame_0_register holds the STRAY flag and spare_pass1_rotate0_0_register the clear's first-edge register, both on the ungated core clock; rdata_hold[0] and [1] take the new ID and rdata_hold[2] the STRAY read of STATUS"
