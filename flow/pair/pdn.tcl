source [file join [file dirname [info script]] common.tcl]

read_pair_libraries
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

# CHIP GRID
# M8 and M9 run over the whole die, over both copies. In the ring the rows are fed from M8 through the
# same M5 to M7 stack as inside an engine. The M9 straps are the pair's supply pins, where the bumps land.
define_pdn_grid -name chip -voltage_domains CORE -pins M9 -starts_with GROUND
add_pdn_stripe -grid chip -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid chip -layer M2 -width $rail_width -followpins
strap chip M5 $strap_m5
strap chip M6 $strap_m6
strap chip M7 $strap_m7_ring
strap chip M8 $strap_m8 -extend_to_boundary
strap chip M9 $strap_m9 -extend_to_boundary
add_pdn_connect -grid chip -layers {M1 M2}
add_pdn_connect -grid chip -layers {M2 M5}
add_pdn_connect -grid chip -layers {M5 M6}
add_pdn_connect -grid chip -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
add_pdn_connect -grid chip -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8
add_pdn_connect -grid chip -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# ENGINE PINS
# The engines' supply pins are their M7 straps. A macro grid of vias alone joins them to the M8 straps above.
define_pdn_grid -name engine -voltage_domains CORE -macro -cells $engine_master -grid_over_boundary
add_pdn_connect -grid engine -layers {M7 M8} -cut_pitch $cut_pitch_m7_m8

pdngen -failed_via_report [file join $reports pair_pdn_failed_vias.rpt]

# CHECKS
# Each engine must take vias from M8 onto its own M7 pins, for both nets.
check_supply -floorplanning
foreach inst [lmap name $engine_copies {[ord::get_db_block] findInst $name}] {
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
        if {[[$via getBottomLayer] getName] eq "M7" && [$cut xMin] >= [$box xMin] && [$cut xMax] <= [$box xMax] \
          && [$cut yMin] >= [$box yMin] && [$cut yMax] <= [$box yMax]} {
          incr vias
        }
      }
    }
    if {$vias == 0} {
      fail "[$inst getName] has no via onto its $net pins"
    }
    puts "pdn: [$inst getName] $net, $vias vias from M8 onto its M7 pins"
  }
}

write_stage 2_pdn
