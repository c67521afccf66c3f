source [file join [file dirname [info script]] common.tcl]

# Input ports are repaired against budgets shorter by this margin, which the pair's port buffers and the skew between
# its copies take (the constraints add it to every input delay). The final stage reports the budgets alone.
set ::input_setup_margin $input_repair_margin

read_stage 3_place $timing_corners
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set block [ord::get_db_block]

# SRAM CLOCK GATES
# Each SRAM is clocked through a gate of its own. The tree builder would give those gates a branch of
# their own, clocked well ahead of the registers that the SRAMs talk to, so their clock pins are cut off
# here and hung on the register tree below.
set sram_gate_nets [dict create]
foreach macro [macros] {
  set gate [[driver_of [[$macro findITerm clk] getNet]] getInst]
  if {![string match ICG* [[$gate getMaster] getName]]} {
    fail "the clock of [$macro getName] comes from [$gate getName], not from a clock gate"
  }
  set iterm [$gate findITerm CLK]
  dict set sram_gate_nets [$macro getName] [list $gate [$iterm getNet]]
  $iterm disconnect
}

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] \
  -sink_clustering_buffer $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew

# Each SRAM's gate moves beside the macro's clock pin and is driven by the net that feeds the nearest
# leaf buffer of the register tree. The SRAM then sits as deep in the tree as the registers around it,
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

# A gate is slower than the leaf buffer that it stands in for, so it may take its clock from a net
# higher up the same branch. Each candidate is timed, and the one that brings the SRAM's clock pin
# nearest the mean register arrival stays.
proc late_rise_arrival {pin corner} {
  utl::teeStringBegin
  report_arrival -scene $corner -digits 1 $pin
  set text [utl::teeStringEnd]
  if {![regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
    fail "no rising core_clk arrival at [get_full_name $pin]"
  }
  return $late
}

proc branch_nets {net levels} {
  set nets [list $net]
  for {set level 1} {$level < $levels} {incr level} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
    lappend nets $net
  }
  return $nets
}

# The write data and bank address registers can sit on branches that leave the root apart from the
# SRAM's own, so hold at FF into the SRAM sees both branches derated with little common path. With
# sram_gate_hold_window set, the gate may also tap the branches of the leaves that clock those registers,
# and the candidate that leaves the most hold at the SRAM's inputs stays, among those that bring its
# clock pin within that window of the mean register arrival.
proc launch_leaves {macro} {
  set leaves {}
  foreach iterm [$macro getITerms] {
    if {[$iterm getIoType] ne "INPUT" || [$iterm getSigType] ne "SIGNAL" || [$iterm getNet] eq "NULL"} {
      continue
    }
    set driver [driver_of [$iterm getNet]]
    while {$driver ne "NULL"} {
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master] || [string match INV* $master]} {
        set input [[$inst findITerm A] getNet]
        set driver [expr {$input eq "NULL" ? "NULL" : [driver_of $input]}]
        continue
      }
      set clock [$inst findITerm CLK]
      if {$clock ne "NULL" && ![string match ICG* $master] && [$clock getNet] ne "NULL"} {
        set leaf [driver_of [$clock getNet]]
        if {$leaf ne "NULL" && [string match BUF* [[[$leaf getInst] getMaster] getName]]} {
          lappend leaves [$leaf getInst]
        }
      }
      break
    }
  }
  return [lsort -unique -command compare_names $leaves]
}

proc input_hold {name corner} {
  set pins [get_pins -of_objects [get_cells $name] -filter "direction == input"]
  set paths [find_timing_paths -to $pins -path_delay min -scenes $corner -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no hold path into the inputs of $name"
  }
  return [expr {[[lindex $paths 0] slack] * 1e12}]
}

set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set slow_corner [lindex $timing_corners 0]
set fast_corner [lindex $timing_corners end]
set register_mean [mean_clock_arrival core_clk $slow_corner]
set gate_by_launch [info exists sram_gate_hold_window]

dict for {name gate_and_root} $sram_gate_nets {
  lassign $gate_and_root gate root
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

  # The pins face the channel, so the gate goes into the channel, clear of the wires that leave the
  # macro's pin edge.
  $gate swapMaster [[ord::get_db] findMaster $sram_gate_cell]
  set box [$macro getBBox]
  set side [expr {abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) ? -1 : 1}]
  set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
  set gate_x [expr {$edge + $side * [dbu [expr {$macro_halo + $sram_gate_offset}]]}]
  if {$side < 0} {
    set gate_x [expr {$gate_x - [[$gate getMaster] getWidth]}]
  }
  $gate setLocation $gate_x [expr {$pin_y - [[$gate getMaster] getHeight] / 2}]
  $gate setPlacementStatus PLACED

  set clock_pin [get_pins $name/clk]
  set candidates [branch_nets [[$leaf_buffer findITerm A] getNet] $sram_gate_levels]
  if {$gate_by_launch} {
    foreach leaf [launch_leaves $macro] {
      foreach net [branch_nets [[$leaf findITerm A] getNet] $sram_gate_levels] {
        if {[lsearch -exact $candidates $net] < 0} {
          lappend candidates $net
        }
      }
    }
  }
  set chosen ""
  set chosen_error 0
  foreach net $candidates {
    [$gate findITerm CLK] connect $net
    estimate_parasitics -placement
    set error [expr {abs([late_rise_arrival $clock_pin $slow_corner] - $register_mean)}]
    if {$gate_by_launch} {
      set hold [input_hold $name $fast_corner]
      set error [expr {$error <= $sram_gate_hold_window ? -$hold : 1e6 + $error}]
    }
    if {$chosen eq "" || $error < $chosen_error} {
      set chosen $net
      set chosen_error $error
    }
    [$gate findITerm CLK] disconnect
  }
  [$gate findITerm CLK] connect $chosen
  estimate_parasitics -placement
  if {$gate_by_launch} {
    puts [format "clock: %s through %s from %s (%d candidates), %.1f ps against a mean register arrival of %.1f ps,\
      hold at %s into its inputs %.1f ps" $name [$gate getName] [$chosen getName] [llength $candidates] \
      [late_rise_arrival $clock_pin $slow_corner] $register_mean $fast_corner [input_hold $name $fast_corner]]
    continue
  }
  puts [format "clock: %s through %s from %s, %.1f ps against a mean register arrival of %.1f ps" $name \
    [$gate getName] [$chosen getName] [late_rise_arrival $clock_pin $slow_corner] $register_mean]
}

# CLOCK BALANCE
# Paths between the clocks are timed edge to edge, so the small AXI tree is delayed at its root by a
# chain of buffers until its mean register arrival comes within one buffer of the core tree's.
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

# SCAN ORDER
# The released builds keep the order of the placement stage.
set scan_order [expr {[info exists scan_order_by_leaf] && $scan_order_by_leaf}]
if {$scan_order} {
  source [file join [file dirname [info script]] scan_order.tcl]
}

# REPAIR BEHIND THE TREE
# Port budgets count from the mean register arrival, which exists only now, so the constraints are read again.
read_constraints $::env(SDC)
estimate_parasitics -placement
summary "timing: setup behind the tree before repair, [slack_figures max]"
summary "timing: hold behind the tree before repair, [slack_figures min]"

# The spare registers join the tree without dont_touch, which the tree builder refuses. A release that sets
# spare_registers_kept holds them from here on, so that no repair changes their size or threshold voltage.
if {[info exists spare_registers_kept] && $spare_registers_kept} {
  set_dont_touch [get_cells spare_*_register]
}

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
if {$scan_order} {
  write_scan_chains [file join $results 4_cts.chains]
}

# REPORTS
estimate_parasitics -placement
summary "timing: setup at SS behind the tree, [slack_figures max]"
summary "timing: hold behind the tree, [slack_figures min]"
summary "timing: port hold behind the tree, [port_hold_figures]"
summary [format "cts: utilization %.2f%%" [cell_utilization]]
clock_figures
# The tree's skew report takes launch and capture pins that a path joins, clock gate enables among them,
# and adds uncertainty less CRPR, so its file says so ahead of the figures.
with_output_to_variable skew_report {report_clock_skew -digits 1}
set skew_file [open [file join $reports cts_skew.rpt] w]
puts $skew_file "Setup skew between launch and capture clock pins joined by a timed path, clock gate enables included,"
puts $skew_file "with clock uncertainty and less CRPR, on wires estimated from the placement. The skew of the"
puts $skew_file "specification is the line 'clock: ... skew' of cts_summary.rpt."
puts $skew_file ""
puts -nonewline $skew_file $skew_report
close $skew_file
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -group_path_count 5 > [file join $reports cts_setup_$corner.rpt]
  report_checks -path_delay min -scenes $corner -group_path_count 5 > [file join $reports cts_hold_$corner.rpt]
}
write_summary cts_summary
