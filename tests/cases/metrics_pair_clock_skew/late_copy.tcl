# Both clocks of copy 1 are held back to 300 ps at the first cell inside the copy, at every corner, as a
# top-level tree that was not balanced to both engines would leave them. Hold from copy 0 into copy 1
# must then fail.
foreach clock {core_clk axi_clk} {
  foreach load [get_pins -of_objects [get_nets u_copy1/$clock]] {
    set outputs [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
    foreach corner $corners {
      set_assigned_delay -cell -corner $corner -from $load -to $outputs 300
    }
    puts "flat: [get_full_name $load] to [get_full_name $outputs] assigned 300 ps"
  }
}
