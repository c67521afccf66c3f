source [file join [file dirname [info script]] common.tcl]

read_libraries
read_db [file join $results 7_final.odb]

set views [file join $results views]
file mkdir $views
write_abstract_lef -bloat_occupied_layers [file join $views cpr_engine.lef]
puts "views: cpr_engine.lef"
