source [file join [file dirname [info script]] libraries.tcl]

set check views-check
set corner $::env(VIEWS_CORNER)
set side $::env(VIEWS_SIDE)
set top $::env(VIEWS_TOP)
set table_path $::env(VIEWS_TABLE)

# DESIGN
# The flat side is the engine's own netlist with its parasitics. The view side is a wrapper that holds
# one instance of the engine's timing model, with the same ports, so one set of constraints serves both.
if {$side eq "flat"} {
  set netlist $::env(VIEWS_NETLIST)
  set parasitics $::env(VIEWS_SPEF)
  require_inputs $check $netlist $parasitics $::env(VIEWS_SDC)
  read_physical_libraries
  read_timing_libraries $corner
  read_verilog $netlist
  link_design $top
  read_spef $parasitics
} else {
  set view $::env(VIEWS_LIB)
  set abstract $::env(VIEWS_LEF)
  require_inputs $check $view $abstract $::env(VIEWS_SDC)
  read_lef $tech_lef
  read_lef $abstract
  read_timing_libraries $corner
  read_liberty $view
  set cells [get_lib_cells -quiet */$top]
  if {[llength $cells] != 1} {
    fail_check $check "$view holds no single cell $top"
  }

  set widths [dict create]
  set directions [dict create]
  foreach pin [get_lib_pins -of_objects $cells] {
    set name [get_name $pin]
    set bit -1
    regexp {^(.*)\[(\d+)\]$} $name -> name bit
    dict set directions $name [get_property $pin direction]
    if {![dict exists $widths $name] || $bit > [dict get $widths $name]} {
      dict set widths $name $bit
    }
  }
  set wrapper [file rootname $table_path]_wrapper.v
  set stream [open $wrapper w]
  puts $stream "module ${top}_view ([join [dict keys $widths] {, }]);"
  dict for {name msb} $widths {
    set range [expr {$msb >= 0 ? "\[$msb:0\] " : ""}]
    puts $stream "  [dict get $directions $name] $range$name;"
  }
  puts $stream "  $top u_view ([join [lmap name [dict keys $widths] {format .%s(%s) $name $name}] {, }]);"
  puts $stream "endmodule"
  close $stream
  read_verilog $wrapper
  link_design ${top}_view
}

# CONSTRAINTS
# Port delays count from the clock pins here, not from the mean register arrival, because the view has
# no registers to take a mean over. Both sides then measure every arc from the same clock edge.
set ::clock_tree_built 0
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
find_timing_paths -path_delay max -group_path_count 1

# PORT SLACKS
# A port's slack is that of its worst arc, so a difference between the sides is the error of that arc's
# delay or constraint in the view.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set table [open $table_path w]
puts $table "port\tdirection\tcheck\tedge\tslack_ps"
set timed 0
foreach port [get_ports *] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach {kind property} {setup max hold min} {
    foreach edge {rise fall} {
      set slack [get_property $port slack_${property}_$edge]
      if {![string is double -strict $slack] || abs($slack) > 1e9} {
        set slack none
      } else {
        incr timed
      }
      puts $table "$name\t[get_property $port direction]\t$kind\t$edge\t$slack"
    }
  }
}
close $table
puts "views: $side $top at $corner, $timed port slacks in $table_path"
