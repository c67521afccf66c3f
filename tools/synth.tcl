set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set_thread_count $::env(SYNTH_THREADS)

# LIBRARIES
# The first library sets the units (ps, fF), so the SRAM view in ns comes last.
read_liberty {*}$::env(SYNTH_LIBS)
set_dont_use $::env(SYNTH_DONT_USE)

# DESIGN
set options {}
foreach box $::env(SYNTH_BLACKBOXES) {
    lappend options -blackbox $box
}
read_rtl -top $top {*}$options {*}$::env(SYNTH_FILES)

# Registers stay one to one with the RTL, because the sign-off RTL check pairs them by name and the scan swap expects every flop.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# UNITS
# Each unit keeps its ports and is built on its own, with the times at its ports taken from the borders file of an
# earlier run where one is given. A change inside one unit then leaves every other unit's netlist as it was, so an
# ECO's resynthesis matches the base outside the change. Modules below a unit are flattened into it. Without units,
# modules are grouped for the reports only and logic is optimised across their borders.
set units $::env(SYNTH_UNITS)
if {[llength $units]} {
    set_keep_hierarchy -ports {*}$units
} else {
    set_keep_hierarchy -all -across
}

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the clock at the registers, so clocks are ideal here rather than carrying the tree estimate.
set_clock_latency 0 [all_clocks]

# A late derate 5% above the layout's leaves room for placement and the tree.
set_timing_derate -late 1.10 -cell_delay

# Clock gates are placed by hand in the RTL and must survive even when an enable looks constant.
set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
if {[llength $gates]} {
    set_dont_touch $gates
}

# SYNTHESIS
# Medium effort for the released engines. Without the register policy, high effort saved 3% of area but dropped about
# 500 registers and the equivalence check stayed inconclusive; the compact engine asks for high effort, which keeps
# every register under the policy.
set options {}
if {[llength $units]} {
    lappend options -content_names
}
if {[info exists ::env(SYNTH_EFFORT)] && $::env(SYNTH_EFFORT) ne ""} {
    lappend options -effort $::env(SYNTH_EFFORT)
}
if {$::env(SYNTH_BORDERS) ne ""} {
    lappend options -borders $::env(SYNTH_BORDERS)
}
synthesize -stages $out/stages {*}$options

# REPORTS
report_results > $out/results.txt
report_cell_usage > $out/cells_by_module.txt
report_cell_usage -flat > $out/cells.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 20 -format end > $out/endpoints.txt
report_checks > $out/worst_path.txt
report_check_types > $out/electrical.txt
report_memories > $out/memories.txt

# NETLIST
# The layout reads the flat netlist. The netlist by unit and the times at the units' ports are kept for the next
# change's resynthesis and for its comparison with this one.
write_netlist -flat -paths $out/$top.v
if {[llength $units]} {
    write_netlist $out/${top}_units.v
    report_borders > $out/borders.txt
}

# CELLS BY UNIT AND FLAVOUR
# A unit is the first level of the instance path, or the first below a generate block, without indices.
set counts [dict create]
set flavours [dict create R 0 L 0 SL 0 other 0]
set netlist [open $out/$top.v r]
while {[gets $netlist line] >= 0} {
    if {![regexp {^\s+([A-Za-z0-9_]+)\s+\\?(\S+)\s+\($} $line -> master name]} continue
    set path [split $name .]
    set unit "(top)"
    if {[llength $path] > 1} {
        set unit [regsub {\[[0-9]+\]$} [lindex $path 0] {}]
        if {[string match g_* $unit] && [llength $path] > 2} {
            set unit [regsub {\[[0-9]+\]$} [lindex $path 1] {}]
        }
    }
    dict incr counts $unit
    if {[regexp {_ASAP7_75t_(R|L|SL)$} $master -> flavour]} {
        dict incr flavours $flavour
    } else {
        dict incr flavours other
    }
}
close $netlist

set report [open $out/units.tsv w]
puts $report "unit\tcells"
foreach unit [lsort [dict keys $counts]] {
    puts $report "$unit\t[dict get $counts $unit]"
}
close $report

set total 0
foreach cells [dict values $flavours] {
    incr total $cells
}
set report [open $out/flavours.tsv w]
puts $report "flavour\tcells\tshare"
dict for {flavour cells} $flavours {
    puts $report [format "%s\t%d\t%.1f%%" $flavour $cells [expr {100.0 * $cells / $total}]]
}
close $report
