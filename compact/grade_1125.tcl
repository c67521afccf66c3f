# RELEASE 1.8: THE COMPACT ENGINE AT THE 144 GBD GRADE
# Read after flow/settings.tcl by every stage of the grade's layout, under the grade's constraints
# (core_clk 888.889 ps). The netlist, outline, pins, floorplan, tree and repair settings are those of release 1.7,
# which compact/tapeout.tcl holds; each setting below says which report calls for it.
source [file join [file dirname [info script]] tapeout.tcl]
