# Release 1.4: the STRAY flag and ID revision 2, wired from spare cells of the 1.3 layout. Only connections change:
# no cell is added, removed, moved or resized.

source [file join [file dirname [info script]] .. flow scripts common.tcl]

# START DATABASE
read_libraries
read_db $::env(ECO_START)
set block [ord::get_db_block]
set db [ord::get_db]

# EXISTING FUNCTIONS
# The decodes that the change reads are found in the start netlist by simulation, since their net names follow the
# synthesis run. Each function may come from several nets (buffered copies); the nearest is taken below.
set start_netlist [file join $results eco_start.v]
set taps_file [file join $results eco_taps.tsv]
write_verilog $start_netlist
set liberty_arguments {}
foreach lib $liberty_files {
  lappend liberty_arguments --lib $lib
}
if {[catch {exec python3 [file join [file dirname [info script]] taps.py] $start_netlist {*}$liberty_arguments \
    --taps [file join [file dirname [info script]] stray_taps.txt] \
    --bias {u_axi\.request_addr\[([4-9]|1[01])\]=0.6} --bias {u_axi\.request_addr\[(1[2-7])\]=0.6} \
    --bias {u_axi\.request_addr\[3\]=0.5} --width 4096 \
    -o $taps_file} message]} {
  fail "the function search failed: $message"
}
puts $message

set taps [dict create]
set fd [open $taps_file]
foreach line [split [string trim [read $fd]] \n] {
  lassign [split $line \t] name polarity net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    fail "net $net_name of $name is not in the start database"
  }
  dict lappend taps $name [list $polarity $net]
}
close $fd

# LOOKUPS
source [file join [file dirname [info script]] settings.tcl]
set guide_top [[[$db getTech] findLayer [lindex $eco_guide_layers 1]] getRoutingLevel]

# The highest routing level of a net's wire, 0 if it has none.
proc wire_top {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set top 0
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layer [$via getTopLayer]
    } else {
      set layer [$shape getTechLayer]
    }
    set top [expr {max($top, [$layer getRoutingLevel])}]
  }
  return $top
}
proc register {name} {
  foreach inst [$::block getInsts] {
    if {[regsub {\$_\w+$} [string map {\\ {}} [$inst getName]] {}] eq $name} {
      return $inst
    }
  }
  fail "register $name is not in the start database"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc net_points {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [location [$iterm getInst]]
  }
  return $points
}

proc nearest_point {points target} {
  set best ""
  foreach point $points {
    if {$best eq "" || [distance $point $target] < [distance $best $target]} {
      set best $point
    }
  }
  return $best
}

proc centroid {points} {
  set x 0
  set y 0
  foreach point $points {
    incr x [lindex $point 0]
    incr y [lindex $point 1]
  }
  set count [llength $points]
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

# SPARES
# A spare is free while its output drives nothing, or for a register while its D is on its set's tie.
set spare_pattern {^spare_(.+)_(\d+)_([a-z0-9]+)(?:_(\d+))?$}
proc spare_kind {inst} {
  regexp $::spare_pattern [$inst getName] -> region set kind
  return $kind
}

proc spare_region {inst} {
  regexp $::spare_pattern [$inst getName] -> region
  return $region
}

proc spare_is_free {inst} {
  if {[spare_kind $inst] eq "register"} {
    return [string match spare_*_low [[pin_net $inst D] getName]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp $spare_pattern [$inst getName]] && ![string match *tie* [spare_kind $inst]]} {
    lappend spares $inst
  }
}
set spares [lsort -command compare_names $spares]
if {[llength $spares] == 0} {
  fail "the start database has no spare cells"
}

# A register must also be on the ungated clock of the domain that it joins.
proc spare_clock {inst} {
  set net [pin_net $inst CLK]
  foreach {label pattern clock} $::spare_regions {
    if {[regexp "(^|_)$clock\$" [$net getName]]} {
      return $clock
    }
  }
  return ""
}

proc region_centre {region} {
  set points {}
  foreach inst $::spares {
    if {[spare_region $inst] eq $region} {
      lappend points [location $inst]
    }
  }
  return [centroid $points]
}

proc choose_spare {kind region clock anchor} {
  set best ""
  set best_own 0
  foreach inst $::spares {
    if {[spare_kind $inst] ne $kind || ![spare_is_free $inst] || [dict exists $::taken $inst]} {
      continue
    }
    if {$clock ne "" && [spare_clock $inst] ne $clock} {
      continue
    }
    set own [expr {[spare_region $inst] eq $region}]
    set closer [expr {$best eq "" || [distance [location $inst] $anchor] < [distance [location $best] $anchor]}]
    if {($own && !$best_own) || ($own == $best_own && $closer)} {
      set best $inst
      set best_own $own
    }
  }
  if {$best eq ""} {
    fail "no free spare $kind for region $region"
  }
  dict set ::taken $best 1
  return $best
}

# THE CHANGE
# Each cell: name, unit region, spare kind, and pin sources. A source is a function found above (tap), the QN of
# an RTL register (qn, the complement of its value), the D net of a register as it stands (d), the output of a
# gate (gate), or the QN of a new register (register). Pins left out keep their tie. The register D pins and
# the outputs that replace a register's D are listed after.
set registers {
  stray       frame core_clk
  clear_taken frame core_clk
}
set register_names {stray u_frame.stray clear_taken u_frame.clear_taken}

set gates {
  clear_hold_n     axi   or5   {A {qn u_axi.bvalid_hold} B {qn u_axi.request_wdata[1]} C {qn u_axi.request_wstrb[0]}}
  ctrl_local_n     axi   nand2 {A {tap local} B {tap ctrl_word}}
  clear_request    axi   nor2  {A {gate clear_hold_n} B {gate ctrl_local_n}}
  stray_flag       axi   inv   {A {register stray}}
  status_bit       axi   and5  {A {tap read_grant} B {tap status_word} C {tap core_stage1} D {tap core_stage2}
                                E {gate stray_flag}}
  rdata2_next      axi   or2   {A {d u_axi.rdata_hold[2]} B {gate status_bit}}
  id_read_n        axi   nand2 {A {tap read_grant} B {tap id_word}}
  rdata0_next      axi   oa21  {A1 {d u_axi.rdata_hold[0]} B {gate id_read_n}}
  id_read          axi   inv   {A {gate id_read_n}}
  rdata1_next      axi   or2   {A {d u_axi.rdata_hold[1]} B {gate id_read}}
  start_or_block_n frame nand2 {A {qn u_frame.port_start} B {qn u_frame.in_block}}
  stray_word       frame nor2  {A {qn u_frame.port_valid} B {gate start_or_block_n}}
  keep             frame aoi21 {A1 {gate clear_request} A2 {register clear_taken} B {register stray}}
  stray_next       frame oa21  {A1 {gate keep} A2 {gate stray_word} B {tap core_stage2}}
}

set outputs {
  stray_next    {register stray}
  clear_request {register clear_taken}
  rdata0_next   {d u_axi.rdata_hold[0]}
  rdata1_next   {d u_axi.rdata_hold[1]}
  rdata2_next   {d u_axi.rdata_hold[2]}
}

set pin_map {
  or5 {A A B B C C D D E E} nand2 {A A B B} nor2 {A A B B} inv {A A} and5 {A A B B C C D D E E}
  or2 {A A B B} oa21 {A1 A1 A2 A2 B B} aoi21 {A1 A1 A2 A2 B B}
}

# D nets are read before any pin moves.
set d_nets [dict create]
foreach {name unit kind pins} $gates {
  foreach {pin source} $pins {
    if {[lindex $source 0] eq "d"} {
      dict set d_nets [lindex $source 1] [pin_net [register [lindex $source 1]] D]
    }
  }
}

# PLACEMENT OF THE CHANGE ON THE SPARES
# Registers first, each at the spare of its own region or else nearest to the regions of the gates it joins.
set taken [dict create]
set chosen [dict create]
foreach {name unit clock} $registers {
  set points [list [region_centre $unit]]
  foreach {gate gate_unit kind pins} $gates {
    foreach {pin source} $pins {
      if {$source eq [list register $name]} {
        lappend points [region_centre $gate_unit]
      }
    }
  }
  foreach {gate target} $outputs {
    if {$target eq [list register $name]} {
      foreach {other other_unit kind pins} $gates {
        if {$other eq $gate} {
          lappend points [region_centre $other_unit]
        }
      }
    }
  }
  dict set chosen $name [choose_spare register $unit $clock [centroid $points]]
}

# A source's location, once the cells it comes from are placed: an existing net gives the pin nearest to the
# anchor, a function gives its nearest net.
proc source_net {source anchor} {
  lassign $source type name
  switch $type {
    tap {
      if {![dict exists $::taps $name]} {
        fail "no net of the start database carries $name"
      }
      # A net whose wire stays on the ECO's layers is preferred, then the nearest.
      set best ""
      foreach candidate [dict get $::taps $name] {
        lassign $candidate polarity net
        if {$polarity ne "true"} {
          continue
        }
        set point [nearest_point [net_points $net] $anchor]
        set cost [list [expr {[wire_top $net] > $::guide_top}] [distance $point $anchor]]
        if {$best eq "" || [lindex $cost 0] < [lindex $best_cost 0] ||
            ([lindex $cost 0] == [lindex $best_cost 0] && [lindex $cost 1] < [lindex $best_cost 1])} {
          set best $net
          set best_cost $cost
        }
      }
      if {$best eq ""} {
        fail "no net carries $name in true polarity"
      }
      return $best
    }
    qn {
      return [pin_net [register $name] QN]
    }
    d {
      return [dict get $::d_nets $name]
    }
    gate {
      return [dict get $::gate_nets $name]
    }
    register {
      set inst [dict get $::chosen $name]
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        fail "spare register [$inst getName] has no QN net"
      }
      return $net
    }
  }
}

proc source_point {source anchor} {
  lassign $source type name
  switch $type {
    tap - qn - d {
      return [nearest_point [net_points [source_net $source $anchor]] $anchor]
    }
    gate {
      if {[dict exists $::chosen $name]} {
        return [location [dict get $::chosen $name]]
      }
      return ""
    }
    register {
      return [location [dict get $::chosen $name]]
    }
  }
}

# Gates in order, each anchored on the centre of its unit's spares and the cells its sources come from.
set gate_nets [dict create]
foreach {name unit kind pins} $gates {
  set centre [region_centre $unit]
  set points [list $centre]
  foreach {pin source} $pins {
    set point [source_point $source $centre]
    if {$point ne ""} {
      lappend points $point
    }
  }
  set inst [choose_spare $kind $unit "" [centroid $points]]
  dict set chosen $name $inst
  set net [odb::dbNet_create $block eco_$name]
  $net setSigType SIGNAL
  $inst setDoNotTouch 0
  [$inst findITerm Y] connect $net
  $inst setDoNotTouch 1
  dict set gate_nets $name $net
}

# CONNECTIONS
# Inputs leave their ties for their sources. Nets that lose a pin are routed anew; nets that only gain one keep
# their wires, and the router adds the branch.
set rerouted [dict create]
set extended [dict create]
set new_nets [dict values $gate_nets]

# Spares stay dont_touch once used, so that no later repair resizes or moves them.
proc lift {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::rerouted [$old getName] $old
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  if {[lsearch -exact $::new_nets $net] < 0} {
    dict set ::extended [$net getName] $net
  }
}

foreach {name unit kind pins} $gates {
  set inst [dict get $chosen $name]
  foreach {pin source} $pins {
    set master_pin [dict get [dict get $pin_map $kind] $pin]
    lift [$inst findITerm $master_pin] [source_net $source [location $inst]]
  }
}

foreach {gate target} $outputs {
  lassign $target type name
  switch $type {
    register {
      set inst [dict get $chosen $name]
    }
    d {
      set inst [register $name]
    }
  }
  lift [$inst findITerm D] [dict get $gate_nets $gate]
}
foreach name [dict keys $rerouted] {
  dict unset extended $name
}

# A net that lost a pin is routed anew, since its old wire ends on a pin of another net now.
foreach net [dict values $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}

# RECORD
# Extended nets whose wire climbs above the ECO's layers are routed in a pass of their own with the router's top
# layer at their own, since the router would route them anew below it.
set low [open [file join $results eco_touched_low.txt] w]
set high [open [file join $results eco_touched_high.txt] w]
set all [open [file join $results eco_touched.txt] w]
foreach net [concat $new_nets [dict values $rerouted] [dict values $extended]] {
  puts $all [$net getName]
  if {[dict exists $extended [$net getName]] && [wire_top $net] > $guide_top} {
    puts $high [$net getName]
  } else {
    puts $low [$net getName]
  }
}
close $low
close $high
close $all

# The RTL register that each spare register now holds, for the proofs, which pair registers by name.
set fd [open [file join $results eco_registers.tsv] w]
foreach {name rtl_name} $register_names {
  puts $fd "$rtl_name\t[[dict get $chosen $name] getName]"
}
close $fd

set fd [open [file join $reports eco_spares.tsv] w]
puts $fd "cell\tspare\tkind\tregion\tx_um\ty_um"
foreach name [concat [dict keys $gate_nets] [lmap {name unit clock} $registers {set name}]] {
  set inst [dict get $chosen $name]
  lassign [location $inst] x y
  puts $fd [format "%s\t%s\t%s\t%s\t%.2f\t%.2f" $name [$inst getName] [spare_kind $inst] [spare_region $inst] \
    [microns $x] [microns $y]]
}
close $fd

set used_by_region [dict create]
foreach inst [dict values $chosen] {
  dict incr used_by_region "[spare_region $inst] [spare_kind $inst]"
}
summary "eco: [dict size $chosen] spares used, [join [lmap {key count} $used_by_region {format "%s %d" $key $count}] {, }]"
summary "eco: [llength $new_nets] new nets, [dict size $rerouted] nets routed anew, [dict size $extended] nets extended"
set touched_regions [lsort -unique [lmap inst [dict values $chosen] {spare_region $inst}]]
foreach region $touched_regions {
  set left [dict create]
  foreach inst $spares {
    if {[spare_region $inst] eq $region && [spare_is_free $inst] && ![dict exists $taken $inst]} {
      dict incr left [spare_kind $inst]
    }
  }
  summary "eco: left in region $region, [join [lmap {kind count} $left {format "%s %d" $kind $count}] {, }]"
}
set far 0
foreach name [dict keys $gate_nets] {
  set inst [dict get $chosen $name]
  foreach iterm [[dict get $gate_nets $name] getITerms] {
    set far [expr {max($far, [distance [location $inst] [location [$iterm getInst]]])}]
  }
}
summary [format "eco: longest new connection %.1f um between cell centres" [microns $far]]

write_db [file join $results 6_eco_edit.odb]
write_def [file join $results 6_eco_edit.def]
write_verilog -remove_cells [concat [list $tap_cell] $fill_cells] [file join $results 6_eco_edit.v]
write_summary eco_edit_summary

# ROUTE AND FINISH
# A placed start (the edit alone, for its proof) stops here. A routed one goes on in fresh sessions, since the
# held nets are made special in a copy of the layout read from the edited DEF.
if {![info exists ::env(ECO_ROUTE)] || $::env(ECO_ROUTE) != 1} {
  exit
}
set here [file dirname [info script]]
set tool [info nameofexecutable]
file mkdir [file join $results logs]
proc step {name command} {
  set log [file join $::results logs $name.log]
  if {[catch {exec {*}$command > $log 2>@1}]} {
    fail "$name failed, log $log"
  }
  set fd [open $log]
  foreach line [split [read $fd] \n] {
    if {[string match eco:* $line] || [string match splice:* $line]} {
      puts $line
    }
  }
  close $fd
}
proc route_pass {name pass nets input output top} {
  array set ::env [list ECO_PASS $pass ECO_NETS [file join $::results $nets] ECO_DEF [file join $::results $input] \
    ECO_ROUTED [file join $::results $output] ECO_TOP $top]
  step $name [list $::tool -exit -no_splash [file join $::here route_held.tcl]]
}

proc splice {name base routed nets output} {
  step $name [list python3 [file join $::here splice_nets.py] [file join $::results $base] \
    [file join $::results $routed] [file join $::results $nets] -o [file join $::results $output]]
}

# The extended nets above the guides go first, since their branches may not move once held, and the other nets
# then route around them.
set high_top 0
set fd [open [file join $results eco_touched_high.txt]]
foreach name [split [string trim [read $fd]] \n] {
  if {$name ne ""} {
    set high_top [expr {max($high_top, [wire_top [$block findNet $name]])}]
  }
}
close $fd
route_pass eco_guides guides eco_touched_low.txt 6_eco_edit.def "" [lindex $eco_guide_layers 1]
if {$high_top > 0} {
  set top_layer [[[$db getTech] findRoutingLayer $high_top] getName]
  route_pass eco_route_high route eco_touched_high.txt 6_eco_edit.def 6_eco_routed_high.def $top_layer
  splice eco_splice_high 6_eco_edit.def 6_eco_routed_high.def eco_touched_high.txt 6_eco_high.def
} else {
  file copy -force [file join $results 6_eco_edit.def] [file join $results 6_eco_high.def]
}
route_pass eco_route_low route eco_touched_low.txt 6_eco_high.def 6_eco_routed_low.def [lindex $eco_guide_layers 1]
splice eco_splice_low 6_eco_high.def 6_eco_routed_low.def eco_touched_low.txt 6_eco_spliced.def
step eco_finish [list $tool -exit -no_splash [file join $here finish.tcl]]
file copy -force [file join [file dirname $::env(ECO_START)] 3_place.chains] [file join $results 6_eco.chains]
