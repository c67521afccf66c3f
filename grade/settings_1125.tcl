# THE 144 GBD SPEED GRADE
# Read after flow/settings.tcl by every stage of the grade's layout. The grade keeps every setting of the 1062.5 MHz
# flow but the spare sets' position: its margins are absolute and none scales with the period.

# SPARES
# The grade's placement draws the AXI unit north, between its south and north pin groups, and leaves its median
# 60 um from a tenth of its cells, beyond the 45 um reach (run r25). Each set goes to the point nearest 90% of its cells.
set spare_set_position reach
