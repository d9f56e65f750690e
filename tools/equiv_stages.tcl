# The flow's synthesis script runs as it is, with a stages folder added to its synthesize call. The same RTL and
# settings give the same netlist, and the stages guide the equivalence proof.
#
# For a metal-only revision, EQUIV_GUIDE names the choices file of the first revision's synthesis (synth.tcl writes
# it). The new RTL's operators are then built as the first revision's were wherever they are unchanged, so the
# reference netlist keeps the structure that the ECO netlist keeps, and the proof between them is not left to
# search alone. The synthesis log says how many operators followed the file.
rename synthesize synthesize_without_stages
proc synthesize {args} {
    set extra [list -stages $::env(EQUIV_STAGES)]
    if {[info exists ::env(EQUIV_GUIDE)] && $::env(EQUIV_GUIDE) ne ""} {
        if {![file readable $::env(EQUIV_GUIDE)]} {
            error "the choices file $::env(EQUIV_GUIDE) cannot be read"
        }
        lappend extra -like $::env(EQUIV_GUIDE)
    }
    synthesize_without_stages {*}$args {*}$extra
}
source tools/synth.tcl
