# ENGINE
set engine_master cpr_engine
set engine_copies {u_copy0 u_copy1}     ;# south to north
set engine_layers {M1 M2 M3 M4 M5 M6 M7}

# FLOORPLAN
# Copy offsets from the die origin keep the engines' M5 pins on the pair's tracks (0.432 um in x is a
# multiple of the site and the M3 and M5 pitches) and the rows aligned (2.16 um in y).
set ring_west 8.64
set ring_east 8.64
set ring_south 4.32
set ring_north 4.32
set row_margin 1.08                     ;# die edge to the first row and site
set port_pin_length 0.288

# PORT BUFFERS
set port_buffer BUFx4_ASAP7_75t_R
set port_buffer_gap 0.54                ;# buffer to the engine's edge
set fanout_buffer BUFx6f_ASAP7_75t_R    ;# resets and scan_en, one net to both copies

# POWER GRID
# M8 and M9 belong to the chip grid. Each set of straps holds VDD and VSS, and a 16 um bump covers two
# M9 straps of its net.
set strap_m7_ring {width 0.544 spacing 0.128 pitch 10.8 offset 2.0}
set strap_m8 {width 1.6 spacing 2.4 pitch 8.0 offset 1.0}
set strap_m9 {width 1.6 spacing 2.4 pitch 8.0 offset 1.0}
set cut_pitch_m7_m8 0.24                ;# V7 cuts well clear of their 0.046 um spacing
set cut_pitch_m8_m9 0.114

# The platform gives M8 and M9 no resistance. These are the extraction rules' values, in kohm per um
# of a minimum-width wire, so that the drop can be estimated here.
set resistance_m8 8.4e-3
set resistance_m9 8.9e-3

set bump_pitch 50.0                     ;# between bumps of one net, along x
set bump_size 16.0
set bump_feed_step 8.0                  ;# feed points along each M9 strap under a bump
set supply_volts 0.70                   ;# TT, for the drop estimate
set engine_power 0.060                  ;# W per copy, estimate until the engine's own power run

# CLOCK TREE
# One root buffer at each clock port drives two equal branches, one to each copy's clock pin.
set clock_root_buffer BUFx12f_ASAP7_75t_L
set clock_leaf_buffer BUFx8_ASAP7_75t_L
set pair_clocks {core_clk axi_clk}

# TIMING
# The links between the copies are reported at every corner, to set against flat timing.
set report_corners {SS TT FF}

# ROUTING
set pair_signal_layers {M2 M7}
set pair_clock_layers {M4 M7}
set global_route_adjustment 0.3
