# THE 144 GBD SPEED GRADE
# Read after flow/settings.tcl by every stage of the grade's layout. The grade keeps every setting of the 1062.5 MHz
# flow: its margins are absolute and none scales with the period. A setting that this grade must change goes here.
