# the project's synthesis with its inner stages kept; the netlist is the same as without them
rename synthesize synthesize_plain
proc synthesize {args} {
  synthesize_plain -stages $::env(STAGES) {*}$args
}

source [file join [file dirname [info script]] synth.tcl]
