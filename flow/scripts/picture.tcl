source [file join [file dirname [info script]] .. settings.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def [file normalize $::env(RESULTS)/3_place.def]

# The supply straps would cover the cells at this scale, so only cells, macros and pins are drawn.
set block [ord::get_db_block]
set width [expr {double([[$block getDieArea] dx]) / [$block getDbUnitsPerMicron]}]
save_image -resolution [expr {$width / 1400}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {{Instances/Physical/*} false} \
  [file normalize $::env(PICTURE)]
