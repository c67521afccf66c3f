source [file join [file dirname [info script]] common.tcl]

read_stage 3_place $timing_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers that they talk to. Their clock pins are cut off here and hung on the register tree below.
set sram_clock_nets [dict create]
foreach inst [macros] {
  set iterm [$inst findITerm clk]
  dict set sram_clock_nets [$inst getName] [$iterm getNet]
  $iterm disconnect
}

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
  -sink_clustering_buffer $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew

# Each SRAM gets a buffer of its own beside its clock pin, driven by the net that feeds the nearest
# leaf buffer of the register tree. It then sits as deep in the tree as the registers around it,
# and its heavy pin and long wire stay off their leaf net.
proc leaf_nets {root} {
  set leaves {}
  set queue [list $root]
  while {[llength $queue] > 0} {
    set queue [lassign $queue net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* $master]} {
        incr registers
      }
    }
    if {$registers > 0} {
      lappend leaves $net
    }
  }
  return $leaves
}

set sram_index 0
dict for {name root} $sram_clock_nets {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 0
  foreach net [leaf_nets $root] {
    lassign [location [[driver_of $net] getInst]] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    fail "no leaf of the tree on [$root getName] for $name"
  }
  set leaf_buffer [[driver_of $best] getInst]
  $pin connect [[$leaf_buffer findITerm A] getNet]

  # The pins face the channel, so the buffer goes just outside the macro's pin edge.
  set box [$macro getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
  set buffer_x [microns [expr {$edge + $side * [dbu [expr {$macro_halo + 1.0}]]}]]
  insert_buffer -buffer_cell [[$leaf_buffer getMaster] getName] -load_pins [get_pins $name/clk] \
    -location [list $buffer_x [microns $pin_y]] -buffer_name sram_clock_$sram_index -net_name sram_clock_$sram_index
  puts [format "clock: %s beside a copy of %s (%s)" $name [$leaf_buffer getName] [[$leaf_buffer getMaster] getName]]
  incr sram_index
}

# CLOCK BALANCE
# Paths between the clocks are timed edge to edge, so the small AXI tree is delayed at its root by a
# chain of buffers until its mean register arrival comes within one buffer of the core tree's.
set ::clock_tree_built 1
estimate_parasitics -placement
set core_mean [mean_clock_arrival core_clk [lindex $timing_corners 0]]
set axi_net [[$block findBTerm axi_clk] getNet]
set port_box [[lindex [[$block findBTerm axi_clk] getBPins] 0] getBBox]
set chain_location [list [microns [expr {[$port_box xMax] + [dbu 3.0]}]] [microns [$port_box yMin]]]
for {set added 0} {$added < $clock_balance_limit} {incr added} {
  set axi_mean [mean_clock_arrival axi_clk [lindex $timing_corners 0]]
  if {$axi_mean >= $core_mean - $clock_balance_step / 2.0} {
    break
  }
  insert_buffer -buffer_cell $clock_balance_buffer -net $axi_net -location $chain_location \
    -buffer_name axi_clock_delay_$added -net_name axi_clock_delay_$added
  estimate_parasitics -placement
}
summary [format "clock: %d balance buffers, mean register arrival core_clk %.1f ps, axi_clk %.1f ps" \
  $added $core_mean [mean_clock_arrival axi_clk [lindex $timing_corners 0]]]

# REPAIR BEHIND THE TREE
# Port budgets count from the mean register arrival, which exists only now, so the constraints are read again.
read_constraints $::env(SDC)
estimate_parasitics -placement
summary "timing: setup behind the tree before repair, [slack_figures max]"
summary "timing: hold behind the tree before repair, [slack_figures min]"

repair_design
repair_timing -setup -setup_margin $setup_margin
summary "timing: [pad_input_ports] port pad buffers"
repair_hold
detailed_placement
optimize_mirroring
check_placement
global_connect
check_supply

write_stage 4_cts

# REPORTS
estimate_parasitics -placement
summary "timing: setup at SS behind the tree, [slack_figures max]"
summary "timing: hold behind the tree, [slack_figures min]"
summary "timing: port hold behind the tree, [port_hold_figures]"
summary [format "cts: utilization %.2f%%" [cell_utilization]]
clock_figures
report_clock_skew -digits 1 > [file join $reports cts_skew.rpt]
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 > [file join $reports cts_setup_$corner.rpt]
  report_checks -path_delay min -scenes $corner -group_path_count 5 > [file join $reports cts_hold_$corner.rpt]
}
write_summary cts_summary
