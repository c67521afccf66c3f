# RELEASE 1.8: THE COMPACT ENGINE AT THE 144 GBD GRADE
# Read after flow/settings.tcl by every stage of the grade's layout, under the grade's constraints
# (core_clk 888.889 ps). The netlist, outline, pins, floorplan, tree and repair settings are those of release 1.7.
source [file join [file dirname [info script]] tapeout.tcl]

# SPARES
# The framer runs from the symbol pins on the west edge to the cluster, and its set may not stand in the cluster.
# Placed for the 90% share, the set left the north end of the symbol registers beyond reach on the final layout
# (88.5% of the framer within 45 um, run r36). Placed for 95%, it reaches both ends of the unit.
set spare_reach_share 0.95

# SCAN
# At the grade's period the tree leaves more late leaves per chain, and the order of 1.7 left five links between
# leaves below -18 ps of hold gap at FF (worst -33.3 ps, run r36). Runs of up to 20 leaves may move as a whole.
set scan_segment_leaves 20

# CLOCK TREE
# Setup repair behind the tree swapped a spare register to LVT on its scan link, and every spare stays RVT for a
# metal-only change, so the spare registers are held once the tree is built.
set spare_registers_kept 1
