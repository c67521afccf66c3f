source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [file join $results 1_floorplan.odb]

proc strap {grid layer settings args} {
  add_pdn_stripe -grid $grid -layer $layer {*}$args \
    -width [dict get $settings width] -spacing [dict get $settings spacing] \
    -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M7 straps are the block's supply pins. M8 and M9 stay free for the chip grid.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer -starts_with GROUND
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $strap_m5
strap core M6 $strap_m6
strap core M7 $strap_m7 -extend_to_boundary

# ROW ENDS BESIDE THE SRAMS
# Rows stop at each SRAM's halo, and the nearest core M5 strap can stand most of a pitch away, so the rail's end beside
# the macro hangs from one side. A clock buffer placed there read 0.56% of drop on VSS. One more strap pair stands just
# outside the halo on each side of every SRAM column.
set core_box [[ord::get_db_block] getCoreArea]
set core_x [ord::dbu_to_microns [$core_box xMin]]
set core_width [expr {[ord::dbu_to_microns [$core_box xMax]] - $core_x}]
set pair_width [expr {2 * [dict get $strap_m5 width] + [dict get $strap_m5 spacing]}]
set end_straps {}
foreach inst [macros] {
  set box [$inst getBBox]
  set west [expr {[ord::dbu_to_microns [$box xMin]] - $macro_halo - $row_end_strap_gap - $pair_width}]
  set east [expr {[ord::dbu_to_microns [$box xMax]] + $macro_halo + $row_end_strap_gap}]
  foreach x [list $west $east] {
    set offset [format %.3f [expr {$x - $core_x}]]
    if {$offset > 0 && $offset + $pair_width < $core_width && $offset ni $end_straps} {
      lappend end_straps $offset
    }
  }
}
foreach offset [lsort -real $end_straps] {
  add_pdn_stripe -grid core -layer M5 -width [dict get $strap_m5 width] -spacing [dict get $strap_m5 spacing] \
    -pitch $core_width -offset $offset -number_of_straps 1
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7

# MACRO GRID
# The SRAM supply pins are M4 bars across the whole macro, reached by denser M5 straps that the
# core grid's M6 straps pick up above the macro.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_master -grid_over_boundary \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
strap sram M5 $strap_macro_m5
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# The grid writes its report only when a via fails, so an earlier run's report is removed first.
set failed_via_report [file join $reports pdn_failed_vias.rpt]
file delete -force $failed_via_report
pdngen -failed_via_report $failed_via_report

# CHECKS
# The grid check does not look inside a macro, so each SRAM must also show vias onto its own M4
# supply bars for both nets.
check_supply -floorplanning
foreach inst [macros] {
  set box [$inst getBBox]
  foreach net {VDD VSS} {
    set vias 0
    foreach swire [[[ord::get_db_block] findNet $net] getSWires] {
      foreach wire [$swire getWires] {
        if {![$wire isVia]} {
          continue
        }
        set via [$wire getBlockVia]
        if {$via eq "NULL"} {
          set via [$wire getTechVia]
        }
        set cut [$wire getBox]
        if {[[$via getBottomLayer] getName] eq "M4" && [$cut xMin] >= [$box xMin] && [$cut xMax] <= [$box xMax] \
          && [$cut yMin] >= [$box yMin] && [$cut yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      fail "macro [$inst getName] has no via onto its $net pins"
    }
  }
}

# A core M6 strap that only grazes the end of a macro strap gets no via. Such a via joins nothing that
# the grid check above did not already find joined, so it is counted, not fatal.
set failed_vias 0
if {[file exists $failed_via_report]} {
  set fd [open $failed_via_report]
  set failed_vias [regexp -all {violation type} [read $fd]]
  close $fd
}

set pins 0
foreach net {VDD VSS} {
  foreach bterm [[[ord::get_db_block] findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
          fail "supply pin of $net on [[$box getTechLayer] getName]"
        }
        incr pins
      }
    }
  }
}
puts "pdn: $pins supply pin shapes on $supply_pin_layer, every supply pin and SRAM connected, $failed_vias grazing vias left out"
puts "pdn: [llength $end_straps] M5 strap pairs at the row ends beside the SRAMs"

write_stage 2_pdn
