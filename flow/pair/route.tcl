source [file join [file dirname [info script]] common.tcl]

read_pair_stage 4_cts $timing_corners 1
set block [ord::get_db_block]

# GLOBAL ROUTE
set_global_routing_layer_adjustment [join $pair_signal_layers -] $global_route_adjustment
utl::teeStringBegin
global_route -congestion_report_file [file join $reports pair_congestion.rpt] -verbose
set global_report [utl::teeStringEnd]
if {![regexp -line {^Total\s+\d+\s+\d+\s+\S+\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $global_report -> overflow]} {
  fail "no congestion report from the global route"
}
estimate_parasitics -global_routing
summary "route: global route overflow $overflow"
summary "timing: setup at global route, [slack_figures max]"
summary "timing: hold at global route, [slack_figures min]"
if {$overflow > 0} {
  fail "global route overflows by $overflow, see [file join $reports pair_congestion.rpt]"
}

# DETAILED ROUTE
detailed_route -output_drc [file join $reports pair_route_drc.rpt] -droute_end_iter 64 -verbose 1
check_placement

# LINKS
# A net between the copies needs no wire, since its two pins touch across the shared edge. Each gets
# a wire from pin centre to pin centre anyway, lying wholly inside the pin shapes, so that extraction
# finds every net routed.
set linked 0
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength [$net getBTerms]] > 0 || [llength $iterms] != 2 || [$net getWire] ne "NULL"} {
    continue
  }
  if {[lsort [lmap iterm $iterms {[$iterm getInst] getName}]] ne [lsort $engine_copies]} {
    continue
  }
  set layer [[lindex [[lindex [[[lindex $iterms 0] getMTerm] getMPins] 0] getGeometry] 0] getTechLayer]
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  foreach iterm $iterms {
    set box [$iterm getBBox]
    $encoder addPoint [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $encoder end
  incr linked
}
summary "route: $linked nets between the copies wired inside their touching pins"

utl::teeStringBegin
detailed_route -check_only
regexp {Number of violations = (\d+)} [utl::teeStringEnd] -> violations
global_connect

write_stage 5_route
summary "route: $violations router violations after detailed route"
write_summary pair_route_summary
