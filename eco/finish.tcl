# The ECO's layout from its spliced DEF, checked against the edited one for cells and connections.

source [file join [file dirname [info script]] .. flow scripts common.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def [file join $results 6_eco_spliced.def]
set block [ord::get_db_block]

set fd [open [file join $results eco_touched.txt]]
set touched [split [string trim [read $fd]] \n]
close $fd
set unrouted 0
foreach name $touched {
  set net [$block findNet $name]
  if {[llength [$net getITerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  fail "$unrouted touched nets have no wire"
}

set drc_count [router_violations eco_check]
summary "eco: $drc_count router violations"
if {$drc_count > 0} {
  fail "$drc_count router violations after the ECO's route"
}
check_placement
write_stage 6_eco
write_summary eco_finish_summary
