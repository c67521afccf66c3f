# Routing of the ECO's nets alone. Every other net is held as special wiring, so the router can neither reroute
# nor move it, and only the touched nets' wiring is taken back into the layout.

source [file join [file dirname [info script]] .. flow scripts common.tcl]
source [file join [file dirname [info script]] settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $::env(ECO_DEF)
set block [ord::get_db_block]

set touched [dict create]
set fd [open $::env(ECO_NETS)]
foreach name [split [string trim [read $fd]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "touched net $name is not in the edited layout"
  }
  dict set touched $name $net
}
close $fd

# In the guide pass every touched net starts bare, so that the global router guides each one whole on the lower
# layers. The route pass keeps the wires that the touched nets still have and follows those guides.
set pass $::env(ECO_PASS)
if {$pass eq "guides"} {
  foreach net [dict values $touched] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

# HELD NETS
set held 0
foreach net [$block getNets] {
  if {[dict exists $touched [$net getName]] || [$net isSpecial]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    set box [$shape getBox]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
summary "eco: $held nets held, [dict size $touched] nets to route"

# ROUTE
# One pass takes the extended nets whose wire climbs above the guides' layers, with the router's top layer at
# theirs, so their wire stays and only the branch is added. The other routes the new nets, the nets routed anew and
# the other extended nets along the guides, with the top layer at the guides'. Antenna repair is left out because it may
# add cells; the sign-off's antenna check judges the result.
set guides [file join $results eco.guide]
if {$pass eq "guides"} {
  set_routing_layers -signal [join $eco_guide_layers -] -clock [join $eco_guide_layers -]
  global_route -verbose
  write_guides $guides
  exit
}
if {$::env(ECO_TOP) eq [lindex $eco_guide_layers 1]} {
  read_guides $guides
}
detailed_route -output_drc [file join $reports eco_route_drc.rpt] -bottom_routing_layer [lindex $eco_guide_layers 0] \
  -top_routing_layer $::env(ECO_TOP) -first_nets [dict keys $touched] -skip_antennas -verbose 1
write_def $::env(ECO_ROUTED)
summary "eco: route up to $::env(ECO_TOP), [router_violations eco_route_check] router violations"
write_summary eco_route_summary
