# The synthesis of synth.tcl, which also writes how the operators were built (SYNTH_CHOICES_OUT), or builds them as an
# earlier run wrote (SYNTH_LIKE), so that a netlist of changed RTL keeps the structure of the one it changes.
# Either variable may be empty.
rename synthesize synthesize_as_set

proc synthesize {args} {
    if {$::env(SYNTH_LIKE) ne ""} {
        lappend args -like $::env(SYNTH_LIKE)
    }
    synthesize_as_set {*}$args
    if {$::env(SYNTH_CHOICES_OUT) ne ""} {
        report_choices > $::env(SYNTH_CHOICES_OUT)
    }
}

source [file join [file dirname [info script]] synth.tcl]
