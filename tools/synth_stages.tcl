# synth.tcl again, writing the inner stages that guide the equivalence check.
# Words: those of synth.tcl, then the stages folder.
set stages [lindex $argv 6]
rename synthesize synthesize_plain
proc synthesize {args} { synthesize_plain -stages $::stages {*}$args }
source tools/synth.tcl
