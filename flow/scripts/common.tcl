source [file join [file dirname [info script]] .. settings.tcl]
set_thread_count $thread_count

set results $::env(RESULTS)
set reports [file join $results reports]
file mkdir $reports

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc read_libraries {} {
  global tech_lef cell_lefs macro_lef liberty_files
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  foreach lib $liberty_files {
    read_liberty $lib
  }
}

# A constraint that names nothing is only a warning to the timer. Capture what read_sdc prints and
# stop on it, so a renamed port or register cannot silently drop its constraint.
proc read_constraints {sdc} {
  utl::teeStringBegin
  read_sdc $sdc
  set text [utl::teeStringEnd]
  set misses [regexp -all -line {not found|matches nothing|no objects} $text]
  if {$misses > 0} {
    fail "$misses constraint(s) in $sdc match nothing"
  }
}

proc read_stage {name} {
  global results
  read_libraries
  read_db [file join $results $name.odb]
  read_constraints $::env(SDC)
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use_cells
}

proc write_stage {name} {
  global results
  write_db [file join $results $name.odb]
  write_def [file join $results $name.def]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc macros {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::macro_master} {
      lappend found $inst
    }
  }
  return [lsort -command compare_names $found]
}

proc compare_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Every macro lies inside the core, on the macro grid, fixed, and clear of the others.
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [dbu $::macro_grid]
  set placed [macros]
  if {[llength $placed] != 8} {
    fail "expected 8 $::macro_master instances, found [llength $placed]"
  }
  foreach inst $placed {
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
      fail "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      fail "macro $name lies outside the core"
    }
    if {([$box yMin] - [$core yMin]) % $grid != 0 || ([$box xMin] - [$core xMin]) % [dbu $::site_width] != 0} {
      fail "macro $name is off the placement grid"
    }
    foreach other $placed {
      if {$other eq $inst} {
        continue
      }
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        fail "macro $name overlaps [$other getName]"
      }
    }
  }
  puts "macros: [llength $placed] placed, inside the core, on grid, no overlap"
}

# Every supply pin of every instance is on its net, and each supply net forms one grid.
proc check_supply {args} {
  set block [ord::get_db_block]
  set open 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ne "POWER" && $type ne "GROUND"} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        incr open
        if {$open <= 10} {
          puts "unconnected supply pin [$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
  }
  if {$open > 0} {
    fail "$open supply pins are unconnected"
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net {*}$args -error_file [file join $::reports power_grid_$net.rpt]} message]} {
      fail "supply net $net: $message"
    }
  }
  puts "supply: every supply pin connected, VDD and VSS grids whole"
}
