source [file join [file dirname [info script]] .. scripts common.tcl]
source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(PAIR_THREADS)

# The engine comes in as an abstract and one Liberty view a corner, from whatever folder the make
# include names, so the routed engine's views replace the placed one's without a change here.
proc read_pair_libraries {{corners {}}} {
  read_libraries $corners
  read_lef $::env(ENGINE_LEF)
  if {$corners eq ""} {
    read_liberty $::env(ENGINE_LIB_SS)
    return
  }
  foreach corner $corners {
    read_liberty -corner $corner $::env(ENGINE_LIB_$corner)
  }
}

proc read_pair_stage {name {corners {}} {tree_built 0}} {
  read_pair_libraries $corners
  read_db [file join $::results $name.odb]
  set ::clock_tree_built $tree_built
  read_constraints $::env(SDC)
  if {$tree_built} {
    set_propagated_clock [all_clocks]
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
  set_routing_layers -signal [join $::pair_signal_layers -] -clock [join $::pair_clock_layers -]
}

# Worst slack of a saved path report.
proc worst_slack_in {file} {
  set fd [open $file]
  set slacks [regexp -all -inline -line {^\s*(-?[0-9.]+)\s+slack} [read $fd]]
  close $fd
  set values [lmap {match value} $slacks {set value}]
  return [expr {[llength $values] ? [tcl::mathfunc::min {*}$values] : "none"}]
}
