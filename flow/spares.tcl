# Sourced by place.tcl after global placement and scan stitching, so the spare flops stay out of the chains.

set db [ord::get_db]

# ISLAND CONTENTS
# Flops first, because they go to the island's centre. Every island has two flops of each kind.
set island_cells {
    sdfxtp_1 2  sdfrtp_1 2
    nand2_2 4  nand2_4 2  nor2_2 4  nor2_4 2  and2b_2 3  and2b_4 2
    inv_2 4  inv_4 2  buf_2 3  buf_4 2  mux2_2 2  conb_1 2
}

proc master_area {master} {
    expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
    expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}
}

set island_area 0.0
foreach {cell count} $island_cells {
    set island_area [expr {$island_area + $count * [master_area [$db findMaster sky130_fd_sc_hd__$cell]]}]
}

set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set logic_area [expr {$logic_area + [master_area $master]}]
}

# ISLAND BUILDER
# The cells stand in rows around the centre, flops in the middle row, and the detailed placer makes them legal.
# Inputs go to the island's tie cells (resets to HI, all else to LO, the clock pins too) and outputs stay open.
set row_height [ord::dbu_to_microns [[[$db findMaster $tap_cell] getSite] getHeight]]
set site_width [ord::dbu_to_microns [[[$db findMaster $tap_cell] getSite] getWidth]]
set island_width 26.0
set islands {}

proc build_island {name location} {
    global block db island_cells row_height site_width island_width islands
    set cells {}
    foreach {cell count} $island_cells {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [odb::dbInst_create $block [$db findMaster sky130_fd_sc_hd__$cell] "${name}_${cell}_$index"]
        }
    }

    set low [odb::dbNet_create $block "${name}_tie_lo"]
    set high [odb::dbNet_create $block "${name}_tie_hi"]
    set ties [lsearch -all -inline -glob [lmap cell $cells { $cell getName }] *conb_1*]
    [[$block findInst [lindex $ties 0]] findITerm LO] connect $low
    [[$block findInst [lindex $ties 1]] findITerm HI] connect $high
    foreach cell $cells {
        foreach term [$cell getITerms] {
            set mterm [$term getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            $term connect [expr {[string match *_B [$mterm getName]] ? $high : $low}]
        }
    }

    lassign $location x y
    set rows [list 0 1 -1 2 -2 3 -3]
    set row 0
    set used 0.0
    foreach cell $cells {
        set width [ord::dbu_to_microns [[$cell getMaster] getWidth]]
        if {$used > 0 && $used + $width > $island_width} {
            incr row
            set used 0.0
        }
        set left [expr {round(($x - $island_width / 2 + $used) / $site_width) * $site_width}]
        set bottom [expr {(floor($y / $row_height) + [lindex $rows $row]) * $row_height}]
        $cell setLocation [ord::microns_to_dbu $left] [ord::microns_to_dbu $bottom]
        $cell setPlacementStatus PLACED
        set used [expr {$used + $width}]
        if {![string match *sdf* [[$cell getMaster] getName]]} {
            set_dont_touch $cell
        }
    }
    set_dont_touch $low
    set_dont_touch $high
    lappend islands $name $location
}

# CLOCK SINKS
# Before the tree a clock leaf is the clock port's net or a clock gate's output net. Each sink is kept with the
# name of its leaf net, so that a place can be judged by which leaf is nearest.
set clock_sinks {}
set leaf_nets [list [[$block findBTerm clk] getNet]]
foreach gate [$block getInsts] {
    if {[[$gate getMaster] findMTerm GCLK] ne "NULL"} {
        lappend leaf_nets [[$gate findITerm GCLK] getNet]
    }
}
foreach net $leaf_nets {
    foreach term [$net getITerms] {
        lappend clock_sinks [list [$net getName] [centre [$term getInst]]]
    }
}

proc leaf_margin {location own_leaf sinks} {
    set own 1e9
    set other 1e9
    foreach sink $sinks {
        lassign $sink net point
        set gap [distance $location $point]
        if {$net eq $own_leaf} {
            set own [expr {min($own, $gap)}]
        } else {
            set other [expr {min($other, $gap)}]
        }
    }
    list $own $other
}

# TRACKER ISLANDS
# The reseed select is the set of cells driving the D pins of the tracker's slope register. The island goes where
# the tracker's gated leaf is nearest and the other leaves farthest, within 12 um of the select's centre, so that
# legalization keeps it inside 30 um.
set report [open $reports/spares.txt w]
foreach tracker_flop [lsort [lsearch -all -inline -glob [lmap inst [$block getInsts] { $inst getName }] *u_tracker.u_slope.taps*]] {
    regexp {gen_lane\\?\[(\d)\\?\]} $tracker_flop -> lane
    dict lappend slope_flops $lane [$block findInst $tracker_flop]
}
dict for {lane flops} $slope_flops {
    set points {}
    foreach flop $flops {
        foreach term [[[$flop findITerm D] getNet] getITerms] {
            if {[$term isOutputSignal]} {
                lappend points [centre [$term getInst]]
            }
        }
    }
    set select_x [expr ([join [lmap point $points { lindex $point 0 }] +]) / [llength $points]]
    set select_y [expr ([join [lmap point $points { lindex $point 1 }] +]) / [llength $points]]
    set own_leaf [[[lindex $flops 0] findITerm CLK] getNet]
    set near_sinks [lmap sink $clock_sinks {
        if {[distance [lindex $sink 1] [list $select_x $select_y]] > 80} continue
        set sink
    }]

    set best {}
    set best_score -1e9
    for {set dx -12} {$dx <= 12} {incr dx 2} {
        for {set dy -12} {$dy <= 12} {incr dy 2} {
            if {hypot($dx, $dy) > 12} continue
            set location [list [expr {$select_x + $dx}] [expr {$select_y + $dy}]]
            lassign [leaf_margin $location [$own_leaf getName] $near_sinks] own other
            set score [expr {$other - $own - 0.1 * hypot($dx, $dy)}]
            if {$score > $best_score} {
                set best_score $score
                set best $location
            }
        }
    }
    build_island spare_tracker$lane $best
    puts $report [format "tracker %d  select %.1f %.1f  island %.1f %.1f  leaf %s" $lane $select_x $select_y \
        {*}$best [$own_leaf getName]]
}

# STATUS AND SPINE ISLANDS
# The path runs from the spine's west end along its middle to the status register's column, then straight to the
# register. Islands stand on it at equal steps under 400 um, and the last sits beside the register.
set status_points [lmap inst [$block getInsts] {
    if {![string match u_hub.u_status.* [$inst getName]] || [[$inst getMaster] findMTerm CLK] eq "NULL"} continue
    centre $inst
}]
set status_x [expr ([join [lmap point $status_points { lindex $point 0 }] +]) / [llength $status_points]]
set status_y [expr ([join [lmap point $status_points { lindex $point 1 }] +]) / [llength $status_points]]

set spine_bottom 0
set spine_top 1e9
set column_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    set box [$inst getBBox]
    dict set column_x $lane [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    if {$lane >= 2} {
        set spine_bottom [expr {max($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
    } else {
        set spine_top [expr {min($spine_top, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set west_end 30.0
set status_near [list $status_x [expr {$status_y + ($status_y < $spine_y ? 40.0 : -40.0)}]]
set along [expr {$status_x - $west_end}]
set across [expr {abs([lindex $status_near 1] - $spine_y)}]
set length [expr {$along + $across}]
set steps [expr {int(ceil($length / 380.0))}]
for {set step 0} {$step < $steps} {incr step} {
    set travelled [expr {$step * $length / $steps}]
    if {$travelled <= $along} {
        set location [list [expr {$west_end + $travelled}] $spine_y]
    } else {
        set down [expr {($travelled - $along) * ($status_y < $spine_y ? -1 : 1)}]
        set location [list $status_x [expr {$spine_y + $down}]]
    }
    build_island spare_spine$step $location
}
build_island spare_status $status_near
puts $report [format "status  register %.1f %.1f  island %.1f %.1f  spine islands %d at %.0f um" \
    $status_x $status_y {*}$status_near $steps [expr {$length / $steps}]]

# LANE ISLANDS
# The remaining share is spread evenly over the four channels, on a grid of two columns.
set built [expr {[llength $islands] / 2}]
set wanted [expr {int(ceil($spare_share * $logic_area / (1 - $spare_share) / $island_area))}]
set per_lane [expr {max(2, int(ceil(($wanted - $built) / 4.0)))}]
set per_column [expr {int(ceil($per_lane / 2.0))}]
dict for {lane span} $column_x {
    lassign $span macro_left macro_right
    set next [expr {$lane % 2 ? [ord::dbu_to_microns [[$block getDieArea] xMax]] - 100.0 : [lindex [dict get $column_x [expr {$lane + 1}]] 0]}]
    set left [expr {$macro_right + 10.0}]
    set right [expr {$next - 10.0}]
    set bottom [expr {$lane >= 2 ? 0.0 : $spine_top}]
    set top [expr {$lane >= 2 ? $spine_bottom : [ord::dbu_to_microns [[$block getDieArea] yMax]]}]
    set index 0
    for {set column 0} {$column < 2} {incr column} {
        for {set row 0} {$row < $per_column && $index < $per_lane} {incr row} {
            set x [expr {$left + ($column + 0.5) * ($right - $left) / 2}]
            set y [expr {$bottom + ($row + 0.5) * ($top - $bottom) / $per_column}]
            build_island spare_lane${lane}_$index [list $x $y]
            incr index
        }
    }
}

set spare_area [expr {[llength $islands] / 2 * $island_area}]
puts $report [format "islands %d  spare area %.0f um2  %.2f%% of %.0f um2" [expr {[llength $islands] / 2}] $spare_area \
    [expr {100 * $spare_area / ($logic_area + $spare_area)}] [expr {$logic_area + $spare_area}]]
close $report
