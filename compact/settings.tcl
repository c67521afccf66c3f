# FLOORPLAN
# The die follows from the netlist at the target utilization, 3:2 wide by tall.
set die_size {}
set core_utilization 0.5625             ;# middle of the range below, spare cells counted
set utilization_range {0.560 0.565}
set aspect_range {1.49 1.51}            ;# die width over height

# SPARES
set spare_set_position reach
