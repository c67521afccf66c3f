# Release 1.2 (commit 744d455) only: the LINE ECO on the 1.1 layout, kept as the record of that release and no
# longer built, since release 1.3 holds LINE in its RTL.

source [file join [file dirname [info script]] .. flow scripts common.tcl]

# START DATABASE
# The 1.1 final database with its fill, timed at both corners on its own extracted parasitics.
read_libraries $timing_corners
read_db $::env(ECO_START)
set ::clock_tree_built 1
read_constraints $::env(SDC)
source $::platform_dir/setRC.tcl
set_wire_rc -clock -layer $::clock_wire_layer
set_dont_use $::dont_use_cells
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
foreach corner $timing_corners {
  read_spef -corner $corner $::env(ECO_START_SPEF)
}
summary "eco: start $::env(ECO_START), setup [slack_figures max]"
summary "eco: start hold [slack_figures min]"

set block [ord::get_db_block]
set start_cells {}
foreach inst [$block getInsts] {
  if {![string match FILLER* [[$inst getMaster] getName]]} {
    lappend start_cells $inst
  }
}

proc register {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    fail "register $name is not in the start database"
  }
  return $inst
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    fail "[$inst getName]/$pin is not connected"
  }
  return $net
}

# Register outputs are QN, so each of these nets carries the complement of the register's value.
proc complement {name} {
  return [pin_net [register $name] QN]
}

# NEW CELLS
# Cells placed at the register that they serve are kept in anchored, with that register.
set eco_cells {}
set touched_nets {}
set anchored {}

proc add_cell {name master_name connections} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    fail "no cell $master_name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  foreach {pin net} $connections {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      fail "$master_name has no pin $pin"
    }
    $iterm connect $net
    lappend ::touched_nets $net
  }
  lappend ::eco_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  return $net
}

# Moves a register input onto a new net, whose driver the caller adds.
proc reconnect {inst pin net} {
  set iterm [$inst findITerm $pin]
  lappend ::touched_nets [$iterm getNet] $net
  $iterm disconnect
  $iterm connect $net
}

# Each new net and each net whose pins change is routed again, and nothing else.
remove_fillers
global_route -start_incremental

# LINE_LOADED REGISTER
# Cleared by the core reset and set with step 13 of the fit, on the fitter's gated clock. It joins the scan chain
# in front of line_slope[17], its neighbour, and takes that register's clock leaf and scan enable.
set neighbour [register {u_fit.line_slope\[17\]$_DFFE_PP_}]
set loaded_next [add_net eco_line_loaded_next]
set loaded_complement [add_net eco_line_loaded_n]
set loaded [add_cell {u_fit.line_loaded$_DFFE_PP_} SDFHx1_ASAP7_75t_R [list \
  CLK [pin_net $neighbour CLK] SE [pin_net $neighbour SE] SI [pin_net $neighbour SI] D $loaded_next QN $loaded_complement]]
reconnect $neighbour SI $loaded_complement
add_cell eco_line_loaded_logic AOI21x1_ASAP7_75t_R [list \
  A1 $loaded_complement A2 [complement {u_fit.step\[13\]$_DFF_P_}] B [complement {u_core_reset.stage2$_DFF_P_}] \
  Y $loaded_next]

# The chain file of the start gets the new register in front of its neighbour, and the positions after it move up.
# The chain file keeps the database's escaped names, so its lines are split on spaces and not read as Tcl lists.
proc chain_name {inst} {
  return [$inst getName]
}
set chain_lines {}
set inserted 0
set stream [open $::env(ECO_START_CHAINS)]
foreach line [split [string trimright [read $stream] \n] \n] {
  lassign [split $line " "] chain position instance cell
  if {$instance eq [chain_name $neighbour]} {
    set loaded_chain $chain
    lappend chain_lines [list $chain $position [chain_name $loaded] [[$loaded getMaster] getName]]
    set inserted 1
  }
  if {$inserted && $chain eq $loaded_chain} {
    incr position
  }
  lappend chain_lines [list $chain $position $instance $cell]
}
close $stream
if {!$inserted} {
  fail "[chain_name $neighbour] is not in $::env(ECO_START_CHAINS)"
}
set stream [open [file join $results 6_eco.chains] w]
foreach line $chain_lines {
  puts $stream [join $line " "]
}
close $stream
summary "eco: [chain_name $loaded] joins scan chain $loaded_chain in front of [chain_name $neighbour]"

# READ DECODE
# LINE is offset 0x050, word 0x014 of request_addr[11:2], read in state GRANT_READ (2) while the core domain runs.
# sel_line_n is low for such a read, and sel_data_n is low when a refined line is also present.
set request {}
for {set bit 2} {$bit <= 11} {incr bit} {
  dict set request $bit [complement "u_axi.request_addr\\\[$bit\\\]\$_DFFE_PP_"]
}

# The state register drives the AXI ready and valid outputs, so the decode takes it through a buffer placed at the
# register, which keeps the load on those port paths as it was.
set state {}
for {set bit 0} {$bit <= 3} {incr bit} {
  set name "u_axi.state\\\[$bit\\\]\$_DFFE_PP_"
  set buffered [add_net eco_line_state_net_$bit]
  dict set anchored [add_cell eco_line_state_$bit BUFx2_ASAP7_75t_R [list A [complement $name] Y $buffered]] \
    [register $name]
  dict set state $bit $buffered
}
set decode_low_a [add_net eco_line_decode_a_net]
set decode_low_b [add_net eco_line_decode_b_net]
set decode_high [add_net eco_line_decode_c_net]
set decode_miss [add_net eco_line_decode_d_net]
set sel_data_n [add_net eco_line_sel_data_n_net]
add_cell eco_line_decode_a AND5x1_ASAP7_75t_R [list \
  A [dict get $state 0] B [dict get $state 2] C [dict get $state 3] D [dict get $request 2] E [dict get $request 3] \
  Y $decode_low_a]
add_cell eco_line_decode_b AND5x1_ASAP7_75t_R [list \
  A [dict get $request 5] B [dict get $request 7] C [dict get $request 8] D [dict get $request 9] \
  E [dict get $request 10] Y $decode_low_b]
add_cell eco_line_decode_c OR5x1_ASAP7_75t_R [list \
  A [dict get $state 1] B [dict get $request 4] C [dict get $request 6] \
  D [complement {u_core_reset.stage1$_DFF_P_}] E [complement {u_core_reset.stage2$_DFF_P_}] Y $decode_high]
add_cell eco_line_decode_d NAND3x1_ASAP7_75t_R [list \
  A $decode_low_a B $decode_low_b C [dict get $request 11] Y $decode_miss]
add_cell eco_line_sel_data OR3x4_ASAP7_75t_R [list \
  A $decode_miss B $decode_high C $loaded_complement Y $sel_data_n]

# READ RESPONSE
# A read of LINE while the core runs answers OKAY, so rresp_hold[1] is cleared. The gate is placed at its register.
set response [register {u_axi.rresp_hold\[1\]$_DFFE_PP_}]
set response_next [add_net eco_line_rresp_next]
dict set anchored [add_cell eco_line_rresp OA21x2_ASAP7_75t_R [list \
  A1 $decode_miss A2 $decode_high B [pin_net $response D] Y $response_next]] $response
reconnect $response D $response_next

# READ DATA
# Bit k of LINE joins rdata_hold[k] by an OR in front of its D pin, since the old multiplexer gives 0 for word 0x014.
# Bits 31 to 28 repeat slope bit 17. Each OR is placed at its register, so the forwarded read data from m_axi_rdata
# gains the gate's delay and little wire.
set line_bits {}
for {set bit 0} {$bit <= 9} {incr bit} {
  lappend line_bits [complement "u_fit.line_theta0\\\[[expr {$bit + 10}]\\\]\$_DFFE_PP_"]
}
for {set bit 0} {$bit <= 17} {incr bit} {
  lappend line_bits [complement "u_fit.line_slope\\\[$bit\\\]\$_DFFE_PP_"]
}
set terms {}
for {set bit 0} {$bit <= 27} {incr bit} {
  set term [add_net eco_line_term_net_$bit]
  add_cell eco_line_term_$bit NOR2x1_ASAP7_75t_R [list A $sel_data_n B [lindex $line_bits $bit] Y $term]
  lappend terms $term
}
for {set bit 0} {$bit <= 31} {incr bit} {
  set data [register "u_axi.rdata_hold\\\[$bit\\\]\$_DFFE_PP_"]
  set data_next [add_net eco_line_rdata_net_$bit]
  dict set anchored [add_cell eco_line_rdata_$bit OR2x2_ASAP7_75t_R [list \
    A [pin_net $data D] B [lindex $terms [expr {min($bit, 27)}]] Y $data_next]] $data
  reconnect $data D $data_next
}
summary "eco: [llength $eco_cells] cells added"

# PLACEMENT
# Each new cell starts at the mean of the cells on its nets, or at the register it serves, and the legaliser moves only new cells, since every
# start cell is locked while it runs.
proc mean_location {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [location $other_inst] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
    [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]]
}

foreach inst $eco_cells {
  if {[dict exists $anchored $inst]} {
    lassign [location [dict get $anchored $inst]] x y
  } else {
    lassign [mean_location $inst] x y
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst $start_cells {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set far 0
foreach inst $eco_cells {
  if {[dict exists $anchored $inst]} {
    lassign [location [dict get $anchored $inst]] x y
  } else {
    lassign [mean_location $inst] x y
  }
  lassign [location $inst] px py
  set far [expr {max($far, abs($px - $x) + abs($py - $y))}]
}
summary [format "eco: new cells placed, the farthest %.1f um from its target" [microns $far]]

# ROUTING
set touched_nets [lsort -unique $touched_nets]
foreach net $touched_nets {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
summary "eco: [llength $touched_nets] nets to route"
global_route -end_incremental
estimate_parasitics -global_routing
summary "timing: setup after the edit on global routes, [slack_figures max]"
summary "timing: hold after the edit on global routes, [slack_figures min]"

detailed_route -output_drc [file join $reports line_eco_drc.rpt] -verbose 1
global_connect
set drc_count [router_violations line_eco_check]
summary "eco: $drc_count router violations"

# EXTRACTED TIMING
proc electrical_violations {} {
  utl::teeStringBegin
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  return [regexp -all -line {\(VIOLATED\)} [utl::teeStringEnd]]
}

# Worst slack of the paths through the new cells, at one corner
proc eco_path_slack {side corner} {
  set paths [find_timing_paths -path_delay $side -scenes $corner -through [get_pins eco_line_*/Y] \
    -group_path_count 1 -sort_by_slack]
  if {[llength $paths] == 0} {
    fail "no $side path through the new cells at $corner"
  }
  return [format "%.1f" [expr {[[lindex $paths 0] slack] * 1e12}]]
}

proc eco_figures {label} {
  summary "timing: setup $label, [slack_figures max]"
  summary "timing: hold $label, [slack_figures min]"
  summary "timing: port hold $label, [port_hold_figures]"
  summary "timing: through the new cells $label, setup [eco_path_slack max SS] ps at SS, hold [eco_path_slack min FF] ps at FF"
}

set spef [file join $results 6_eco.spef]
extract_for_timing $spef
eco_figures "on extracted wires"
set violations [electrical_violations]
summary "eco: $violations slew, capacitance or fanout violations on extracted wires"

# REPAIR
# A round runs only for a setup miss, a broken limit or hold under the flow's margin. Start cells are held, so repair
# buffers and sizes only around the new cells, and the incremental session routes only the nets that it touches.
set held 0
for {set round 1} {$round <= $eco_rounds} {incr round} {
  if {[sta::worst_slack -max] >= 0 && [hold_with_port_skew] >= $hold_margin && $violations == 0} {
    summary "eco: timing met, no repair round $round"
    break
  }
  if {!$held} {
    foreach inst $start_cells {
      set_dont_touch [get_cells [$inst getName]]
    }
    set held 1
  }
  global_route -start_incremental
  repair_design
  repair_timing -setup -setup_margin 0
  repair_hold
  detailed_placement
  global_route -end_incremental
  detailed_route -output_drc [file join $reports line_eco_drc_$round.rpt] -verbose 1
  extract_for_timing $spef
  set violations [electrical_violations]
  eco_figures "after repair round $round"
  summary "eco: $violations slew, capacitance or fanout violations after repair round $round"
}
if {$held} {
  foreach inst $start_cells {
    unset_dont_touch [get_cells [$inst getName]]
  }
}
foreach corner $timing_corners {
  report_checks -path_delay max -scenes $corner -through [get_pins eco_line_*/Y] -group_path_count 5 \
    > [file join $reports line_eco_setup_$corner.rpt]
  report_checks -path_delay min -scenes $corner -through [get_pins eco_line_*/Y] -group_path_count 5 \
    > [file join $reports line_eco_hold_$corner.rpt]
}

write_stage 6_eco
write_summary line_eco_summary
