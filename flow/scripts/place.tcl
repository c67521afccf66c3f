source [file join [file dirname [info script]] common.tcl]

# Input ports are repaired against budgets shorter by this margin, which the pair's port buffers and the skew between
# its copies take (the constraints add it to every input delay). The final stage reports the budgets alone.
set ::input_setup_margin $input_repair_margin

read_stage 2_pdn
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

set block [ord::get_db_block]
check_macros

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density
foreach blockage [$block getBlockages] {
  odb::dbBlockage_destroy $blockage
}
source [file join [file dirname [info script]] spares.tcl]

# PORT BUFFERS
# Every switching port gets a buffer of its own. The scan ports are still open or tied here and are
# skipped, since the stitch below gives them theirs.
buffer_ports -buffer_cell $port_buffer_cell

# SCAN STITCH
# Each flop's domain is the clock port that its CLK pin reaches back through buffers and clock gates.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Placement may have resized a flop, so scan flops are found by their SI pin, not by their cell.
set domains [dict create]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {$port eq ""} {
    fail "no clock port reaches [$inst getName]/CLK"
  }
  dict lappend domains $port $inst
}

# Chains go to the domains one at a time, each to the domain whose chains are longest at that
# point, which gives the shortest longest chain that keeps the domains apart.
set chains_of [dict create]
dict for {port flops} $domains {
  dict set chains_of $port 1
}
for {set spare [expr {$scan_chain_count - [dict size $domains]}]} {$spare > 0} {incr spare -1} {
  set longest ""
  set length 0
  dict for {port flops} $domains {
    set per_chain [expr {double([llength $flops]) / [dict get $chains_of $port]}]
    if {$per_chain > $length} {
      set longest $port
      set length $per_chain
    }
  }
  dict incr chains_of $longest
}

# A domain is cut into horizontal strips of equal flop count, one chain each. A chain snakes
# through its strip in columns from west to east, from scan_in toward scan_out.
proc order_chain {flops} {
  set column [dbu $::scan_column_width]
  set keyed {}
  foreach inst $flops {
    lassign [location $inst] x y
    set index [expr {$x / $column}]
    lappend keyed [list $index [expr {$index % 2 ? -$y : $y}] $inst]
  }
  return [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {lindex $entry 2}]
}

proc larger_domain {a b} {
  return [expr {[llength [dict get $::domains $b]] - [llength [dict get $::domains $a]]}]
}

set chains {}
foreach port [lsort -command larger_domain [dict keys $domains]] {
  set keyed [lmap inst [dict get $domains $port] {list [lindex [location $inst] 1] $inst}]
  set flops [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}]
  set count [dict get $chains_of $port]
  set total [llength $flops]
  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    lappend chains [list $port [order_chain [lrange $flops $first $last]]]
  }
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $bterm connect $net
  }
  return $net
}

proc port_buffer {name pin_net cell_net direction} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_buffer] scan_port_[string map {[ _ ] {}} $name]]
  set box [[lindex [[$block findBTerm $name] getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - [dbu 2.0], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - [dbu 1.0], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  if {$direction eq "in"} {
    [$buffer findITerm A] connect $pin_net
    [$buffer findITerm Y] connect $cell_net
  } else {
    [$buffer findITerm A] connect $cell_net
    [$buffer findITerm Y] connect $pin_net
  }
}

# Scan ports carry a buffer each, like every other port. scan_out starts out tied low, so its tie
# is cut away and the last flop of the chain drives the port buffer.
set index 0
foreach chain $chains {
  lassign $chain port flops
  set scan_in [port_net $scan_in_port\[$index\]]
  set first_net [odb::dbNet_create $block scan_chain_${index}_in]
  port_buffer $scan_in_port\[$index\] $scan_in $first_net in
  set previous $first_net
  set position 0
  foreach inst $flops {
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      fail "[$inst getName]/SI is already connected"
    }
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_${index}_q$position]
      [$inst findITerm QN] connect $previous
    }
    incr position
  }

  set scan_out [port_net $scan_out_port\[$index\]]
  set driver [driver_of $scan_out]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    [[$driver getInst] findITerm A] connect $previous
  } else {
    if {$driver ne "NULL"} {
      $driver disconnect
    }
    port_buffer $scan_out_port\[$index\] $scan_out $previous out
  }
  incr index
}

foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      set loads [expr {[llength [[$iterm getNet] getITerms]] + [llength [[$iterm getNet] getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
  }
}

# CONSTRAINT CHECK
# Run once the chains are stitched, since an open SI pin counts as an unconstrained endpoint.
utl::teeStringBegin
check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
set setup_report [string trim [utl::teeStringEnd]]
if {$setup_report ne ""} {
  fail "check_setup reports gaps in the constraints"
}

# REPAIR AND DETAILED PLACEMENT
estimate_parasitics -placement
repair_design
repair_timing -setup
detailed_placement
optimize_mirroring
check_placement
global_connect
check_macros
check_supply

write_stage 3_place
write_verilog -remove_cells [list $tap_cell] [file join $results 3_place.v]

# Chain order for the scan shift simulation: chain, position from scan_in, instance and cell.
set fd [open [file join $results 3_place.chains] w]
set index 0
foreach chain $chains {
  set position 0
  foreach inst [lindex $chain 1] {
    puts $fd "$index $position [$inst getName] [[$inst getMaster] getName]"
    incr position
  }
  incr index
}
close $fd

# REPORTS
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 > [file join $reports place_setup.rpt]
summary "timing: setup at SS with ideal clocks, [slack_figures]"

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
summary [format "place: utilization %.2f%% (cells, taps and macros over a core of %.1f um2)" [expr {100 * $used / $core_area}] $core_area]

set index 0
foreach chain $chains {
  summary "scan: chain $index on [lindex $chain 0], [llength [lindex $chain 1]] flops"
  incr index
}

# The bands lie east of the cluster. The north one holds the first pass, accumulators and fitter,
# and the south one the second pass. The channel between the columns holds the read registers.
set cluster_west [$core xMax]
set cluster_east 0
set cluster_south [$core yMax]
set cluster_north 0
foreach inst [macros] {
  set box [$inst getBBox]
  set cluster_west [expr {min($cluster_west, [$box xMin])}]
  set cluster_east [expr {max($cluster_east, [$box xMax] + [dbu $macro_halo])}]
  set cluster_south [expr {min($cluster_south, [$box yMin])}]
  set cluster_north [expr {max($cluster_north, [$box yMax])}]
}
set macro_width [[[lindex [macros] 0] getMaster] getWidth]
set band_edge [expr {[$core yMax] - round($band_north_share * [$core dy])}]
set bands [dict create \
  north [list $cluster_east $band_edge [$core xMax] [$core yMax] $band_north_cells] \
  south [list $cluster_east [$core yMin] [$core xMax] $band_edge $band_south_cells] \
  channel [list [expr {$cluster_west + $macro_width + [dbu $macro_halo]}] $cluster_south \
    [expr {$cluster_east - $macro_width - 2 * [dbu $macro_halo]}] $cluster_north $channel_cells]]
dict for {band spec} $bands {
  lassign $spec x0 y0 x1 y1 patterns
  set inside 0.0
  set unit_total 0.0
  set unit_inside 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    lassign [location $inst] x y
    set here [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
    if {$here} {
      set inside [expr {$inside + $area}]
    }
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        set unit_total [expr {$unit_total + $area}]
        if {$here} {
          set unit_inside [expr {$unit_inside + $area}]
        }
        break
      }
    }
  }
  set band_area [expr {[microns [expr {$x1 - $x0}]] * [microns [expr {$y1 - $y0}]]}]
  summary [format "band %s: density %.1f%% (%.1f of %.1f um2), %.1f%% of its own units' %.1f um2 of cells inside" \
    $band [expr {100 * $inside / $band_area}] $inside $band_area \
    [expr {$unit_total > 0 ? 100 * $unit_inside / $unit_total : 0}] $unit_total]
}

# CLOCK INSERTION ESTIMATE
# A trial tree of LVT buffers on M5 wire values, built in this session only and never written out.
# Its latency stands in for the insertion delay until the clock tree stage measures it.
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0]
estimate_parasitics -placement

# Port budgets count from the mean clock arrival at the registers, which exists only behind a tree,
# so the constraints are read again once it is built.
set ::clock_tree_built 1
read_constraints $::env(SDC)
utl::teeStringBegin
report_clock_latency -digits 1
report_clock_skew -digits 1
set tree_report [utl::teeStringEnd]
set clock ""
foreach line [split $tree_report \n] {
  if {[regexp {^Clock (\S+)$} $line -> clock]} {
    continue
  }
  if {$clock ne "" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
    summary "clock: trial tree insertion of $clock from $early to $late ps"
    set clock ""
  }
}
summary "timing: setup at SS behind the trial tree, [slack_figures]"
report_checks -path_delay max -group_path_count 5 > [file join $reports place_tree_setup.rpt]

set fd [open [file join $reports place_summary.rpt] w]
puts $fd [join $summary \n]
puts $fd \n$tree_report
close $fd
