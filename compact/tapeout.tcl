source [file join [file dirname [info script]] settings.tcl]

# FLOORPLAN
# The outline of release 1.6 is fixed, so a chip floorplan made for it stands. The pins follow from the same edges.
set die_size {195.912 130.140}

# SCAN
# Links between leaves that part at the root lose about 14 ps of hold at FF to the clock derate, so the chains are
# ordered for the hold gap that the derate leaves, with the clock path the leaves share given back.
set scan_order_hold_gap 1
