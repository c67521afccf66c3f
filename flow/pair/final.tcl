source [file join [file dirname [info script]] common.tcl]

read_pair_stage 5_route $report_corners 1
set block [ord::get_db_block]

# FILL
filler_placement $fill_cells
check_placement
global_connect
check_supply

utl::teeStringBegin
detailed_route -check_only
regexp {Number of violations = (\d+)} [utl::teeStringEnd] -> drc_count
if {$drc_count > 0} {
  fail "$drc_count router violations after fill"
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_stage 6_final
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $results 6_final.v]

# PARASITICS
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
write_spef [file join $results 6_final.spef]

# REPORTS
summary "timing: setup on extracted wires, [slack_figures max]"
summary "timing: hold on extracted wires, [slack_figures min]"
summary "final: $drc_count router violations"

# Paths between the copies, on the engine's views.
set links [get_nets -of_objects [get_pins {u_copy1/s_axi_* u_copy1/ts_in_*}]]
foreach corner $report_corners {
  foreach {side name} {max setup min hold} {
    set file [file join $reports pair_final_links_${name}_$corner.rpt]
    report_checks -path_delay $side -scenes $corner -through $links -group_path_count 5 > $file
    summary "links: $name between the copies at $corner, worst slack [worst_slack_in $file] ps"
    report_checks -path_delay $side -scenes $corner -group_path_count 5 > [file join $reports pair_final_${name}_$corner.rpt]
  }
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > [file join $reports pair_final_electrical.rpt]
write_summary pair_final_summary
