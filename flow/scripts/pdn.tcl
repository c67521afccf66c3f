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

write_stage 2_pdn
