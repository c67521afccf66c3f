source [file join [file dirname [info script]] common.tcl]

read_pair_libraries
read_verilog $::env(NETLIST)
link_design cpr_pair
read_constraints $::env(SDC)
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# DIE
# The copies stand one on the other with a ring of rows around them for the port buffers.
set engine [$db findMaster $engine_master]
set engine_width [microns [$engine getWidth]]
set engine_height [microns [$engine getHeight]]
set die_width [expr {$ring_west + $engine_width + $ring_east}]
set die_height [expr {$ring_south + 2 * $engine_height + $ring_north}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $row_margin $row_margin [expr {$die_width - $row_margin}] [expr {$die_height - $row_margin}]]
source $platform_dir/openRoad/make_tracks.tcl

# COPIES
# Copy 1 sits exactly on copy 0, in the same orientation, so that each north pin of copy 0 touches
# its south partner of copy 1.
set index 0
foreach name $engine_copies {
  set y [expr {$ring_south + $index * $engine_height}]
  place_macro -macro_name $name -location [list $ring_west $y] -orientation R0 -exact
  [$block findInst $name] setPlacementStatus FIRM
  incr index
}

# M4 TRACKS
# The engine is 136.89 um tall, which is no multiple of the M4 pitch, so copy 1's west and east pins
# would fall 6 nm off the tracks that suit copy 0 and the router could not reach them. The M4 tracks
# therefore restart at copy 1's south edge with copy 1's own phase.
set m4 [[ord::get_db_tech] findLayer M4]
set old_grid [$block findTrackGrid $m4]
set x_origin [lindex [$old_grid getGridX] 0]
set x_step [expr {[lindex [$old_grid getGridX] 1] - $x_origin}]
set y_origin [lindex [$old_grid getGridY] 0]
set y_step [expr {[lindex [$old_grid getGridY] 1] - $y_origin}]
odb::dbTrackGrid_destroy $old_grid
set grid [odb::dbTrackGrid_create $block $m4]
$grid addGridPatternX $x_origin [expr {([dbu $die_width] - $x_origin) / $x_step + 1}] $x_step
set split [dbu [expr {$ring_south + $engine_height}]]
set lower_count [expr {($split - $y_origin) / $y_step - 1}]
$grid addGridPatternY $y_origin $lower_count $y_step
$grid addGridPatternY [expr {$split + $y_origin}] [expr {([dbu $die_height] - $split - $y_origin) / $y_step + 1}] $y_step

proc pin_layer {iterm} {
  return [[lindex [[lindex [[$iterm getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
}

# ABUTMENT CHECK
# Every net between the copies joins one pin of each, of the same layer and x span, touching
# across the shared edge.
set links 0
foreach net [$block getNets] {
  if {[llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [list [lsearch -exact $engine_copies [[$iterm getInst] getName]] $iterm]
  }
  set pins [lsort -integer -index 0 $pins]
  if {[llength $pins] != 2 || [lindex $pins 0 0] != 0 || [lindex $pins 1 0] != 1} {
    fail "net [$net getName] does not join copy 0 to copy 1"
  }
  set lower [[lindex $pins 0 1] getBBox]
  set upper [[lindex $pins 1 1] getBBox]
  set lower_layer [pin_layer [lindex $pins 0 1]]
  set upper_layer [pin_layer [lindex $pins 1 1]]
  if {[$lower xMin] != [$upper xMin] || [$lower xMax] != [$upper xMax] || [$lower yMax] != [$upper yMin] \
    || [$lower_layer getName] ne [$upper_layer getName]} {
    fail [format "net %s: copy 0 pin x %.3f to %.3f top %.3f on %s, copy 1 pin x %.3f to %.3f bottom %.3f on %s" \
      [$net getName] [microns [$lower xMin]] [microns [$lower xMax]] [microns [$lower yMax]] [$lower_layer getName] \
      [microns [$upper xMin]] [microns [$upper xMax]] [microns [$upper yMin]] [$upper_layer getName]]
  }
  incr links
}
puts "abutment: $links nets between the copies, every pin pair at the same x, on one layer, touching"

# ROWS AND TAPS
# Rows remain only in the ring. Each row piece ends in a tap on both sides, so the short rows beside
# the copies are tapped too.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set taps 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} {
      continue
    }
    set tap [$inst getBBox]
    if {[$tap yMin] == [$box yMin] && [$tap xMin] >= [$box xMin] && [$tap xMax] <= [$box xMax]} {
      incr taps
    }
  }
  if {$taps == 0} {
    incr untapped
  }
}
if {$untapped > 0} {
  fail "$untapped rows without a tap"
}
puts "rows: [llength [$block getRows]] pieces in the ring, every one tapped"

# PINS
# A pair port sits at the die edge level with the engine pin that it serves, on the same layer.
# A port shared by both copies (clocks, resets, scan_en) sits midway between their pins, so that its
# two branches are equally long, and moves to the nearest track clear of the other pins.
proc on_track {value layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  set tracks [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set target [dbu $value]
  set best [lindex $tracks 0]
  foreach track $tracks {
    if {abs($track - $target) < abs($best - $target)} {
      set best $track
    }
  }
  return $best
}

proc track_pitch {layer} {
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set grid [[ord::get_db_block] findTrackGrid $tech_layer]
  set tracks [expr {[$tech_layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  return [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
}

proc engine_pins {bterm} {
  set pins {}
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $::engine_master} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc location_of {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc pin_edge {iterm} {
  set pin [$iterm getBBox]
  set outline [[$iterm getInst] getBBox]
  if {[$pin xMin] == [$outline xMin]} {
    return west
  } elseif {[$pin xMax] == [$outline xMax]} {
    return east
  } elseif {[$pin yMin] == [$outline yMin]} {
    return south
  }
  return north
}

set used [dict create west {} east {} south {} north {}]
proc place_port {name edge layer along} {
  global die_width die_height port_pin_length used
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  set pitch [track_pitch $layer]
  set nearest [on_track $along $layer $axis]
  set position $nearest
  set step 0
  while {1} {
    set clear 1
    foreach other [dict get $used $edge] {
      if {abs($other - $position) < 1.5 * $pitch} {
        set clear 0
      }
    }
    if {$clear} {
      break
    }
    incr step
    set position [expr {$nearest + ($step % 2 ? ($step + 1) / 2 : -$step / 2) * $pitch}]
  }
  dict lappend used $edge $position
  set position [microns $position]
  set width [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
  switch $edge {
    west {set location [list [expr {$port_pin_length / 2}] $position]}
    east {set location [list [expr {$die_width - $port_pin_length / 2}] $position]}
    south {set location [list $position [expr {$port_pin_length / 2}]]}
    north {set location [list $position [expr {$die_height - $port_pin_length / 2}]]}
  }
  set size [expr {$axis eq "y" ? [list $port_pin_length $width] : [list $width $port_pin_length]}]
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size
}

set shared {}
set ports 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  set pins [engine_pins $bterm]
  if {[llength $pins] == 0} {
    fail "port [$bterm getName] reaches no engine pin"
  }
  if {[llength $pins] > 1} {
    lappend shared $bterm
    continue
  }
  set iterm [lindex $pins 0]
  set edge [pin_edge $iterm]
  lassign [location_of $iterm] x y
  place_port [$bterm getName] $edge [[pin_layer $iterm] getName] [expr {$edge in {west east} ? $y : $x}]
  incr ports
}
foreach bterm $shared {
  set pins [engine_pins $bterm]
  set edges [lsort -unique [lmap iterm $pins {pin_edge $iterm}]]
  if {[llength $edges] != 1} {
    fail "[$bterm getName] reaches the copies on different edges: $edges"
  }
  set y [expr {([lindex [location_of [lindex $pins 0]] 1] + [lindex [location_of [lindex $pins 1]] 1]) / 2}]
  place_port [$bterm getName] $edges [[pin_layer [lindex $pins 0]] getName] $y
  incr ports
}
puts "pins: $ports ports placed, [llength $shared] of them shared by both copies"

# PORT BUFFERS
# Every port that switches gets a buffer in the ring, between the port and the engine pin. The clock
# ports are left to the clock tree stage.
proc buffer_location {cell bterm} {
  global ring_west ring_south engine_width engine_height port_buffer_gap row_height row_margin
  set master [[ord::get_db] findMaster $cell]
  set width [microns [$master getWidth]]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set row_y [expr {$row_margin + floor(($y - $row_margin) / $row_height) * $row_height}]
  if {$x < $ring_west} {
    return [list [expr {$ring_west - $port_buffer_gap - $width}] $row_y]
  } elseif {$x > $ring_west + $engine_width} {
    return [list [expr {$ring_west + $engine_width + $port_buffer_gap}] $row_y]
  } elseif {$y < $ring_south} {
    return [list [expr {$x - $width / 2}] [expr {$ring_south - $port_buffer_gap - $row_height}]]
  }
  return [list [expr {$x - $width / 2}] [expr {$ring_south + 2 * $engine_height + $port_buffer_gap}]]
}

set buffered 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] ne "SIGNAL" || [lsearch -exact $pair_clocks $name] >= 0} {
    continue
  }
  set cell [expr {[llength [engine_pins $bterm]] > 1 ? $fanout_buffer : $port_buffer}]
  set label [string map {[ _ ] {}} $name]
  insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -location [buffer_location $cell $bterm] \
    -buffer_name port_$label -net_name port_$label
  incr buffered
}
puts "port buffers: $buffered placed next to their ports"

write_stage 1_floorplan
puts [format "floorplan: die %.3f x %.3f um, copies at (%.3f, %.3f) and (%.3f, %.3f)" $die_width $die_height \
  $ring_west $ring_south $ring_west [expr {$ring_south + $engine_height}]]
