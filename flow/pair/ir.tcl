source [file join [file dirname [info script]] common.tcl]

read_pair_libraries {TT}
read_db [file join $results $::env(IR_STAGE).odb]
read_constraints $::env(SDC)
source $platform_dir/setRC.tcl
set_layer_rc -layer M8 -resistance $resistance_m8
set_layer_rc -layer M9 -resistance $resistance_m9
set block [ord::get_db_block]

# BUMPS
# VDD bumps sit over each copy's SRAM cluster and repeat every third of the engine height, so every
# copy of a column meets the same bumps. VSS bumps fill the gaps between them.
set die_width [microns [[$block getDieArea] dx]]
set die_height [microns [[$block getDieArea] dy]]
set engine_height [microns [[[ord::get_db] findMaster $engine_master] getHeight]]
set bump_row_pitch [expr {$engine_height / 3}]

# The SRAM cluster is found in the engine's own DEF, since its abstract does not show it.
proc sram_cluster_center {def} {
  set master [[ord::get_db] findMaster $::macro_master]
  set width [microns [$master getWidth]]
  set height [microns [$master getHeight]]
  set xs {}
  set ys {}
  set fd [open $def]
  while {[gets $fd line] >= 0} {
    if {[regexp {UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
      continue
    }
    if {[regexp "^\\s*- \\S+ $::macro_master \\+ (?:FIXED|PLACED) \\( (\\d+) (\\d+) \\)" $line -> x y]} {
      lappend xs [expr {double($x) / $units}]
      lappend ys [expr {double($y) / $units}]
    }
    if {[string match "END COMPONENTS*" $line]} {
      break
    }
  }
  close $fd
  if {[llength $xs] == 0} {
    fail "no $::macro_master in $def"
  }
  return [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs] + $width) / 2}] \
    [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys] + $height) / 2}]]
}

lassign [sram_cluster_center $::env(ENGINE_DEF)] cluster_x cluster_y
set x0 [expr {$ring_west + $cluster_x}]
set y0 [expr {$ring_south + $cluster_y}]
summary [format "ir: SRAM cluster of each copy centered at (%.2f, %.2f) in the engine" $cluster_x $cluster_y]

proc bump_grid {x_start y_start} {
  global die_width die_height bump_pitch bump_row_pitch
  set bumps {}
  set x [expr {$x_start - floor($x_start / $bump_pitch) * $bump_pitch}]
  for {} {$x < $die_width} {set x [expr {$x + $bump_pitch}]} {
    set y [expr {$y_start - floor($y_start / $bump_row_pitch) * $bump_row_pitch}]
    for {} {$y < $die_height} {set y [expr {$y + $bump_row_pitch}]} {
      lappend bumps [list $x $y]
    }
  }
  return $bumps
}

set bumps [dict create \
  VDD [bump_grid $x0 $y0] \
  VSS [bump_grid [expr {$x0 + $bump_pitch / 2}] [expr {$y0 + $bump_row_pitch / 2}]]]

# FEED POINTS
# Each bump feeds the M9 straps of its net that lie under it, at a few points along each strap.
proc m9_straps {net} {
  set straps {}
  foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        lappend straps [list [microns [expr {([$wire xMin] + [$wire xMax]) / 2}]] [microns [$wire yMin]] [microns [$wire yMax]]]
      }
    }
  }
  return $straps
}

set half [expr {$bump_size / 2}]
set sources [dict create]
dict for {net points} $bumps {
  set straps [m9_straps $net]
  foreach bump $points {
    lassign $bump bx by
    set fed 0
    foreach strap $straps {
      lassign $strap x bottom top
      if {abs($x - $bx) > $half} {
        continue
      }
      for {set y [expr {$by - $half + $bump_feed_step / 2}]} {$y < $by + $half} {set y [expr {$y + $bump_feed_step}]} {
        if {$y > $bottom && $y < $top} {
          dict lappend sources $net [list $x $y]
          incr fed
        }
      }
    }
    if {$fed == 0} {
      fail [format "the %s bump at (%.2f, %.2f) lies over no %s strap" $net $bx $by $net]
    }
  }
}

# The feed points go to the drop analysis here and, as written, to the sign-off configuration.
set fd [open [file join $results power_sources.toml] w]
dict for {net points} $sources {
  set file [open [file join $results $net.vsrc] w]
  foreach point $points {
    puts $file [format "%.3f, %.3f, 1.0, %.2f" {*}$point [expr {$net eq "VDD" ? $supply_volts : 0.0}]]
  }
  close $file
  puts $fd "sources.$net = \["
  puts $fd [join [lmap point $points {format {  ["M9", %.3f, %.3f],} {*}$point}] \n]
  puts $fd "\]"
  summary [format "ir: %s, %d bumps, %d feed points" $net [llength [dict get $bumps $net]] [llength $points]]
}
close $fd

# DROP
foreach copy $engine_copies {
  set_pdnsim_inst_power -inst $copy -power $engine_power
}
set_pdnsim_net_voltage -net VDD -voltage $supply_volts
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
  utl::teeStringBegin
  analyze_power_grid -net $net -vsrc [file join $results $net.vsrc] \
    -voltage_file [file join $reports pair_ir_$net.csv]
  set text [utl::teeStringEnd]
  if {![regexp -line {Worstcase IR drop:\s+(\S+)\s*V} $text -> drop]} {
    fail "no drop figure for $net"
  }
  summary [format "ir: %s worst drop %.2f mV, %.2f%% of %.2f V, at %.0f mW a copy" $net [expr {1000 * $drop}] \
    [expr {100 * $drop / $supply_volts}] $supply_volts [expr {1000 * $engine_power}]]
}
write_summary pair_ir_summary
