source [file join [file dirname [info script]] .. settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $::env(ENGINE_LEF)
read_def [file normalize $::env(RESULTS)/6_final.def]

# The M8 and M9 straps are drawn, since they are the pair's own work, and the cells and fill left out.
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 900}] \
  -display_option {{Instances/Physical/*} false} \
  [file normalize $::env(PICTURE)]
