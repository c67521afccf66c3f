# SCAN ORDER BY LEAF
# Sourced by the clock tree stage once the tree is built, ahead of every repair. Placement stitched the chains by
# location before the tree existed, so many links launch from one leaf and capture at a later one, and hold repair
# pads them. Each chain keeps its flops and its ports here. The flops of a leaf become consecutive, and a link
# between leaves launches from a flop whose clock arrives no earlier than that of the flop it feeds at the hold
# corner, and at the other corners wherever the order there allows it.
set block [ord::get_db_block]
set hold_corner [lindex $timing_corners end]

proc is_buffer {inst} {
  return [regexp {^(BUF|INV)} [[$inst getMaster] getName]]
}

# The flop that a chain net comes from, through the buffers and inverter pairs that repair put on it, with the net
# where the walk stopped. A walk that ends on a port returns no flop.
proc scan_source {net} {
  set inverters 0
  set inst ""
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      if {[llength [$net getBTerms]] == 0} {
        fail "scan net [$net getName] has no driver"
      }
      set inst ""
      break
    }
    set inst [$driver getInst]
    if {[$inst findITerm SI] ne "NULL" && [[$driver getMTerm] getName] eq "QN"} {
      break
    }
    if {![is_buffer $inst]} {
      fail "scan net [$net getName] comes from [$inst getName], neither a scan flop nor a buffer"
    }
    if {[string match INV* [[$inst getMaster] getName]]} {
      incr inverters
    }
    set net [[$inst findITerm A] getNet]
  }
  if {$inverters % 2} {
    fail "an odd number of inverters lies before [$net getName]"
  }
  return [list $inst $net]
}

proc clock_arrival {inst corner} {
  utl::redirectStringBegin
  report_arrival -scene $corner -digits 2 [get_pins [$inst getName]/CLK]
  set text [utl::redirectStringEnd]
  if {![regexp {\((\S+) \^\) r \S+:(\S+)} $text -> clock late]} {
    fail "no rising clock arrival at [$inst getName]/CLK at $corner"
  }
  set ::clock_of($inst) $clock
  return $late
}

proc distance {a b} {
  return [expr {abs($::flop_x($a) - $::flop_x($b)) + abs($::flop_y($a) - $::flop_y($b))}]
}

# A flop may take a link when its clock arrives no later than the launching one at the hold corner (class 2 when not).
# Class 0 holds that at every corner, class 1 at the hold corner alone.
proc link_class {launch capture} {
  if {$::arrival($capture,$::hold_corner) > $::arrival($launch,$::hold_corner)} {
    return 2
  }
  foreach corner $::timing_corners {
    if {$::arrival($capture,$corner) > $::arrival($launch,$corner)} {
      return 1
    }
  }
  return 0
}

# Links between leaves, scan wire in um, and for each corner the links between leaves that launch before they capture
# with the worst of them in ps
proc link_summary {chain_flops} {
  set between 0
  set wire 0
  set early [dict create]
  foreach corner $::timing_corners {
    dict set early $corner {0 0.0}
  }
  foreach launch [lrange $chain_flops 0 end-1] capture [lrange $chain_flops 1 end] {
    set wire [expr {$wire + [distance $launch $capture]}]
    if {$::leaf_of($launch) eq $::leaf_of($capture)} {
      continue
    }
    incr between
    foreach corner $::timing_corners {
      set gap [expr {$::arrival($launch,$corner) - $::arrival($capture,$corner)}]
      if {$gap < 0} {
        lassign [dict get $early $corner] count worst
        dict set early $corner [list [incr count] [expr {min($worst, $gap)}]]
      }
    }
  }
  return [list $between [microns $wire] $early]
}

# CHAINS AS STITCHED
# Each chain is read back from its scan-out buffer to its scan-in buffer.
set scan_chains {}
set seen [dict create]
for {set index 0} {$index < $scan_chain_count} {incr index} {
  # Repair may have put buffers or inverter pairs on either end, so the chain's head is the net on the first flop's SI
  # and the launch point of its first link is that net's driver.
  set in_net [[$block findBTerm $scan_in_port\[$index\]] getNet]
  set out_buffer [[driver_of [[$block findBTerm $scan_out_port\[$index\]] getNet]] getInst]
  set reversed {}
  set net [[$out_buffer findITerm A] getNet]
  while {1} {
    lassign [scan_source $net] inst stop
    if {$inst eq ""} {
      if {$stop ne $in_net} {
        fail "chain $index starts at [$stop getName], not at $scan_in_port\[$index\]"
      }
      break
    }
    if {[dict exists $seen $inst]} {
      fail "[$inst getName] is reached twice on the scan chains"
    }
    dict set seen $inst 1
    lappend reversed $inst
    set net [[$inst findITerm SI] getNet]
  }
  if {[llength $reversed] == 0} {
    fail "chain $index holds no flop"
  }
  set head [[[lindex $reversed end] findITerm SI] getNet]
  set in_buffer [[driver_of $head] getInst]
  lappend scan_chains [list $in_buffer $out_buffer [lreverse $reversed] $head]
}

foreach chain $scan_chains {
  foreach inst [lindex $chain 2] {
    lassign [location $inst] flop_x($inst) flop_y($inst)
    set leaf_of($inst) [[$inst findITerm CLK] getNet]
    foreach corner $timing_corners {
      set arrival($inst,$corner) [clock_arrival $inst $corner]
    }
    set exit_slack($inst) [get_property [get_pins [$inst getName]/QN] slack_max]
  }
}

# ORDER
# Leaves are taken one at a time, each time the nearest one that the launching flop may feed and that leaves the rest
# in reach: the leaf whose last flop arrives latest must still be able to lead the leaves that remain. Within a
# leaf the path runs from the entry flop by nearest neighbour and ends on the leaf's exit flop, which launches
# the next link. A link between leaves can be long, and its wire on a QN pin slows the flop's functional paths,
# so the exit is the latest flop among those whose QN keeps scan_exit_slack of setup slack.
set scan_exit_slack 100                 ;# ps at SS
proc earliest_arrival {flops} {
  return [tcl::mathfunc::min {*}[lmap inst $flops {set ::arrival($inst,$::hold_corner)}]]
}

proc order_chain {in_buffer chain_flops} {
  set leaves [dict create]
  foreach inst $chain_flops {
    dict lappend leaves $::leaf_of($inst) $inst
  }
  dict for {leaf members} $leaves {
    set latest [lindex $members 0]
    set exit ""
    foreach inst $members {
      set time $::arrival($inst,$::hold_corner)
      if {$time > $::arrival($latest,$::hold_corner)} {
        set latest $inst
      }
      if {$::exit_slack($inst) >= $::scan_exit_slack && ($exit eq "" || $time > $::arrival($exit,$::hold_corner))} {
        set exit $inst
      }
    }
    set others [lsearch -all -inline -exact -not $members $exit]

    # The exit may not arrive before every other flop of its leaf, or the leaves could not always be chained.
    if {$exit eq "" || ([llength $others] > 0 && $::arrival($exit,$::hold_corner) < [earliest_arrival $others])} {
      set exit $latest
      set others [lsearch -all -inline -exact -not $members $exit]
    }
    if {[llength $others] == 0} {
      set others $members
    }
    set entries_of($leaf) $others
    set earliest [earliest_arrival $others]
    set exit_of($leaf) $exit
    set earliest_of($leaf) $earliest
    lappend keyed [list $leaf $::arrival($exit,$::hold_corner) $earliest]
  }
  set remaining [lmap entry [lsort -real -decreasing -index 1 [lsort -real -index 2 $keyed]] {lindex $entry 0}]

  # The scan-in buffer may feed any flop.
  lassign [location $in_buffer] ::flop_x($in_buffer) ::flop_y($in_buffer)
  foreach corner $::timing_corners {
    set ::arrival($in_buffer,$corner) Inf
  }
  set launch $in_buffer
  set order {}
  while {[llength $remaining] > 0} {
    set best ""
    set best_score {}
    foreach leaf $remaining {
      if {$earliest_of($leaf) > $::arrival($launch,$::hold_corner)} {
        continue
      }
      set lead [lindex [lsearch -all -inline -exact -not $remaining $leaf] 0]
      if {$lead ne "" && $::arrival($exit_of($leaf),$::hold_corner) < $earliest_of($lead)} {
        continue
      }
      foreach inst $entries_of($leaf) {
        set class [link_class $launch $inst]
        if {$class == 2} {
          continue
        }
        set score [list $class [distance $launch $inst]]
        if {$best eq "" || [lindex $score 0] < [lindex $best_score 0] ||
            ([lindex $score 0] == [lindex $best_score 0] && [lindex $score 1] < [lindex $best_score 1])} {
          set best $leaf
          set entry $inst
          set best_score $score
        }
      }
    }
    if {$best eq ""} {
      fail "no leaf can follow [$launch getName] in its scan chain"
    }

    set path [list $entry]
    set open [lsearch -all -inline -exact -not [dict get $leaves $best] $entry]
    set open [lsearch -all -inline -exact -not $open $exit_of($best)]
    set here $entry
    while {[llength $open] > 0} {
      set nearest [lindex $open 0]
      foreach inst $open {
        if {[distance $here $inst] < [distance $here $nearest]} {
          set nearest $inst
        }
      }
      lappend path $nearest
      set open [lsearch -all -inline -exact -not $open $nearest]
      set here $nearest
    }
    if {$exit_of($best) ne $entry} {
      lappend path $exit_of($best)
    }
    lappend order {*}$path
    set launch [lindex $path end]
    set remaining [lsearch -all -inline -exact -not $remaining $best]
  }
  return $order
}

# RESTITCH
# Each SI pin goes onto the QN net of the flop before it, and the scan-out buffer onto that of the last flop. Repair
# buffers left without a load on the old links are removed.
set touched {}
set removed 0
set index 0
set ordered_chains {}
foreach corner $timing_corners {
  set early_links($corner) {0 0.0}
}
foreach chain $scan_chains {
  lassign $chain in_buffer out_buffer chain_flops head
  set domain $clock_of([lindex $chain_flops 0])
  lassign [link_summary $chain_flops] links_before wire_before
  set order [order_chain $in_buffer $chain_flops]
  if {[lsort $order] ne [lsort $chain_flops]} {
    fail "the new order of chain $index does not hold the same flops"
  }

  set previous $head
  foreach inst $order {
    set si [$inst findITerm SI]
    if {[$si getNet] ne $previous} {
      lappend touched [[$si getNet] getName]
      $si disconnect
      $si connect $previous
    }
    set previous [[$inst findITerm QN] getNet]
  }
  set tail [$out_buffer findITerm A]
  if {[$tail getNet] ne $previous} {
    lappend touched [[$tail getNet] getName]
    $tail disconnect
    $tail connect $previous
  }

  lassign [link_summary $order] links_after wire_after early
  summary [format "scan: chain %d on %s, %d flops, links between leaves %d to %d, scan wire %.0f to %.0f um" \
    $index $domain [llength $order] $links_before $links_after $wire_before $wire_after]
  dict for {corner figures} $early {
    lassign $early_links($corner) count worst
    set early_links($corner) [list [expr {$count + [lindex $figures 0]}] [expr {min($worst, [lindex $figures 1])}]]
  }
  lappend ordered_chains $order
  incr index
}
foreach corner $timing_corners {
  lassign $early_links($corner) count worst
  summary [format "scan: %d links between leaves launch before they capture at %s, the worst by %.1f ps" \
    $count $corner [expr {abs($worst)}]]
}

foreach name [lsort -unique $touched] {
  set net [$block findNet $name]
  while {$net ne "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    set inst [[driver_of $net] getInst]
    if {![is_buffer $inst]} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set net $input
  }
}
summary "scan: $removed repair buffers removed from the old links"
estimate_parasitics -placement

# Chain order for the scan shift simulation: chain, position from scan_in, instance and cell.
proc write_scan_chains {path} {
  set fd [open $path w]
  set index 0
  foreach order $::ordered_chains {
    set position 0
    foreach inst $order {
      puts $fd "$index $position [$inst getName] [[$inst getMaster] getName]"
      incr position
    }
    incr index
  }
  close $fd
}
