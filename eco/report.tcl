# The ECO's new paths and wires on the final layout, one corner a session as the views are written.

source [file join [file dirname [info script]] .. flow scripts common.tcl]

set corner $::env(CORNER)
read_stage 7_final [list $corner] 1
read_spef -corner $corner [file join $results 7_final.spef]
set block [ord::get_db_block]

set fd [open [file join $results eco_touched.txt]]
set new_nets {}
foreach name [split [string trim [read $fd]] \n] {
  if {[string match eco_* $name]} {
    lappend new_nets $name
  }
}
close $fd

# NEW PATHS
# Each new net's worst path, at the corner's own side: setup at the slow corner, hold at the fast one.
set side [expr {$corner eq "FF" ? "min" : "max"}]
set report [open [file join $reports eco_paths_$corner.tsv] w]
puts $report "net\tside\tslack_ps\tstartpoint\tendpoint"
set worst ""
foreach name $new_nets {
  set paths [find_timing_paths -path_delay $side -scenes $corner -through [get_nets $name] -group_path_count 1 \
    -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $side path through $name at $corner"
  }
  set path [lindex $paths 0]
  set slack [expr {[$path slack] * 1e12}]
  puts $report [format "%s\t%s\t%.1f\t%s\t%s" $name $side $slack [get_full_name [$path startpoint]] \
    [get_full_name [$path endpoint]]]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
    set worst_net $name
  }
}
close $report
summary [format "eco: worst %s slack through the new nets at %s %.1f ps (%s)" \
  [expr {$side eq "max" ? "setup" : "hold"}] $corner $worst $worst_net]

# LONGEST NEW WIRE
# Wire length from the routed shapes, and its delay as the arrival at the farthest load less that at the driver.
proc wire_length {net} {
  set length 0
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {![$shape isVia]} {
      set box [$shape getBox]
      incr length [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    }
  }
  return $length
}

set longest ""
foreach name $new_nets {
  set length [wire_length [$block findNet $name]]
  if {$longest eq "" || $length > $longest} {
    set longest $length
    set longest_net $name
  }
}
set net [$block findNet $longest_net]
set driver [driver_of $net]
set source_pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
set delay 0
foreach iterm [$net getITerms] {
  if {[$iterm isInputSignal]} {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set load_arrival [get_property $pin arrival_max]
    set driver_arrival [get_property $source_pin arrival_max]
    if {$load_arrival ne "" && $driver_arrival ne ""} {
      set delay [expr {max($delay, $load_arrival - $driver_arrival)}]
    }
  }
}
summary [format "eco: longest new wire %s, %.1f um, %.1f ps from driver pin to farthest load at %s" \
  $longest_net [microns $longest] $delay $corner]
write_summary eco_report_$corner
