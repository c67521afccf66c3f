source [file join [file dirname [info script]] libraries.tcl]

set check clock-check
set limit_corner SS                     ;# limits bind the slow corner only
set corner [env_or CLOCK_CORNER $limit_corner]
set mean_corners [env_or CLOCK_MEAN_CORNERS $limit_corner]
set database [env_or CLOCK_DB ""]
set netlist [env_or CLOCK_NETLIST ""]
set parasitics [env_or CLOCK_SPEF ""]
set edit [env_or CLOCK_EDIT ""]
set limited_clock core_clk              ;# limits bind the core clock only
set insertion_limit $::env(CLOCK_INSERTION_MAX)
set skew_limit $::env(CLOCK_SKEW_MAX)
set out $::env(METRICS_OUT)

# A netlist without a placement has no wires to estimate, so it needs the parasitics.
if {$netlist ne ""} {
  require_inputs $check $netlist $parasitics $::env(CLOCK_SDC)
} else {
  require_inputs $check $database $::env(CLOCK_SDC)
}
if {$parasitics ne ""} {
  require_inputs $check $parasitics
}
if {$edit ne ""} {
  require_inputs $check $edit
}
file mkdir $out

# DESIGN
# Each corner is a session of its own, because the timer mixes the corners of one session.
read_physical_libraries
read_timing_libraries $corner
if {$netlist ne ""} {
  read_verilog $netlist
  link_design $::env(CLOCK_TOP)
} else {
  read_db $database
}
if {$edit ne ""} {
  puts "clock: $edit applied to the database in memory"
  source $edit
}

# Port delays play no part here, so the constraints are read as before the tree and the clocks are
# propagated by hand.
set ::clock_tree_built 0
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if {$parasitics ne ""} {
  read_spef $parasitics
  puts "clock: wires from $parasitics"
} else {
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
  puts "clock: wires estimated from the placement"
}
# The arrival properties are read only after a search has run.
find_timing_paths -path_delay max -group_path_count 1

# LATENCY OF EVERY SINK
# A sink's latency is taken midway between its early and late arrival, as sign-off takes it, so the
# OCV derates of the constraints cancel. SRAM clock pins are sinks like any flop, and so is every
# register behind a clock gate. The gates themselves are cells of the tree and are reported apart.
set table [open [file join $out clock_latency_$corner.tsv] w]
puts $table "clock\tpin\tcell\tlatency_ps"
set means [open [file join $out clock_mean_$corner.tsv] w]
puts $means "clock\tsinks\tmissing\tmean_ps"
set verdicts {}
set failed 0
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set latencies {}
  set macro_latencies {}
  set register_latencies {}
  set earliest_early ""
  set latest_late ""
  set missing 0
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
      incr missing
      continue
    }
    set latency [expr {($early + $late) / 2.0}]
    set name [get_full_name $pin]
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    lappend latencies [list $latency $name]
    if {$cell eq $macro_master} {
      lappend macro_latencies $latency
    } else {
      lappend register_latencies $latency
    }
    if {$earliest_early eq "" || $early < [lindex $earliest_early 0]} {
      set earliest_early [list $early $name]
    }
    if {$latest_late eq "" || $late > [lindex $latest_late 0]} {
      set latest_late [list $late $name]
    }
    puts $table "$clock\t$name\t$cell\t[ps $latency]"
  }

  # Clock gates, which the registers behind them are counted through
  set gate_latencies {}
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "name == CLK"] {
    if {[lsearch -exact [lmap found [get_property $pin clocks] {get_name $found}] $clock] < 0} {
      continue
    }
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[string is double -strict $early] && [string is double -strict $late] && abs($late) < 1e9} {
      lappend gate_latencies [expr {($early + $late) / 2.0}]
    }
  }
  if {[llength $latencies] > 0} {
    set mean [expr {[tcl::mathop::+ {*}[lmap entry $latencies {lindex $entry 0}]] / [llength $latencies]}]
    puts $means "$clock\t[llength $latencies]\t$missing\t[ps $mean]"
  }
  if {$corner ne $limit_corner} {
    puts "clock: $clock at $corner, [llength $latencies] sinks, $missing with no arrival"
    continue
  }
  if {[llength $latencies] == 0} {
    puts "clock: $clock reaches no register"
    if {$clock eq $limited_clock} {
      incr failed
      lappend verdicts "$clock reaches no register"
    }
    continue
  }

  set sorted [lsort -real -index 0 $latencies]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  puts "clock: $clock at $corner, [llength $latencies] sinks, insertion [ps $earliest] to [ps $latest] ps, skew [ps $skew] ps"
  puts "clock: $clock earliest at $earliest_pin, latest at $latest_pin"
  if {[llength $macro_latencies] > 0} {
    set low [tcl::mathfunc::min {*}$macro_latencies]
    set high [tcl::mathfunc::max {*}$macro_latencies]
    puts "clock: $clock at the [llength $macro_latencies] SRAM clock pins, [ps $low] to [ps $high] ps"
  }

  # Other readings of the same tree, which differ from the skew above by what they count
  if {[llength $register_latencies] > 0} {
    set low [tcl::mathfunc::min {*}$register_latencies]
    set high [tcl::mathfunc::max {*}$register_latencies]
    puts "clock: $clock at the [llength $register_latencies] registers alone, [ps $low] to [ps $high] ps,\
      skew [ps [expr {$high - $low}]] ps, as sign-off counts without the SRAM clock pins"
  }
  puts "clock: $clock early arrival [ps [lindex $earliest_early 0]] ps at [lindex $earliest_early 1],\
    late arrival [ps [lindex $latest_late 0]] ps at [lindex $latest_late 1],\
    a window of [ps [expr {[lindex $latest_late 0] - [lindex $earliest_early 0]}]] ps with both derates, as the layout stages report"
  if {[llength $gate_latencies] > 0} {
    set low [tcl::mathfunc::min {*}$gate_latencies]
    set high [tcl::mathfunc::max {*}$gate_latencies]
    puts "clock: $clock at the [llength $gate_latencies] clock gates, [ps $low] to [ps $high] ps, not counted as sinks"
  }
  if {$missing > 0} {
    puts "clock: $clock has $missing sinks with no arrival"
  }

  if {$clock ne $limited_clock} {
    continue
  }
  set figures "$clock insertion [ps $earliest] to [ps $latest] ps (limit $insertion_limit), skew [ps $skew] ps (limit $skew_limit)\
    over [llength $latencies] register and SRAM clock pins"
  if {$latest > $insertion_limit || $skew > $skew_limit || $missing > 0} {
    incr failed
  }
  if {$missing > 0} {
    append figures ", $missing sinks unclocked"
  }
  lappend verdicts $figures
}
close $table
close $means
if {$corner ne $limit_corner} {
  exit 0
}

# MEAN INSERTION AT EVERY CORNER
# The other corners' sessions run first and leave their tables here. A clock that has no mean at some
# corner, or one taken over only part of its sinks, fails the check.
set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
foreach mean_corner $mean_corners {
  set path [file join $out clock_mean_$mean_corner.tsv]
  if {![file isfile $path]} {
    puts "clock: no table of mean insertion at $mean_corner"
    continue
  }
  set stream [open $path]
  gets $stream
  while {[gets $stream line] >= 0} {
    lassign [split $line \t] clock sinks missing mean
    if {$missing eq "0" && [string is double -strict $mean]} {
      set corner_mean($clock,$mean_corner) $mean
    }
  }
  close $stream
}
foreach clock $clocks {
  set figures {}
  foreach mean_corner $mean_corners {
    if {[info exists corner_mean($clock,$mean_corner)]} {
      lappend figures "$mean_corner $corner_mean($clock,$mean_corner) ps"
    } else {
      lappend figures "$mean_corner not read"
      incr failed
      lappend verdicts "no mean insertion of $clock at $mean_corner"
    }
  }
  puts "clock: mean insertion $clock [join $figures {, }]"
}

if {[llength $verdicts] == 0} {
  fail_check $check "no clock named $limited_clock"
}
puts "CHECK $check [expr {$failed ? "FAIL" : "PASS"}] [join $verdicts {, }]"
exit [expr {$failed ? 1 : 0}]
