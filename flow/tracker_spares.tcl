# TRACKER SPARE FLOPS
# The metal-only revision clocks its hold-off flop from a tracker island's spare flop on the tracker's own gated
# leaf, so every spare flop of a tracker island must have a clock pin of that gate's leaves as its nearest clock
# pin. The island is placed for that before the tree exists (flow/spares.tcl); the tree's leaves and each
# legalization can still bring another gate's leaf closer. hold_tracker_spares moves each spare flop that has
# lost its leaf to the site near the reseed select where its clock pin is nearest to the tracker's leaves by the
# widest margin, holds it there while the legalizer moves the cells it overlaps, and looks again. It returns the
# number of flops still off their leaf.

proc tracker_point {term} {
    lassign [$term getAvgXY] found x y
    if {!$found} {
        set box [[$term getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

proc tracker_gap {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

# Clock nets with a register or macro clock pin on them, walked from a net through buffers, inverters and gates.
proc tracker_clock_output {inst} {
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

proc tracker_leaves {net} {
    set leaves {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        set leaf 0
        foreach term [$current getITerms] {
            if {[$term isOutputSignal]} continue
            set output [tracker_clock_output [$term getInst]]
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

# Every leaf's pins as {leaf point} pairs, and for each lane the tracker's own leaves, select point and spares.
proc tracker_layout {} {
    set block [ord::get_db_block]
    set pins {}
    foreach port {clk cfg_clk} {
        foreach net [tracker_leaves [[$block findBTerm $port] getNet]] {
            foreach term [$net getITerms] {
                lappend pins [list [$net getName] [tracker_point $term]]
            }
        }
    }
    set lanes {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^gen_lane\\?\[(\d+)\\?\]\.u_lane\.u_dsp\.u_tracker\.u_slope\.taps} $name -> lane]} {
            dict lappend slope $lane $inst
        } elseif {[regexp {^spare_tracker(\d+)_sdf} $name -> lane]} {
            dict lappend spares $lane $inst
        }
    }
    dict for {lane flops} $slope {
        set points {}
        foreach flop $flops {
            foreach term [[[$flop findITerm D] getNet] getITerms] {
                if {[$term isOutputSignal]} {
                    lappend points [tracker_point $term]
                }
            }
        }
        set select [list [expr ([join [lmap p $points { lindex $p 0 }] +]) / [llength $points]] \
            [expr ([join [lmap p $points { lindex $p 1 }] +]) / [llength $points]]]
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
        if {$gate eq ""} {
            error "tracker $lane: no clock gate above its slope register"
        }
        if {![dict exists $spares $lane]} {
            error "tracker $lane: no spare flops in its island"
        }
        set own [lmap leaf [tracker_leaves [[$gate findITerm GCLK] getNet]] { $leaf getName }]
        dict set lanes $lane [list $own $select [dict get $spares $lane]]
    }
    list $pins $lanes
}

# The nearest leaf pin of a point: {leaf distance}.
proc tracker_nearest {pins point} {
    set best {"" 1e9}
    foreach pin $pins {
        set gap [tracker_gap $point [lindex $pin 1]]
        if {$gap < [lindex $best 1]} {
            set best [list [lindex $pin 0] $gap]
        }
    }
    return $best
}

# Rows within a window, as {y orient site_width row_x_min row_x_max cells}, with the x spans in dbu of the cells on
# each row, the cells in `ignore` taken as gone.
proc tracker_rows {window ignore} {
    set block [ord::get_db_block]
    lassign $window x0 y0 x1 y1
    set occupied {}
    foreach inst [$block getInsts] {
        if {$inst in $ignore} continue
        set box [$inst getBBox]
        if {[$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} continue
        # Macros, taps and other fixed cells stay, and so do tie cells with the site of padding on each side.
        set held [expr {[[$inst getMaster] isBlock] || [$inst isFixed] || [string match *conb* [[$inst getMaster] getName]]}]
        set pad [expr {[string match *conb* [[$inst getMaster] getName]] ? 460 : 0}]
        lappend occupied [list [expr {[$box xMin] - $pad}] [$box yMin] [expr {[$box xMax] + $pad}] [$box yMax] $held]
    }
    set rows {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMin] < $y0 || [$box yMax] > $y1 || [$box xMax] <= $x0 || [$box xMin] >= $x1} continue
        set cells {}
        foreach cell $occupied {
            lassign $cell cx0 cy0 cx1 cy1 held
            if {$cy1 <= [$box yMin] || $cy0 >= [$box yMax]} continue
            lappend cells [list $cx0 $cx1 $held]
        }
        lappend rows [list [$box yMin] [$row getOrient] [[$row getSite] getWidth] [$box xMin] [$box xMax] $cells]
    }
    return $rows
}

# Picks the site within 25 um of the select where the flop's clock pin is nearest to the tracker's leaves by the
# widest margin over any other leaf, less a charge for the width of the cells it overlaps, which legalization then
# moves aside. Sites over a macro or a tap are left out. Returns the margin in um, or "" when no site has its own
# leaf nearest by at least 2 um.
proc tracker_best_site {flop own select pins} {
    set near [lmap pin $pins { if {[tracker_gap [lindex $pin 1] $select] > 60} continue; set pin }]
    lassign $select sx sy
    set window [lmap v [list [expr {$sx - 30}] [expr {$sy - 30}] [expr {$sx + 30}] [expr {$sy + 30}]] { ord::microns_to_dbu $v }]
    set width [[$flop getMaster] getWidth]
    set best ""
    set best_score -1e9
    set best_margin 0
    set clk [$flop findITerm CLK]
    foreach row [tracker_rows $window [list $flop]] {
        lassign $row y orient site row_x0 row_x1 cells
        set x [expr {$row_x0 + (max(0, [lindex $window 0] - $row_x0) / $site) * $site}]
        for {} {$x + $width <= min($row_x1, [lindex $window 2])} {incr x $site} {
            set overlap 0
            set blocked 0
            foreach cell $cells {
                lassign $cell cx0 cx1 held
                set cut [expr {min($cx1, $x + $width) - max($cx0, $x)}]
                if {$cut > 0} {
                    set overlap [expr {$overlap + $cut}]
                    if {$held} {
                        set blocked 1
                    }
                }
            }
            if {$blocked} continue
            $flop setOrient $orient
            $flop setLocation $x $y
            set point [tracker_point $clk]
            if {[tracker_gap $point $select] > 25} continue
            set own_gap 1e9
            set other_gap 1e9
            foreach pin $near {
                set gap [tracker_gap $point [lindex $pin 1]]
                if {[lindex $pin 0] in $own} {
                    set own_gap [expr {min($own_gap, $gap)}]
                } else {
                    set other_gap [expr {min($other_gap, $gap)}]
                }
            }
            set margin [expr {$other_gap - $own_gap}]
            set score [expr {$margin - 0.3 * [ord::dbu_to_microns $overlap]}]
            if {$margin >= 2 && $score > $best_score} {
                set best_score $score
                set best_margin $margin
                set best [list $x $y $orient]
            }
        }
    }
    if {$best eq ""} {
        return ""
    }
    lassign $best x y orient
    $flop setOrient $orient
    $flop setLocation $x $y
    return $best_margin
}

proc hold_tracker_spares {report} {
    set wrong 0
    set moved {}
    lassign [tracker_layout] pins lanes
    dict for {lane entry} $lanes {
        lassign $entry own select spares
        foreach flop $spares {
            set point [tracker_point [$flop findITerm CLK]]
            lassign [tracker_nearest $pins $point] leaf gap
            if {$leaf in $own && [tracker_gap $point $select] <= 30} continue
            set box [$flop getBBox]
            set old [list [$box xMin] [$box yMin] [$flop getOrient]]
            set margin [tracker_best_site $flop $own $select $pins]
            if {$margin eq ""} {
                lassign $old x y orient
                $flop setOrient $orient
                $flop setLocation $x $y
                incr wrong
                puts $report "[$flop getName]: nearest leaf $leaf, no free site near tracker $lane where its own leaf is nearest"
            } else {
                # Held at once, so that the next flop's search does not take the same site.
                $flop setPlacementStatus FIRM
                lappend moved $flop
                lassign [tracker_point [$flop findITerm CLK]] x y
                puts $report [format "%s: nearest leaf %s, moved to a site at (%.1f, %.1f), %.1f um nearer its own leaf" \
                    [$flop getName] $leaf $x $y $margin]
            }
        }
    }
    # A moved flop is held FIRM while the legalizer moves the cells it overlaps, then freed again.
    if {[llength $moved]} {
        foreach flop $moved {
            $flop setPlacementStatus FIRM
        }
        detailed_placement
        foreach flop $moved {
            $flop setPlacementStatus PLACED
        }
        lassign [tracker_layout] pins lanes
        dict for {lane entry} $lanes {
            lassign $entry own select spares
            foreach flop $spares {
                set point [tracker_point [$flop findITerm CLK]]
                lassign [tracker_nearest $pins $point] leaf gap
                if {$leaf ni $own || [tracker_gap $point $select] > 30} {
                    incr wrong
                    puts $report "[$flop getName]: nearest leaf $leaf after legalization"
                }
            }
        }
    }
    puts $report "tracker spare flops off their leaf: $wrong"
    return $wrong
}
