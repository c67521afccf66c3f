# Timing of a stage's database under another SDC (the speed grade's), one corner a session, with the failing paths
# grouped into classes by start and end unit. Setup at a slow corner, hold at a fast one.
#   RESULTS, SDC: as for the stages; GAP_STAGE: the database's stage name (3_place, 4_cts, 7_final)
#   CORNER: SS or FF; GAP_SPEF: the stage's extracted parasitics, else the placement estimate
#   GAP_OUT: the class table (TSV); GAP_PATHS: how many endpoints are read at most
#   GAP_SLACK_MAX: endpoints below this slack in ps are read (0 by default, the failing ones)
source [file join [file dirname [info script]] common.tcl]

set corner $::env(CORNER)
set stage $::env(GAP_STAGE)
set side [expr {$corner eq "FF" ? "min" : "max"}]
set limit [expr {[info exists ::env(GAP_PATHS)] ? $::env(GAP_PATHS) : 20000}]
set slack_max [expr {[info exists ::env(GAP_SLACK_MAX)] && $::env(GAP_SLACK_MAX) ne "" ? $::env(GAP_SLACK_MAX) : 0}]
set tree_built [expr {$stage ni {1_floorplan 2_pdn 3_place}}]

read_stage $stage [list $corner] $tree_built

# A placed database has no tree, so the placement stage's trial tree is built in this session, as there.
if {!$tree_built} {
  clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0]
  set ::clock_tree_built 1
  read_constraints $::env(SDC)
}
if {[info exists ::env(GAP_SPEF)] && $::env(GAP_SPEF) ne ""} {
  read_spef -corner $corner $::env(GAP_SPEF)
  set parasitics "extracted ($::env(GAP_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# The unit of a pin: the u_ scopes of its instance's name with the lane indices dropped, so that the four lanes of a
# unit form one class; a port is named by its prefix, an SRAM by its bank side.
proc unit_of {pin} {
  set name [get_full_name $pin]
  if {[llength [get_ports -quiet $name]] > 0} {
    regexp {^([a-z]+_[a-z]+|[a-z]+)} $name prefix
    return "port:$prefix"
  }
  set inst [get_full_name [$pin instance]]
  set scopes {}
  foreach part [lrange [split [string map {\\ ""} $inst] .] 0 end-1] {
    regsub {\[\d+\]$} $part {} part
    if {[string match u_* $part] || [string match bank* $part]} {
      lappend scopes $part
    }
  }
  if {[llength $scopes] == 0} {
    return top
  }
  return [join $scopes .]
}

proc where {pin} {
  if {[llength [get_ports -quiet [get_full_name $pin]]] > 0} {
    set term [[ord::get_db_block] findBTerm [get_full_name $pin]]
    set box [$term getBBox]
    return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  }
  set inst [[ord::get_db_block] findInst [get_full_name [$pin instance]]]
  lassign [location $inst] x y
  return [list [microns $x] [microns $y]]
}

set paths [find_timing_paths -path_delay $side -scenes $corner -group_path_count $limit -endpoint_path_count 1 \
  -slack_max $slack_max -sort_by_slack]
array set count {}
foreach path $paths {
  set slack [expr {[$path slack] * 1e12}]
  set start [$path startpoint]
  set end [$path endpoint]
  set key "[unit_of $start]\t[unit_of $end]"
  lassign [where $start] sx sy
  lassign [where $end] ex ey
  if {![info exists count($key)]} {
    set count($key) 0
    set worst($key) $slack
    set tns($key) 0.0
    set sum($key) {0.0 0.0 0.0 0.0}
    set example($key) "[get_full_name $start] -> [get_full_name $end]"
  }
  incr count($key)
  set tns($key) [expr {$tns($key) + min($slack, 0.0)}]
  if {$slack < $worst($key)} {
    set worst($key) $slack
    set example($key) "[get_full_name $start] -> [get_full_name $end]"
  }
  lassign $sum($key) a b c d
  set sum($key) [list [expr {$a + $sx}] [expr {$b + $sy}] [expr {$c + $ex}] [expr {$d + $ey}]]
}

set out [open $::env(GAP_OUT) w]
puts $out "# [expr {$side eq "max" ? "setup" : "hold"}] at $corner, $stage, $::env(SDC), parasitics: $parasitics, endpoints under $slack_max ps"
puts $out "start_unit\tend_unit\tendpoints\tworst_ps\ttns_ps\tstart_x_um\tstart_y_um\tend_x_um\tend_y_um\tworst_path"
set keys [lsort -command {apply {{a b} {expr {$::worst($a) < $::worst($b) ? -1 : ($::worst($a) > $::worst($b))}}}} \
  [array names count]]
set total 0
foreach key $keys {
  lassign $sum($key) a b c d
  set n $count($key)
  incr total $n
  puts $out [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%.1f\t%s" $key $n $worst($key) $tns($key) \
    [expr {$a / $n}] [expr {$b / $n}] [expr {$c / $n}] [expr {$d / $n}] $example($key)]
}
close $out
if {[llength $paths] >= $limit} {
  puts "gap: WARNING the read stopped at $limit endpoints, so the counts are a floor"
}
puts [format "gap: %s at %s on %s: %d endpoints under %s ps in %d classes, %s" \
  [expr {$side eq "max" ? "setup" : "hold"}] $corner $stage $total $slack_max [array size count] [slack_figures $side]]

# PORT GROUPS
# The worst path from each input group and to each output group, at the corner's side.
foreach {direction groups} {from {sym_* ts_in_* s_axi_* m_axi_* core_rst_n axi_rst_n} to {llr_* ts_out_* s_axi_* m_axi_*}} {
  foreach group $groups {
    set ports [get_ports -quiet -filter "direction == [expr {$direction eq "from" ? "input" : "output"}]" $group]
    if {[llength $ports] == 0} {
      continue
    }
    set found [find_timing_paths -path_delay $side -scenes $corner -$direction $ports -group_path_count 1 -sort_by_slack]
    if {[llength $found] == 0} {
      fail "no $side path $direction $group"
    }
    puts [format "gap: port %s %s, worst %s slack %.1f ps" $direction $group \
      [expr {$side eq "max" ? "setup" : "hold"}] [expr {[[lindex $found 0] slack] * 1e12}]]
  }
}
