source [file join [file dirname [info script]] libraries.tcl]

set check clock-check
set corner SS
set database [env_or CLOCK_DB ""]
set parasitics [env_or CLOCK_SPEF ""]
set edit [env_or CLOCK_EDIT ""]
set limited_clock core_clk              ;# limits bind the core clock only
set insertion_limit $::env(CLOCK_INSERTION_MAX)
set skew_limit $::env(CLOCK_SKEW_MAX)
set out $::env(METRICS_OUT)

require_inputs $check $database $::env(CLOCK_SDC)
if {$parasitics ne ""} {
  require_inputs $check $parasitics
}
if {$edit ne ""} {
  require_inputs $check $edit
}
file mkdir $out

# DESIGN
read_physical_libraries
read_timing_libraries $corner
read_db $database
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
# OCV derates of the constraints cancel. SRAM clock pins are sinks like any flop.
set table [open [file join $out clock_latency.tsv] w]
puts $table "clock\tpin\tcell\tlatency_ps"
set verdicts {}
set failed 0
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set latencies {}
  set macro_latencies {}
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
    }
    puts $table "$clock\t$name\t$cell\t[ps $latency]"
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
  if {$missing > 0} {
    puts "clock: $clock has $missing sinks with no arrival"
  }

  if {$clock ne $limited_clock} {
    continue
  }
  set figures "$clock insertion [ps $earliest] to [ps $latest] ps (limit $insertion_limit), skew [ps $skew] ps (limit $skew_limit)"
  if {$latest > $insertion_limit || $skew > $skew_limit || $missing > 0} {
    incr failed
  }
  if {$missing > 0} {
    append figures ", $missing sinks unclocked"
  }
  lappend verdicts $figures
}
close $table

if {[llength $verdicts] == 0} {
  fail_check $check "no clock named $limited_clock"
}
puts "CHECK $check [expr {$failed ? "FAIL" : "PASS"}] [join $verdicts {, }]"
exit [expr {$failed ? 1 : 0}]
