# The 144 GBd speed grade: core_clk 1125 MHz, axi_clk 562.5 MHz. Each port budget is the 1062.5 MHz one scaled by
# 888.889 / 941 and rounded up to 0.1 ps, as the specification's speed-grade section gives.
# CLOCKS
create_clock -name core_clk -period 888.889 [get_ports core_clk]
create_clock -name axi_clk -period 1777.778 [get_ports axi_clk]

set_clock_uncertainty -setup 28 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# The two clock pins may arrive up to 20 ps apart at the macro, so paths between the clocks carry that skew on top.
set_clock_uncertainty -setup 48 -from core_clk -to axi_clk
set_clock_uncertainty -setup 48 -from axi_clk -to core_clk
set_clock_uncertainty -hold 28 -from core_clk -to axi_clk
set_clock_uncertainty -hold 28 -from axi_clk -to core_clk

# TEST MODE
# Functional mode holds scan_en low, so the shift paths through the scan muxes and the clock gates' test pins are left to the shift mode.
set_case_analysis 0 [get_ports scan_en]

# PORT DRIVERS AND LOADS
# Set port_drivers to 0 when a timing model is written, because the model would count the clock port's driver into every arc.
if {![info exists ::port_drivers] || $::port_drivers} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay

# The SRAM has a typical view only.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_32x46]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set axi_outside [at_mean_arrival axi_clk]

# The layout's repair stages set input_setup_margin, so that input ports keep setup for the port buffers and clock
# skew of a parent block such as cpr_pair. Sign-off and the views read the budgets alone.
if {![info exists ::input_setup_margin]} {
  set ::input_setup_margin 0
}

# SYMBOL INPUT (WEST)
set_input_delay {*}$core_outside -max [expr {355.2 + $::input_setup_margin}] [get_ports sym_*]
set_input_delay {*}$core_outside -min 0 [get_ports sym_*]

# LLR OUTPUT (EAST)
set_output_delay {*}$core_outside -max 445.0 [get_ports llr_*]
set_output_delay {*}$core_outside -min 0 [get_ports llr_*]

# TIMESTAMP (SOUTH TO NORTH)
set_input_delay {*}$core_outside -max [expr {310.8 + $::input_setup_margin}] [get_ports ts_in_*]
set_input_delay {*}$core_outside -min 0 [get_ports ts_in_*]
set_output_delay {*}$core_outside -max 310.8 [get_ports ts_out_*]
set_output_delay {*}$core_outside -min 0 [get_ports ts_out_*]

# AXI SLAVE (SOUTH) AND FORWARDING MASTER (NORTH)
set axi_inputs [get_ports -filter "direction == input" {s_axi_* m_axi_*}]
set axi_outputs [get_ports -filter "direction == output" {s_axi_* m_axi_*}]
set_input_delay {*}$axi_outside -max [expr {888.9 + $::input_setup_margin}] $axi_inputs
set_input_delay {*}$axi_outside -min 0 $axi_inputs
set_output_delay {*}$axi_outside -max 888.9 $axi_outputs
set_output_delay {*}$axi_outside -min 0 $axi_outputs

# RESETS AND SCAN
set_input_delay {*}$core_outside -max [expr {355.2 + $::input_setup_margin}] [get_ports {core_rst_n scan_en scan_in*}]
set_input_delay {*}$core_outside -min 0 [get_ports {core_rst_n scan_en scan_in*}]
set_input_delay {*}$axi_outside -max [expr {355.2 + $::input_setup_margin}] [get_ports axi_rst_n]
set_input_delay {*}$axi_outside -min 0 [get_ports axi_rst_n]
set_output_delay {*}$core_outside -max 445.0 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 0 [get_ports scan_out*]
