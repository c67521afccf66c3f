# Sourced by the project's timing scripts that compare the two readings of joint inputs. The layout tool's timer counts
# inputs of a gate that carry one signal as switching together unless set_joint_inputs 0 is given.
proc joint_inputs {on} {
  set_joint_inputs [expr {$on ? 1 : 0}]
}
