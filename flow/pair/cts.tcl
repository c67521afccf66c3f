source [file join [file dirname [info script]] common.tcl]

read_pair_stage 3_place $timing_corners
set block [ord::get_db_block]

# CLOCK TREES
# Each clock port lies midway between the two copies' clock pins. A root buffer at the port drives one
# net up and down the west ring to a leaf buffer beside each pin, so both branches have the same
# cells and the same length, and core_clk and axi_clk have the same structure.
proc cell_width {cell} {
  return [microns [[[ord::get_db] findMaster $cell] getWidth]]
}

proc row_of {y} {
  return [expr {$::row_margin + floor(($y - $::row_margin) / $::row_height) * $::row_height}]
}

foreach clock $pair_clocks {
  set port [$block findBTerm $clock]
  set net [$port getNet]
  set sinks [$net getITerms]
  if {[llength $sinks] != [llength $engine_copies]} {
    fail "$clock does not reach exactly one pin of each copy"
  }

  set port_box [[lindex [$port getBPins] 0] getBBox]
  set port_y [microns [expr {([$port_box yMin] + [$port_box yMax]) / 2}]]
  set root_x [expr {$ring_west - $port_buffer_gap - [cell_width $clock_leaf_buffer] - [cell_width $clock_root_buffer] - 1.0}]
  insert_buffer -buffer_cell $clock_root_buffer -net [$net getName] -location [list $root_x [row_of $port_y]] \
    -buffer_name ${clock}_root -net_name ${clock}_trunk]

  foreach iterm $sinks {
    set copy [[$iterm getInst] getName]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set leaf_x [expr {$ring_west - $port_buffer_gap - [cell_width $clock_leaf_buffer]}]
    insert_buffer -buffer_cell $clock_leaf_buffer -load_pins [list $copy/[[$iterm getMTerm] getName]] \
      -location [list $leaf_x [row_of [microns $pin_y]]] -buffer_name ${clock}_leaf_$copy -net_name ${clock}_$copy
  }
}

# The hand-placed tree cells are kept as they are by the repairs that follow.
detailed_placement
foreach inst [$block getInsts] {
  foreach clock $pair_clocks {
    if {[string match ${clock}_root* [$inst getName]] || [string match ${clock}_leaf* [$inst getName]]} {
      set_dont_touch [$inst getName]
      $inst setPlacementStatus FIRM
    }
  }
}

# REPAIR BEHIND THE TREE
# Slew and load only. The pair has no register of its own, so its port budgets count from the ideal
# clock while the engine's views carry the engine's own insertion. Timing repair would only pile hold
# buffers onto the inputs and swap the port buffers to SLVT.
repair_design
detailed_placement
check_placement
global_connect
check_supply

write_stage 4_cts

# REPORTS
# Arrival at each copy's clock pin, per clock and corner, and the spread between the copies and
# between the two clocks.
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
foreach corner $timing_corners {
  set arrivals {}
  foreach clock $pair_clocks {
    foreach copy $engine_copies {
      set pin [get_pins $copy/$clock]
      utl::teeStringBegin
      report_arrival -scene $corner -digits 1 $pin
      set text [utl::teeStringEnd]
      if {![regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
        fail "no arrival of $clock at $copy at $corner"
      }
      dict set arrivals $clock $copy $late
      summary "clock: $clock at $copy/$clock, $corner, $early to $late ps"
    }
  }
  set all [concat {*}[lmap clock $pair_clocks {dict values [dict get $arrivals $clock]}]]
  summary [format "clock: %s, spread over both copies and both clocks %.1f ps" $corner \
    [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}]]
}
summary "timing: setup behind the tree, [slack_figures max]"
summary "timing: hold behind the tree, [slack_figures min]"

# Paths between the copies, timed on the engine's views.
set links [get_nets -of_objects [get_pins {u_copy1/s_axi_* u_copy1/ts_in_*}]]
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -through $links -group_path_count 5 \
    > [file join $reports pair_links_setup_$corner.rpt]
  report_checks -path_delay min -scenes $corner -through $links -group_path_count 5 \
    > [file join $reports pair_links_hold_$corner.rpt]
  report_checks -path_delay max -scenes $corner -group_path_count 5 > [file join $reports pair_cts_setup_$corner.rpt]
  report_checks -path_delay min -scenes $corner -group_path_count 5 > [file join $reports pair_cts_hold_$corner.rpt]
}
write_summary pair_cts_summary
