set input $::env(B0_START)
source $::env(FLOW_DIR)/setup.tcl
set eco_results $::env(B0_RESULTS)
set eco_reports $::env(B0_REPORTS)
file mkdir $eco_results $eco_reports

set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
set report [open $eco_reports/eco_b0.txt w]
puts $report "start $input ([expr {$routed ? "routed" : "placed"}])"

# START STATE
# Places and li1 wiring of the start, held against the result once routing ends.
source $::env(FLOW_DIR)/b0_checks.tcl
set start_places [cell_places $block]
set start_li1 [li1_wiring $block]
set former_terms {}

# NETLIST QUERIES
# Instance names may carry escapes before brackets, so they are compared without them.
proc plain {name} {
    string map {\\ {}} $name
}

set instances {}
foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
}

proc find_register {pattern} {
    global instances
    set found [dict filter $instances key $pattern]
    if {[dict size $found] != 1} {
        error "[dict size $found] registers match $pattern"
    }
    lindex [dict values $found] 0
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc driver {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return $term
        }
    }
    return NULL
}

proc sinks {net} {
    lmap term [$net getITerms] {
        if {![$term isInputSignal]} continue
        set term
    }
}

proc master_kind {inst} {
    regsub {^sky130_fd_sc_hd__} [[$inst getMaster] getName] {} kind
    regsub {_\d+$} $kind {} kind
    return $kind
}

proc is_buffer {inst} {
    expr {[master_kind $inst] in {buf clkbuf dlygate4sd3 dlygate4sd1 dlymetal6s2s}}
}

proc is_inverter {inst} {
    expr {[master_kind $inst] in {inv clkinv}}
}

proc driver_inst {net} {
    set term [driver $net]
    expr {$term eq "NULL" ? "NULL" : [$term getInst]}
}

# The net as logic sees it, past the buffers and inverter pairs that repair put in front of its loads.
proc source_net {net} {
    while {1} {
        set inst [driver_inst $net]
        if {$inst eq "NULL"} break
        if {[is_buffer $inst]} {
            set net [pin_net $inst A]
        } elseif {[is_inverter $inst] && [set first [driver_inst [pin_net $inst A]]] ne "NULL" && [is_inverter $first]} {
            set net [pin_net $first A]
        } else {
            break
        }
    }
    return $net
}

# Gate pins fed by a net, past buffers and inverters. A pin reached through an odd number of inverters is an
# error, because the queries below expect each signal in its own polarity, unless the caller takes inverted pins;
# their parity is then kept in sink_parity.
set sink_parity {}
proc gate_sinks {net {parity 0} {inverted_allowed 0}} {
    global sink_parity
    set gates {}
    foreach term [sinks $net] {
        set inst [$term getInst]
        # The antenna repair leaves buffers and inverters with open outputs as loads on long nets; they lead nowhere.
        if {([is_buffer $inst] || [is_inverter $inst]) && [output_net $inst] eq "NULL"} continue
        if {[is_buffer $inst]} {
            lappend gates {*}[gate_sinks [output_net $inst] $parity $inverted_allowed]
        } elseif {[is_inverter $inst]} {
            lappend gates {*}[gate_sinks [output_net $inst] [expr {1 - $parity}] $inverted_allowed]
        } elseif {$parity && !$inverted_allowed} {
            error "[$net getName] reaches [$inst getName] inverted"
        } else {
            dict set sink_parity $term $parity
            lappend gates $term
        }
    }
    return $gates
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return NULL
}

proc output_pin {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return "[$inst getName]/[[$term getMTerm] getName]"
        }
    }
    error "[$inst getName] has no output"
}

proc fans_into {net target depth} {
    if {$net eq $target} {
        return 1
    }
    if {$depth == 0} {
        return 0
    }
    foreach term [sinks $net] {
        set next [output_net [$term getInst]]
        if {$next ne "NULL" && [[$term getInst] findITerm SCD] eq "NULL" && [fans_into $next $target [expr {$depth - 1}]]} {
            return 1
        }
    }
    return 0
}

# The Liberty function of a gate's output, evaluated for the given input values.
proc evaluate {inst values} {
    set master [[$inst getMaster] getName]
    set pin [lindex [split [output_pin $inst] /] end]
    set function [get_property [lindex [get_lib_pins */$master/$pin] 0] function]
    set expression [string map {* && + || ! !} $function]
    regsub -all {([A-Za-z_][A-Za-z0-9_]*)} $expression {[dict get $values \1]} expression
    expr [subst $expression]
}

# 1 when a gate's output is 1 whenever the given input is 1, 0 when it is then 0, and an error otherwise: the
# reseed gate must OR the low flag into its output, in one polarity or the other.
proc or_polarity {inst pin {active 1}} {
    set others {}
    foreach term [$inst getITerms] {
        if {[$term isInputSignal] && [[$term getMTerm] getName] ne $pin} {
            lappend others [[$term getMTerm] getName]
        }
    }
    set seen {}
    for {set code 0} {$code < (1 << [llength $others])} {incr code} {
        set values [dict create $pin $active]
        foreach other $others bit [lrange [split [format %08b $code] {}] end-[expr {[llength $others] - 1}] end] {
            dict set values $other $bit
        }
        lappend seen [evaluate $inst $values]
    }
    set seen [lsort -unique $seen]
    if {[llength $seen] != 1} {
        error "[$inst getName]: input $pin is not ORed into the output"
    }
    return $seen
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

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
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

# SPARE ISLANDS
# A spare is free while its output is open. Each island is known by its name and the centre of its cells.
set islands {}
dict for {name inst} $instances {
    if {[regexp {^(spare_[a-z]+\d*(?:_\d+)?)_[a-z0-9]+_\d+_\d+$} $name -> island]} {
        dict lappend islands $island [centre $inst]
    }
}
dict for {island points} $islands {
    dict set islands $island [mean_point $points]
}
puts $report "spare islands [dict size $islands]"

proc nearest_island {point {pattern spare_*}} {
    global islands
    set best ""
    set best_distance 1e12
    dict for {island location} $islands {
        if {![string match $pattern $island]} continue
        set gap [distance $point $location]
        if {$gap < $best_distance} {
            set best $island
            set best_distance $gap
        }
    }
    return $best
}

set touched {}
set taken {}

# A spare's inputs leave their tie nets, whose dont_touch is lifted for the change and set again after it.
proc take_spare {island cell} {
    global instances block touched taken report former_terms
    foreach index {0 1 2 3 4 5} {
        set name ${island}_${cell}_$index
        if {![dict exists $instances $name] || $name in $taken} continue
        set inst [dict get $instances $name]
        if {[output_net $inst] ne "NULL"} continue
        lappend taken $name
        $inst setDoNotTouch 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || ![$term isInputSignal]} continue
            $net setDoNotTouch 0
            dict lappend former_terms [$net getName] $term
            $term disconnect
            $net setDoNotTouch 1
            lappend touched $net
        }
        puts $report "  uses [$inst getName] at [format {%.1f %.1f} {*}[centre $inst]]"
        return $inst
    }
    # An island whose cells of this kind are all taken passes the request to the nearest island that has one.
    global islands
    set here [dict get $islands $island]
    set others [lsort -real -index 1 [lmap {other location} $islands {
        if {$other eq $island} continue
        list $other [distance $here $location]
    }]]
    foreach entry $others {
        set other [lindex $entry 0]
        foreach index {0 1 2 3 4 5} {
            set name ${other}_${cell}_$index
            if {[dict exists $instances $name] && $name ni $taken &&
                [output_net [dict get $instances $name]] eq "NULL"} {
                puts $report "  $island has no free $cell, $other is the nearest that has"
                return [take_spare $other $cell]
            }
        }
    }
    error "no island has a free $cell"
}

proc connect {inst pin net} {
    global touched former_terms
    set term [$inst findITerm $pin]
    if {[$term getNet] ne "NULL"} {
        lappend touched [$term getNet]
        dict lappend former_terms [[$term getNet] getName] $term
        $term disconnect
    }
    $term connect $net
    lappend touched $net
}

proc new_net {name} {
    global block
    odb::dbNet_create $block $name
}

# Every load of a net moves to another, so that a new gate can be placed between the net and its loads.
proc move_loads {from to keep} {
    foreach term [sinks $from] {
        if {[$term getInst] eq $keep} continue
        set inst [$term getInst]
        set pin [[$term getMTerm] getName]
        connect $inst $pin $to
    }
}

# SCAN CHAINS
# Each chain of the start is walked back from its scan_out port, to know the chain of every flop. The walk must
# agree with the stitch report, whose lengths plus the joined spares are the B0 lengths.
set stitched {}
set channel [open $::env(B0_SCAN_START)]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain\s+(\d+)\s+(\d+) flops} $line -> chain length]} {
        dict set stitched $chain $length
    }
}
close $channel
if {[dict size $stitched] == 0} {
    error "no chain lengths in $::env(B0_SCAN_START)"
}

set chain_of {}
dict for {chain length} $stitched {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set walked 0
    while {[set term [driver $net]] ne "NULL"} {
        set inst [$term getInst]
        if {[$inst findITerm SCD] ne "NULL"} {
            dict set chain_of [$inst getName] $chain
            incr walked
            set net [pin_net $inst SCD]
        } elseif {[regexp {^(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv|clkinvlp|bufinv)$} \
                      [master_kind $inst]]} {
            set net [pin_net $inst A]
        } else {
            error "scan chain $chain passes through [$inst getName] ([[$inst getMaster] getName])"
        }
    }
    if {[lsearch -exact [lmap port [$net getBTerms] { $port getName }] "scan_in\[$chain\]"] < 0} {
        error "scan chain $chain does not start at scan_in\[$chain\]"
    }
    if {$walked != $length} {
        error "scan chain $chain has $walked flops in the start database and $length in $::env(B0_SCAN_START)"
    }
}
set joined {}

# A used spare flop goes into its chain just ahead of a chain flop nearby, so the chain keeps one path.
proc join_chain {spare neighbour} {
    global report chain_of joined
    set chain [dict get $chain_of [$neighbour getName]]
    connect $spare SCD [pin_net $neighbour SCD]
    connect $spare SCE [pin_net $neighbour SCE]
    connect $neighbour SCD [output_net $spare]
    dict lappend joined $chain [$spare getName]
    puts $report "  [$spare getName] joins scan chain $chain ahead of [$neighbour getName]"
    return $chain
}

# Long nets get a buffer at each spine island close to their straight path, so that no stretch is much longer
# than the spacing of the islands.
proc repeat_along {net from to name} {
    global islands report
    set stops {}
    set length [distance $from $to]
    dict for {island location} $islands {
        if {![string match spare_spine* $island]} continue
        set along [expr {(([lindex $location 0] - [lindex $from 0]) * ([lindex $to 0] - [lindex $from 0]) + \
            ([lindex $location 1] - [lindex $from 1]) * ([lindex $to 1] - [lindex $from 1])) / ($length * $length)}]
        set point [list [expr {[lindex $from 0] + $along * ([lindex $to 0] - [lindex $from 0])}] \
            [expr {[lindex $from 1] + $along * ([lindex $to 1] - [lindex $from 1])}]]
        if {$along > 0.15 && $along < 0.9 && [distance $point $location] < 120} {
            lappend stops [list $along $island]
        }
    }
    set index 0
    foreach stop [lsort -real -index 0 $stops] {
        set buffer [take_spare [lindex $stop 1] buf_4]
        set next [new_net ${name}_$index]
        connect $buffer A $net
        connect $buffer X $next
        set net $next
        incr index
    }
    puts $report "  $name crosses [format %.0f $length] um with [llength $stops] repeaters"
    return $net
}

# Parasitics come from extraction on a routed database and from placement otherwise.
# On the routed start they are A0's own from its final stage. Extraction drops the router's patches, so it
# runs only once the results are written.
proc parasitics {stage} {
    global routed eco_results
    if {!$routed} {
        estimate_parasitics -placement
        return
    }
    if {$stage eq "a0"} {
        read_spef -corner slow $::env(RESULTS_DIR)/6_final_slow.spef
        read_spef -corner fast $::env(RESULTS_DIR)/6_final_fast.spef
        return
    }
    foreach {corner rules} [list slow $::env(RCX_SLOW) fast $::env(RCX_FAST)] {
        define_process_corner -ext_model_index 0 $corner
        extract_parasitics -ext_model_file $rules
        write_spef $eco_results/6_${stage}_$corner.spef
    }
    read_spef -corner slow $eco_results/6_${stage}_slow.spef
    read_spef -corner fast $eco_results/6_${stage}_fast.spef
}

# The clock gate or port at the top of a clock net's branch, past the tree's buffers and inverters.
set clock_sources {}
proc clock_source {net} {
    global clock_sources
    set start [$net getName]
    if {[dict exists $clock_sources $start]} {
        return [dict get $clock_sources $start]
    }
    while {1} {
        set inst [driver_inst $net]
        if {$inst eq "NULL"} {
            set source [lmap port [$net getBTerms] { $port getName }]
            break
        }
        if {[master_kind $inst] eq "dlclkp"} {
            set source [$inst getName]
            break
        }
        if {![regexp {^(clkbuf|clkinv|buf|inv)$} [master_kind $inst]]} {
            set source "none"
            break
        }
        set net [pin_net $inst A]
    }
    dict set clock_sources $start $source
    return $source
}

proc drive_size {inst} {
    regexp {_(\d+)$} [[$inst getMaster] getName] -> size
    return $size
}

# A signal is taken from its strongest copy near the new gate: the net itself or a net behind one of the buffers
# that repair hung on it. A weak or far driver gets a spare buffer of its own from the island nearest to it, so
# that the new load and wire do not slow the old loads.
proc drive_copy {net point name} {
    global islands
    set best $net
    set best_distance 1e12
    set candidates [list $net]
    for {set index 0} {$index < [llength $candidates]} {incr index} {
        foreach term [sinks [lindex $candidates $index]] {
            if {[is_buffer [$term getInst]]} {
                lappend candidates [output_net [$term getInst]]
            }
        }
    }
    foreach candidate $candidates {
        set source [driver_inst $candidate]
        if {$source eq "NULL"} continue
        set gap [distance [centre $source] $point]
        if {[drive_size $source] >= 2 && $gap < 150 && $gap < $best_distance} {
            set best $candidate
            set best_distance $gap
        }
    }
    if {$best_distance < 1e12} {
        return $best
    }
    set source [driver_inst $net]
    set buffer [take_spare [nearest_island [centre $source]] buf_4]
    connect $buffer A $net
    connect $buffer X [set copy [new_net $name]]
    return $copy
}

proc path_slack {pin} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay max {*}[pnr_corner slow]]
    if {[llength $paths] == 0} {
        return "none"
    }
    format %.3f [get_property [lindex $paths 0] slack]
}

parasitics a0

# On a routed start the global router follows every edit from here on, so that only the touched nets reroute.
if {$routed} {
    global_route -start_incremental
}

# TRACKER SPARES
# The reseed net is the output of the gate that joins the registered low flag with the threshold comparison.
# The hold-off flop takes the discontinuity register's D, which is the reseed of a bin that is not a region's
# first, on the tracker's gated clock, and a mux gives the low flag alone in the bin after a reseed.
set lanes [lsort -unique [lmap name [dict keys $instances] {
    if {![regexp {^gen_lane\[(\d)\]\.u_lane\.u_dsp\.u_tracker\.discontinuity} $name -> lane]} continue
    set lane
}]]
set before {}
set after {}
foreach lane $lanes {
    set prefix "gen_lane\\\[$lane\\\].u_lane.u_dsp"
    puts $report "lane $lane"
    set discontinuity [find_register "$prefix.u_tracker.discontinuity*"]
    set low [source_net [pin_net [find_register "$prefix.u_align.low\$*"] Q]]
    # Repair may have remapped the reseed gate, so the low flag can reach it through an inverter.
    set low_terms [lmap term [gate_sinks $low 0 1] {
        if {[[$term getInst] findITerm SCD] ne "NULL"} continue
        set term
    }]
    if {[llength $low_terms] != 1} {
        error "lane $lane: the low flag feeds [llength $low_terms] gates, expected the reseed gate alone"
    }
    set reseed_gate [[lindex $low_terms 0] getInst]
    set reseed [output_net $reseed_gate]
    set low_active [expr {[dict get $sink_parity [lindex $low_terms 0]] ? 0 : 1}]
    set polarity [or_polarity $reseed_gate [[[lindex $low_terms 0] getMTerm] getName] $low_active]
    set hold_in [pin_net $discontinuity D]
    if {![fans_into $reseed $hold_in 6]} {
        error "lane $lane: [$reseed_gate getName] does not reach the discontinuity register"
    }
    puts $report "  reseed gate [$reseed_gate getName] ([[$reseed_gate getMaster] getName]) net [$reseed getName],\
        [expr {$polarity ? "high" : "low"} ] when a reseed"
    dict set before $lane [path_slack [output_pin $reseed_gate]]

    set island [nearest_island [centre $reseed_gate] spare_tracker*]
    set select [take_spare $island mux2_2]
    set holdoff [take_spare $island sdfxtp_1]

    set held [new_net "b0_reseed_$lane"]
    set holdoff_q [new_net "b0_holdoff_$lane"]
    move_loads $reseed $held $select
    connect $select A0 $reseed
    if {$polarity} {
        connect $select A1 $low
    } else {
        # The gate gives the reseed inverted, so the mux takes the low flag inverted too.
        set invert [take_spare $island inv_2]
        connect $invert A $low
        connect $invert Y [new_net "b0_low_n_$lane"]
        connect $select A1 [output_net $invert]
    }
    connect $select S $holdoff_q
    connect $select X $held
    connect $holdoff D $hold_in
    connect $holdoff Q $holdoff_q

    # The flop joins the leaf whose flop clock pin is nearest to its own among the tracker's flops, which all hang
    # on the tracker's gate. Its scan neighbour is the nearest of those flops.
    set clock_pin [pin_point [$holdoff findITerm CLK]]
    set leaf ""
    set leaf_distance 1e12
    set neighbour_distance 1e12
    dict for {name inst} $instances {
        if {![string match "gen_lane\\\[$lane\\\].u_lane.u_dsp.u_tracker.*" $name] || [$inst findITerm SCD] eq "NULL"} continue
        set gap [distance [pin_point [$inst findITerm CLK]] $clock_pin]
        if {$gap < $leaf_distance} {
            set leaf [$inst findITerm CLK]
            set leaf_distance $gap
        }
        set gap [distance [centre $inst] [centre $holdoff]]
        if {$gap < $neighbour_distance} {
            set neighbour_distance $gap
            set neighbour $inst
        }
    }
    connect $holdoff CLK [$leaf getNet]
    puts $report "  hold-off flop on clock net [[$leaf getNet] getName], [format %.1f $leaf_distance] um from the clock pin\
        of [[$leaf getInst] getName]"
    if {[set chain [join_chain $holdoff $neighbour]] != $lane} {
        error "lane $lane: the hold-off flop would join scan chain $chain, not the lane's own"
    }
    dict set after $lane [list $select $holdoff]
}

# SATURATION FLAG
# The clipped flags of the four lanes are taken with the FIFO write (the egress spine register's valid bit),
# joined beside the egress and carried along the spine to the status register.
set flags {}
foreach bit {3 7 11 15} {
    set flag [pin_net [find_register "u_egress.spine_flags\\\[$bit\\\]*"] Q]
    dict set flags $flag [centre [driver_inst $flag]]
}
set push [pin_net [find_register "u_egress.spine_valid*"] Q]
puts $report "saturation flag"

# The two nearest pairs of flags each go to a NOR in the spine island nearest to them.
set order [lsort -real -index 1 [lmap {flag point} $flags { list $flag [lindex $point 0] }]]
set pairs [list [lmap entry [lrange $order 0 1] { lindex $entry 0 }] [lmap entry [lrange $order 2 3] { lindex $entry 0 }]]
set nors {}
foreach pair $pairs name {b0_clip_lower b0_clip_upper} {
    set island [nearest_island [mean_point [lmap flag $pair { dict get $flags $flag }]] spare_spine*]
    set gate [take_spare $island nor2_2]
    set point [centre $gate]
    connect $gate A [drive_copy [lindex $pair 0] $point ${name}_a]
    connect $gate B [drive_copy [lindex $pair 1] $point ${name}_b]
    connect $gate Y [new_net $name]
    lappend nors $gate
}
lassign $nors lower upper
set island [nearest_island [centre [driver_inst $push]] spare_spine*]
set any [take_spare $island nand2_2]
set clip [take_spare $island nand2_4]
connect $any A [drive_copy [output_net $lower] [centre $any] b0_clip_lower_copy]
connect $any B [drive_copy [output_net $upper] [centre $any] b0_clip_upper_copy]
connect $any Y [new_net b0_clip_any]
connect $clip A [output_net $any]
connect $clip B [drive_copy $push [centre $clip] b0_clip_push]
connect $clip Y [set clip_n [new_net b0_clip_n]]

# The hold term takes the status register's own keep net, the NOR of the clear pulse and the configuration
# reset, which already holds the capture and framing bits.
set done [find_register "u_hub.u_status.status_done*"]
set clear [pin_net [find_register "u_hub.u_command.status_clear*"] Q]
set keep_gates [lmap term [gate_sinks $clear] {
    if {[[$term getInst] findITerm SCD] ne "NULL"} continue
    $term getInst
}]
if {[llength $keep_gates] != 1 || [master_kind [lindex $keep_gates 0]] ne "nor2"} {
    error "the clear pulse does not end in a single NOR gate"
}
set keep [output_net [lindex $keep_gates 0]]
if {![fans_into $keep [pin_net $done D] 3]} {
    error "the keep net [$keep getName] does not feed status_done"
}
set island spare_status
set saturated [take_spare $island sdfrtp_1]
set hold [take_spare $island nand2_2]
set set_or_hold [take_spare $island nand2_4]
set clip_n [repeat_along $clip_n [centre $clip] [dict get $islands $island] b0_clip_spine]
connect $saturated Q [set saturated_q [new_net b0_saturated]]
connect $hold A $saturated_q
connect $hold B [drive_copy $keep [centre $hold] b0_keep]
connect $hold Y [new_net b0_saturated_hold_n]
connect $set_or_hold A $clip_n
connect $set_or_hold B [output_net $hold]
connect $set_or_hold Y [new_net b0_saturated_next]
connect $saturated D [output_net $set_or_hold]

# The flag flop joins the leaf of the nearest flop clock pin that carries the status register's clock (the same
# clock gate or port at the top of its branch), since the nearest leaf of all may be gated.
set status_clock [clock_source [pin_net $done CLK]]
set clock_pin [pin_point [$saturated findITerm CLK]]
set leaf ""
set leaf_distance 1e12
foreach inst [$block getInsts] {
    if {$inst eq $saturated || [$inst findITerm SCD] eq "NULL" || [[set term [$inst findITerm CLK]] getNet] eq "NULL"} continue
    set gap [distance [pin_point $term] $clock_pin]
    if {$gap < $leaf_distance && [clock_source [$term getNet]] eq $status_clock} {
        set leaf $term
        set leaf_distance $gap
    }
}
connect $saturated CLK [$leaf getNet]
puts $report "  flag flop on clock net [[$leaf getNet] getName], [format %.1f $leaf_distance] um from the clock pin of\
    [[$leaf getInst] getName], below $status_clock"
connect $saturated RESET_B [pin_net $done RESET_B]
join_chain $saturated $done

# STATUS READ
# Bit 4 reads 0 for every address in A0, so its read data register keeps its D input and gains a mux: a STATUS
# read (the address decode of bit 3's status term, with the read-accept term of the address port) takes the flag.
# Synthesis builds that term as a NAND2 of the framing bit and the decode, or folds it into an AND-OR gate (a221oi
# and the like), where the decode is the other input of the framing bit's AND pair (B1 with B2).
set framing [pin_net [find_register "u_hub.u_status.status_framing*"] Q]
set bit3 [pin_net [find_register "u_hub.u_regfile.s_axil_rdata\\\[3\\\]*"] D]
set decode ""
foreach term [gate_sinks $framing] {
    set gate [$term getInst]
    set pin [[$term getMTerm] getName]
    set kind [master_kind $gate]
    if {$kind in {nand2 and2}} {
        set partners [lsearch -all -inline -not -exact {A B} $pin]
    } elseif {[regexp {^a[1-4]+\d*o?i?$} $kind] && [regexp {^([A-D])(\d)$} $pin -> group]} {
        set partners [lsearch -all -inline -not -exact [lmap input [$gate getITerms] {
            set name [[$input getMTerm] getName]
            expr {[string match ${group}? $name] ? $name : [continue]}
        }] $pin]
    } else {
        continue
    }
    if {[llength $partners] != 1 || ![fans_into [output_net $gate] $bit3 6]} continue
    set decode [pin_net $gate [lindex $partners 0]]
}
if {$decode eq ""} {
    error "no status decode term found in the read path of STATUS bit 3"
}
# The read-accept term is a NOR2 on the window address bit, or its complement, an OR2, which a spare inverter turns
# back.
set window_bit [source_net [[$block findBTerm "s_axil_araddr\[15\]"] getNet]]
set accept ""
set accept_inverted 0
foreach kind {or2 nor2} {
    foreach term [gate_sinks $window_bit] {
        if {[master_kind [$term getInst]] eq $kind} {
            set accept [output_net [$term getInst]]
            set accept_inverted [expr {$kind eq "or2"}]
        }
    }
}
if {$accept eq ""} {
    error "no read-accept term found on s_axil_araddr\[15\]"
}
set read_bit [find_register "u_hub.u_regfile.s_axil_rdata\\\[4\\\]*"]
set island [nearest_island [centre $read_bit]]
puts $report "status read through $island, decode [$decode getName], accept [$accept getName]\
    [expr {$accept_inverted ? "(inverted)" : ""}]"
set status_read [take_spare $island nand2_2]
set read_mux [take_spare $island mux2_2]
connect $status_read A [drive_copy $decode [centre $status_read] b0_status_decode]
if {$accept_inverted} {
    set accept_inverter [take_spare $island inv_2]
    connect $accept_inverter A [drive_copy $accept [centre $accept_inverter] b0_read_accept_n]
    connect $accept_inverter Y [new_net b0_read_accept]
    connect $status_read B [output_net $accept_inverter]
} else {
    connect $status_read B [drive_copy $accept [centre $status_read] b0_read_accept]
}
connect $status_read Y [new_net b0_status_read_n]
connect $read_mux S [output_net $status_read]
connect $read_mux A1 [pin_net $read_bit D]
set flag_out [take_spare spare_status buf_4]
connect $flag_out A $saturated_q
connect $flag_out X [new_net b0_saturated_read]
connect $read_mux A0 [output_net $flag_out]
connect $read_mux X [new_net b0_read_bit4]
connect $read_bit D [output_net $read_mux]

# ROUTES
# Only the touched nets lose their wires; every other net keeps its routing and the router patches around them.
set touched [lsort -unique $touched]
puts $report "touched nets [llength $touched]"
set failures {}
if {!$routed} {
    lappend failures "the start database has no routed wires"
} else {
    foreach net $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental

    # The router cures antennas with bridges alone, since its default cure adds diodes and repeaters, which a
    # metal-only revision cannot take. The spare islands hold no diode.
    set route_options [list -bottom_routing_layer met1 -top_routing_layer met4 -verbose 1 {*}[pnr_antenna_bridge_options]]
    detailed_route -output_drc $eco_reports/eco_b0_drc.rpt {*}$route_options
    for {set round 1} {$round <= 2} {incr round} {
        set antennas [check_antennas]
        puts $report "antenna round $round: $antennas nets"
        if {$antennas == 0} break
        repair_antennas sky130_fd_sc_hd__diode_2 -jumper_only
        detailed_route -output_drc $eco_reports/eco_b0_drc.rpt {*}$route_options
    }

    # ROUTE CHECKS
    set antennas [check_antennas -report_file $eco_reports/eco_b0_antennas.txt]
    puts $report "antenna violations $antennas"
    if {$antennas != 0} {
        lappend failures "$antennas nets break the antenna rule, see eco_b0_antennas.txt"
    }

    set drc_file $eco_reports/eco_b0_drc_check.rpt
    file delete $drc_file
    pnr_route_check $drc_file
    if {![file exists $drc_file]} {
        lappend failures "the router check wrote no report"
    } else {
        set channel [open $drc_file]
        set violations [regexp -all -line {^violation type} [read $channel]]
        close $channel
        puts $report "router violations $violations"
        if {$violations != 0} {
            lappend failures "$violations router violations, see [file tail $drc_file]"
        }
    }

    set unrouted {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
            lappend unrouted [$net getName]
        }
    }
    puts $report "unrouted nets [llength $unrouted]"
    if {[llength $unrouted] > 0} {
        lappend failures "[llength $unrouted] nets without wires, the first [lindex $unrouted 0]"
    }

    set li1_changes [compare_li1 $block $start_li1 [li1_wiring $block] $former_terms]
    puts $report "li1 shapes of the start [tcl::mathop::+ 0 {*}[dict values $start_li1]],\
        added or removed outside pins [llength $li1_changes]"
    foreach line [lrange $li1_changes 0 19] {
        puts $report "  $line"
    }
    if {[llength $li1_changes] > 0} {
        lappend failures "[llength $li1_changes] li1 shapes changed"
    }
}

# PLACES
# A metal-only revision keeps every cell: the same instances, masters, origins and orientations as the start.
set place_changes [compare_places $start_places [cell_places $block]]
puts $report "instances [dict size $start_places] at the start, added, removed, moved or resized [llength $place_changes]"
foreach line [lrange $place_changes 0 19] {
    puts $report "  $line"
}
if {[llength $place_changes] > 0} {
    lappend failures "[llength $place_changes] instances added, removed, moved or resized"
}

if {[llength $failures] > 0} {
    puts $report "B0 ECO FAIL: [join $failures {; }]"
    close $report
    puts "B0 ECO FAIL: [join $failures {; }]"
    exit 1
}
puts $report "B0 ECO checks pass"

# RESULTS
write_db $eco_results/6_b0.odb
write_def $eco_results/6_b0.def
write_verilog $eco_results/6_b0.v

# The B0 chain lengths, in the stitch report's form, for the scan-shift simulation.
set chains [open $eco_reports/scan_chains.txt w]
dict for {chain length} $stitched {
    set spares [expr {[dict exists $joined $chain] ? [dict get $joined $chain] : {}}]
    puts $chains [format "chain %d  %6d flops  A0 %d, joined %s" $chain [expr {$length + [llength $spares]}] \
        $length [expr {[llength $spares] ? [join $spares {, }] : "none"}]]
}
close $chains

parasitics b0

# TIMING
# The B0 figures below come from this session's own extraction, which reads about a quarter more capacitance than
# the final SPEF that sign-off and make b0-reseed read, so the report calls them estimates.
puts $report "reseed select, worst setup slack at ss (ns): A0 on A0's final SPEF; B0 an estimate on this session's\
    extraction of the ECO database, which reads more capacitance than the final SPEF (make b0-reseed gives B0 on it)"
foreach lane $lanes {
    lassign [dict get $after $lane] select holdoff
    puts $report [format "  lane %s  A0 %s  B0 %s through %s" $lane [dict get $before $lane] \
        [path_slack [$select getName]/X] [$select getName]]
}
puts $report "saturation flag setup slack [path_slack [$saturated getName]/D] ns at its D"
puts $report "status read setup slack [path_slack [$read_mux getName]/X] ns through the read mux"
puts $report "design worst setup slack [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns\
    (estimates on this session's extraction)"
report_checks {*}[pnr_corner slow] -path_delay max -through [get_pins [[lindex [dict get $after [lindex $lanes 0]] 0] getName]/X] \
    -format full_clock_expanded -fields {slew cap fanout} -digits 3 > $eco_reports/eco_b0_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_reports/eco_b0_drv.txt
close $report

# The equivalence checker compares the RTL, whose scan outputs are tied low, with a copy that lacks them.
for {set chain 0} {$chain < 6} {incr chain} {
    odb::dbBTerm_destroy [$block findBTerm "scan_out\[$chain\]"]
}
write_verilog $eco_results/6_b0_equiv.v
