# GATES WITH INPUTS OF ONE SIGNAL
# The layout tool's timer counts some inputs of a gate as switching together when they are distinct nets that carry
# one signal, or nearly so, and which gates it picks changes with the engine's instance name. The pair and a chip
# therefore read paths that the engine alone never sees slower, by up to 16 ps on one AO21 at SS.
# Every such gate is found by random patterns on the routed netlist and derated for one setup repair of its own, to
# the setup that the release keeps in hand on extracted wires.
# The derate is taken back before the repairs below, so hold and the other paths are repaired as before.
set joint_netlist [file join $results 6_eco_joint.v]
set joint_list [file join $results 6_eco_joint.txt]
write_verilog $joint_netlist
set joint_libraries [corner_liberty_files [lindex $timing_corners 0]]
if {[catch {exec python3 scripts/joint_inputs_pool.py $joint_netlist --libs {*}$joint_libraries --output $joint_list} \
    message]} {
  fail "the search for gates with inputs of one signal failed: $message"
}
puts $message

set joint_gates {}
set list_file [open $joint_list]
while {[gets $list_file line] >= 0} {
  if {[llength $line] > 0 && [string index $line 0] ne "#"} {
    lappend joint_gates [lindex $line 0]
  }
}
close $list_file
set joint_cells [get_cells -quiet $joint_gates]
if {[llength $joint_cells] != [llength $joint_gates]} {
  fail "[expr {[llength $joint_gates] - [llength $joint_cells]}] gates of $joint_list are not in the design"
}

# An instance's derate replaces the design's, so the constraints' own late cell derate is put back afterwards.
set sdc_file [open $::env(SDC)]
set sdc_text [read $sdc_file]
close $sdc_file
if {![regexp -line {^set_timing_derate -late ([0-9.]+) -cell_delay( -net_delay)?\s*$} $sdc_text -> design_late_derate]} {
  fail "no late cell derate for the whole design in $::env(SDC)"
}

set_timing_derate -late -cell_delay $joint_input_derate $joint_cells
summary "timing: setup with [llength $joint_cells] gates of inputs of one signal derated by $joint_input_derate,\
  [slack_figures max]"
if {[sta::worst_slack -max] < $eco_setup_margin} {
  global_route -start_incremental
  repair_timing -setup -setup_margin $eco_setup_margin
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [file join $reports eco_joint_drc.rpt] -verbose 1
  extract_for_timing $spef
  summary "timing: setup after repair of the derated gates, [slack_figures max]"
}
set_timing_derate -late -cell_delay $design_late_derate $joint_cells
