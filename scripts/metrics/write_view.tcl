source [file join [file dirname [info script]] libraries.tcl]

set check views-check
set corner $::env(VIEWS_CORNER)
set database $::env(VIEWS_DB)
set parasitics $::env(VIEWS_SPEF)
set settings $::env(VIEWS_SETTINGS)
require_inputs $check $database $parasitics $settings $::env(VIEWS_SDC)

# A view written here serves only to show that the view check rejects it, so the settings of its session
# come from a bad-input case. They start as the flow's: one corner, no port drivers.
set session_corners [list $corner]
set ::clock_tree_built 1
set ::port_drivers 0
source $settings

read_physical_libraries
read_timing_libraries $session_corners
read_db $database
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
if {[llength $session_corners] == 1} {
  read_spef $parasitics
  write_timing_model -library_name [file rootname [file tail $::env(VIEWS_LIB)]] $::env(VIEWS_LIB)
} else {
  foreach session_corner $session_corners {
    read_spef -corner $session_corner $parasitics
  }
  write_timing_model -corner $corner -library_name [file rootname [file tail $::env(VIEWS_LIB)]] $::env(VIEWS_LIB)
}
puts "views: $::env(VIEWS_LIB) written at $corner in a session of [join $session_corners {, }]"
