# FLOORPLAN
# The die follows from the netlist at the target utilization, 3:2 wide by tall.
set die_size {}
set core_utilization 0.5625             ;# middle of the range below, spare cells counted
set utilization_range {0.560 0.565}
set aspect_range {1.49 1.51}            ;# die width over height
set die_area_limit 26078                ;# um2, 10% below the 1.3 outline

# The placed compact engine keeps the pilot unit (530 um2, one spare set) and the framer west of the cluster, next to
# the symbol pins. In a strip of 19.44 um the pilot ran 50 um along the west edge, beyond reach of the spare sets
# around it. At 25.92 um it keeps within 38 um and passes.
set macro_west_space 25.92

# The eight rotators read the banks and sit against the cluster. Centred in the shorter core, the cluster left the
# second-pass rotators of lanes 0 and 1 in the south-west corner, short of spare reach (68% and 72% of their cells).
# Raised to 49.68 um, the cluster leaves the south-west to the fitter and puts the rotators north of the cluster
# and along its east side, 26 um below the north edge.
set macro_south_space 49.68

# The channel carries both columns' pins and the bank read registers, none of which the compact RTL shrinks, and
# the compact layout routes with no overflow through it, so it keeps 14.04 um and half density.

# PINS
# Edges, groups, order and pitches are those of 1.3, with positions that follow the core and the cluster. On the
# compact die of 195.9 by 130.1 um the symbol group spans 26 um at mid-height of the west edge, 40 um clear of the
# clock, reset and scan inputs below it. The LLR group keeps its 1.3 span of 3.2 to 38.0 um up the east edge, with the
# scan outputs spread above it. The AXI group spans 27.0 to 55.1 um of the south and north edges under the cluster,
# and the timestamp group 120.1 to 127.8 um.

# POWER GRID
# The straps of 1.3 are kept. The drop is set at the SRAMs' via stacks, which the cluster keeps. The same current
# over a core 12% smaller would raise the 0.35% of 1.4 to about 0.41% at 75 mW, an estimate until the sign-off
# measures it.

# PLACEMENT
# The first-pass units lie north of the second-pass units east of the cluster, split about a third of the core
# height from the north edge on the compact placement.
set band_north_share 0.33

# SCAN
# The chains are stitched by location before the tree exists, so most links ran between two leaves and took hold
# buffers (2,224 of 3,042 on the 1.4 layout). Once the tree is built, each chain visits its leaves in turn.
set scan_order_by_leaf 1

# SPARES
# The compact units are smaller, so the 1.3 rate of 2400 cells gave 45 sets and the pilot lost its second set.
# At 2300 cells a set the plan has the 47 sets and 1,678 cells of 1.3, and each set is placed for reach.
set spare_cells_per_set 2300
set spare_set_position reach
