set design $::env(DESIGN)
set corner $::env(HANDOFF_CORNER)
set view $::env(HANDOFF_VIEW)
set handoff $::env(HANDOFF_DIR)
set_thread_count $::env(NUM_THREADS)

# ONE CORNER
# Each session reads one corner alone. With several corners loaded, the slow corner's clock-to-output would go
# into the fast model as well and hide hold misses at the top.
set libraries [dict create slow $::env(LIB_SLOW) fast $::env(LIB_FAST)]
read_liberty [dict get $libraries $corner]
read_liberty $::env(SRAM_LIB)
read_db $::env(HANDOFF_DB)
set spef $::env(HANDOFF_SPEF)
read_spef $spef

# CONSTRAINTS
# The port budgets count from the mean clock arrival, which the SDC finds once the tree is built and the
# parasitics are read. The SPEF is read again after the SDC, because a port load set after the parasitics is
# timed wrongly until they are read anew.
set ::clock_tree_built 1
proc read_mode {sdc} {
    global spef
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    read_spef $spef
}

# TIMING MODEL AND ABSTRACT
# The model is written from the functional SDC without its set_driving_cell lines, because the timer would count
# the named library cell into every arc of the model, and the top's own drivers time the ports.
if {$view eq "model"} {
    set channel [open $::env(SDC_FILE)]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set model_sdc [file join $handoff ${design}_model_$corner.sdc]
    set channel [open $model_sdc w]
    puts $channel [join $kept "\n"]
    close $channel
    read_mode $model_sdc
    file delete $model_sdc

    write_timing_model -library_name ${design}_$corner -cell_name $design [file join $handoff ${design}_$corner.lib]

    # Every layer that the block uses is closed over the whole die, so the top routes around the block and joins
    # its supplies at the met5 straps.
    if {$corner eq "slow"} {
        set lef [file join $handoff $design.lef]
        write_abstract_lef -bloat_occupied_layers $lef

        # NOTCH
        # The abstract's obstructions fill the bounding box, which would close the notch where the range-transform
        # block sits and hide the bin-stream pins on its edges. Each obstruction that spans the box is split into
        # the two rectangles of the L.
        set block [ord::get_db_block]
        set die [$block getDieArea]
        lassign [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] left bottom right top
        set corners {}
        set inner {}
        foreach point [[$block getDieAreaPolygon] getPoints] {
            lassign $point x y
            lappend corners "$x $y"
            if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
                set inner [list $x $y]
            }
        }
        if {[llength $corners] != 6 || $inner eq ""} {
            error "the die is not an L: [llength $corners] corners"
        }
        lassign [lmap value $inner { ord::dbu_to_microns $value }] notch_x notch_y
        set notch_east [expr {"$right $top" ni $corners || "$right $bottom" ni $corners}]
        set notch_north [expr {"$left $top" ni $corners || "$right $top" ni $corners}]
        set box_right [ord::dbu_to_microns $right]
        set box_top [ord::dbu_to_microns $top]

        set channel [open $lef]
        set text [read $channel]
        close $channel
        set split 0
        set lines {}
        set in_obstruction 0
        foreach line [split $text "\n"] {
            if {[regexp {^\s*OBS\s*$} $line]} {
                set in_obstruction 1
            } elseif {[regexp {^\s*END\s*$} $line]} {
                set in_obstruction 0
            }
            if {$in_obstruction && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1] &&
                $x0 <= 0 && $y0 <= 0 && $x1 >= $box_right && $y1 >= $box_top} {
                # The rails overhang the outline, and the notch edges keep the same overhang as the outer ones.
                if {$notch_east} {
                    set strip "$x0 $y0 [format %.3f [expr {$notch_x + $x1 - $box_right}]] $y1"
                    lassign [list $notch_x $x1] rest_left rest_right
                } else {
                    set strip "[format %.3f [expr {$notch_x + $x0}]] $y0 $x1 $y1"
                    lassign [list $x0 $notch_x] rest_left rest_right
                }
                if {$notch_north} {
                    lassign [list $y0 [format %.3f [expr {$notch_y + $y1 - $box_top}]]] rest_bottom rest_top
                } else {
                    lassign [list [format %.3f [expr {$notch_y + $y0}]] $y1] rest_bottom rest_top
                }
                lappend lines "${indent}RECT  $strip ;" "${indent}RECT  $rest_left $rest_bottom $rest_right $rest_top ;"
                incr split
            } else {
                lappend lines $line
            }
        }
        if {$split == 0} {
            error "no obstruction in $lef spans the bounding box"
        }
        set channel [open $lef w]
        puts -nonewline $channel [join $lines "\n"]
        close $channel
        puts "abstract: $split obstructions split around the notch at ($notch_x, $notch_y)"
    }

# MODE CONSTRAINTS
# Each mode's SDC is written as the timer holds it on this layout, with the mean-arrival reference pins of the port
# budgets resolved, so that it reads on its own at the top.
} elseif {$view eq "sdc"} {
    set mode $::env(HANDOFF_MODE)
    set constraints [dict create func $::env(SDC_FILE) scan_shift $::env(SDC_SCAN)]
    read_mode [dict get $constraints $mode]
    write_sdc [file join $handoff ${design}_$mode.sdc]
} else {
    error "unknown view $view, expected model or sdc"
}
