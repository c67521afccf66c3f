source [file join [file dirname [info script]] common.tcl]

# One corner a session, because with several loaded every view takes the slow clock-to-output.
set corner $::env(CORNER)
read_libraries [list $corner]
read_db $::env(ENGINE_DB)

# The model would count the clock port's driving cell into every arc, so the constraints are read
# without the port drivers.
set ::port_drivers 0

# Behind a built tree the clock port drives a root buffer or two, and on a placed engine it drives
# the registers themselves.
set clock_loads [llength [[[ord::get_db_block] findNet core_clk] getITerms]]
set ::clock_tree_built [expr {$clock_loads < 8}]
read_constraints $::env(ENGINE_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement

write_timing_model -corner $corner -library_name cpr_engine_$corner -cell_name $engine_master $::env(LIB)
puts "timing model: $corner from [file tail $::env(ENGINE_DB)], clock tree [expr {$::clock_tree_built ? "built" : "ideal"}]"
