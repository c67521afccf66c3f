source [file join [file dirname [info script]] metrics libraries.tcl]

set check handoff-sdc
set out $::env(HANDOFF_OUT)
set step $::env(HANDOFF_STEP)

proc table_path {mode corner side} {
  return [file join $::out ${mode}_${corner}_$side.tsv]
}

# SLACKS OF ONE SESSION
# One mode, one corner and one SDC a session, as the chip team times the block. Besides the worst
# slacks the table holds each clock's and each port's, so a port delay that moved cannot hide behind
# the worst path.
if {$step eq "slacks"} {
  set mode $::env(HANDOFF_MODE)
  set corner $::env(HANDOFF_CORNER)
  set side $::env(HANDOFF_SIDE)
  set sdc $::env(HANDOFF_SDC)
  set netlist $::env(HANDOFF_NETLIST)
  set parasitics $::env(HANDOFF_SPEF)
  require_inputs $check $netlist $parasitics $sdc
  file mkdir $out

  read_physical_libraries
  read_timing_libraries $corner
  read_verilog $netlist
  link_design cpr_engine
  read_spef $parasitics

  # The flow's SDC refers its port delays to the register nearest the mean arrival once the tree is
  # built. A line that stops with an error or names nothing fails the check, because the timer would
  # go on without the rest of the file.
  set ::clock_tree_built 1
  utl::teeStringBegin
  set failed [catch {read_sdc $sdc} message]
  set text [utl::teeStringEnd]
  if {$failed} {
    fail_check $check "$mode $corner $side: $sdc stops with '$message'"
  }
  set problems [regexp -all -inline -line {^.*(ERROR|not found|matches nothing|no objects|no library|ignored).*$} $text]
  if {[llength $problems] > 0} {
    fail_check $check "$mode $corner $side: $sdc [lindex $problems 0]"
  }
  find_timing_paths -path_delay max -group_path_count 1

  set table [open [table_path $mode $corner $side] w]
  puts $table "check\tobject\tslack_ps"
  foreach {kind delay} {setup max hold min} {
    set ends [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
    set worst [expr {[llength $ends] > 0 ? [get_property [lindex $ends 0] slack] : "none"}]
    puts $table "$kind\tworst\t$worst"
    puts "handoff: $mode $corner $side worst $kind [expr {$worst eq "none" ? $worst : [ps $worst]}] ps"
    foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
      set ends [find_timing_paths -path_delay $delay -path_group $clock -group_path_count 1]
      set slack [expr {[llength $ends] > 0 ? [get_property [lindex $ends 0] slack] : "none"}]
      puts $table "$kind\tclock $clock\t$slack"
    }
  }

  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
      continue
    }
    foreach {kind property} {setup max hold min} {
      foreach edge {rise fall} {
        set slack [get_property $port slack_${property}_$edge]
        if {![string is double -strict $slack] || abs($slack) > 1e9} {
          set slack none
        }
        puts $table "$kind\tport $name $edge\t$slack"
      }
    }
  }
  close $table
  exit 0
}

# COMPARISON
# Every slack of the hand-off SDC must match the flow's within the tolerance, and both must time the
# same objects.
set modes $::env(HANDOFF_MODES)
set corners $::env(HANDOFF_CORNERS)
set tolerance $::env(HANDOFF_TOLERANCE)

proc read_table {path} {
  if {![file isfile $path]} {
    fail_check $::check "missing table $path"
  }
  set stream [open $path]
  set lines [split [string trimright [read $stream] \n] \n]
  close $stream
  if {[lindex $lines 0] ne "check\tobject\tslack_ps"} {
    fail_check $::check "$path has no header line"
  }
  set slacks [dict create]
  foreach line [lrange $lines 1 end] {
    set fields [split $line \t]
    if {[llength $fields] != 3 || ([lindex $fields 2] ne "none" && ![string is double -strict [lindex $fields 2]])} {
      fail_check $::check "unparsed line in $path: $line"
    }
    dict set slacks "[lindex $fields 0] [lindex $fields 1]" [lindex $fields 2]
  }
  if {![dict exists $slacks "setup worst"] || ![dict exists $slacks "hold worst"]} {
    fail_check $::check "$path lacks the worst slacks"
  }
  return $slacks
}

set compared 0
set failures {}
set worst_difference 0.0
set worst_place ""
set summaries {}
foreach mode $modes {
  foreach corner $corners {
    set flow [read_table [table_path $mode $corner flow]]
    set handoff [read_table [table_path $mode $corner handoff]]
    set misses 0
    foreach key [lsort -unique [concat [dict keys $flow] [dict keys $handoff]]] {
      if {![dict exists $flow $key] || ![dict exists $handoff $key]} {
        lappend failures "$mode $corner $key timed on one side only"
        incr misses
        continue
      }
      set before [dict get $flow $key]
      set after [dict get $handoff $key]
      if {$before eq "none" || $after eq "none"} {
        if {$before ne $after} {
          lappend failures "$mode $corner $key [expr {$before eq "none" ? "untimed" : [ps $before]}] against [expr {$after eq "none" ? "untimed" : [ps $after]}]"
          incr misses
        }
        continue
      }
      incr compared
      set difference [expr {abs($after - $before)}]
      if {$difference > $worst_difference} {
        set worst_difference $difference
        set worst_place "$mode $corner $key"
      }
      if {$difference > $tolerance} {
        lappend failures "$mode $corner $key [ps $before] against [ps $after] ps"
        incr misses
      }
    }
    set figures [format "%s %s setup %s/%s, hold %s/%s ps" $mode $corner \
      [ps [dict get $flow "setup worst"]] [ps [dict get $handoff "setup worst"]] \
      [ps [dict get $flow "hold worst"]] [ps [dict get $handoff "hold worst"]]]
    puts "handoff: $figures (flow/hand-off), $misses differences over $tolerance ps"
    lappend summaries $figures
  }
}
foreach failure [lrange $failures 0 19] {
  puts "handoff: differs: $failure"
}

set figures "$compared slacks, worst difference [format %.2f $worst_difference] ps"
if {$worst_difference > 0} {
  append figures " at $worst_place"
}
if {[llength $failures] > 0} {
  puts "CHECK $check FAIL [llength $failures] over $tolerance ps, first [lindex $failures 0], $figures"
  exit 1
}
puts "CHECK $check PASS $figures, [join $summaries {; }]"
