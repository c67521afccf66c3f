source [file join [file dirname [info script]] libraries.tcl]

set check hold-paths
set corner $::env(HOLD_CORNER)
set netlist $::env(HOLD_NETLIST)
set parasitics $::env(HOLD_SPEF)
set sdc $::env(HOLD_SDC)
set table_path $::env(HOLD_TABLE)
set edit [env_or HOLD_EDIT ""]
require_inputs $check $netlist $parasitics $sdc
if {$edit ne ""} {
  require_inputs $check $edit
}

# DESIGN
read_physical_libraries
read_timing_libraries $corner
read_verilog $netlist
link_design cpr_engine
read_spef $parasitics
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]
if {$edit ne ""} {
  source $edit
}

# PATH CLASSES
# Port paths are reached by the chip's clock skew between neighbouring blocks, so they must keep the skew
# allowance. Paths between the two clocks already carry the 20 ps pin limit in their uncertainty, and the
# rest is balanced by the engine's own tree, so those are listed only.
set sram_inputs {}
foreach inst [get_cells -filter "ref_name == $macro_master"] {
  lappend sram_inputs {*}[get_pins -of_objects $inst -filter "direction == input"]
}
set classes [list \
  inputs [list -from [all_inputs]] 1 \
  outputs [list -to [all_outputs]] 1 \
  core_to_axi [list -from [get_clocks core_clk] -to [get_clocks axi_clk]] 0 \
  axi_to_core [list -from [get_clocks axi_clk] -to [get_clocks core_clk]] 0 \
  sram_inputs [list -to $sram_inputs] 0 \
  scan_stitching [list -to [get_pins -hierarchical */SI]] 0 \
  inside_core_clk [list -from [get_clocks core_clk] -to [get_clocks core_clk]] 0 \
  inside_axi_clk [list -from [get_clocks axi_clk] -to [get_clocks axi_clk]] 0 \
]

set table [open $table_path w]
puts $table "class\tworst_hold_ps\tbound\tstartpoint\tendpoint"
set failed {}
foreach {class selection bounded} $classes {
  set paths [find_timing_paths -path_delay min {*}$selection -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail_check $check "no hold path in class $class at $corner"
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  set bound [expr {$bounded ? $port_hold_skew : 0}]
  set from [get_full_name [$path startpoint]]
  set to [get_full_name [$path endpoint]]
  puts $table "$class\t[ps $slack]\t$bound\t$from\t$to"
  puts "hold: $class at $corner, worst [ps $slack] ps (at least $bound), $from to $to"
  if {$slack < $bound} {
    lappend failed $class
  }
}
close $table

if {[llength $failed] > 0} {
  puts "CHECK $check FAIL at $corner, under the bound: [join $failed {, }]"
  exit 1
}
puts "CHECK $check PASS at $corner, port paths keep $port_hold_skew ps of hold"
