source [file join [file dirname [info script]] libraries.tcl]

set check joint-delays
set netlist $::env(JOINT_NETLIST)
set spef $::env(JOINT_SPEF)
set sdc $::env(JOINT_SDC)
set out $::env(JOINT_OUT)
set wrapper [env_or JOINT_WRAPPER ""]
set copy [env_or JOINT_COPY ""]
require_inputs $check $netlist $spef $sdc $::env(JOINT_HOOK)
source $::env(JOINT_HOOK)

# DESIGN
# The engine alone, or one copy of it inside a wrapper, since the timer's choice of joint inputs follows the name.
read_physical_libraries
read_timing_libraries SS
read_verilog $netlist
if {$wrapper eq ""} {
  link_design cpr_engine
  set prefix ""
} else {
  require_inputs $check $wrapper
  read_verilog $wrapper
  link_design -hier joint_wrapper
  set prefix "$copy/"
}
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$wrapper eq ""} {
  read_spef $spef
} else {
  read_spef -path $copy $spef
}

# DELAYS OF EVERY GATE ARC, INPUTS ONE BY ONE AND TOGETHER
set gates {}
foreach inst [get_cells -hierarchical *] {
  set inputs [get_pins -quiet -of_objects $inst -filter "direction==input"]
  if {[llength $inputs] > 1 && ![get_property $inst is_hierarchical] && ![get_property $inst is_sequential]} {
    lappend gates $inst
  }
}
if {[llength $gates] == 0} {
  fail_check $check "no gate with two or more inputs in $netlist"
}

proc arc_delays {gates} {
  set delays [dict create]
  foreach inst $gates {
    foreach edge [get_timing_edges -of_objects $inst] {
      set key "[get_full_name [get_property $edge from_pin]] [get_full_name [get_property $edge to_pin]]"
      dict set delays $key [list [get_property $edge delay_max_rise] [get_property $edge delay_max_fall]]
    }
  }
  return $delays
}

joint_inputs 0
set apart [arc_delays $gates]
joint_inputs 1
set together [arc_delays $gates]

set fd [open $out w]
set count 0
dict for {key delays} $together {
  lassign [dict get $apart $key] rise_apart fall_apart
  set extra [expr {max([lindex $delays 0] - $rise_apart, [lindex $delays 1] - $fall_apart)}]
  if {$extra > 0.05} {
    lassign $key from to
    puts $fd "[string range $from [string length $prefix] end] [string range $to [string length $prefix] end] [ps $extra]"
    incr count
  }
}
close $fd
puts "joint: [llength $gates] gates, $count arcs slower with joint inputs[expr {$copy eq "" ? "" : " in $copy"}]"
