source [file join [file dirname [info script]] common.tcl]

read_pair_stage 2_pdn
set block [ord::get_db_block]

# LEGALIZATION
# The port buffers already stand next to their ports, so there is no global placement. The shared
# reset and scan_en nets run 68 um up and down to the copies, and repair may split them.
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
check_placement
global_connect
check_supply

write_stage 3_place

# REPORTS
set buffers [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] port_*]]
summary "place: $buffers port buffers, [llength [$block getInsts]] instances with taps and the two copies"
summary "timing: setup at SS with ideal clocks, [slack_figures max]"
summary "timing: hold at SS with ideal clocks, [slack_figures min]"
report_checks -path_delay max -group_path_count 5 > [file join $reports pair_place_setup.rpt]
report_checks -path_delay min -group_path_count 5 > [file join $reports pair_place_hold.rpt]
write_summary pair_place_summary
