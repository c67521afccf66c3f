source [file join [file dirname [info script]] common.tcl]

set mode $::env(HANDOFF_MODE)
set corner $::env(HANDOFF_CORNER)
set written $::env(HANDOFF_SDC)

# SESSION
# One corner a session, as sign-off times the block. The register nearest the mean clock arrival is
# picked afresh at each corner, and its clock path sets the reconvergence credit of every port path, so
# a file resolved with both corners loaded missed the one-corner slacks by up to 13 ps on some ports.
# The parasitics are read first, because the register is picked from the arrivals as the constraints
# are read.
read_libraries [list $corner]
read_db [file join $results 7_final.odb]
read_spef [file join $results 7_final.spef]
set ::clock_tree_built 1
read_constraints $::env(SDC)

set resolved $written.resolved
write_sdc -no_timestamp $resolved
set stream [open $resolved]
set lines [split [string trimright [read $stream] \n] \n]
close $stream
file delete $resolved

# REASONS
# The writer drops comments, so the reasons of the source are copied above the lines they explain.
set stream [open $::env(SDC)]
set source_lines [split [read $stream] \n]
close $stream

proc reason_above {lines pattern} {
  set index [lsearch -regexp $lines $pattern]
  if {$index < 0} {
    fail "no line matches '$pattern' in $::env(SDC)"
  }
  set reason {}
  while {[incr index -1] >= 0 && [string match "#*" [lindex $lines $index]]} {
    if {[regexp {^# [A-Z0-9 ()]+$} [lindex $lines $index]]} {
      break
    }
    set reason [linsert $reason 0 [lindex $lines $index]]
  }
  if {[llength $reason] == 0} {
    fail "no comment above '$pattern' in $::env(SDC)"
  }
  return $reason
}

set reasons [dict create]
dict set reasons {^set_clock_uncertainty -(rise|fall)_from} [reason_above $source_lines {^set_clock_uncertainty .*-from}]
dict set reasons {^set_case_analysis} [reason_above $source_lines {^set_case_analysis}]
dict set reasons {^set_timing_derate .*fakeram} [reason_above $source_lines {^set_timing_derate .*fakeram}]
dict set reasons {^set_(input|output)_delay .*-reference_pin} [list \
  "# Port delays count from the clock at one register, the one nearest the mean clock arrival at $corner on this" \
  "# layout. Another corner picks another register, so it has a file of its own."]

# EDITS
# The writer names the library of the driving cell, where the source leaves the cell to the timer, so
# the name is dropped for a chip library set whose names differ.
set out [list \
  "# Written by the hand-off target from the final layout of cpr_engine, $mode mode at $corner, with the port" \
  "# delays resolved. Nothing else is read."]
set placed {}
foreach line $lines {
  if {[string match "# libraries:*" $line]} {
    continue
  }
  if {[regexp {^set_driving_cell } $line]} {
    set line [regsub { -library \S+} $line {}]
  }
  if {[regexp {^\s*(source|read_\w+)\M} $line]} {
    fail "the written constraints read another file: $line"
  }
  dict for {pattern reason} $reasons {
    if {$pattern ni $placed && [regexp $pattern $line]} {
      lappend out {*}$reason
      lappend placed $pattern
    }
  }
  lappend out $line
}
foreach pattern [dict keys $reasons] {
  if {$pattern ni $placed} {
    fail "no written line matches '$pattern'"
  }
}

set stream [open $written w]
puts $stream [join $out \n]
close $stream

puts "handoff: $written, $mode mode at $corner, [llength $out] lines"
set references {}
foreach line $out {
  if {[regexp {\-clock \[get_clocks \{(\w+)\}\].* -reference_pin \[get_pins \{([^\}]+)\}\]} $line -> clock pin]} {
    lappend references "$clock at $pin"
  }
}
foreach reference [lsort -unique $references] {
  puts "handoff: port delays of $reference"
}
