source [file join [file dirname [info script]] common.tcl]

# Input ports are repaired against budgets shorter by this margin, which the pair's port buffers and the skew between
# its copies take (the constraints add it to every input delay). The final stage reports the budgets alone.
set ::input_setup_margin $input_repair_margin

read_stage 5_route $timing_corners 1
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set spef [file join $results 6_eco.spef]

# Both modes hold scan_en constant, so the timer gives its buffer tree no slew, while the sign-off checks that tree's
# slews all the same. Limits are therefore checked and repaired with scan_en left free, and held again for timing.
proc with_scan_enable_free {script} {
  set port [get_ports $::scan_enable_port]
  unset_case_analysis $port
  set result [uplevel 1 $script]
  set_case_analysis 0 $port
  return $result
}

proc electrical_violations {} {
  utl::teeStringBegin
  with_scan_enable_free {
    report_check_types -max_slew -max_capacitance -max_fanout -violators
  }
  return [regexp -all -line {\(VIOLATED\)} [utl::teeStringEnd]]
}

# EXTRACTED TIMING
extract_for_timing $spef
summary "timing: setup on extracted wires, [slack_figures max]"
summary "timing: hold on extracted wires, [slack_figures min]"
summary "timing: port hold on extracted wires, [port_hold_figures]"
set violations [electrical_violations]
summary "eco: $violations slew, capacitance or fanout violations on extracted wires"
# A release may keep setup in hand on the extracted wires (eco_setup_margin, ps); without it the repairs below go to
# zero.
if {![info exists eco_setup_margin]} {
  set eco_setup_margin 0
}
if {[info exists joint_input_derate] && $joint_input_derate ne ""} {
  source [file join [file dirname [info script]] joint_inputs.tcl]
}

# REPAIR ON THE ROUTED DESIGN
# Repairs go into an incremental session, so only the nets that they touch are routed again.
# A round costs a detailed route, so it runs only for a setup miss, a broken limit, or hold under
# the margin that the pair's flat timing needs.
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {[sta::worst_slack -max] >= $eco_setup_margin && [hold_with_port_skew] >= $hold_margin && $violations == 0} {
    break
  }
  global_route -start_incremental
  with_scan_enable_free {
    repair_design
  }
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_hold
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [file join $reports eco_drc_$round.rpt] -verbose 1
  extract_for_timing $spef
  set violations [electrical_violations]
  summary "timing: setup after routed repair $round, [slack_figures max]"
  summary "timing: hold after routed repair $round, [slack_figures min]"
  summary "timing: port hold after routed repair $round, [port_hold_figures]"
  summary "eco: $violations slew, capacitance or fanout violations after routed repair $round"
}

set drc_count [router_violations eco_check]
summary "eco: $drc_count router violations"
check_placement
global_connect

write_stage 6_eco

# REPORTS
summary [format "eco: utilization %.2f%%" [cell_utilization]]
clock_figures
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 > [file join $reports eco_setup_$corner.rpt]
  report_checks -path_delay min -scenes $corner -group_path_count 5 > [file join $reports eco_hold_$corner.rpt]
}
write_summary eco_summary
