# Slack of the paths from lane 0's block configuration of each demapper pass into the lanes that read it, one corner a
# session: setup at SS, hold at FF, on the final layout's extracted wires. A pass with no such path fails.
source [file join [file dirname [info script]] ../flow/scripts/common.tcl]

set corner $::env(CORNER)
read_stage 7_final [list $corner] 1
read_spef -corner $corner $::env(LEAD_SPEF)
set side [expr {$corner eq "FF" ? "min" : "max"}]
set failures 0

proc lane_centre {pass lane} {
  set x 0.0
  set y 0.0
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp "^g_pass${pass}\\\\?\\\[$lane\\\\?\\\]\\.u_pass${pass}_demap\\." [$inst getName]]} {
      lassign [location $inst] cx cy
      set x [expr {$x + $cx}]
      set y [expr {$y + $cy}]
      incr count
    }
  }
  return [list [microns [expr {$x / $count}]] [microns [expr {$y / $count}]]]
}

foreach pass {1 2} {
  set lead "g_pass${pass}\\\[0\\\].u_pass${pass}_demap"
  set sources [get_pins -quiet [list $lead.scale_held*/CLK $lead.cost_step_1*/CLK $lead.cost_step_2*/CLK \
    $lead.select_3*/CLK $lead.above_3*/CLK]]
  if {[llength $sources] == 0} {
    puts "lead paths: FAIL pass $pass: no configuration register in lane 0"
    incr failures
    continue
  }
  lassign [lane_centre $pass 0] x0 y0
  foreach lane {0 1 2 3} {
    set ends [get_pins -quiet "g_pass${pass}\\\[$lane\\\].u_pass${pass}_demap.*/D"]
    set paths [find_timing_paths -from $sources -to $ends -path_delay $side -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
      puts "lead paths: FAIL pass $pass lane $lane: no timed path from lane 0's configuration"
      incr failures
      continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    lassign [lane_centre $pass $lane] x y
    puts [format "lead paths: pass %d, lane 0 to lane %d at %s: worst %s slack %.1f ps, lane centres %.0f um apart, %s to %s" \
      $pass $lane $corner [expr {$side eq "max" ? "setup" : "hold"}] $slack [expr {abs($x - $x0) + abs($y - $y0)}] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$slack < 0} {
      incr failures
    }
  }
}
if {$failures} {
  puts "lead paths: FAIL $failures"
  exit 1
}
puts "lead paths: every lane meets timing from lane 0's configuration at $corner"
