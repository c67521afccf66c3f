source [file join [file dirname [info script]] common.tcl]

read_stage 6_eco $timing_corners 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# FILL
# Plain fillers only, since decap cells placed after routing can break spacing to the wires.
filler_placement $fill_cells
check_placement
global_connect
check_supply

set drc_count [router_violations final_check]
if {$drc_count > 0} {
  fail "$drc_count router violations after fill"
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_stage 7_final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $results 7_final.v]

# PARASITICS
extract_for_timing [file join $results 7_final.spef]

# REPORTS
summary "timing: setup at SS on extracted wires, [slack_figures max]"
summary "timing: hold on extracted wires, [slack_figures min]"
summary "timing: port hold on extracted wires, [port_hold_figures]"
summary "final: $drc_count router violations"
summary [format "final: utilization %.2f%% without fill" [cell_utilization]]
clock_figures
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 > [file join $reports final_setup_$corner.rpt]
  report_checks -path_delay min -scenes $corner -group_path_count 5 > [file join $reports final_hold_$corner.rpt]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports final_electrical.rpt]
write_summary final_summary
