# Settings of the layout tool's timer for the readings of joint inputs
PNR_JOINT_HOOK := tools/joint_inputs.tcl
PNR_FLAT_JOINT_HOOK := tools/flat_timing_joint.tcl
