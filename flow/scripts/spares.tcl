# SPARE CELLS
# Sourced by the placement stage after global placement. The spare register joins a scan chain in the
# stitch below it and becomes a leaf of the clock tree, neither of which a metal-only change can add.
set block [ord::get_db_block]
set db [ord::get_db]

# UNIT REGIONS
# Names are matched without the database's escapes. A pattern with a group (the lane) makes one region
# of each copy.
set region_points [dict create]
set region_clock [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach {label pattern clock} $spare_regions {
    if {[regexp $pattern $name -> lane]} {
      dict lappend region_points $label$lane [location $inst]
      dict set region_clock $label$lane $clock
      break
    }
  }
}
foreach {label pattern clock} $spare_regions {
  if {[lsearch -glob [dict keys $region_points] $label*] < 0} {
    fail "no placed cell matches the spare region $label ($pattern)"
  }
}

# SET POSITIONS
# A region with several sets is cut into strips of equal cell count across its longer side, and each
# set goes to the median point of its strip, or with spare_set_position reach to the point that has the
# reach share of the strip's cells nearest (a unit split between its pin groups has its median off that point).
# A reach point stays out of the macro cluster and its channel, unless the strip's median lies there.
proc percentile {sorted fraction} {
  return [lindex $sorted [expr {int($fraction * ([llength $sorted] - 1))}]]
}

set cluster [list [[$block getCoreArea] xMax] [[$block getCoreArea] yMax] 0 0]
foreach inst [macros] {
  set box [$inst getBBox]
  set halo [dbu $macro_halo]
  lassign $cluster x0 y0 x1 y1
  set cluster [list [expr {min($x0, [$box xMin] - $halo)}] [expr {min($y0, [$box yMin] - $halo)}] \
    [expr {max($x1, [$box xMax] + $halo)}] [expr {max($y1, [$box yMax] + $halo)}]]
}

proc in_cluster {x y} {
  lassign $::cluster x0 y0 x1 y1
  return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc reach_distance {points x y} {
  set distances [lsort -integer [lmap point $points {
    expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}
  }]]
  return [percentile $distances $::spare_reach_share]
}

# A coarse grid over the strip, then a fine one around its best point. Every few cells stand for the rest.
proc reach_point {points} {
  set stride [expr {max(1, [llength $points] / 600)}]
  set sample {}
  for {set i 0} {$i < [llength $points]} {incr i $stride} {
    lappend sample [lindex $points $i]
  }
  set xs [lsort -integer [lmap point $sample {lindex $point 0}]]
  set ys [lsort -integer [lmap point $sample {lindex $point 1}]]
  set best_x [percentile $xs 0.5]
  set best_y [percentile $ys 0.5]
  set anywhere [in_cluster $best_x $best_y]
  set best [reach_distance $sample $best_x $best_y]
  foreach {step span} [list [dbu 4.0] {} [dbu 0.5] [dbu 4.0]] {
    if {$span eq ""} {
      set x_range [list [percentile $xs 0.05] [percentile $xs 0.95]]
      set y_range [list [percentile $ys 0.05] [percentile $ys 0.95]]
    } else {
      set x_range [list [expr {$best_x - $span}] [expr {$best_x + $span}]]
      set y_range [list [expr {$best_y - $span}] [expr {$best_y + $span}]]
    }
    set centre_x $best_x
    set centre_y $best_y
    for {set x [lindex $x_range 0]} {$x <= [lindex $x_range 1]} {incr x $step} {
      for {set y [lindex $y_range 0]} {$y <= [lindex $y_range 1]} {incr y $step} {
        if {!$anywhere && [in_cluster $x $y]} {
          continue
        }
        set distance [reach_distance $sample $x $y]
        if {$distance < $best} {
          set best $distance
          set best_x $x
          set best_y $y
        }
      }
    }
  }
  return [list $best_x $best_y]
}

proc ordered_points {points} {
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {[percentile $xs 0.95] - [percentile $xs 0.05]}]
  set height [expr {[percentile $ys 0.95] - [percentile $ys 0.05]}]
  set axis [expr {$width >= $height ? 0 : 1}]
  return [lsort -integer -index $axis $points]
}

# The cells of strips first_strip to last_strip of count
proc strip_points {ordered count first_strip last_strip} {
  set first [expr {$first_strip * [llength $ordered] / $count}]
  set last [expr {($last_strip + 1) * [llength $ordered] / $count - 1}]
  return [lrange $ordered $first $last]
}

proc centre_of {group} {
  if {$::spare_set_position eq "reach"} {
    return [reach_point $group]
  }
  return [list \
    [percentile [lsort -integer [lmap point $group {lindex $point 0}]] 0.5] \
    [percentile [lsort -integer [lmap point $group {lindex $point 1}]] 0.5]]
}

proc set_points {points count} {
  set ordered [ordered_points $points]
  set centres {}
  for {set strip 0} {$strip < $count} {incr strip} {
    lappend centres [centre_of [strip_points $ordered $count $strip $strip]]
  }
  return $centres
}

# CELLS
# Every input is tied to the value that leaves it without effect on the output (high for AND terms,
# low for OR terms), so a change can use a gate with fewer inputs by lifting only those it needs.
proc tie_level {master pin} {
  switch -glob $master {
    AOI* - AO* {
      return [expr {[string match A* $pin] ? "high" : "low"}]
    }
    OAI* - OA* {
      return [expr {[string match A* $pin] ? "low" : "high"}]
    }
    AND* - NAND* {
      return high
    }
    default {
      return low
    }
  }
}

proc kind_of {master} {
  return [string tolower [regsub {x\d+[a-z]*_ASAP7.*$} $master {}]]
}

set core [$block getCoreArea]
set row [dbu $row_height]
set site [dbu $site_width]
set block_width [dbu $spare_block_width]

# Cells of a set are laid out in rows from the lower left corner of a small block around its point.
proc add_cell {name master_name} {
  global block db cursor_x cursor_y block_x block_width row site
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name for the spares"
  }
  if {$cursor_x + [$master getWidth] > $block_x + $block_width} {
    set cursor_x $block_x
    incr cursor_y $row
  }
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation $cursor_x $cursor_y
  $inst setPlacementStatus PLACED
  incr cursor_x [$master getWidth]
  return $inst
}

proc area_of {inst} {
  set master [$inst getMaster]
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set kept {}
set kept_nets {}
set registers 0
set gates 0
set ties 0
set sets 0
set area 0.0

dict for {region points} $region_points {
  set count [expr {max(1, round(double([llength $points]) / $spare_cells_per_set))}]
  set register_count [expr {($count + $spare_sets_per_register - 1) / $spare_sets_per_register}]
  set register_sets {}
  set register_centres {}
  set ordered [ordered_points $points]
  for {set group 0} {$group < $register_count} {incr group} {
    lappend register_sets [expr {(2 * $group + 1) * $count / (2 * $register_count)}]
    set first_strip [expr {$group * $count / $register_count}]
    set last_strip [expr {($group + 1) * $count / $register_count - 1}]
    lappend register_centres [reach_point [strip_points $ordered $count $first_strip $last_strip]]
  }
  set index 0
  foreach centre [set_points $points $count] {
    lassign $centre x y
    set block_x [expr {max([$core xMin], min([$core xMax] - $block_width, $x - $block_width / 2))}]
    set block_x [expr {[$core xMin] + ($block_x - [$core xMin]) / $site * $site}]
    set cursor_x $block_x
    set cursor_y [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row - 2 * $row}]
    set cursor_y [expr {max([$core yMin], min([$core yMax] - 6 * $row, $cursor_y))}]
    set prefix spare_${region}_$index

    # TIES
    set tie_nets [dict create]
    foreach {level master_name pin} [list high $spare_tie_high H low $spare_tie_low L] {
      set tie [add_cell ${prefix}_tie$level $master_name]
      set net [odb::dbNet_create $block ${prefix}_$level]
      $net setSigType SIGNAL
      [$tie findITerm $pin] connect $net
      dict set tie_nets $level $net
      lappend kept [$tie getName]
      lappend kept_nets [$net getName]
      set area [expr {$area + [area_of $tie]}]
      incr ties
    }

    # GATES
    foreach {master_name number} $spare_gates {
      set kind [kind_of $master_name]
      for {set n 0} {$n < $number} {incr n} {
        set gate [add_cell ${prefix}_${kind}_$n $master_name]
        foreach iterm [$gate getITerms] {
          if {[$iterm isInputSignal]} {
            $iterm connect [dict get $tie_nets [tie_level $master_name [[$iterm getMTerm] getName]]]
          }
        }
        lappend kept [$gate getName]
        set area [expr {$area + [area_of $gate]}]
        incr gates
      }
    }

    # REGISTER
    # The sets of a region are taken in groups, and each group has one register, named after its middle set
    # and placed at the reach point of all the cells of its group's sets, since it serves all of them. CLK
    # joins the port's net before the tree is built, so the tree balances it like any other register. SE goes
    # on scan_en and SI is left for the stitch. The register gets no dont_touch, since the tree builder
    # refuses a sink that carries one.
    set group [lsearch $register_sets $index]
    if {$group >= 0} {
      lassign [lindex $register_centres $group] x y
      set block_x [expr {max([$core xMin], min([$core xMax] - $block_width, $x - $block_width / 2))}]
      set block_x [expr {[$core xMin] + ($block_x - [$core xMin]) / $site * $site}]
      set cursor_x $block_x
      set cursor_y [expr {[$core yMin] + ($y - [$core yMin]) / $row * $row}]
      set cursor_y [expr {max([$core yMin], min([$core yMax] - $row, $cursor_y))}]
      set register [add_cell ${prefix}_register $spare_register]
      [$register findITerm CLK] connect [[$block findBTerm [dict get $region_clock $region]] getNet]
      [$register findITerm SE] connect $scan_enable
      [$register findITerm D] connect [dict get $tie_nets low]
      set area [expr {$area + [area_of $register]}]
      incr registers
    }
    incr index
    incr sets
  }
}

if {$area > $spare_area_limit} {
  fail [format "spare cells take %.1f um2, over the limit of %.1f um2" $area $spare_area_limit]
}

# Repair and resizing leave the gates, ties and tie nets as they are.
set_dont_touch [get_cells $kept]
set_dont_touch [get_nets $kept_nets]

summary [format "spares: %d cells in %d sets over %d regions (%d registers, %d gates, %d ties), %.1f um2" \
  [expr {$registers + $gates + $ties}] $sets [dict size $region_points] $registers $gates $ties $area]
