source [file join [file dirname [info script]] settings.tcl]

# FLOORPLAN
# The outline of release 1.6 is fixed, so a chip floorplan made for it stands. The pins follow from the same edges.
set die_size {195.912 130.140}
