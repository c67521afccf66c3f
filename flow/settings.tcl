# PLATFORM
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform_dir/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeram_32x46
set macro_lef $platform_dir/lef/$macro_master.lef

# Only the slow corner is read, since hold is repaired once the clock tree is built.
set liberty_files {}
foreach vt {RVT LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend liberty_files {*}[glob $platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*]
  }
}
lappend liberty_files $platform_dir/lib/NLDM/$macro_master.lib
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set thread_count 8

# FLOORPLAN
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set core_utilization 0.56               ;# starting target, held by the floorplan check
set die_aspect {3 2}                    ;# width to height
set die_size {208.386 139.050}          ;# um, fixed at RTL freeze
set core_margin 2.16                    ;# die edge to core, every side

# Macro origins sit on 2.16 um, the common multiple of the row height and the M4 pitch, so the
# macro's M4 pins stay on routing tracks in either orientation.
set macro_grid 2.16
set macro_row_pitch 12.96               ;# 11.2 um macro plus a gap closed by the halo
set macro_channel 14.04                 ;# between the two columns
set macro_west_space 19.44              ;# room for framing and the pilot unit west of the cluster
set macro_halo 1.08                     ;# rows cut back from every macro edge
set row_end_strap_gap 0.2               ;# um from an SRAM halo to the strap pair at the row end beside it
set macro_bank_pattern {bank\\?\[(\d+)\\?\]\.u_bank_([ab])\.}   ;# bank index and side A or B
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

set scan_flop_map {
  DFFHQNx1_ASAP7_75t_R SDFHx1_ASAP7_75t_R  DFFHQNx2_ASAP7_75t_R SDFHx2_ASAP7_75t_R  DFFHQNx3_ASAP7_75t_R SDFHx3_ASAP7_75t_R
  DFFHQNx1_ASAP7_75t_L SDFHx1_ASAP7_75t_L  DFFHQNx2_ASAP7_75t_L SDFHx2_ASAP7_75t_L  DFFHQNx3_ASAP7_75t_L SDFHx3_ASAP7_75t_L
  DFFHQNx1_ASAP7_75t_SL SDFHx1_ASAP7_75t_SL DFFHQNx2_ASAP7_75t_SL SDFHx2_ASAP7_75t_SL DFFHQNx3_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL
}

set pin_edges {
  sym_* west  core_clk west  axi_clk west  *_rst_n west  scan_en west  scan_in* west
  llr_* east  scan_out* east
  s_axi_* south  ts_in_* south
  m_axi_* north  ts_out_* north
}
set pin_layer_side M4                   ;# west and east edges
set pin_layer_end M5                    ;# north and south edges
set pin_length 0.288
set pin_pitch_sym 0.384
set pin_pitch_llr 0.288
set pin_pitch_control 0.768
set pin_pitch_end 0.24

# POWER GRID
# Each SRAM draws its current through the via stacks nearest its pin, so the drop there sets the
# grid. With M6 and M7 at 5.4 and 10.8 um and 0.12 um SRAM straps it read 1.8%, against 0.5%.
set rail_width 0.018
set strap_m5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set strap_m6 {width 0.288 spacing 0.096 pitch 2.7 offset 0.513}
set strap_m7 {width 0.544 spacing 0.128 pitch 2.7 offset 2.0}
set strap_macro_m5 {width 0.6 spacing 0.096 pitch 2.16 offset 0.5}   ;# ten cuts in each V4 and V5

# Via arrays between M6 and M7 need the wider cut pitch, else the V6 spacing rule fails at sign-off.
set cut_pitch_m6_m7 {0.34 0.08}
set supply_pin_layer M7

# PLACEMENT
set place_density 0.68
set channel_density 50.0               ;# percent, between the macro columns
set port_buffer_cell BUFx2_ASAP7_75t_R
set band_north_share 0.60               ;# height share of the north band east of the cluster
set band_north_cells {*u_pass1_* *u_line1* *u_error* *u_accum* *u_fit* *u_lzd*}
set band_south_cells {*u_pass2_* *u_llr_out*}
set channel_cells {*u_bank_read*}
set clock_wire_layer M5
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4f_ASAP7_75t_L}

# SPARES
# A unit region gets one set of spare gates for every spare_cells_per_set of its cells, at least one,
# and a spare register on the ungated clock of its domain for every spare_sets_per_register sets, at
# least one. A lane's copy of a unit is a region of its own, since a fix to that unit is needed in
# every copy.
set spare_gates {
  OR2x2_ASAP7_75t_R 11   NOR2x1_ASAP7_75t_R 10 NAND2x1_ASAP7_75t_R 2
  INVx1_ASAP7_75t_R 2    BUFx2_ASAP7_75t_R 2   AOI21x1_ASAP7_75t_R 1 OAI21x1_ASAP7_75t_R 1
  OA21x2_ASAP7_75t_R 1   AND5x1_ASAP7_75t_R 1  OR5x1_ASAP7_75t_R 1   XOR2x2_ASAP7_75t_R 1
}
set spare_register SDFHx1_ASAP7_75t_R
set spare_tie_high TIEHIx1_ASAP7_75t_R
set spare_tie_low TIELOx1_ASAP7_75t_R
set spare_cells_per_set 2400
set spare_sets_per_register 3
set spare_area_limit 200.0              ;# um2, spare cells and their ties together
set spare_block_width 3.0               ;# um, row length of a set before legalization
set spare_set_position median           ;# median point of each strip, or reach
set spare_reach_share 0.90              ;# of a strip's cells, for the reach position
set spare_regions {
  pass1_demap  {^g_pass1\[(\d+)\]\.u_pass1_demap\.}   core_clk
  pass2_demap  {^g_pass2\[(\d+)\]\.u_pass2_demap\.}   core_clk
  pass1_rotate {^g_pass1\[(\d+)\]\.u_pass1_rotate\.}  core_clk
  pass2_rotate {^g_pass2\[(\d+)\]\.u_pass2_rotate\.}  core_clk
  error        {^g_pass1\[(\d+)\]\.u_error\.}         core_clk
  fit          {^u_fit\.}                             core_clk
  accum        {^u_accum\.}                           core_clk
  pilot        {^u_pilot\.}                           core_clk
  line1        {^u_line1\.}                           core_clk
  line2        {^u_line2\.}                           core_clk
  sched        {^u_sched\.}                           core_clk
  bank_read    {^u_bank_read\.}                       core_clk
  llr_out      {^u_llr_out\.}                         core_clk
  frame        {^u_frame\.}                           core_clk
  ts           {^u_ts\.}                              core_clk
  axi          {^u_axi\.}                             axi_clk
}

# CLOCK TREE
set timing_corners {SS FF}
set clock_max_skew 40                   ;# ps, half the limit, for the wires still to come
set clock_max_slew 50                   ;# ps at register pins
set sram_gate_cell ICGx4_ASAP7_75t_L
set sram_gate_levels 3                  ;# tree levels above the nearest leaf that an SRAM gate may tap
set sram_gate_offset 3.0                ;# um from the macro's halo into the channel
set clock_balance_buffer BUFx2_ASAP7_75t_L
set clock_balance_step 15               ;# ps, about one balance buffer at SS
set clock_balance_limit 12
set setup_margin 15                     ;# ps kept in hand at SS until the wires are extracted
set hold_margin 10                      ;# ps at FF, for flat timing at the pair
set port_hold_skew 20                   ;# ps of chip clock skew that port paths must absorb at FF
set port_pad_buffer BUFx2_ASAP7_75t_R
set port_pad_rounds 6
set port_pad_setup_guard 150            ;# ps of setup at SS a port keeps before it is padded
set input_repair_margin 60               ;# ps at SS on input ports in the repair stages, for the pair

# SCAN
set scan_chain_count 8
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_buffer BUFx2_ASAP7_75t_R
set scan_chain_spread 0.10              ;# longest over shortest chain of one domain, less one
set scan_column_width 10.0              ;# a chain snakes through its strip in columns this wide

# ROUTING
set signal_layers {M2 M7}
set clock_layers {M4 M7}
set allowed_signal_layers {M1 M2 M3 M4 M5 M6 M7}
# Horizontal routes across the SRAM column run on M6 alone over the macros, and beside bank 0's pin edge one M6 edge came
# one to three tracks over a 25% reserve, at 99 to 101% of what detailed routing can fill. M6 keeps the 20% reserve of M4.
set layer_adjustments {M2-M3 0.25 M4 0.20 M5 0.25 M6 0.20 M7 0.25}
set route_setup_allowance 20            ;# ps of setup miss that detailed routing may start with
set route_iterations 64

# ECO
set eco_rounds 3

# FINAL
set fill_cells {
  FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L
  FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL
}
