set design $::env(DESIGN)
set view $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_DIR)
set_thread_count $::env(NUM_THREADS)

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the SDC finds once the tree is built and the
# parasitics are read. The SPEF is read again after the SDC, because a port load set after the parasitics is
# timed wrongly until they are read anew.
set ::clock_tree_built 1
proc read_mode {sdc spef} {
    read_spef $spef
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
}

# NETLISTS, ABSTRACT AND TYPICAL PARASITICS
# The layout session reads the database through the flow's setup, so that the typical extraction below sees the
# same technology settings as the final stage's extractions.
if {$view eq "layout"} {
    set input $::env(HANDOFF_DB)
    source $::env(FLOW_DIR)/setup.tcl
    set block [ord::get_db_block]

    write_verilog [file join $handoff $design.v]
    write_verilog -include_pwr_gnd [file join $handoff ${design}_pg.v]

    # Every layer that the block uses is closed over the die, met5 over the straps included, so the top routes
    # around the block and joins its supplies at the strap ends.
    set lef [file join $handoff $design.lef]
    write_abstract_lef -bloat_occupied_layers $lef

    # NOTCH
    # The abstract closes the whole bounding box, which would cover the notch where the range-transform block
    # sits. Each layer is closed over the L instead.
    set die [$block getDieArea]
    lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] left bottom right top
    set corners [lmap point [[$block getDieAreaPolygon] getPoints] { join $point }]
    set inner [lsearch -all -inline -not [lmap point $corners {
        lassign $point x y
        expr {$x > $left && $x < $right && $y > $bottom && $y < $top ? $point : ""}
    }] ""]
    if {[llength $corners] != 6 || [llength $inner] != 1 || "$right $top" in $corners} {
        error "the die is not an L with its notch at the northeast corner: $corners"
    }
    lassign [lindex $inner 0] notch_x notch_y

    # The floorplan stands the pins on the notch edges back from the edge by the spacing to wide metal, so the
    # strip between each row of pins and its edge is left open on the pin layer, or the top could not reach them.
    set reach [expr {2 * [$block getDbUnitsPerMicron]}]
    set open_west {}
    set open_south {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                set layer [[$box getTechLayer] getName]
                if {[$box yMin] >= $notch_y && [$box xMax] <= $notch_x && [$box xMax] > $notch_x - $reach} {
                    dict lappend open_west $layer [$box xMax]
                } elseif {[$box xMin] >= $notch_x && [$box yMax] <= $notch_y && [$box yMax] > $notch_y - $reach} {
                    dict lappend open_south $layer [$box yMax]
                }
            }
        }
    }
    # Pins on the outer edges stand on the outline, but the rails overhang the north and south edges, so a layer
    # with pins on the south edge starts its obstruction at the outline.
    set south_layers {}
    foreach term [$block getBTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                if {[$box yMin] == $bottom} {
                    lappend south_layers [[$box getTechLayer] getName]
                }
            }
        }
    }
    set strips {}
    dict for {layer edges} $open_west {
        if {[llength [lsort -unique $edges]] != 1} {
            error "pins on $layer along the notch's west edge end at [lsort -unique $edges]"
        }
        dict set strips $layer [list [lindex $edges 0] $notch_y $notch_x $top]
    }
    dict for {layer edges} $open_south {
        if {[llength [lsort -unique $edges]] != 1} {
            error "pins on $layer along the notch's south edge end at [lsort -unique $edges]"
        }
        if {[dict exists $strips $layer]} {
            error "$layer has pins on both notch edges"
        }
        dict set strips $layer [list $notch_x [lindex $edges 0] $right $notch_y]
    }

    # Nothing of the block may lie in an opened strip.
    set wire_shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    set intruders 0
    foreach net [$block getNets] {
        set boxes {}
        if {[set wire [$net getWire]] ne "NULL"} {
            $wire_shapes begin $wire
            while {[$wire_shapes next $shape]} {
                if {[$shape isVia]} {
                    set via [$shape getTechVia]
                    set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
                } else {
                    set layers [list [[$shape getTechLayer] getName]]
                }
                foreach layer $layers {
                    lappend boxes [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                }
            }
        }
        foreach special [$net getSWires] {
            foreach box [$special getWires] {
                if {[$box isVia]} continue
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        foreach box $boxes {
            lassign $box layer x0 y0 x1 y1
            if {![dict exists $strips $layer]} continue
            lassign [dict get $strips $layer] sx0 sy0 sx1 sy1
            if {$x1 > $sx0 && $x0 < $sx1 && $y1 > $sy0 && $y0 < $sy1} {
                puts "abstract: [$net getName] has $layer at ($x0 $y0) ($x1 $y1) inside the open strip"
                incr intruders
            }
        }
    }
    if {$intruders > 0} {
        error "$intruders shapes lie between the notch pins and the notch edges"
    }

    set channel [open $lef]
    set lines [split [read $channel] "\n"]
    close $channel
    set start [lsearch -regexp $lines {^\s*OBS\s*$}]
    set end [lsearch -start $start -regexp $lines {^\s*END\s*$}]
    if {$start < 0 || $end < 0} {
        error "$lef has no obstruction section"
    }
    set units [expr {double([$block getDbUnitsPerMicron])}]
    proc micron {value} { format %.3f [expr {$value / $::units}] }
    set obstruction [list [lindex $lines $start]]
    set layer ""
    foreach line [lrange $lines $start+1 $end-1] {
        if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            lappend obstruction $line
            continue
        }
        if {![regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] ||
            $x0 > $left / $units || $y0 > $bottom / $units || $x1 < $right / $units || $y1 < $top / $units} {
            error "unexpected obstruction on $layer in $lef: $line"
        }
        # The rails overhang the outer edges, and the notch edges carry no rail.
        set west_end $notch_x
        set south_top $notch_y
        if {[dict exists $strips $layer]} {
            lassign [dict get $strips $layer] sx0 sy0 sx1 sy1
            if {$sy1 == $top} { set west_end $sx0 } else { set south_top $sy0 }
        }
        if {$layer in $south_layers} {
            set y0 [micron $bottom]
        }
        lappend obstruction "${indent}RECT  $x0 $y0 [micron $west_end] $y1 ;"
        lappend obstruction "${indent}RECT  [micron $west_end] $y0 $x1 [micron $south_top] ;"
    }
    lappend obstruction [lindex $lines $end]
    set channel [open $lef w]
    puts -nonewline $channel [join [concat [lrange $lines 0 $start-1] $obstruction [lrange $lines $end+1 end]] "\n"]
    close $channel
    dict for {layer strip} $strips {
        puts "abstract: $layer open from the notch pins to the edge over [lmap value $strip { micron $value }]"
    }

    # TYPICAL PARASITICS
    # Extraction drops the router's patches from the database, so it comes after the other views. The commands
    # are those of the final stage for the slow and fast corners.
    define_process_corner -ext_model_index 0 typical
    extract_parasitics -ext_model_file $::env(RCX_TYPICAL)
    write_spef [file join $handoff ${design}_typical.spef]

# TIMING MODELS
# Each session reads one corner alone. With several corners loaded, the slow corner's clock-to-output would go
# into the fast model as well and hide hold misses at the top.
} elseif {$view eq "model"} {
    set corner $::env(HANDOFF_CORNER)
    if {$::env(PNR_TIMING_HOOK) ne ""} {
        source $::env(PNR_TIMING_HOOK)
    }
    set libraries [dict create slow $::env(LIB_SLOW) typical $::env(LIB_TYPICAL) fast $::env(LIB_FAST)]
    read_liberty [dict get $libraries $corner]
    read_liberty $::env(SRAM_LIB)
    read_db $::env(HANDOFF_DB)

    # The model is written from the functional SDC without its set_driving_cell lines, because the timer would
    # count the named library cell into every arc of the model, and the top's own drivers time the ports.
    set channel [open $::env(HANDOFF_SDC_FUNC)]
    set lines [split [read $channel] "\n"]
    close $channel
    set model_sdc [file join $handoff ${design}_model_$corner.sdc]
    set channel [open $model_sdc w]
    puts $channel [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}] "\n"]
    close $channel
    read_mode $model_sdc [file join $handoff ${design}_$corner.spef]
    file delete $model_sdc

    # DERATES
    # The design-wide derates of the SDC, which every cell and wire of the clock tree and of the port paths
    # carries. Any other derate line must name its cells, like the SRAM's, whose arcs start no port path.
    set derates {}
    foreach line $lines {
        if {![regexp {^\s*set_timing_derate\s} $line]} continue
        if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side factor]} {
            dict set derates $side $factor
        } elseif {![regexp {^\s*set_timing_derate\s+-cell_delay\s+-(early|late)\s+[0-9.]+\s+\$\w+\s*$} $line]} {
            error "the model cannot carry this derate: [string trim $line]"
        }
    }
    if {[dict size $derates] != 2} {
        error "the SDC sets no design-wide early and late derate"
    }

    # RESET PINS
    # A reset pin's paths into the registers are bounded by a path delay that ignores the clock latency, which a
    # setup arc of the model cannot say, so its checks are taken out of the model below and its arcs to the
    # outputs stay.
    set reset_pins {}
    foreach line $lines {
        set pattern {^\s*set_max_delay\s+-ignore_clock_latency\s+\S+\s+-from\s+\[get_ports\s+([^]]+)\]\s*$}
        if {[regexp $pattern $line -> ports]} {
            lappend reset_pins {*}[lmap port [get_ports $ports] { get_full_name $port }]
        }
    }

    set model [file join $handoff ${design}_$corner.lib]
    write_timing_model -library_name ${design}_$corner -cell_name $design $model

    # DELAY ARCS
    # The model's delay arcs (clock tree, clock to output and input to output) come without the derates, while
    # its checks carry them, so every delay table is scaled here: the early one of each pair of arcs and the
    # minimum clock tree by the early derate, the others by the late one. Transition tables are not derated.
    set channel [open $model]
    set lines [split [read $channel] "\n"]
    close $channel
    set groups {}
    set depth 0
    set pin ""
    set index -1
    foreach line $lines {
        incr index
        if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> name]} {
            set pin $name
        }
        if {[regexp {^\s*timing\(\)\s*\{} $line]} {
            set start $index
            set start_depth $depth
            set related ""
            set type combinational
            set first ""
        }
        regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related
        regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type
        if {[info exists start] && $first eq "" && [regexp {^\s*values\("([-0-9.eE+]+)} $line -> value]} {
            set first $value
        }
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {[info exists start] && $depth == $start_depth} {
            dict lappend groups [list $pin $related $type] [list $start $index $first]
            unset start
        }
    }
    # CHECKS AT THE INPUT PINS
    # The writer times the first cell behind an input pin with the transition at the pin, as if no wire lay
    # between them, and the slower transition at the end of a long wire is lost. Each check's dependence on the
    # data transition is therefore taken from the timer:
    # at each index of the data transition, with the clock pins at one index of theirs, the timer's figure
    # replaces the table's and the whole column moves with it. The dependence on the clock transition stays the
    # writer's, which the timer matches.
    set templates {}
    foreach line $lines {
        if {[regexp {^\s*cell\s*\(} $line]} break
        regexp {^\s*lu_table_template\((\w+)\)} $line -> template
        if {[regexp {^\s*(variable_[12])\s*:\s*(\w+)} $line -> key value] ||
            [regexp {^\s*(index_[12])\("([^"]*)"\)} $line -> key value]} {
            dict set templates $template $key [split $value ,]
        }
    }
    set clock_of {}
    foreach clock [all_clocks] {
        dict set clock_of [get_full_name [lindex [get_property $clock sources] 0]] [get_name $clock]
    }
    set checks {}
    set data_index {}
    dict for {key members} $groups {
        lassign $key pin related type
        if {$type ni {setup_rising hold_rising} || ![dict exists $clock_of $related] || $pin in $reset_pins} continue
        foreach member $members {
            lassign $member start end
            for {set index $start} {$index <= $end} {incr index} {
                if {![regexp {^\s*(rise|fall)_constraint\((\w+)\)\s*\{} [lindex $lines $index] -> edge template]} continue
                set table [dict get $templates $template]
                if {[dict get $table variable_1] ne "related_pin_transition" ||
                    [dict get $table variable_2] ne "constrained_pin_transition"} {
                    error "$pin: template $template is not indexed by clock and data transition"
                }
                set rows {}
                while {[incr index] <= $end && ![regexp {^\s*\}} [lindex $lines $index]]} {
                    lappend rows $index
                }
                if {[dict exists $data_index $pin] && [dict get $data_index $pin] ne [dict get $table index_2]} {
                    error "$pin: its check tables differ in their data transitions"
                }
                dict set data_index $pin [dict get $table index_2]
                set kind [expr {$type eq "setup_rising" ? "setup" : "hold"}]
                lappend checks [list $pin [dict get $clock_of $related] $kind $edge \
                    [dict get $table index_1] $rows]
            }
        }
    }
    set clock_index [lsort -unique [lmap check $checks { lindex $check 4 3 }]]
    if {[llength $clock_index] != 1} {
        error "the check tables do not share their fourth clock transition: $clock_index"
    }
    proc pin_check {pin edge clock check} {
        set ends [find_timing_paths -${edge}_from [get_ports $pin] -to [get_clocks $clock] \
            -path_delay [expr {$check eq "setup" ? "max" : "min"}] -endpoint_path_count 1 -group_path_count 1000 \
            -sort_by_slack]
        foreach end $ends {
            if {[get_property [get_property $end endpoint] is_port] || [$end is_path_delay]} continue
            set points [get_property $end points]
            set delay [expr {[[lindex $points end] arrival] - [[lindex $points 0] arrival]}]
            set capture [expr {[$end target_clk_arrival] - [$end target_clk_time] -
                [[[$end target_clk_path] start_path] arrival]}]
            if {$check eq "setup"} {
                return [expr {($delay + [$end margin] - $capture) * 1e9}]
            }
            return [expr {($capture + [$end margin] - $delay) * 1e9}]
        }
        return ""
    }
    # The writer may give pins data indexes of different lengths, so each pin is timed at its own steps only.
    set steps [tcl::mathfunc::max {*}[lmap values [dict values $data_index] { llength $values }]]
    set shifts {}
    for {set step 0} {$step < $steps} {incr step} {
        foreach port [dict keys $clock_of] {
            set_input_transition $clock_index [get_ports $port]
        }
        dict for {pin values} $data_index {
            if {$step < [llength $values]} {
                set_input_transition [lindex $values $step] [get_ports $pin]
            }
        }
        foreach check $checks {
            lassign $check pin clock kind edge - rows
            if {$step >= [llength [dict get $data_index $pin]]} continue
            set figure [pin_check $pin $edge $clock $kind]
            if {$figure eq ""} continue
            regexp {"([^"]*)"} [lindex $lines [lindex $rows 3]] -> row
            dict set shifts $check $step [expr {$figure - [lindex [split $row ,] $step]}]
        }
    }
    set largest 0.0
    dict for {check columns} $shifts {
        foreach index [lindex $check 5] {
            regexp {^([^"]*)"([^"]*)"(.*)$} [lindex $lines $index] -> head row tail
            set values [split $row ,]
            dict for {step shift} $columns {
                lset values $step [format %.5f [expr {[lindex $values $step] + $shift}]]
                set largest [expr {max($largest, abs($shift))}]
            }
            lset lines $index "$head\"[join $values ,]\"$tail"
        }
    }
    puts "model $corner: [dict size $shifts] check tables timed again at the data transitions, largest change\
        [format %.4f $largest] ns"

    set scaled {}
    set removed {}
    dict for {key members} $groups {
        lassign $key pin related type
        if {$pin in $reset_pins && [regexp {^(setup|hold|recovery|removal)_} $type]} {
            lappend removed {*}$members
            continue
        }
        switch -- $type {
            min_clock_tree_path { set sides early }
            max_clock_tree_path { set sides late }
            rising_edge - falling_edge - combinational {
                if {[llength $members] != 2} {
                    error "$pin has [llength $members] $type arcs from $related, expected an early and a late one"
                }
                set members [lsort -real -index 2 $members]
                set sides {early late}
            }
            default { continue }
        }
        foreach member $members side $sides {
            lassign $member start end
            lappend scaled [list $start $end [dict get $derates $side]]
        }
    }
    foreach group $scaled {
        lassign $group start end factor
        set table ""
        for {set index $start} {$index <= $end} {incr index} {
            set line [lindex $lines $index]
            if {[regexp {^\s*(\w+)\(\w*\)\s*\{} $line -> table]} continue
            if {$table ni {cell_rise cell_fall} || ![regexp {"} $line]} continue
            set pieces [lmap piece [regexp -all -inline {"[^"]*"|[^"]+} $line] {
                if {[string index $piece 0] ne "\""} {
                    set piece
                } else {
                    string cat \" [join [lmap value [split [string trim $piece \"] ,] {
                        format %.5f [expr {$value * $factor}]
                    }] ,] \"
                }
            }]
            lset lines $index [join $pieces ""]
        }
    }
    foreach group [lsort -integer -decreasing -index 0 $removed] {
        lassign $group start end
        set lines [lreplace $lines $start $end]
    }
    set channel [open $model w]
    puts -nonewline $channel [join $lines "\n"]
    close $channel
    puts "model $corner: [llength $scaled] delay arcs scaled by the derates [dict get $derates early] and\
        [dict get $derates late], [llength $removed] checks on [join $reset_pins { and }] taken out"

# MODE CONSTRAINTS
# Each mode's SDC is written as the timer holds it on this layout, with the reference pins of the port budgets
# resolved, so that it reads on its own at the top.
} elseif {$view eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    read_liberty $::env(LIB_SLOW)
    read_liberty $::env(SRAM_LIB)
    read_db $::env(HANDOFF_DB)
    set constraints [dict create func $::env(HANDOFF_SDC_FUNC) scan_shift $::env(HANDOFF_SDC_SCAN)]
    read_mode [dict get $constraints $mode] [file join $handoff ${design}_slow.spef]
    write_sdc [file join $handoff ${design}_$mode.sdc]
} else {
    error "unknown view $view, expected layout, model or sdc"
}
