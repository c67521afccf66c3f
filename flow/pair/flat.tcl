source [file join [file dirname [info script]] common.tcl]

# Both engines come in as their routed netlists with their own parasitics, one corner a session.
set corner $::env(CORNER)
read_libraries [list $corner]
read_verilog $::env(ENGINE_NETLIST)
read_verilog [file join $results 6_final.v]
link_design -hier cpr_pair

set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
read_spef [file join $results 6_final.spef]
foreach copy $engine_copies {
  read_spef -path $copy $::env(ENGINE_SPEF)
}

# Paths between the copies, and each copy's worst paths inside.
set links [get_nets -of_objects [get_pins {u_copy1/s_axi_* u_copy1/ts_in_*}]]
foreach {side name} {max setup min hold} {
  set file [file join $reports pair_flat_links_${name}_$corner.rpt]
  report_checks -path_delay $side -through $links -group_path_count 5 -digits 1 > $file
  summary "flat: $name between the copies at $corner, worst slack [worst_slack_in $file] ps"
  report_checks -path_delay $side -group_path_count 5 -digits 1 > [file join $reports pair_flat_${name}_$corner.rpt]
}
summary "flat: whole pair at $corner, setup [slack_figures max]"
summary "flat: whole pair at $corner, hold [slack_figures min]"
write_summary pair_flat_$corner
