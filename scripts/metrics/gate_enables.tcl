source [file join [file dirname [info script]] libraries.tcl]

set check gate-enables
set netlist $::env(GATES_NETLIST)
set parasitics $::env(GATES_SPEF)
set sdc $::env(GATES_SDC)
set near_ps $::env(GATES_NEAR_PS)
require_inputs $check $netlist $parasitics $sdc

# DESIGN
read_physical_libraries
read_timing_libraries SS
read_verilog $netlist
link_design cpr_engine
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# ENABLES
# A metal-only change at a clock gate's enable adds gates and wire ahead of a pin that is timed against the early
# clock at the gate, so the slack there is what such a change may spend. Times are in ps, as in the libraries.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates] == 0} {
  fail_check $check "no clock gate in $netlist"
}
set worst ""
set near 0
foreach gate $gates {
  set pin [get_pins -of_objects $gate -filter "lib_pin_name == ENA"]
  set slack [get_property $pin slack_max]
  if {$slack eq "" || $slack eq "INF"} {
    puts "gates: [get_full_name $gate] enable untimed"
    continue
  }
  set slack_ps [expr {double($slack)}]
  puts [format "gates: %s enable setup slack %.1f ps" [get_full_name $gate] $slack_ps]
  if {$worst eq "" || $slack_ps < $worst} {
    set worst $slack_ps
  }
  if {$slack_ps < $near_ps} {
    incr near
  }
}
puts [format "gates: %d clock gates, worst enable setup slack %.1f ps at SS, %d under %g ps" \
  [llength $gates] $worst $near $near_ps]
