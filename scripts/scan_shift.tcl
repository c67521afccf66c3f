#!/usr/bin/env tclsh

set chain_count 8

proc fail {message} {
  puts stderr "scan shift: $message"
  exit 1
}

if {[llength $argv] < 3 || [llength $argv] > 4} {
  fail "usage: scan_shift.tcl CHAIN_FILE NETLIST FOLDER ?SWAP_FILE?"
}
lassign $argv chain_file netlist_file folder swap_file

proc read_file {path} {
  if {[catch {open $path} channel]} {
    fail "cannot read $path"
  }
  set text [read $channel]
  close $channel
  return $text
}

# CHAIN FILE
# One line per scan flop: chain, position from scan_in, instance and cell.
set chains [dict create]
set seen [dict create]
foreach line [split [read_file $chain_file] \n] {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 4} {
    fail "$chain_file: bad line: $line"
  }
  lassign $line chain position instance
  set instance [string map {\\ {}} $instance]
  if {![string is integer -strict $chain] || $chain < 0 || $chain >= $chain_count} {
    fail "$chain_file: chain $chain is not a scan port index"
  }
  if {[dict exists $seen $instance]} {
    fail "$chain_file: $instance appears twice"
  }
  dict set seen $instance 1
  set length [expr {[dict exists $chains $chain] ? [llength [dict get $chains $chain]] : 0}]
  if {$position != $length} {
    fail "$chain_file: chain $chain jumps to position $position"
  }
  dict lappend chains $chain $instance
}

# NETLIST
set netlist [read_file $netlist_file]
set instances [dict create]
foreach {statement cell name} [regexp -all -inline -line {^\s*(\w+)\s+\\?(\S+)\s*\(} $netlist] {
  dict set instances $name $cell
}

# The kit's scan flops drive QN alone, so each flop of a chain inverts the bit it passes on.
# Cells are taken from the netlist, since a later stage may have resized a flop.
set table {}
set lengths {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  if {![dict exists $chains $chain]} {
    fail "$chain_file: chain $chain is missing"
  }
  set inversions 0
  foreach instance [dict get $chains $chain] {
    if {![dict exists $instances $instance]} {
      fail "$instance of the chain file is not in $netlist_file"
    }
    set cell [dict get $instances $instance]
    if {![string match SDF* $cell]} {
      fail "$instance is a $cell in $netlist_file, not a scan flop"
    }
    incr inversions
  }
  set length [llength [dict get $chains $chain]]
  lappend table [format %08x [expr {(($inversions % 2) << 31) | $length}]]
  lappend lengths $length
}
puts "scan shift: the chain file holds chains of [join $lengths {, }] flops"

file mkdir $folder
set channel [open [file join $folder chains.hex] w]
puts $channel [join $table \n]
close $channel

# SWAPPED CONNECTIONS
# The swap file names two flops by chain and position, and their scan inputs are exchanged
# in a copy of the netlist.
if {$swap_file eq ""} {
  exit 0
}

proc scan_input {netlist instance} {
  set start [string first "\\$instance " $netlist]
  if {$start < 0} {
    set start [string first " $instance (" $netlist]
  }
  set end [string first ";" $netlist $start]
  set pin [string first ".SI(" $netlist $start]
  if {$start < 0 || $pin < 0 || $pin > $end} {
    fail "no SI connection of $instance in the netlist"
  }
  set close [string first ")" $netlist $pin]
  return [list [expr {$pin + 4}] [expr {$close - 1}]]
}

set targets {}
foreach line [split [read_file $swap_file] \n] {
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  lassign $line chain position
  if {![dict exists $chains $chain] || $position < 0 || $position >= [llength [dict get $chains $chain]]} {
    fail "$swap_file: chain $chain has no position $position"
  }
  lappend targets [lindex [dict get $chains $chain] $position]
}
if {[llength $targets] != 2} {
  fail "$swap_file: two flops are needed"
}

lassign [scan_input $netlist [lindex $targets 0]] first_start first_end
lassign [scan_input $netlist [lindex $targets 1]] second_start second_end
set first_net [string range $netlist $first_start $first_end]
set second_net [string range $netlist $second_start $second_end]
if {$first_start > $second_start} {
  set netlist [string replace $netlist $first_start $first_end $second_net]
  set netlist [string replace $netlist $second_start $second_end $first_net]
} else {
  set netlist [string replace $netlist $second_start $second_end $first_net]
  set netlist [string replace $netlist $first_start $first_end $second_net]
}

set channel [open [file join $folder netlist.v] w]
puts -nonewline $channel $netlist
close $channel
puts "scan shift: SI of [lindex $targets 0] ($first_net) and [lindex $targets 1] ($second_net) exchanged"
