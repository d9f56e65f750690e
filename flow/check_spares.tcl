set input $::env(CHECK_DB)
source $::env(FLOW_DIR)/setup.tcl

set failures 0
proc check {ok message} {
    global failures
    if {$ok} {
        puts "pass  $message"
    } else {
        puts "FAIL  $message"
        incr failures
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_point {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        return [centre [$term getInst]]
    }
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

proc area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc is_flop {inst} {
    string match *__sdf* [[$inst getMaster] getName]
}

# ISLANDS
# Spare cells are named spare_ISLAND_CELL_INDEX, with tracker, spine, status and lane islands.
set islands {}
set spare_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" || [regexp {__(fill|decap|tapvpwrvgnd)} [$master getName]]} continue
    set cell_area [expr {$cell_area + [area $master]}]
    if {[regexp {^spare_((?:tracker|spine)\d+|status|lane\d+_\d+)_} [$inst getName] -> island]} {
        dict lappend islands $island $inst
        set spare_area [expr {$spare_area + [area $master]}]
    }
}
check [expr {$cell_area > 0 && $spare_area / $cell_area >= 0.02}] [format "spare area %.0f um2 in %d islands, %.2f%% of %.0f um2 of cells (at least 2%%)" \
    $spare_area [dict size $islands] [expr {$cell_area > 0 ? 100 * $spare_area / $cell_area : 0}] $cell_area]

# CONTENTS AND TIES
# Every island holds each kind, every input is on the island's tie cells, every output is open, and no spare
# flop is dont_touch. After a metal-only change (SPARES_START_DEF names the start) a spare whose output drives a
# load is in use, and its inputs must then be driven by the design instead.
set kinds {sdfxtp sdfrtp nand2_2 nand2_4 nor2_2 nor2_4 and2b_2 and2b_4 inv_2 inv_4 buf_2 buf_4 mux2 conb}
set bad_contents {}
set loose_inputs 0
set driven_outputs 0
set held_flops 0
set start_def [expr {[info exists ::env(SPARES_START_DEF)] ? $::env(SPARES_START_DEF) : ""}]
set used {}
set undriven_inputs 0

proc in_use {cell} {
    if {[string match *conb* [[$cell getMaster] getName]]} {
        return 0
    }
    foreach term [$cell getITerms] {
        set net [$term getNet]
        if {[$term isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            return 1
        }
    }
    return 0
}

proc driven_by_design {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach port [$net getBTerms] {
        if {[$port getIoType] eq "INPUT"} {
            return 1
        }
    }
    foreach other [$net getITerms] {
        if {[$other isOutputSignal] && !([string match *conb* [[[$other getInst] getMaster] getName]] &&
                                         [string match spare_* [[$other getInst] getName]])} {
            return 1
        }
    }
    return 0
}

dict for {island cells} $islands {
    set names [lmap cell $cells { [$cell getMaster] getName }]
    foreach kind $kinds {
        if {[lsearch -glob $names *__${kind}*] < 0} {
            lappend bad_contents "$island:$kind"
        }
    }
    foreach cell $cells {
        if {[is_flop $cell] && [$cell isDoNotTouch]} {
            incr held_flops
        }
        if {$start_def ne "" && [in_use $cell]} {
            lappend used $cell
            foreach term [$cell getITerms] {
                if {[$term isInputSignal] && ![driven_by_design [$term getNet]]} {
                    incr undriven_inputs
                }
            }
            continue
        }
        foreach term [$cell getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set net [$term getNet]
            if {[$mterm getIoType] eq "INPUT"} {
                set tied 0
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal] && [string match *conb* [[[$other getInst] getMaster] getName]] &&
                            [string match spare_* [[$other getInst] getName]]} {
                            set tied 1
                        }
                    }
                }
                if {!$tied} {
                    incr loose_inputs
                }
            } elseif {$net ne "NULL" && ![string match *conb* [[$cell getMaster] getName]] && [llength [$net getITerms]] > 1} {
                incr driven_outputs
            }
        }
    }
}
check [expr {[llength $bad_contents] == 0}] "every island holds [join $kinds {, }] (missing: [expr {[llength $bad_contents] ? $bad_contents : {none}}])"
check [expr {$loose_inputs == 0}] "spare inputs not on a spare tie cell: $loose_inputs"
check [expr {$driven_outputs == 0}] "spare outputs that drive a load: $driven_outputs"
check [expr {$held_flops == 0}] "spare flops under dont_touch: $held_flops"

# USE AND PLACES AFTER A METAL-ONLY CHANGE
# Each spare keeps the master, origin and orientation that the start DEF gives it.
if {$start_def ne ""} {
    set kind_of {}
    dict for {island cells} $islands {
        foreach cell $cells {
            regsub {^sky130_fd_sc_hd__} [[$cell getMaster] getName] {} kind
            dict lappend kind_of $kind $cell
        }
    }
    set in_use_count [llength $used]
    set left {}
    set free_total 0
    foreach kind [lsort [dict keys $kind_of]] {
        set free [llength [lmap cell [dict get $kind_of $kind] { if {$cell in $used} continue; set cell }]]
        lappend left "$kind [expr {[llength [dict get $kind_of $kind]] - $free}] used, $free left"
        incr free_total $free
    }
    check [expr {$undriven_inputs == 0}] "spares in use: $in_use_count, inputs of them not driven by the design: $undriven_inputs"
    check [expr {$free_total > 0}] "spares left after use: $free_total of [expr {$free_total + $in_use_count}]"
    foreach line $left {
        check 1 "  $line"
    }

    set orientations {N R0 S R180 FN MY FS MX W R90 E R270 FW MYR90 FE MXR90}
    set start_places {}
    set unparsed 0
    set channel [open $start_def]
    set section 0
    while {[gets $channel line] >= 0} {
        if {[string match "COMPONENTS *" $line]} {
            set section 1
        } elseif {[string match "END COMPONENTS*" $line]} {
            break
        } elseif {$section && [regexp {^\s*- spare_((?:tracker|spine)\d+|status|lane\d+_\d+)_} $line]} {
            if {[regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)} $line -> name master x y orient] &&
                [dict exists $orientations $orient]} {
                dict set start_places $name [list $master $x $y [dict get $orientations $orient]]
            } else {
                incr unparsed
            }
        }
    }
    close $channel
    set moved 0
    set spare_count 0
    dict for {island cells} $islands {
        foreach cell $cells {
            incr spare_count
            set name [$cell getName]
            set place [list [[$cell getMaster] getName] {*}[$cell getLocation] [$cell getOrient]]
            if {![dict exists $start_places $name] || [dict get $start_places $name] ne $place} {
                incr moved
            }
        }
    }
    check [expr {$unparsed == 0 && $moved == 0 && $spare_count == [dict size $start_places] && $spare_count > 0}] \
        "spares that differ from [file tail $start_def] in master, origin or orientation: $moved of $spare_count\
        (start [dict size $start_places] cells, $unparsed lines unread)"
}

# CLOCK LEAVES
# A leaf is a clock net with register or macro clock pins on it. The tree is walked from both clock ports
# through buffers, inverters and clock gates.
proc clock_output {inst} {
    if {![regexp {clkbuf|clkinv|__buf_|__inv_|dlclkp|clkdlybuf} [[$inst getMaster] getName]]} {
        return ""
    }
    foreach pin {X Y GCLK} {
        set term [$inst findITerm $pin]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            return [$term getNet]
        }
    }
    return ""
}

proc leaves_below {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        set leaf 0
        foreach term [$current getITerms] {
            if {[$term isOutputSignal]} continue
            set output [clock_output [$term getInst]]
            if {$output ne ""} {
                lappend nets $output
            } else {
                set leaf 1
            }
        }
        if {$leaf} {
            lappend leaves $current
        }
    }
    return $leaves
}

set leaf_pins {}
foreach port {clk cfg_clk} {
    foreach net [leaves_below [[$block findBTerm $port] getNet]] {
        dict set leaf_pins [$net getName] [lmap term [$net getITerms] { pin_point $term }]
    }
}

# TRACKER ISLANDS
# The reseed select is the set of cells driving the D pins of the tracker's slope register. The tracker's gate
# is the clock gate found by walking up from those flops' clock pins, and its leaves are all nets below it.
set slope_flops {}
foreach inst [$block getInsts] {
    if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane\.u_dsp\.u_tracker\.u_slope\.taps} [$inst getName] -> lane]} {
        dict lappend slope_flops $lane $inst
    }
}
check [expr {[dict size $slope_flops] == 4}] "trackers found: [dict size $slope_flops]"

dict for {lane flops} $slope_flops {
    set select {}
    foreach flop $flops {
        foreach term [[[$flop findITerm D] getNet] getITerms] {
            if {[$term isOutputSignal]} {
                lappend select [centre [$term getInst]]
            }
        }
    }
    set select_point [mean_point $select]

    set net [[[lindex $flops 0] findITerm CLK] getNet]
    set gate ""
    while {$gate eq ""} {
        set driver [lindex [lmap term [$net getITerms] { if {![$term isOutputSignal]} continue; set term }] 0]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            set gate $inst
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    check [expr {$gate ne ""}] "tracker $lane gate: [expr {$gate ne {} ? [$gate getName] : {none}}]"
    if {$gate eq ""} continue
    set own [lmap leaf [leaves_below [[$gate findITerm GCLK] getNet]] { $leaf getName }]

    set island tracker$lane
    if {![dict exists $islands $island]} {
        check 0 "tracker $lane has no island"
        continue
    }
    set cells [dict get $islands $island]
    set island_point [mean_point [lmap cell $cells { centre $cell }]]
    check [expr {[distance $island_point $select_point] <= 30}] [format \
        "tracker %d island centre %.1f um from the reseed select at (%.1f, %.1f) (at most 30)" $lane \
        [distance $island_point $select_point] {*}$select_point]

    set spare_flops [lsearch -all -inline -glob [lmap cell $cells { expr {[is_flop $cell] ? $cell : ""} }] ?*]
    check [expr {[llength $spare_flops] >= 2}] "tracker $lane island spare flops: [llength $spare_flops] (at least 2)"
    # A flop in use sits on a leaf itself, so its own clock pin is left out and its leaf must be the nearest.
    foreach flop $spare_flops {
        set point [pin_point [$flop findITerm CLK]]
        set far [distance $point $select_point]
        set nearest ""
        set nearest_gap 1e9
        set own_gap 1e9
        set joined [expr {$flop in $used}]
        dict for {leaf points} $leaf_pins {
            foreach other $points {
                set gap [distance $point $other]
                if {$joined && $gap == 0} continue
                if {$gap < $nearest_gap} {
                    set nearest_gap $gap
                    set nearest $leaf
                }
                if {$leaf in $own && $gap < $own_gap} {
                    set own_gap $gap
                }
            }
        }
        if {$joined} {
            set clock_net [[[$flop findITerm CLK] getNet] getName]
            check [expr {$far <= 30 && $nearest in $own && $clock_net eq $nearest}] [format \
                "%s in use on leaf %s, nearest other leaf pin on %s at %.1f um" [$flop getName] $clock_net \
                $nearest $nearest_gap]
            continue
        }
        check [expr {$far <= 30 && $nearest in $own}] [format \
            "%s %.1f um from the select, nearest leaf %s at %.1f um, tracker leaf at %.1f um" \
            [$flop getName] $far $nearest $nearest_gap $own_gap]
    }
}

# OTHER FLOPS IN USE
# A used flop outside the tracker islands must sit on the nearest leaf of those below the same clock gate or port.
proc leaf_source {net} {
    while {1} {
        set driver [lindex [lmap term [$net getITerms] { if {![$term isOutputSignal]} continue; set term }] 0]
        if {$driver eq ""} {
            return [lmap port [$net getBTerms] { $port getName }]
        }
        set inst [$driver getInst]
        if {[string match *dlclkp* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        if {![regexp {clkbuf|clkinv|__buf_|__inv_} [[$inst getMaster] getName]]} {
            return none
        }
        set net [[$inst findITerm A] getNet]
    }
}

if {$start_def ne ""} {
    foreach flop $used {
        if {![is_flop $flop] || [string match spare_tracker* [$flop getName]]} continue
        set point [pin_point [$flop findITerm CLK]]
        set source [leaf_source [[$flop findITerm CLK] getNet]]
        set nearest ""
        set nearest_gap 1e9
        dict for {leaf points} $leaf_pins {
            if {[leaf_source [$block findNet $leaf]] ne $source} continue
            foreach other $points {
                set gap [distance $point $other]
                if {$gap > 0 && $gap < $nearest_gap} {
                    set nearest_gap $gap
                    set nearest $leaf
                }
            }
        }
        set clock_net [[[$flop findITerm CLK] getNet] getName]
        check [expr {$source ne "none" && $clock_net eq $nearest}] [format \
            "%s in use on leaf %s, nearest other leaf pin below %s on %s at %.1f um" [$flop getName] $clock_net \
            $source $nearest $nearest_gap]
    }
}

# STATUS ISLAND
set status_points {}
foreach inst [$block getInsts] {
    if {[string match u_hub.u_status.* [$inst getName]] && [is_flop $inst]} {
        lappend status_points [centre $inst]
    }
}
check [expr {[llength $status_points] > 0 && [dict exists $islands status]}] "status register flops: [llength $status_points]"
if {[llength $status_points] > 0 && [dict exists $islands status]} {
    set status_point [mean_point $status_points]
    set status_island [mean_point [lmap cell [dict get $islands status] { centre $cell }]]
    check [expr {[distance $status_island $status_point] <= 100}] [format \
        "status island %.1f um from the status register at (%.1f, %.1f) (at most 100)" \
        [distance $status_island $status_point] {*}$status_point]

    # SPINE SPACING
    # Islands from the spine's west end to the status island stand at most 400 um apart, counted as wire runs.
    set chain {}
    foreach island [lsort -dictionary [dict keys $islands]] {
        if {[string match spine* $island]} {
            lappend chain [mean_point [lmap cell [dict get $islands $island] { centre $cell }]]
        }
    }
    lappend chain $status_island
    set west [ord::dbu_to_microns [[$block getDieArea] xMin]]
    set first_gap [expr {[lindex $chain 0 0] - $west}]
    set longest $first_gap
    foreach a [lrange $chain 0 end-1] b [lrange $chain 1 end] {
        set gap [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        set longest [expr {max($longest, $gap)}]
    }
    check [expr {[llength $chain] > 1 && $longest <= 400}] [format \
        "spine islands %d, longest step %.0f um from the west edge to the status island (at most 400)" \
        [expr {[llength $chain] - 1}] $longest]
}

if {$failures > 0} {
    puts "CHECK SPARES FAIL: $failures"
    exit 1
}
puts "CHECK SPARES PASS"
