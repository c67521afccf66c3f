source [file join [file dirname [info script]] settings.tcl]

# FLOORPLAN
# The outline of release 1.6 is fixed, so a chip floorplan made for it stands. The pins follow from the same edges.
set die_size {195.912 130.140}

# SCAN
# Links between leaves that part at the root lose about 14 ps of hold at FF to the clock derate, so the chains are
# ordered for the hold gap that the derate leaves, with the clock path the leaves share given back.
set scan_order_hold_gap 1

# CLOCK TREE
# The SRAM gates of 1.6 took nets on a branch apart from the write registers, so the SRAM inputs lost about 12 ps of
# hold to the clock alone and took 170 hold buffers. Each gate now also tries the branches of its launching registers
# and keeps the net that leaves the most hold at FF, within 40 ps of the mean register arrival at SS. The SRAM clock
# pins then lead the registers, which the skew limit counts.
set sram_gate_hold_window 40

# ROUTED REPAIR
# The layout tool's timer reads some gates whose distinct inputs carry one signal as switching together, and which of
# them it picks changes with the engine's instance name, so a chip reads paths slower than the engine alone. Those
# gates are derated by 1.45 for one setup repair: the design's 1.05 times 1.38, the largest slowdown seen on such an
# arc (11.2 ps on a 29.2 ps AO21 arc).
set joint_input_derate 1.45

# The first-pass rotators' stage 2 is the tightest class, and the new tree left it 3.5 ps short of its 1.6 setup at
# sign-off (+28.2 against +31.7 ps). The routed repair keeps 20 ps in hand by the flow's timing, which reads about
# 12 ps below the sign-off on those paths.
set eco_setup_margin 20
