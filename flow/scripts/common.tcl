source [file join [file dirname [info script]] .. settings.tcl]
# A speed grade's settings change some of those above.
if {[info exists ::env(FLOW_GRADE_SETTINGS)] && $::env(FLOW_GRADE_SETTINGS) ne ""} {
  source $::env(FLOW_GRADE_SETTINGS)
}
set_thread_count $thread_count

set results $::env(RESULTS)
set reports [file join $results reports]
file mkdir $reports

proc fail {message} {
  puts "FLOW ERROR: $message"
  exit 1
}

proc corner_liberty_files {corner} {
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      lappend files [lindex [lsort [glob $::platform_dir/lib/NLDM/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*]] 0]
    }
  }
  lappend files $::platform_dir/lib/NLDM/$::macro_master.lib
  return $files
}

# With corners named, each corner gets its own Liberty set and the SRAM's one typical view.
proc read_libraries {{corners {}}} {
  global tech_lef cell_lefs macro_lef liberty_files
  read_lef $tech_lef
  foreach lef $cell_lefs {
    read_lef $lef
  }
  read_lef $macro_lef
  if {$corners eq ""} {
    foreach lib $liberty_files {
      read_liberty $lib
    }
    return
  }
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_liberty_files $corner] {
      read_liberty -corner $corner $lib
    }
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

# Behind a built tree the constraints count port budgets from the mean clock arrival, so they must
# be read with clock_tree_built set.
proc read_stage {name {corners {}} {tree_built 0}} {
  global results
  read_libraries $corners
  read_db [file join $results $name.odb]
  set ::clock_tree_built $tree_built
  read_constraints $::env(SDC)
  source $::platform_dir/setRC.tcl
  set_wire_rc -clock -layer $::clock_wire_layer
  set_dont_use $::dont_use_cells
}

proc write_stage {name} {
  global results
  write_db [file join $results $name.odb]
  write_def [file join $results $name.def]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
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

# Parasitics of the routed metal go to the timer through a SPEF file.
proc extract_for_timing {spef} {
  if {![info exists ::process_corner]} {
    set ::process_corner X
    define_process_corner -ext_model_index 0 $::process_corner
  }
  extract_parasitics -ext_model_file [file join $::platform_dir rcx_patterns.rules]
  write_spef $spef
  read_spef $spef
}

# The router's own checker, run afresh on the wires as they stand.
proc router_violations {name} {
  set report [file join $::reports $name.rpt]
  drt::check_drc -output_file $report
  set fd [open $report]
  set count [regexp -all -nocase {violation type} [read $fd]]
  close $fd
  return $count
}

# Hold at the ports sees the chip's clock skew between this block and its neighbours, which the block's own tree
# cannot balance. Hold repair therefore runs with every minimum port delay moved by -skew, and the resolved
# constraints are written out and read back, since the port delays refer to a register's clock pin.
proc shift_port_hold_delays {amount} {
  set written [file join $::results port_hold.sdc]
  write_sdc -no_timestamp $written
  set stream [open $written]
  set lines [split [read $stream] \n]
  close $stream
  file delete $written
  set count 0
  set seen {}
  foreach line $lines {
    if {[regexp {^set_(input|output)_delay (-?[0-9.]+) (.* -min .*)$} $line -> kind value rest]} {
      # A port timed against two clocks would lose one of its delays below, where -add_delay is dropped.
      if {![regexp {\[get_ports \{(.*)\}\]$} $rest -> port]} {
        fail "no port in the written constraint: $line"
      }
      if {[dict exists $seen $port]} {
        fail "port $port has more than one minimum delay"
      }
      dict set seen $port 1
      eval [list set_${kind}_delay [expr {$value + $amount}]] [string map {" -add_delay" ""} $rest]
      incr count
    }
  }
  if {$count == 0} {
    fail "no minimum port delay to shift"
  }
  return $count
}

proc repair_hold {} {
  shift_port_hold_delays -$::port_hold_skew
  repair_timing -hold -hold_margin $::hold_margin
  shift_port_hold_delays $::port_hold_skew
}

# Input ports that miss the skew allowance are padded on the net after their input buffer, ahead of any
# logic, so the padding delays only what comes from that port. Hold repair would pad at the register,
# where it also slows the enables that share the capture logic (sym_valid into the frame registers).
proc pad_input_ports {} {
  shift_port_hold_delays -$::port_hold_skew
  set padded 0
  for {set round 1} {$round <= $::port_pad_rounds} {incr round} {
    set added 0
    foreach port [all_inputs -no_clocks] {
      set hold [find_timing_paths -path_delay min -from $port -group_path_count 1]
      if {[llength $hold] == 0 || [[lindex $hold 0] slack] * 1e12 >= $::hold_margin} {
        continue
      }
      set setup [find_timing_paths -path_delay max -from $port -group_path_count 1]
      if {[llength $setup] > 0 && [[lindex $setup 0] slack] * 1e12 < $::port_pad_setup_guard} {
        continue
      }
      set buffer [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $port] -filter "direction == input"]]
      if {[llength $buffer] != 1} {
        continue
      }
      set net [get_nets -of_objects [get_pins -of_objects $buffer -filter "direction == output"]]
      insert_buffer -buffer_cell $::port_pad_buffer -net [get_full_name $net] -buffer_name port_pad -net_name port_pad
      incr added
    }
    if {$added == 0} {
      break
    }
    incr padded $added
    estimate_parasitics -placement
  }
  shift_port_hold_delays $::port_hold_skew
  return $padded
}

proc hold_with_port_skew {} {
  shift_port_hold_delays -$::port_hold_skew
  set worst [sta::worst_slack -min]
  shift_port_hold_delays $::port_hold_skew
  return $worst
}

# REPORTING
set summary {}

# Worst hold at FF on port paths, for the stage reports
proc port_hold_figures {} {
  set corner [lindex $::timing_corners end]
  set figures {}
  foreach {label paths} [list inputs [list -from [all_inputs]] outputs [list -to [all_outputs]]] {
    set found [find_timing_paths -path_delay min {*}$paths -scenes $corner -group_path_count 1 -sort_by_slack]
    lappend figures [format "%s %.1f" $label [expr {[[lindex $found 0] slack] * 1e12}]]
  }
  return "[join $figures {, }] ps at $corner"
}

proc summary {line} {
  lappend ::summary $line
  puts $line
}

proc write_summary {name} {
  set fd [open [file join $::reports $name.rpt] w]
  puts $fd [join $::summary \n]
  close $fd
}

proc slack_figures {{side max}} {
  utl::teeStringBegin
  report_worst_slack -$side -digits 1
  report_tns -$side -digits 1
  set text [utl::teeStringEnd]
  regexp "worst slack $side (\\S+)" $text -> wns
  regexp "tns $side (\\S+)" $text -> tns
  return "WNS $wns ps, TNS $tns ps"
}

proc cell_utilization {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set used 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
      continue
    }
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return [expr {100 * $used / ([microns [$core dx]] * [microns [$core dy]])}]
}

# Insertion and skew as the specification defines them: the rising arrival at every register and SRAM
# clock pin of the clock, midway between early and late, so the derates cancel. Clock gates are not
# counted, since the registers behind them are.
proc specified_skew {clock corner} {
  set head "($clock ^) r "
  set latencies {}
  set missing 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    # Captured without echo, so the log does not take a line for every pin.
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
      incr missing
      continue
    }
    lappend latencies [expr {($early + $late) / 2.0}]
  }
  if {[llength $latencies] == 0} {
    return "clock: $clock at $corner, no register or SRAM clock pin with an arrival"
  }
  set low [tcl::mathfunc::min {*}$latencies]
  set high [tcl::mathfunc::max {*}$latencies]
  return [format "clock: %s at %s, insertion %.1f to %.1f ps, skew %.1f ps over %d register and SRAM clock pins, %d with no arrival" \
    $clock $corner $low $high [expr {$high - $low}] [llength $latencies] $missing]
}

# Latency of each clock at every corner, from the tree's own report, and the arrival at each SRAM
# clock pin, which that report leaves out. The tree's report spans the early arrival at one pin to the
# late arrival at another, both derated, so it is labelled as a window and the specification's figures
# follow it.
proc clock_figures {} {
  foreach corner $::timing_corners {
    utl::teeStringBegin
    report_clock_latency -scenes $corner -digits 1
    set text [utl::teeStringEnd]
    set clock ""
    foreach line [split $text \n] {
      if {[regexp {^Clock (\S+)$} $line -> clock]} {
        set early ""
        continue
      }
      if {$clock ne "" && $early eq "" && [regexp {^\s*(\S+)\s+(\S+) latency$} $line -> early late]} {
        continue
      }
      if {$clock ne "" && $early ne "" && [regexp {^\s*(\S+) skew$} $line -> skew]} {
        summary "clock: $clock at $corner, early to late arrival $early to $late ps over all clock pins, derates in, a window of $skew ps"
        summary [specified_skew $clock $corner]
        set clock ""
      }
    }
    set arrivals {}
    foreach inst [macros] {
      set pin [get_pins [$inst getName]/clk]
      utl::teeStringBegin
      report_arrival -scene $corner -digits 1 $pin
      set text [utl::teeStringEnd]
      if {[regexp {\(core_clk \^\) r (\S+):(\S+)} $text -> early late]} {
        lappend arrivals $early $late
      }
    }
    if {[llength $arrivals] > 0} {
      summary "clock: SRAM clock pins at $corner, [tcl::mathfunc::min {*}$arrivals] to [tcl::mathfunc::max {*}$arrivals] ps"
    }
  }
}
