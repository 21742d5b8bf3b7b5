# Synthesis as synth.tcl runs it, with the inner stages written as hints for eqcheck
rename synthesize synthesize_plain
proc synthesize {args} {
    synthesize_plain {*}$args -stages $::env(EQUIV_STAGES)
}

source tools/synth.tcl
