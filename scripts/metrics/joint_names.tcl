source [file join [file dirname [info script]] libraries.tcl]

set check joint-names
set netlist $::env(JOINT_NETLIST)
set spef $::env(JOINT_SPEF)
set sdc $::env(JOINT_SDC)
set wrapper $::env(JOINT_WRAPPER)
set copy $::env(JOINT_COPY)
require_inputs $check $netlist $spef $sdc $wrapper $::env(JOINT_HOOK)
source $::env(JOINT_HOOK)

# DESIGN
# One copy of the engine under the given instance name, since the timer picks the gates it reads as switching together
# by that name.
read_physical_libraries
read_timing_libraries SS
read_verilog $netlist
read_verilog $wrapper
link_design -hier joint_wrapper
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
read_spef -path $copy $spef

# WORST SETUP AT SS, INPUTS TOGETHER AND ONE BY ONE
foreach {on label} {1 together 0 apart} {
  joint_inputs $on
  set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0]
  if {$path eq ""} {
    fail_check $check "no timed path under $copy"
  }
  puts [format "joint-names: %s %s %.1f ps at %s" $copy $label [ps [get_property $path slack]] \
    [get_full_name [get_property $path endpoint]]]
}
