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

# ORDER BY HOLD GAP
# Hold between two leaves sees the launch's early clock arrival against the capture's late one, less the pessimism
# of the clock path they share. Leaves that part at the root therefore lose about 14 ps at FF to the 5% derate,
# however their late arrivals rank, and their links take most of the hold buffers between leaves. When
# scan_order_hold_gap is set, the leaves of each chain are ordered again for that gap at every corner: leaf after
# leaf by the lowest shortfall below zero and then the nearest entry, then single leaves moved wherever a move gains
# more than scan_move_gain. Each leaf keeps its exit flop from the order above.
set scan_order_hold_gap [expr {[info exists scan_order_hold_gap] && $scan_order_hold_gap}]
set scan_move_gain 0.5                  ;# ps
if {![info exists scan_segment_leaves]} {
  set scan_segment_leaves 10
}

# A ps short at SS counts a quarter, since a scan link's clock to QN there is about twice that at FF.
set scan_other_corner_weight 0.25

# A scan link keeps about 28 ps of hold at FF at a gap of zero on the routed compact layout, and hold repair pads it
# below 10 ps, so each ps of gap below -18 ps at the hold corner counts ten times. The scan order check holds the
# same limit (SCAN_HOLD_GAP_LIMIT in scripts/scan_order.mk).
if {![info exists scan_hold_gap_limit]} {
  set scan_hold_gap_limit 18
}
set scan_limit_weight 10

proc clock_window {pin corner} {
  utl::redirectStringBegin
  report_arrival -scene $corner -digits 2 [get_pins $pin]
  set text [utl::redirectStringEnd]
  if {![regexp {\((\S+) \^\) r (\S+):(\S+)} $text -> clock early late]} {
    fail "no rising clock arrival at $pin at $corner"
  }
  return [list $early $late]
}

# The clock pins from the root down to a leaf net, each with its late less early arrival at every corner.
proc leaf_clock_path {leaf} {
  set path {}
  set net $leaf
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set pin "[$inst getName]/[[$driver getMTerm] getName]"
    set pessimism {}
    foreach corner $::timing_corners {
      lassign [clock_window $pin $corner] early late
      lappend pessimism [format %.2f [expr {$late - $early}]]
    }
    lappend path [list $pin $pessimism]
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      fail "the clock of [$leaf getName] stops at $pin"
    }
    set net [$input getNet]
  }
  return [lreverse $path]
}

proc shared_pessimism {from to} {
  if {![info exists ::shared($from,$to)]} {
    set shared [lrepeat [llength $::timing_corners] 0.0]
    foreach a $::clock_path($from) b $::clock_path($to) {
      if {$a eq "" || $b eq "" || [lindex $a 0] ne [lindex $b 0]} {
        break
      }
      set shared [lindex $a 1]
    }
    set ::shared($from,$to) $shared
  }
  return $::shared($from,$to)
}

proc hold_gaps {launch capture} {
  set gaps {}
  foreach corner $::timing_corners shared [shared_pessimism $::leaf_of($launch) $::leaf_of($capture)] {
    lappend gaps [expr {$::early_arrival($launch,$corner) - $::arrival($capture,$corner) + $shared}]
  }
  return $gaps
}

# Cost of a link in ps short of a hold gap of zero, weighted by corner and by the limit
proc gap_cost {launch capture} {
  if {![info exists ::leaf_of($launch)]} {
    return 0.0
  }
  set cost 0.0
  foreach corner $::timing_corners gap [hold_gaps $launch $capture] {
    if {$corner eq $::hold_corner} {
      set cost [expr {$cost + max(0.0, -$gap) + $::scan_limit_weight * max(0.0, -$::scan_hold_gap_limit - $gap)}]
    } else {
      set cost [expr {$cost + $::scan_other_corner_weight * max(0.0, -$gap)}]
    }
  }
  return $cost
}

# Ps below the limit at the hold corner
proc limit_shortfall {launch capture} {
  set gap [lindex [hold_gaps $launch $capture] [lsearch -exact $::timing_corners $::hold_corner]]
  return [expr {max(0.0, -$::scan_hold_gap_limit - $gap)}]
}

proc leaf_cost {from to} {
  if {$from eq "" || $to eq ""} {
    return 0.0
  }
  if {![info exists ::leaf_cost($from,$to)]} {
    set best ""
    foreach inst $::leaf_entries($to) {
      set cost [gap_cost $::leaf_exit($from) $inst]
      if {$best eq "" || $cost < $best} {
        set best $cost
        set ::leaf_shortfall($from,$to) [limit_shortfall $::leaf_exit($from) $inst]
      }
    }
    set ::leaf_cost($from,$to) $best
  }
  return $::leaf_cost($from,$to)
}

proc leaf_shortfall {from to} {
  if {$from eq "" || $to eq ""} {
    return 0.0
  }
  leaf_cost $from $to
  return $::leaf_shortfall($from,$to)
}

# The entry of a leaf after a launch: the lowest cost to a tenth of a ps, then the nearest.
proc best_entry {launch leaf} {
  set entry ""
  foreach inst $::leaf_entries($leaf) {
    set score [list [expr {round(10 * [gap_cost $launch $inst])}] [distance $launch $inst]]
    if {$entry eq "" || [lindex $score 0] < [lindex $best 0] ||
        ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
      set entry $inst
      set best $score
    }
  }
  return [list $entry {*}$best]
}

proc order_by_hold_gap {in_buffer order} {
  array unset ::leaf_cost
  array unset ::leaf_shortfall
  array unset ::leaf_exit
  array unset ::leaf_entries
  set members [dict create]
  foreach inst $order {
    dict lappend members $::leaf_of($inst) $inst
    set ::leaf_exit($::leaf_of($inst)) $inst
  }
  dict for {leaf flops} $members {
    set ::leaf_entries($leaf) [lsearch -all -inline -exact -not $flops $::leaf_exit($leaf)]
    if {[llength $::leaf_entries($leaf)] == 0} {
      set ::leaf_entries($leaf) $flops
    }
  }

  # Leaf after leaf
  set remaining [dict keys $members]
  set sequence {}
  set launch $in_buffer
  while {[llength $remaining] > 0} {
    set chosen ""
    foreach leaf $remaining {
      set score [lrange [best_entry $launch $leaf] 1 2]
      if {$chosen eq "" || [lindex $score 0] < [lindex $best 0] ||
          ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
        set chosen $leaf
        set best $score
      }
    }
    lappend sequence $chosen
    set remaining [lsearch -all -inline -exact -not $remaining $chosen]
    set launch $::leaf_exit($chosen)
  }

  # Single leaves moved, each time the first move that gains, until none does
  set count [llength $sequence]
  set moved 1
  while {$moved} {
    set moved 0
    for {set from 0} {$from < $count && !$moved} {incr from} {
      set leaf [lindex $sequence $from]
      set before [expr {$from > 0 ? [lindex $sequence $from-1] : ""}]
      set after [expr {$from < $count - 1 ? [lindex $sequence $from+1] : ""}]
      set removal [expr {-[leaf_cost $before $leaf]}]
      if {$after ne ""} {
        set removal [expr {$removal + [leaf_cost $before $after] - [leaf_cost $leaf $after]}]
      }
      set rest [lreplace $sequence $from $from]
      for {set to 0} {$to < $count} {incr to} {
        if {$to == $from} {
          continue
        }
        set previous [expr {$to > 0 ? [lindex $rest $to-1] : ""}]
        set next [expr {$to < $count - 1 ? [lindex $rest $to] : ""}]
        set insertion [leaf_cost $previous $leaf]
        if {$next ne ""} {
          set insertion [expr {$insertion + [leaf_cost $leaf $next] - [leaf_cost $previous $next]}]
        }
        if {$removal + $insertion < -$::scan_move_gain} {
          set sequence [linsert $rest $to $leaf]
          set moved 1
          break
        }
      }
    }
  }

  # A link that the moves leave below the limit often opens a run of leaves on one late branch, which can only follow
  # each other or open the chain, so the run has to move as a whole. Runs of up to scan_segment_leaves leaves are
  # moved, each time the first move that takes a link above the limit at no greater cost, until none does.
  set moved 1
  while {$moved} {
    set moved 0
    for {set length 2} {$length <= $::scan_segment_leaves && !$moved} {incr length} {
      for {set first 0} {$first + $length <= $count && !$moved} {incr first} {
        set last [expr {$first + $length - 1}]
        set head [lindex $sequence $first]
        set tail [lindex $sequence $last]
        set before [expr {$first > 0 ? [lindex $sequence $first-1] : ""}]
        set after [expr {$last < $count - 1 ? [lindex $sequence $last+1] : ""}]
        set removal [expr {[leaf_cost $before $after] - [leaf_cost $before $head] - [leaf_cost $tail $after]}]
        set short_removal [expr {[leaf_shortfall $before $after] - [leaf_shortfall $before $head] -
          [leaf_shortfall $tail $after]}]
        if {$short_removal >= 0} {
          continue
        }
        set rest [lreplace $sequence $first $last]
        for {set to 0} {$to <= [llength $rest]} {incr to} {
          if {$to == $first} {
            continue
          }
          set previous [expr {$to > 0 ? [lindex $rest $to-1] : ""}]
          set next [expr {$to < [llength $rest] ? [lindex $rest $to] : ""}]
          set insertion [expr {[leaf_cost $previous $head] + [leaf_cost $tail $next] - [leaf_cost $previous $next]}]
          set short_insertion [expr {[leaf_shortfall $previous $head] + [leaf_shortfall $tail $next] -
            [leaf_shortfall $previous $next]}]
          if {$short_removal + $short_insertion < -0.1 && $removal + $insertion < 0} {
            set sequence [linsert $rest $to {*}[lrange $sequence $first $last]]
            set moved 1
            break
          }
        }
      }
    }
  }

  # Flops: the best entry, then nearest neighbour, the exit last
  set launch $in_buffer
  set result {}
  foreach leaf $sequence {
    set entry [lindex [best_entry $launch $leaf] 0]
    set open [lsearch -all -inline -exact -not [dict get $members $leaf] $entry]
    set open [lsearch -all -inline -exact -not $open $::leaf_exit($leaf)]
    set path [list $entry]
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
    if {$::leaf_exit($leaf) ne $entry} {
      lappend path $::leaf_exit($leaf)
    }
    lappend result {*}$path
    set launch [lindex $path end]
  }
  return $result
}

# Mean and worst hold gap of the links between leaves at each corner, and the links below -10 ps at the hold corner
proc gap_summary {orders} {
  set gaps {}
  foreach order $orders {
    foreach launch [lrange $order 0 end-1] capture [lrange $order 1 end] {
      if {$::leaf_of($launch) ne $::leaf_of($capture)} {
        lappend gaps [hold_gaps $launch $capture]
      }
    }
  }
  set figures {}
  foreach corner $::timing_corners {
    set values [lmap link $gaps {lindex $link [lsearch -exact $::timing_corners $corner]}]
    lappend figures [format "%s mean %.1f, worst %.1f ps" $corner \
      [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] [tcl::mathfunc::min {*}$values]]
  }
  set hold_index [lsearch -exact $::timing_corners $::hold_corner]
  set below 0
  foreach link $gaps {
    if {[lindex $link $hold_index] < -10} {
      incr below
    }
  }
  return "[join $figures {; }], $below below -10 ps at $::hold_corner"
}

if {$scan_order_hold_gap} {
  foreach chain $scan_chains {
    foreach inst [lindex $chain 2] {
      foreach corner $timing_corners {
        set early_arrival($inst,$corner) [lindex [clock_window [$inst getName]/CLK $corner] 0]
      }
      if {![info exists clock_path($leaf_of($inst))]} {
        set clock_path($leaf_of($inst)) [leaf_clock_path $leaf_of($inst)]
      }
    }
  }
}

# RESTITCH
# Each SI pin goes onto the QN net of the flop before it, and the scan-out buffer onto that of the last flop. Repair
# buffers left without a load on the old links are removed.
set touched {}
set removed 0
set index 0
set ordered_chains {}
set leaf_orders {}
foreach corner $timing_corners {
  set early_links($corner) {0 0.0}
}
foreach chain $scan_chains {
  lassign $chain in_buffer out_buffer chain_flops head
  set domain $clock_of([lindex $chain_flops 0])
  lassign [link_summary $chain_flops] links_before wire_before
  set order [order_chain $in_buffer $chain_flops]
  if {$scan_order_hold_gap} {
    lappend leaf_orders $order
    set order [order_by_hold_gap $in_buffer $order]
  }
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

if {$scan_order_hold_gap} {
  summary "scan: hold gap of the links between leaves in the order by leaf, [gap_summary $leaf_orders]"
  summary "scan: hold gap of the links between leaves in the order by hold gap, [gap_summary $ordered_chains]"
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

# Clock figures that the order was made with, for the scan order check: a line for each leaf with the clock pins
# from the root and their late less early arrival at each corner, and a line for each flop with its leaf and its
# early and late arrival at each corner.
if {$scan_order_hold_gap} {
  set stream [open [file join $results 4_cts.clocks] w]
  puts $stream "corners $timing_corners"
  foreach leaf [lsort -command compare_names [lmap {name value} [array get clock_path] {set name}]] {
    puts $stream "leaf [$leaf getName] [join [lmap step $clock_path($leaf) {join [list [lindex $step 0] {*}[lindex $step 1]] ,}]]"
  }
  foreach order $ordered_chains {
    foreach inst $order {
      puts $stream "flop [$inst getName] [$leaf_of($inst) getName] [join [lmap corner $timing_corners {
        list $early_arrival($inst,$corner) $arrival($inst,$corner)}]]"
    }
  }
  close $stream
}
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
