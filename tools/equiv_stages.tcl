# The flow's synthesis script runs as it is, with a stages folder added to its synthesize call. The same RTL and
# settings give the same netlist, and the stages guide the equivalence proof.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    synthesize_without_stages {*}$args -stages $::env(EQUIV_STAGES)
}
source tools/synth.tcl
