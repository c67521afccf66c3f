foreach settings $::env(SETTINGS) {
  source $settings
}

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(PLACED_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0
set passes 0

proc result {name ok detail} {
  global failures passes
  if {$ok} {
    incr passes
    puts "floorplan check: $name: ok ($detail)"
  } else {
    incr failures
    puts "floorplan check: $name: FAIL ($detail)"
  }
}

proc um {value} {
  return [expr {double($value) / $::units}]
}

proc area_of {master} {
  return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

# UTILIZATION
# The starting figure counts the floorplan as it left the floorplan stage (the scan-swapped
# netlist, macros and taps) and the spare cells that placement adds, found by name in the placed
# DEF, over the core. The core is the extent of the rows.
proc floorplan_areas {def} {
  set db [ord::get_db]
  set area 0.0
  set x0 1e12
  set y0 1e12
  set x1 -1e12
  set y1 -1e12
  set section ""
  set fd [open $def]
  while {[gets $fd line] >= 0} {
    if {[regexp {^(COMPONENTS|END COMPONENTS)} $line -> word]} {
      set section $word
    } elseif {$section eq "COMPONENTS" && [regexp {^\s*-\s+\S+\s+(\S+)} $line -> master_name]} {
      set area [expr {$area + [area_of [$db findMaster $master_name]]}]
    } elseif {[regexp {^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)} $line -> x y count_x count_y step_x step_y]} {
      set width [expr {$count_x * max($step_x, 1)}]
      set height [expr {round($::row_height * $::units)}]
      set x0 [expr {min($x0, $x)}]
      set y0 [expr {min($y0, $y)}]
      set x1 [expr {max($x1, $x + $width)}]
      set y1 [expr {max($y1, $y + $height * $count_y)}]
    }
  }
  close $fd
  return [list $area [expr {[um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]]
}

lassign [floorplan_areas $::env(FLOORPLAN_DEF)] netlist_area core_area
set spare_area 0.0
set spare_count 0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set spare_area [expr {$spare_area + [area_of [$inst getMaster]]}]
    incr spare_count
  }
}
set starting [expr {($netlist_area + $spare_area) / $core_area}]
if {[info exists utilization_range]} {
  lassign $utilization_range lowest highest
  set wanted_text [format "%.1f%% to %.1f%%" [expr {100 * $lowest}] [expr {100 * $highest}]]
} else {
  set lowest [expr {$core_utilization - 0.01}]
  set highest [expr {$core_utilization + 0.01}]
  set wanted_text [format "%.0f%% +- 1 point" [expr {100 * $core_utilization}]]
}
result "starting utilization" [expr {$starting >= $lowest && $starting <= $highest}] \
  [format "%.2f%% with %d spare cells of %.1f um2, %.2f%% without them, against %s" \
    [expr {100 * $starting}] $spare_count $spare_area [expr {100 * $netlist_area / $core_area}] $wanted_text]

set core [$block getCoreArea]
set used 0.0
foreach inst [$block getInsts] {
  set used [expr {$used + [area_of [$inst getMaster]]}]
}
set placed [expr {$used / ([um [$core dx]] * [um [$core dy]])}]
result "placed utilization" [expr {$placed >= $lowest && $placed <= $place_density}] \
  [format "%.2f%%, at most the placement density %.0f%%" [expr {100 * $placed}] [expr {100 * $place_density}]]

# OUTLINE
set die [$block getDieArea]
set aspect [expr {double([$die dx]) / [$die dy]}]
set wanted [expr {double([lindex $die_aspect 0]) / [lindex $die_aspect 1]}]
if {[info exists aspect_range]} {
  result "outline" [expr {$aspect >= [lindex $aspect_range 0] && $aspect <= [lindex $aspect_range 1]}] \
    [format "%.3f x %.3f um, %.4f against %.2f to %.2f" [um [$die dx]] [um [$die dy]] $aspect {*}$aspect_range]
} else {
  result "outline" [expr {abs($aspect / $wanted - 1) <= 0.01}] \
    [format "%.3f x %.3f um, %.4f against %.4f" [um [$die dx]] [um [$die dy]] $aspect $wanted]
}
if {[info exists die_area_limit]} {
  set die_area [expr {[um [$die dx]] * [um [$die dy]]}]
  result "die area" [expr {$die_area <= $die_area_limit}] [format "%.1f um2, at most %.0f" $die_area $die_area_limit]
}

# MACROS
# Orientation is judged by where the pins end up: every macro must show its pins to the channel
# between the two columns.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $macro_master} {
    lappend macros $inst
  }
}
set channel_x 0.0
foreach inst $macros {
  set box [$inst getBBox]
  set channel_x [expr {$channel_x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $macros]}]
}
set facing 0
set banked 0
set orientations {}
set legal 1
set keepouts 1
foreach inst $macros {
  set box [$inst getBBox]
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set pin_x [[[$inst findITerm clk] getBBox] xMin]
  if {($middle < $channel_x && $pin_x > $middle) || ($middle > $channel_x && $pin_x < $middle)} {
    incr facing
  }
  lappend orientations [$inst getOrient]
  if {[regexp $macro_bank_pattern [$inst getName] -> bank side]} {
    set west [expr {$middle < $channel_x}]
    if {$west == ($side eq "a") && abs([$box yMin] - [lindex [lsort -integer [lmap other $macros {[$other getBBox] yMin}]] 0] - round($bank * $macro_row_pitch * $units)) <= 1} {
      incr banked
    }
  }
  if {[$box xMin] < [$core xMin] || [$box xMax] > [$core xMax] || [$box yMin] < [$core yMin] || [$box yMax] > [$core yMax]} {
    set legal 0
  }
  if {([$box yMin] - [$core yMin]) % round($macro_grid * $units) != 0} {
    set legal 0
  }
  set halo [$inst getHalo]
  set reach [expr {round($macro_halo * $units)}]
  if {$halo eq "NULL" || [$halo xMin] < $reach || [$halo yMin] < $reach || [$halo xMax] < $reach || [$halo yMax] < $reach} {
    set keepouts 0
  }
  set x0 [expr {[$box xMin] - $reach}]
  set y0 [expr {[$box yMin] - $reach}]
  set x1 [expr {[$box xMax] + $reach}]
  set y1 [expr {[$box yMax] + $reach}]
  foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox xMin] < $x1 && [$rbox xMax] > $x0 && [$rbox yMin] < $y1 && [$rbox yMax] > $y0} {
      set keepouts 0
    }
  }
}
result "macro count" [expr {[llength $macros] == 8}] "[llength $macros] $macro_master"
result "macro placement" $legal "inside the core and on the $macro_grid um grid"
result "macro orientation" [expr {$facing == [llength $macros]}] \
  "$facing of [llength $macros] face the channel, orientations [lsort -unique $orientations]"
result "macro banks" [expr {$banked == [llength $macros]}] "$banked of [llength $macros] in the row of their bank, macro A west and B east"
result "macro keep-outs" $keepouts "halo of $macro_halo um on every side and no row within it"

# PINS
proc pin_box {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [[lindex [$bterm getBPins] 0] getBBox]
}

proc pin_layer {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}

proc pin_edge {name} {
  set box [pin_box $name]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} {
    return west
  } elseif {[$box xMax] == [$die xMax]} {
    return east
  } elseif {[$box yMin] == [$die yMin]} {
    return south
  } elseif {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}

set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  incr signal_pins
  set name [$bterm getName]
  set edge ""
  dict for {pattern wanted} $pin_edges {
    if {[string match $pattern $name]} {
      set edge $wanted
      break
    }
  }
  if {$edge eq "" || [pin_edge $name] ne $edge} {
    lappend misplaced "$name on [pin_edge $name]"
  }
}
result "pin edges" [expr {[llength $misplaced] == 0}] \
  "[expr {$signal_pins - [llength $misplaced]}] of $signal_pins on their edge[expr {[llength $misplaced] ? ", [lrange $misplaced 0 4]" : ""}]"

set partners 0
set unaligned {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![regexp {^(s_axi_|ts_in_)(.*)$} $name -> prefix rest]} {
    continue
  }
  set partner [expr {$prefix eq "s_axi_" ? "m_axi_$rest" : "ts_out_$rest"}]
  incr partners
  if {[$block findBTerm $partner] eq "NULL"} {
    lappend unaligned "$partner missing"
    continue
  }
  set south [pin_box $name]
  set north [pin_box $partner]
  if {[$south xMin] != [$north xMin] || [$south xMax] != [$north xMax] || [pin_layer $name] ne [pin_layer $partner]} {
    lappend unaligned $name
  }
}
result "north-south partners" [expr {$partners > 0 && [llength $unaligned] == 0}] \
  "[expr {$partners - [llength $unaligned]}] of $partners pairs at the same x, width and layer[expr {[llength $unaligned] ? ", [lrange $unaligned 0 4]" : ""}]"

proc ordered {bus} {
  set previous -1e12
  for {set bit 0} {[[ord::get_db_block] findBTerm "$bus\[$bit\]"] ne "NULL"} {incr bit} {
    set y [[pin_box "$bus\[$bit\]"] yMin]
    if {$y <= $previous} {
      return 0
    }
    set previous $y
  }
  return [expr {$bit > 0}]
}
result "pin order" [expr {[ordered sym_data] && [ordered llr_data]}] "sym_data and llr_data rise by lane and bit"

# SCAN CHAINS
# Chains are traced from each scan_in port through buffers, SI to QN, to the scan_out port. A
# flop's domain is the clock port that its CLK pin reaches back through buffers and clock gates.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc clock_port {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 64 && $iterm ne "NULL"} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set next [[$driver getInst] findITerm CLK]
    if {$next eq "NULL"} {
      set next [[$driver getInst] findITerm A]
    }
    set iterm $next
  }
  return ""
}

# The next stage of a chain: the SI pin on this net, else the same search behind any buffer or
# inverter that repair has put in. Where no SI pin is found, the output ports reached are returned.
proc next_in_chain {net} {
  set nets [list $net]
  set ports {}
  for {set depth 0} {$depth < 8 && [llength $nets] > 0} {incr depth} {
    set behind {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        if {[[$iterm getMTerm] getName] eq "SI"} {
          return [list flop [$iterm getInst]]
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]] || [string match INV* [[$inst getMaster] getName]]} {
          lappend behind [[$inst findITerm Y] getNet]
        }
      }
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
          lappend ports [$bterm getName]
        }
      }
    }
    set nets [lsearch -all -inline -not $behind NULL]
  }
  return [list ports $ports]
}

set chain_ok 1
set in_chain [dict create]
set lengths [dict create]
set chain_notes {}
for {set index 0} {[$block findBTerm "$scan_in_port\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "$scan_in_port\[$index\]"] getNet]
  set domains {}
  set count 0
  set end ""
  while {$net ne "NULL"} {
    lassign [next_in_chain $net] kind object
    if {$kind eq "ports"} {
      set end [expr {[lsearch -exact $object "$scan_out_port\[$index\]"] >= 0 ? "$scan_out_port\[$index\]" : $object}]
      break
    }
    if {[dict exists $in_chain [$object getName]]} {
      break
    }
    dict set in_chain [$object getName] $index
    lappend domains [clock_port $object]
    incr count
    set net [[$object findITerm QN] getNet]
  }
  set domains [lsort -unique $domains]
  if {$end ne "$scan_out_port\[$index\]" || [llength $domains] != 1 || $count == 0} {
    set chain_ok 0
    lappend chain_notes "chain $index ends at '$end' with $count flops in '$domains'"
    continue
  }
  dict lappend lengths [lindex $domains 0] $count
  lappend chain_notes "$index:[lindex $domains 0]:$count"
}
set chain_count [llength [concat {*}[dict values $lengths]]]

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    incr scan_flops
  }
}
set balanced 1
dict for {domain counts} $lengths {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  if {$longest > (1 + $scan_chain_spread) * $shortest} {
    set balanced 0
  }
}
result "scan chains" [expr {$chain_ok && $chain_count == $scan_chain_count}] "$chain_count chains, each in one domain: $chain_notes"
result "scan coverage" [expr {[dict size $in_chain] == $scan_flops}] "[dict size $in_chain] of $scan_flops scan flops in a chain"
result "scan balance" $balanced "lengths within [expr {round(100 * $scan_chain_spread)}]% inside each domain"

# ROUTING LAYERS
set layer_problems {}
foreach layer [concat $signal_layers $clock_layers] {
  if {[lsearch -exact $allowed_signal_layers $layer] < 0} {
    lappend layer_problems "setting $layer"
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[lsearch -exact $allowed_signal_layers $layer] < 0} {
        lappend layer_problems "[$bterm getName] on $layer"
      }
    }
  }
}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        continue
      }
      set layer [$wire getTechLayer]
      if {[lsearch -exact $allowed_signal_layers [$layer getName]] < 0} {
        lappend layer_problems "[$net getName] on [$layer getName]"
      }
    }
  }
}
result "routing layers" [expr {[llength [lsort -unique $layer_problems]] == 0}] \
  "signals on [join $signal_layers -], clocks on [join $clock_layers -], allowed [lindex $allowed_signal_layers 0]-[lindex $allowed_signal_layers end][expr {[llength $layer_problems] ? ", [lrange [lsort -unique $layer_problems] 0 4]" : ""}]"

puts "floorplan check: $passes of [expr {$passes + $failures}] checks passed"
exit [expr {$failures > 0}]
