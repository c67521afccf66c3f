# Sourced by the pair's flat timing when it reads the inputs of a gate that carry one signal as switching together,
# which is the layout tool's default.
set_joint_inputs 1
