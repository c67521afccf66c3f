source [file join [file dirname [info script]] common.tcl]

# One corner a session, since with several loaded every view takes the slow clock-to-output. The port
# drivers are left out because the model would count the clock port's driver into every arc.
set corner $::env(CORNER)
set ::port_drivers 0
read_stage 7_final [list $corner] 1
read_spef [file join $results 7_final.spef]

set views [file join $results views]
file mkdir $views
write_timing_model -library_name cpr_engine_$corner [file join $views cpr_engine_$corner.lib]
summary "views: cpr_engine_$corner.lib, setup [slack_figures max], hold [slack_figures min]"
write_summary views_$corner
