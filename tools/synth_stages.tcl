# the project's synthesis with its inner stages kept for the equivalence check, which they guide; the
# netlist stays as without them
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages -stages $::env(SYNTH_STAGES) {*}$args
}

source tools/synth.tcl
