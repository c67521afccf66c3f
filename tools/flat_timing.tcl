# Sourced by the pair's flat timing (scripts/metrics/flat_timing.tcl) after the design is linked.
# The layout tool counts inputs of a gate that carry one signal as switching together, and finds such inputs only when
# the engine is read inside the pair, never in the engine alone, on the same netlist and parasitics; the sign-off's
# timer counts none. Flat timing therefore times the inputs one by one, as the engine was closed and signed off.
set_joint_inputs 0
