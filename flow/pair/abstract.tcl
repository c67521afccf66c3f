source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db $::env(ENGINE_DB)

# Every layer the engine routes on is closed over its whole outline, pins aside, so the pair's own
# wires stay in the ring even where the placed engine has no wire yet.
write_abstract_lef -bloat_occupied_layers $::env(ENGINE_LEF)

set fd [open $::env(ENGINE_LEF)]
set lef [read $fd]
close $fd
foreach layer $engine_layers {
  if {![regexp "LAYER $layer ;\\s+RECT\\s+0 0 " $lef]} {
    fail "the abstract leaves $layer open over the engine"
  }
}
set block [ord::get_db_block]
puts [format "abstract: %s, %.3f x %.3f um, %d pins" [file tail $::env(ENGINE_LEF)] \
  [microns [[$block getDieArea] dx]] [microns [[$block getDieArea] dy]] [llength [$block getBTerms]]]
