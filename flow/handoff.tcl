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

    write_timing_model -library_name ${design}_$corner -cell_name $design [file join $handoff ${design}_$corner.lib]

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
