source [file join [file dirname [info script]] common.tcl]

# Input ports are repaired against budgets shorter by this margin, which the pair's port buffers and the skew between
# its copies take (the constraints add it to every input delay). The final stage reports the budgets alone.
set ::input_setup_margin $input_repair_margin

read_stage 4_cts $timing_corners 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# GLOBAL ROUTE
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}

utl::teeStringBegin
global_route -congestion_report_file [file join $reports congestion.rpt] -verbose
set global_report [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $global_report -> overflow]} {
  fail "no congestion report from the global route"
}
estimate_parasitics -global_routing
summary "route: global route overflow $overflow"
summary "timing: setup at global route, [slack_figures max]"
summary "timing: hold at global route, [slack_figures min]"
summary "timing: port hold at global route, [port_hold_figures]"

# REPAIR AT GLOBAL ROUTE
# Only what the global wires broke is repaired here, on incremental routes.
if {[sta::worst_slack -max] < 0 || [hold_with_port_skew] < 0} {
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_hold
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  summary "timing: setup after repair at global route, [slack_figures max]"
  summary "timing: hold after repair at global route, [slack_figures min]"
}

# Detailed routing starts only on a clean global route with setup nearly met, since it takes the
# larger part of the run and mends neither.
if {$overflow > 0} {
  fail "global route overflows by $overflow, see [file join $reports congestion.rpt]"
}
if {[sta::worst_slack -max] < -$route_setup_allowance} {
  fail "setup misses by more than $route_setup_allowance ps at global route"
}

# DETAILED ROUTE
detailed_route -output_drc [file join $reports route_drc.rpt] -droute_end_iter $route_iterations -verbose 1
set violations [router_violations route_check]
check_placement
global_connect

write_stage 5_route

# REPORTS
summary "route: $violations router violations after detailed route"
summary [format "route: utilization %.2f%%" [cell_utilization]]
write_summary route_summary
