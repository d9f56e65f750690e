set corner $::env(TIMING_CORNER)
set mode $::env(TIMING_MODE)
set_thread_count $::env(NUM_THREADS)

# TOOL SETTINGS
# The tool layer names the settings under which this tool's timer reads as sign-off's does, if any.
if {$::env(TIMING_HOOK) ne ""} {
    source $::env(TIMING_HOOK)
}

# ONE CORNER
# Each session holds one corner and one mode, as sign-off does. With both corners loaded, the port budgets of
# the SDC take their reference register from both corners at once.
set libraries [dict create slow $::env(LIB_SLOW) fast $::env(LIB_FAST)]
read_liberty [dict get $libraries $corner]
read_liberty $::env(TIMING_SRAM_LIB)
read_db $::env(TIMING_DB)

# PARASITICS
# The SPEF goes in ahead of the SDC, because the port budgets are set against the mean clock arrival, which
# must already see the extracted clock nets.
read_spef $::env(TIMING_SPEF)

# CONSTRAINTS
set constraints [dict create func $::env(SDC_FILE) scan_shift $::env(SDC_SCAN)]
set ::clock_tree_built 1
read_sdc [dict get $constraints $mode]
foreach clock [all_clocks] {
    if {![get_property $clock is_virtual]} {
        set_propagated_clock $clock
    }
}

# UNANNOTATED NETS
# A net with a load that the SPEF does not cover would be timed without wire, so the session stops on one.
# Open outputs (spare cells, unused sum bits) and unread inputs have no such net.
with_output_to_variable annotation [list report_parasitic_annotation -report_unannotated]
if {[regexp -all -line {^Found \d+ (partially )?unannotated drivers\.$} $annotation] != 2} {
    error "the annotation report does not have its two counts"
}
set block [ord::get_db_block]
set instances {}
foreach inst [$block getInsts] {
    dict set instances [string map {\\ {}} [$inst getName]] $inst
}
proc driver_term {name} {
    global block instances
    set slash [string last / $name]
    if {$slash > 0 && [dict exists $instances [string range $name 0 [expr {$slash - 1}]]]} {
        set inst [dict get $instances [string range $name 0 [expr {$slash - 1}]]]
        return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    }
    return [$block findBTerm $name]
}
set bare {}
foreach line [split $annotation "\n"] {
    if {[string match Found* $line] || [string trim $line] eq ""} continue
    set name [string map {\\ {}} [string trim $line]]
    set term [driver_term $name]
    if {$term eq "NULL"} {
        error "unannotated driver $name is neither a pin nor a port"
    }
    set net [$term getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend bare $name
    }
}
if {[llength $bare] > 0} {
    error "[llength $bare] loaded nets have no parasitics in [file tail $::env(TIMING_SPEF)], first driven by [lindex $bare 0]"
}

# ENDPOINT SLACKS
# The worst slack of every constrained endpoint, late and early checks alike (setup, recovery and output setup
# are late, hold, removal and output hold early).
set table [open $::env(TIMING_OUT) w]
puts $table "session\t$corner\t$mode\t[file tail $::env(TIMING_SPEF)]"
foreach side {max min} {
    set count 0
    foreach path [find_timing_paths -path_delay $side -group_path_count 10000000 -endpoint_path_count 1] {
        puts $table [format "%s\t%.6f\t%s" $side [get_property $path slack] [get_full_name [get_property $path endpoint]]]
        incr count
    }
    puts $table "worst\t$side\t[format %.6f [sta::worst_slack -$side]]\t$count"
}
puts $table end
close $table
puts "timing session $corner $mode: [file tail $::env(TIMING_OUT)]"
