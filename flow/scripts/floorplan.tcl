source [file join [file dirname [info script]] common.tcl]

read_libraries
read_verilog $::env(NETLIST)
link_design cpr_engine
read_constraints $::env(SDC)
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set db [ord::get_db]

# SCAN FLOP SWAP
# The plain flops have no scan twin with the same pins, so each one is rebuilt as its SDFH twin and
# renamed back. SE joins scan_en now and SI stays open until the chains are stitched after placement.
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} {
    continue
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block [$db findMaster [dict get $scan_flop_map $master_name]] scan_swap_$swapped]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  incr swapped
}
set plain {}
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    lappend plain [$inst getName]
  }
}
if {$swapped == 0 || [llength $plain] > 0} {
  fail "$swapped flops swapped, [llength $plain] left without a scan twin: [lrange $plain 0 4]"
}
puts "scan swap: $swapped flops"


# CORE SIZE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

# The outline was fixed at RTL freeze, so the die is given and the utilization follows from the netlist.
# The core sits inside the die at a fixed margin, on whole sites and rows.
proc size_floorplan {die_width die_height} {
  global core_margin site row_height site_width
  set m $core_margin
  set core_width [expr {$die_width - 2 * $m}]
  set core_height [expr {$die_height - 2 * $m}]
  if {abs([snap $core_width $site_width] - $core_width) > 1e-6 || abs([snap $core_height $row_height] - $core_height) > 1e-6} {
    fail "core of $core_width x $core_height um is not on whole sites and rows"
  }
  initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $m $m [expr {$m + $core_width}] [expr {$m + $core_height}]]
  return [list $core_width $core_height]
}

proc tap_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_cell} {
      set master [$inst getMaster]
      set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    }
  }
  return $area
}

proc remove_taps {} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $::tap_cell} {
      odb::dbInst_destroy $inst
    }
  }
}

# MACRO CLUSTER
# Bank b takes row b of the cluster, counted from the south, with macro A (lanes 0 and 1) west and
# macro B (lanes 2 and 3) east. The west column is mirrored so that both columns face the channel.
proc place_cluster {} {
  global macro_grid macro_row_pitch macro_channel macro_west_space site_width macro_bank_pattern
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x0 [microns [$core xMin]]
  set y0 [microns [$core yMin]]
  set core_height [expr {[microns [$core yMax]] - $y0}]

  set placed [macros]
  set macro_width [microns [[[lindex $placed 0] getMaster] getWidth]]
  set macro_height [microns [[[lindex $placed 0] getMaster] getHeight]]
  set cluster_height [expr {3 * $macro_row_pitch + $macro_height}]
  # The cluster is centred in height unless the settings give its distance from the core's south edge.
  if {[info exists ::macro_south_space]} {
    set south [expr {$y0 + [snap $::macro_south_space $macro_grid]}]
  } else {
    set south [expr {$y0 + [snap [expr {($core_height - $cluster_height) / 2}] $macro_grid]}]
  }
  set west_x [expr {$x0 + [snap $macro_west_space $site_width]}]
  set east_x [expr {$west_x + [snap_up [expr {$macro_width + $macro_channel}] $site_width]}]

  # The cluster moves when the core is sized again, so every macro is lifted first, or a macro
  # would be refused where another one still stands.
  foreach inst $placed {
    $inst setPlacementStatus UNPLACED
  }

  set slots {}
  foreach inst $placed {
    if {![regexp $macro_bank_pattern [$inst getName] -> bank side]} {
      fail "cannot tell the bank of macro [$inst getName]"
    }
    lappend slots "$bank$side"
    $inst setPlacementStatus PLACED
    set y [expr {$south + $bank * $macro_row_pitch}]
    if {$side eq "a"} {
      place_macro -macro_name [$inst getName] -location [list $west_x $y] -orientation MY -exact
    } else {
      place_macro -macro_name [$inst getName] -location [list $east_x $y] -orientation R0 -exact
    }
  }
  if {[lsort $slots] ne {0a 0b 1a 1b 2a 2b 3a 3b}} {
    fail "macros do not fill banks 0 to 3 once each: [lsort $slots]"
  }
  return [list $west_x $south [expr {$east_x + $macro_width}] [expr {$south + $cluster_height}]]
}

proc place_taps {} {
  global tap_cell tap_distance macro_halo
  tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
}

# DIE FROM THE NETLIST
# An empty die_size sizes the die from the netlist. The spare plan (spares.tcl) adds its cells after global
# placement, so their area is counted here from the same regions and rates. Among the outlines near 3:2 on whole
# sites and rows, the one whose utilization lies nearest the target is taken. Taps follow the core and the cluster, so
# each trial outline is tapped, counted and cleared until the choice stays the same.
proc master_area {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    fail "no cell $name"
  }
  return [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
}

proc spare_plan_area {} {
  global spare_regions spare_gates spare_register spare_tie_high spare_tie_low spare_cells_per_set spare_sets_per_register
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    foreach {label pattern clock} $spare_regions {
      if {[regexp $pattern $name -> lane]} {
        dict incr counts $label$lane
        break
      }
    }
  }
  set set_area [expr {[master_area $spare_tie_high] + [master_area $spare_tie_low]}]
  set set_cells 2
  foreach {master_name number} $spare_gates {
    set set_area [expr {$set_area + $number * [master_area $master_name]}]
    incr set_cells $number
  }
  set area 0.0
  set cells 0
  dict for {region count} $counts {
    set sets [expr {max(1, round(double($count) / $spare_cells_per_set))}]
    set registers [expr {($sets + $spare_sets_per_register - 1) / $spare_sets_per_register}]
    set area [expr {$area + $sets * $set_area + $registers * [master_area $spare_register]}]
    incr cells [expr {$sets * $set_cells + $registers}]
  }
  return [list $area $cells [dict size $counts]]
}

proc outline_for {area} {
  global core_margin row_height site_width core_utilization die_aspect aspect_range
  set m $core_margin
  set ratio [expr {double([lindex $die_aspect 0]) / [lindex $die_aspect 1]}]
  set core_area [expr {$area / $core_utilization}]
  set height [expr {(2 * $m * ($ratio + 1) + sqrt(pow(2 * $m * ($ratio + 1), 2) - 4 * $ratio * (4 * $m * $m - $core_area))) / (2 * $ratio)}]
  set rows [expr {round(($height - 2 * $m) / $row_height)}]
  set best {}
  for {set n [expr {$rows - 4}]} {$n <= $rows + 4} {incr n} {
    set core_height [expr {$n * $row_height}]
    set die_height [expr {$core_height + 2 * $m}]
    set sites [expr {round(($ratio * $die_height - 2 * $m) / $site_width)}]
    for {set k [expr {$sites - 20}]} {$k <= $sites + 20} {incr k} {
      set core_width [expr {$k * $site_width}]
      set aspect [expr {($core_width + 2 * $m) / $die_height}]
      if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
        continue
      }
      set cost [expr {abs($area / ($core_width * $core_height) - $core_utilization) + 1e-3 * abs($aspect - $ratio)}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost [format %.3f [expr {$core_width + 2 * $m}]] [format %.3f $die_height]]
      }
    }
  }
  if {$best eq ""} {
    fail "no outline within the aspect range $aspect_range"
  }
  return [lrange $best 1 2]
}

if {[llength $die_size] == 0} {
  lassign [spare_plan_area] spare_area spare_cells spare_regions_found
  set fixed_area [expr {$cell_area + $macro_area + $spare_area}]
  set measured [dict create]
  set outline [outline_for $fixed_area]
  for {set trial 1} {![dict exists $measured $outline]} {incr trial} {
    if {$trial > 8} {
      fail "the die did not settle in eight trials"
    }
    size_floorplan {*}$outline
    place_cluster
    place_taps
    set taps [tap_area]
    remove_taps
    dict set measured $outline $taps
    puts [format "floorplan: trial %d, die %.3f x %.3f um, taps %.1f um2" $trial {*}$outline $taps]
    set outline [outline_for [expr {$fixed_area + $taps}]]
  }

  # Two outlines can take turns when their taps differ by a few cells, so the one measured nearest the target wins.
  set best ""
  dict for {outline taps} $measured {
    set core_area [expr {([lindex $outline 0] - 2 * $core_margin) * ([lindex $outline 1] - 2 * $core_margin)}]
    set miss [expr {abs(($fixed_area + $taps) / $core_area - $core_utilization)}]
    if {$best eq "" || $miss < $best} {
      set best $miss
      set die_size $outline
    }
  }
  puts [format "floorplan: sized from the netlist with %d spare cells of %.1f um2 in %d regions" \
    $spare_cells $spare_area $spare_regions_found]
}

set core_size [size_floorplan {*}$die_size]
source $platform_dir/openRoad/make_tracks.tcl
set cluster [place_cluster]
place_taps
set taps [tap_area]
check_macros
set utilization [expr {($cell_area + $macro_area + $taps) / ([lindex $core_size 0] * [lindex $core_size 1])}]

# MACRO HALOS
foreach inst [macros] {
  set halo [dbu $macro_halo]
  odb::dbBox_create $inst $halo $halo $halo $halo
}

# CHANNEL DENSITY
# The channel between the macro columns carries both columns' pins. Filled to the placement density,
# it drew AXI logic in among those pins and the global route overflowed at the east column's pin edge,
# so global placement is held to a lower density there. The placement stage removes the blockage once
# global placement is done, since taps stand under it and a partial blockage in the final DEF must not
# also be soft.
lassign $cluster cluster_x0 cluster_y0 cluster_x1 cluster_y1
set macro_width [microns [[[lindex [macros] 0] getMaster] getWidth]]
set blockage [odb::dbBlockage_create $block \
  [dbu [expr {$cluster_x0 + $macro_width + $macro_halo}]] [dbu $cluster_y0] \
  [dbu [expr {$cluster_x1 - $macro_width - $macro_halo}]] [dbu $cluster_y1]]
$blockage setMaxDensity $channel_density

# PINS
# West and east pins run on M4, north and south pins on M5. A north pin takes exactly the x of its
# south partner, so that engines stacked in a column abut without a channel.
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
set core_x0 [microns [[$block getCoreArea] xMin]]
set core_y0 [microns [[$block getCoreArea] yMin]]
set core_x1 [microns [[$block getCoreArea] xMax]]
set core_y1 [microns [[$block getCoreArea] yMax]]
set placed_pins {}

proc bus {name} {
  set bits {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match "$name\\\[*\\\]" [$bterm getName]]} {
      regexp {\[(\d+)\]$} [$bterm getName] -> index
      lappend bits [list $index [$bterm getName]]
    }
  }
  if {[llength $bits] == 0} {
    return $name
  }
  return [lmap bit [lsort -integer -index 0 $bits] {lindex $bit 1}]
}

proc on_track {value layer axis} {
  set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer]]
  if {$axis eq "x"} {
    set origin [microns [lindex [$grid getGridX] 0]]
    set pitch [expr {[microns [lindex [$grid getGridX] 1]] - $origin}]
  } else {
    set origin [microns [lindex [$grid getGridY] 0]]
    set pitch [expr {[microns [lindex [$grid getGridY] 1]] - $origin}]
  }
  return [expr {$origin + round(($value - $origin) / $pitch) * $pitch}]
}

proc wire_width {layer} {
  return [microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
}

proc place_side {edge names start pitch} {
  global pin_layer_side pin_length die_width placed_pins
  set x [expr {$edge eq "west" ? $pin_length / 2 : $die_width - $pin_length / 2}]
  set size [list $pin_length [wire_width $pin_layer_side]]
  set y $start
  foreach name $names {
    set y_track [on_track $y $pin_layer_side y]
    place_pin -pin_name $name -layer $pin_layer_side -location [list $x $y_track] -pin_size $size
    lappend placed_pins $name
    set y [expr {$y + $pitch}]
  }
}

proc place_ends {names start pitch} {
  global pin_layer_end pin_length die_height placed_pins
  set size [list [wire_width $pin_layer_end] $pin_length]
  set x $start
  foreach name $names {
    set x_track [on_track $x $pin_layer_end x]
    set partner [string map {s_axi_ m_axi_ ts_in_ ts_out_} $name]
    place_pin -pin_name $name -layer $pin_layer_end -location [list $x_track [expr {$pin_length / 2}]] -pin_size $size
    place_pin -pin_name $partner -layer $pin_layer_end -location [list $x_track [expr {$die_height - $pin_length / 2}]] -pin_size $size
    lappend placed_pins $name $partner
    set x [expr {$x + $pitch}]
  }
}

# West edge
# The core clock enters at mid height between the symbol lanes. The AXI clock and reset and the
# scan inputs sit further south, closer to the AXI logic under the cluster.
set west_pins [concat [lrange [bus sym_data] 0 31] sym_valid sym_start core_clk core_rst_n [lrange [bus sym_data] 32 63]]
set middle [expr {($core_y0 + $core_y1) / 2}]
place_side west $west_pins [expr {$middle - [lsearch -exact $west_pins core_clk] * $pin_pitch_sym}] $pin_pitch_sym
place_side west [concat axi_clk axi_rst_n $scan_enable_port [bus $scan_in_port]] [expr {$core_y0 + 2.0}] $pin_pitch_control

# East edge
# The LLR pins start at the south end, level with the second pass. The scan outputs are spread
# evenly above them, since the chains are cut into strips from south to north.
set llr_pins [concat llr_valid llr_start [bus llr_data]]
place_side east $llr_pins [expr {$core_y0 + 1.0}] $pin_pitch_llr
set scan_outs [bus $scan_out_port]
set llr_top [expr {$core_y0 + 1.0 + [llength $llr_pins] * $pin_pitch_llr}]
set scan_pitch [expr {($core_y1 - $llr_top) / [llength $scan_outs]}]
place_side east $scan_outs [expr {$llr_top + $scan_pitch / 2}] $scan_pitch

# South and north edges
# The AXI pins sit under the cluster, channel by channel, and the timestamp midway across the east part.
set axi_pins {}
foreach signal {awvalid awready awaddr wvalid wready wdata wstrb bvalid bready bresp arvalid arready araddr rvalid rready rdata rresp} {
  lappend axi_pins {*}[bus s_axi_$signal]
}
set cluster_middle [expr {([lindex $cluster 0] + [lindex $cluster 2]) / 2}]
place_ends $axi_pins [expr {$cluster_middle - [llength $axi_pins] * $pin_pitch_end / 2}] $pin_pitch_end

set ts_pins [concat ts_in_sync [bus ts_in_time]]
set ts_middle [expr {([lindex $cluster 2] + $core_x1) / 2}]
place_ends $ts_pins [expr {$ts_middle - [llength $ts_pins] * $pin_pitch_end / 2}] $pin_pitch_end

set left {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [lsearch -exact $placed_pins [$bterm getName]] < 0} {
    lappend left [$bterm getName]
  }
}
if {[llength $left] > 0} {
  fail "ports without a place: $left"
}
if {[llength $placed_pins] != [llength [lsort -unique $placed_pins]]} {
  fail "a port was placed twice"
}

write_stage 1_floorplan
puts [format "floorplan: die %.3f x %.3f um, core %.3f x %.3f um" $die_width $die_height {*}$core_size]
puts [format "floorplan: utilization %.2f%% (cells %.1f, macros %.1f, taps %.1f um2)" \
  [expr {100 * $utilization}] $cell_area $macro_area $taps]
if {[info exists spare_area]} {
  puts [format "floorplan: starting utilization %.2f%% with the spare cells" \
    [expr {100 * ($cell_area + $macro_area + $taps + $spare_area) / ([lindex $core_size 0] * [lindex $core_size 1])}]]
}
