set corner $::env(COMPARE_CORNER)
set_thread_count $::env(NUM_THREADS)

# TIMER SETTINGS
if {$::env(PNR_TIMING_HOOK) ne ""} {
    source $::env(PNR_TIMING_HOOK)
}

# BLOCK SESSION
# One corner a session, with the functional SDC as the flow reads it, that corner's SPEF and propagated clocks.
# The first session (ports) states the clocks and outputs and notes the transition that each driving cell of the
# SDC gives at its pin. The second (inputs) drives every pin with exactly that transition and no cell, because
# the model's checks count from a transition at the pin, and a driving cell into the wire behind the pin shifts
# the arrival against such a transition.
set phase $::env(COMPARE_PHASE)
set libraries [dict create slow $::env(LIB_SLOW) typical $::env(LIB_TYPICAL) fast $::env(LIB_FAST)]
read_liberty [dict get $libraries $corner]
read_liberty $::env(SRAM_LIB)
read_db $::env(COMPARE_DB)
read_spef $::env(COMPARE_SPEF)
set ::clock_tree_built 1
proc ns {seconds} { format %.4f [expr {$seconds * 1e9}] }

if {$phase eq "ports"} {
    file delete $::env(COMPARE_OUT)
    read_sdc $::env(COMPARE_SDC)
    set_propagated_clock [all_clocks]
    set table [open $::env(COMPARE_OUT) w]
    puts $table "session\t$corner\t[file tail $::env(COMPARE_SPEF)]\t[file tail $::env(COMPARE_SDC)]"
} elseif {$phase eq "inputs"} {
    set channel [open $::env(COMPARE_OUT)]
    set rows [split [read $channel] "\n"]
    close $channel
    if {"ports done" ni $rows} {
        error "$::env(COMPARE_OUT) has no ports done line: the first session stopped"
    }
    set channel [open $::env(COMPARE_SDC)]
    set lines [split [read $channel] "\n"]
    close $channel
    set sdc $::env(COMPARE_OUT).sdc
    set channel [open $sdc w]
    puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    close $channel
    read_sdc $sdc
    file delete $sdc
    set driven 0
    foreach row $rows {
        set fields [split $row "\t"]
        if {[lindex $fields 0] ne "slew"} continue
        lassign $fields - name max_rise max_fall min_rise min_fall
        set port [get_ports $name]
        set_input_transition -max -rise $max_rise $port
        set_input_transition -max -fall $max_fall $port
        set_input_transition -min -rise $min_rise $port
        set_input_transition -min -fall $min_fall $port
        incr driven
    }
    if {$driven == 0} {
        error "$::env(COMPARE_OUT) gives no transition at the pins"
    }
    set_propagated_clock [all_clocks]
    set table [open $::env(COMPARE_OUT) a]
} else {
    error "unknown phase $phase, expected ports or inputs"
}

# CLOCK PINS
# Every arc is stated from the clock edge at the block's clock pin. That edge reaches the pin after the delay of the
# SDC's driving cell, early on a capturing edge and late on a launching one, and both come from the clock paths
# of the timer itself.
set clock_pins {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set sources [get_property $clock sources]
    if {[llength $sources] != 1} {
        error "clock $name has [llength $sources] source pins"
    }
    dict set clock_pins $name [get_full_name [lindex $sources 0]]
}
if {$phase eq "ports"} {
    dict for {name port} $clock_pins {
        foreach {side check} {early max late min} {
            set ends [find_timing_paths -to [get_clocks $name] -path_delay $check]
            if {[llength $ends] == 0 || [[lindex $ends 0] target_clk_path] eq "NULL"} {
                error "no $check check captured by $name to read its pin arrival from"
            }
            set start [[[lindex $ends 0] target_clk_path] start_path]
            if {[get_full_name [$start pin]] ne $port} {
                error "the clock path of $name starts at [get_full_name [$start pin]], not at $port"
            }
            set pin_arrival($name,$side) [$start arrival]
        }
        puts $table [join [list clock $name $port [get_property [get_clocks $name] period] \
            [ns $pin_arrival($name,early)] [ns $pin_arrival($name,late)] \
            [get_property [get_ports $port] slew_max_rise] [get_property [get_ports $port] slew_min_rise]] "\t"]
    }
    foreach port [all_inputs] {
        puts $table [join [concat slew [get_full_name $port] [lmap property {slew_max_rise slew_max_fall slew_min_rise
            slew_min_fall} { get_property $port $property }]] "\t"]
    }
}

if {$phase eq "inputs"} {
    # INPUTS
    # Setup is the data delay from the pin to the capturing pin less the time from the capturing edge at the
    # clock pin to the required time there. Hold is the reverse with the early delay. The clock uncertainty is
    # written apart, because the chip adds its own.
    set clock_ports [dict values $clock_pins]
    foreach port [get_ports -quiet *] {
        set name [get_full_name $port]
        if {[get_property $port direction] ne "input" || $name in $clock_ports} continue
        foreach clock [dict keys $clock_pins] {
            foreach {check kind} {max setup min hold} {
                foreach transition {rise fall} {
                    # Paths to output ports belong to the input-to-output arcs, so the worst path into the
                    # block is sought among the worst path to each endpoint.
                    set ends [find_timing_paths -${transition}_from $port -to [get_clocks $clock] -path_delay $check \
                        -endpoint_path_count 1 -group_path_count 1000 -sort_by_slack]
                    set ends [lsearch -all -inline -not -exact [lmap end $ends {
                        expr {[get_property [get_property $end endpoint] is_port] ? "" : $end}
                    }] ""]
                    if {[llength $ends] == 0} {
                        puts $table [join [list input $name $kind $clock $transition none] "\t"]
                        continue
                    }
                    set end [lindex $ends 0]
                    set points [get_property $end points]
                    set delay [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
                    set required [$end required]
                    if {[$end is_path_delay]} {
                        # A path delay with -ignore_clock_latency counts from the ideal edge.
                        set capture [$end target_clk_time]
                        set uncertainty 0.0
                        set type path_delay
                    } else {
                        if {[[$end target_clk_edge] transition] ni {rise ^}} {
                            error "$name is captured on a falling edge of $clock"
                        }
                        set capture [expr {[$end target_clk_time] + [[[$end target_clk_path] start_path] arrival]}]
                        set target [$end target_clk_arrival]
                        if {$kind eq "setup"} {
                            set uncertainty [expr {$target + [$end check_crpr] - [$end margin] - $required}]
                        } else {
                            set uncertainty [expr {$required - $target + [$end check_crpr] - [$end margin]}]
                        }
                        set type check
                    }
                    if {$kind eq "setup"} {
                        set value [expr {$delay - ($required - $capture)}]
                    } else {
                        set value [expr {($required - $capture) - $delay}]
                    }
                    set slew [get_property $port slew_${check}_$transition]
                    puts $table [join [list input $name $kind $clock $transition [ns $value] [ns $uncertainty] \
                        $slew $type [get_full_name [get_property $end endpoint]]] "\t"]
                }
            }
        }
    }
}

if {$phase eq "ports"} {
    # OUTPUTS
    # Clock to output is the arrival at the port less the launching edge at the clock pin, from any register
    # or macro of that clock. Paths from input ports are left to the combinational arcs.
    foreach clock [dict keys $clock_pins] {
        set launch_pins [all_registers -clock $clock -clock_pins]
        foreach port [get_ports -quiet *] {
            set name [get_full_name $port]
            if {[get_property $port direction] ne "output"} continue
            set load [sta::port_ext_pin_cap $port max]
            foreach {check side} {max late min early} {
                foreach transition {rise fall} {
                    set ends [find_timing_paths -from $launch_pins -${transition}_to $port -path_delay $check]
                    if {[llength $ends] == 0} {
                        puts $table [join [list output $name $check $clock $transition none] "\t"]
                        continue
                    }
                    set end [lindex $ends 0]
                    set value [expr {[$end data_arrival_time] - $pin_arrival($clock,$side)}]
                    puts $table [join [list output $name $check $clock $transition [ns $value] \
                        [format %.5f [expr {$load * 1e12}]] [get_full_name [get_property $end startpoint]]] "\t"]
                }
            }
        }
    }
    puts $table "ports done"
} else {
    puts $table end
}
close $table
puts "model compare $corner $phase: [file tail $::env(COMPARE_OUT)]"
