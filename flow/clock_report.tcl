set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set table $::env(CLOCK_TABLE)
set_thread_count $::env(NUM_THREADS)

# TIMER SETTINGS
# The tool layer names a file of settings under which this tool's timer reads as sign-off's does.
if {$::env(PNR_TIMING_HOOK) ne ""} {
    source $::env(PNR_TIMING_HOOK)
}

# ONE CORNER
# Only this corner's libraries are read, because with several corners in one session the timer mixes their clock
# latencies. The SRAM view is typical only and serves both corners, derated by the SDC.
set libraries [dict create slow $::env(LIB_SLOW) fast $::env(LIB_FAST)]
read_liberty [dict get $libraries $corner]
read_liberty $::env(SRAM_LIB)
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

set constraints [dict create func $::env(SDC_FILE) scan_shift $::env(SDC_SCAN)]
set ::clock_tree_built 1
read_sdc [dict get $constraints $mode]
set_propagated_clock [all_clocks]

# PARASITICS
# A layout without routes can be read on the placement estimate, and the table says which was used.
set parasitics $::env(CLOCK_PARASITICS)
set unannotated {}
if {$parasitics eq "placement"} {
    estimate_parasitics -placement
    set parasitics_note "placement estimate"
} else {
    read_spef $parasitics
    set parasitics_note [file tail $parasitics]
    with_output_to_variable text [list report_parasitic_annotation -report_unannotated]
    foreach line [split $text "\n"] {
        if {[regexp {^\s+(\S+)\s*$} $line -> driver]} {
            dict set unannotated $driver 1
        }
    }
}

set rows {}
set failures 0
proc row {clock figure value {limit ""} {ok ""}} {
    global rows failures
    set result [expr {$ok eq "" ? "" : ($ok ? "pass" : "FAIL")}]
    if {$ok ne "" && !$ok} {
        incr failures
    }
    lappend rows [list $clock $figure $value $limit $result]
}

proc unmeasured {clock figure reason} {
    row $clock $figure "not measured: $reason" "" 0
}

proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e6}
}

proc mean {values} {
    expr {[tcl::mathop::+ 0.0 {*}$values] / [llength $values]}
}

# Clock arrival of the rising edge at a pin, midway between the early and the late arrival, so that the 5% derates
# of the SDC cancel. An empty result means that the clock does not reach the pin.
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![finite $early] || ![finite $late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# SDC SLEW LIMITS
# The limits are read back from the constraints as the timer holds them, the design-wide one and a clock-path
# one of a clock where the SDC sets it.
set written [file join [file dirname $table] clock_${corner}_${mode}.sdc]
write_sdc $written
set channel [open $written]
set sdc_text [read $channel]
close $channel
file delete $written
set design_slew_limit ""
foreach {line value} [regexp -all -inline -line {^set_max_transition ([\d.]+) \[current_design\]} $sdc_text] {
    set design_slew_limit $value
}
proc slew_limit {clock} {
    global sdc_text design_slew_limit
    set limit $design_slew_limit
    foreach {line value names} [regexp -all -inline -line \
        {^set_max_transition ([\d.]+) -clock_path \[get_clocks \{([^\}]*)\}\]} $sdc_text] {
        if {$clock in $names && ($limit eq "" || $value < $limit)} {
            set limit $value
        }
    }
    return $limit
}

# CLOCK NETWORK
# Every pin of a clock network, from the port through buffers, inverters and clock gates to the sinks. The walk
# follows a cell only where the timer carries the clock to its output.
proc network_pins {port} {
    set found [list [get_ports $port]]
    set nets [get_nets -of_objects [get_ports $port]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        set name [get_full_name $net]
        if {[dict exists $seen $name]} continue
        dict set seen $name 1
        foreach pin [get_pins -of_objects $net] {
            lappend found $pin
            if {[get_property $pin direction] ne "input"} continue
            foreach output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
                # Antenna loads on a clock net have an open output.
                set output_net [get_nets -of_objects $output]
                if {[sta::is_clock $output] && $output_net ne "NULL" && [llength $output_net] > 0} {
                    lappend nets $output_net
                }
            }
        }
    }
    return $found
}

# PER CLOCK
# Macro pins that the clock does not reach (the SRAMs' tied clk1) are dropped, while a register that it does not
# reach fails the report.
set macro_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        incr macro_count
    }
}

set sinks {}
foreach {clock port} {core_clk clk cfg_clk cfg_clk} {
    set registers {}
    set macros {}
    set unclocked {}
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set cell [get_cells -of_objects $pin]
        set time [arrival $pin]
        if {[get_property $cell is_memory]} {
            if {$time ne ""} {
                dict set macros [get_full_name $pin] $time
            }
        } elseif {$time eq ""} {
            lappend unclocked [get_full_name $pin]
        } else {
            dict set registers [get_full_name $pin] $time
        }
    }
    dict set sinks $clock registers $registers
    dict set sinks $clock macros $macros

    if {[llength $unclocked] > 0} {
        unmeasured $clock "register arrival" "[llength $unclocked] register clock pins without an arrival, first [lindex $unclocked 0]"
    }
    if {[dict size $registers] == 0} {
        unmeasured $clock "register arrival" "no register clock pins"
    } else {
        set times [dict values $registers]
        set earliest [tcl::mathfunc::min {*}$times]
        set latest [tcl::mathfunc::max {*}$times]
        row $clock "register clock pins" [dict size $registers]
        row $clock "insertion min / mean / max" [format "%.3f / %.3f / %.3f ns" $earliest [mean $times] $latest]
        row $clock "skew, latest - earliest arrival" [format "%.3f ns" [expr {$latest - $earliest}]]
    }

    # The timer's skew counts clock gates as targets, and they sit high in the tree, so it reads well above the
    # spread of the registers.
    foreach check {setup hold} {
        with_output_to_variable text [list report_clock_skew -$check -clock $clock -digits 3]
        if {[regexp -line "^\\s*(-?\[\\d.\]+) $check skew" $text -> skew]} {
            row $clock "report_clock_skew -$check" [format "%.3f ns" $skew]
        } else {
            unmeasured $clock "report_clock_skew -$check" "no skew line in its report"
        }
    }

    set limit [slew_limit $clock]
    if {$limit eq ""} {
        unmeasured $clock "clock slew" "the SDC sets no max_transition"
        continue
    }
    set worst -1.0
    set worst_pin ""
    set over 0
    set unread {}
    set bare {}
    set pins [network_pins $port]
    foreach pin $pins {
        if {[dict exists $unannotated [get_full_name $pin]]} {
            lappend bare [get_full_name $pin]
        }
        set slew [get_property $pin slew_max]
        if {![finite $slew]} {
            lappend unread [get_full_name $pin]
            continue
        }
        if {$slew > $limit} {
            incr over
        }
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
    }
    if {[llength $bare] > 0} {
        unmeasured $clock "clock parasitics" "[llength $bare] clock nets missing from the SPEF, first driven by [lindex $bare 0]"
    }
    if {[llength $unread] > 0} {
        unmeasured $clock "clock slew" "[llength $unread] pins without a slew, first [lindex $unread 0]"
    } elseif {$worst < 0} {
        unmeasured $clock "clock slew" "no pins found from port $port"
    } else {
        row $clock "clock network pins" [llength $pins]
        row $clock "clock slew, worst pin" [format "%.3f ns at %s" $worst $worst_pin] [format "%.3f ns" $limit] \
            [expr {$over == 0}]
        if {$over > 0} {
            row $clock "clock pins over the limit" $over 0 0
        }
    }
}

# SRAM LEAD
# Every macro clock pin runs ahead of the mean register arrival, which lengthens the half-cycle baseline read.
# The read is budgeted at the slow corner, so the window binds there. At the fast corner the lead shrinks with the
# buffer delays and is only reported, since the read has time to spare and sign-off judges hold at the macro.
set lead_low 0.3
set lead_high 0.7
if {$::env(CLOCK_CORNER) ne "slow"} {
    set lead_low -1e9
    set lead_high 1e9
}
set macros [dict get $sinks core_clk macros]
set registers [dict get $sinks core_clk registers]
if {[dict size $macros] != $macro_count || $macro_count == 0} {
    unmeasured core_clk "SRAM lead" "[dict size $macros] of $macro_count macro clock pins reached by core_clk"
} elseif {[dict size $registers] == 0} {
    unmeasured core_clk "SRAM lead" "no register arrival to compare with"
} else {
    proc lead_window {} {
        global lead_low lead_high
        expr {$lead_low > -1e9 ? "$lead_low to $lead_high ns" : "reported only"}
    }
    set register_mean [mean [dict values $registers]]
    set leads {}
    dict for {pin time} $macros {
        lappend leads [expr {$register_mean - $time}] $pin
    }
    set ordered [lsort -real -stride 2 -index 0 $leads]
    lassign [lrange $ordered 0 1] smallest smallest_pin
    lassign [lrange $ordered end-1 end] largest largest_pin
    row core_clk "SRAM clock pins" [dict size $macros]
    row core_clk "SRAM lead, smallest" [format "%.3f ns at %s" $smallest $smallest_pin] [lead_window] \
        [expr {$smallest >= $lead_low}]
    row core_clk "SRAM lead, largest" [format "%.3f ns at %s" $largest $largest_pin] [lead_window] \
        [expr {$largest <= $lead_high}]
    set outside [llength [lmap {lead pin} $leads { if {$lead >= $lead_low && $lead <= $lead_high} continue; set pin }]]
    if {$outside > 0} {
        row core_clk "SRAM pins outside the window" "$outside of [dict size $macros]" 0 0
    }
}

# HUB ALIGNMENT
# The crossings are ordinary one-cycle paths, so cfg_clk must track core_clk at the hub's registers.
set hub_limit 0.15
set hub_means {}
foreach clock {core_clk cfg_clk} {
    set times {}
    dict for {pin time} [dict get $sinks $clock registers] {
        if {[string match u_hub.* $pin]} {
            lappend times $time
        }
    }
    if {[llength $times] > 0} {
        dict set hub_means $clock [mean $times]
        row $clock "hub registers, mean arrival" [format "%.3f ns over %d" [mean $times] [llength $times]]
    }
}
if {[dict size $hub_means] == 2} {
    set difference [expr {[dict get $hub_means cfg_clk] - [dict get $hub_means core_clk]}]
    row hub "cfg_clk - core_clk mean arrival" [format "%+.3f ns" $difference] "$hub_limit ns" \
        [expr {abs($difference) <= $hub_limit}]
} else {
    unmeasured hub "cfg_clk - core_clk mean arrival" "hub registers found for [dict keys $hub_means] only"
}

# TABLE
# Each session of corner and mode adds its rows, and the first one writes the heading.
set format "%-5s %-10s %-8s %-32s %-74s %-13s %s"
set new [expr {![file exists $table]}]
set channel [open $table a]
if {$new} {
    puts $channel [format $format corner mode clock figure value limit result]
}
puts $channel [format $format $corner $mode "" parasitics $parasitics_note "" ""]
foreach entry $rows {
    puts $channel [format $format $corner $mode {*}$entry]
}
close $channel

if {$failures > 0} {
    puts "clock report $corner $mode: $failures failed"
    exit 1
}
puts "clock report $corner $mode: pass"
