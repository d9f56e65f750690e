set input $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(SDC_FILE)

# TIE CELLS
# conb_1 beside some cells breaks npc.2 in sky130, so it keeps a site free on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
repair_tie_fanout $tie_cell/LO
repair_tie_fanout $tie_cell/HI

# The unused read port of each SRAM has its pins on the macro's outer face, and one tie cell for each pin sent a
# dozen wires up the 20 um west margin beside lane 2's lowest macro, one more than it holds. Each macro keeps one
# tie cell for each value, which joins all of its pins of that value.
set sram_insts [lmap inst [$block getInsts] { expr {[[$inst getMaster] getName] eq $sram_master ? $inst : [continue]} }]
foreach inst $sram_insts {
    set kept {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$term isOutputSignal]} continue
        set driver ""
        foreach load [$net getITerms] {
            if {[[[$load getInst] getMaster] getName] eq $tie_cell && [$load isOutputSignal]} {
                set driver $load
            }
        }
        if {$driver eq "" || [llength [$net getITerms]] != 2} continue
        set value [[$driver getMTerm] getName]
        if {![dict exists $kept $value]} {
            dict set kept $value $net
            continue
        }
        set tie [$driver getInst]
        $term disconnect
        $term connect [dict get $kept $value]
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

# PORT BUFFERS
# Each port meets a buffer of its own, which global placement puts beside the pin, so that the port's load and the
# antenna on its wire stay inside the block. The first routed layout had 34 ports wired straight to logic.
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4

# Timing repair may otherwise fold a port buffer into the logic beside it: in run 08 an and2b took the place of
# m_strain_tuser[12]'s buffer, and sign-off found the port wired straight to logic. Each port's own buffer is
# therefore held as it is.
set port_buffers 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
    set terms [$net getITerms]
    if {[llength $terms] != 1} continue
    set inst [[lindex $terms 0] getInst]
    if {[[$inst getMaster] getName] eq "sky130_fd_sc_hd__buf_4"} {
        $inst setDoNotTouch 1
        if {$port_nets_held} {
            $net setDoNotTouch 1
        }
        incr port_buffers
    }
}
puts "port buffers held: $port_buffers"

# STATUS REGISTER
# The status register is held at the hub's spine end, where the spine's spare islands lead, because the metal-only
# revision brings the lanes' clip flags to it along the spine. The placer would pull it down to the register file.
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach point [[$block getDieAreaPolygon] getPoints] {
    set x [ord::dbu_to_microns [lindex $point 0]]
    set y [ord::dbu_to_microns [lindex $point 1]]
    if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
        set notch_x $x
        set notch_y $y
    }
}
set status_region [odb::dbRegion_create $block status]
$status_region setRegionType INCLUSIVE
odb::dbBox_create $status_region [ord::microns_to_dbu $notch_x] [ord::microns_to_dbu [expr {$notch_y - 150}]] \
    [ord::microns_to_dbu $die_width] [ord::microns_to_dbu [expr {$notch_y - 5}]]
foreach inst [$block getInsts] {
    if {[string match u_hub.u_status.* [$inst getName]]} {
        $status_region addInst $inst
    }
}

# SRAM DATA GAPS
# The data gap between an R180 macro and the MY macro above it opens only at its ends, and every net of a cell
# placed in it leaves through them. Filled like the channels, a gap had about 320 nets across its mouth against
# some 220 tracks, and a fence for the baseline bank alone still had 300, because buffers and slot 2's data
# join it from outside. The gaps are therefore kept for the data buses of their two macros (about 100 nets), by
# soft blockages that global placement heeds, and the capture flops stand at the mouth.
set sram_columns {}
set gap_mouths {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
        regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
        set box [$inst getBBox]
        dict lappend sram_columns $lane [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] [$inst getOrient]]
    }
}
dict for {lane macros} $sram_columns {
    set macros [lsort -integer -index 0 $macros]
    foreach lower [lrange $macros 0 end-1] upper [lrange $macros 1 end] {
        lassign $lower - bottom left right orient
        lassign $upper top - - - upper_orient
        if {$orient eq "R180" && $upper_orient eq "MY"} {
            [odb::dbBlockage_create $block $left $bottom $right $top] setSoft
            lappend gap_mouths [list $right $bottom [expr {$right + [ord::microns_to_dbu 60]}] $top]
        }
    }
}

# SPINE AND EDGE STRIPS
# Beside the macro columns the spine carries the buses between the channels and holds the ingress and egress
# registers and the output FIFO. Global placement holds the edge strips, which are dead ends like the gaps, to 40%
# and the spine to 50%, so that the crossing nets keep their tracks. At 40% the spine ended near 46% while the lane
# tiles stood at 64%, so it now takes a share of the lanes' logic beside it.
set spine_bottom 0
set spine_top 1e12
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set density_limits {}
dict for {lane macros} $sram_columns {
    set macros [lsort -integer -index 0 $macros]
    lassign [lindex $macros 0] bottom - left right
    lassign [lindex $macros end] - top
    if {$lane >= 2} {
        set spine_bottom [expr {max($spine_bottom, $top)}]
        lappend density_limits [list $left 0 $right $bottom]
    } else {
        set spine_top [expr {min($spine_top, $bottom)}]
        lappend density_limits [list $left $top $right [ord::microns_to_dbu $die_height]]
    }
}
foreach lane {0 1} {
    lassign [lindex [dict get $sram_columns $lane] 0] - - left right
    lappend density_limits [list [expr {$lane == 0 ? 0 : $left}] $spine_bottom $right $spine_top]
}
# The spine beside lanes 1 and 3 takes the buses of lanes 0 and 2 where it leaves the west channel, and each
# edge strip opens into its channel. Soft blockages keep the first 100 um of that spine section and the last
# 60 um of each strip free of cells. With 30 um, the mouth of lane 2's strip was left three tracks short.
lassign [lindex [dict get $sram_columns 1] 0] - - east_columns
[odb::dbBlockage_create $block $east_columns $spine_bottom [expr {$east_columns + [ord::microns_to_dbu 100]}] \
    $spine_top] setSoft
foreach box [lrange $density_limits 0 3] {
    lassign $box - bottom right top
    [odb::dbBlockage_create $block [expr {$right - [ord::microns_to_dbu 60]}] $bottom $right $top] setSoft
}

set spine_limits {}
foreach box $density_limits index [lsearch -all $density_limits *] {
    set limit [odb::dbBlockage_create $block {*}$box]
    $limit setMaxDensity [expr {$index < 4 ? $strip_density : $spine_density}]
    lappend spine_limits $limit
}

# The data buses leave each gap through its east mouth and spread into the channel. Cells packed against the
# mouth took the tracks that they spread on, and lane 3's mouth was left up to two tracks short on some 30 gcell
# edges, so the first 60 um of channel beyond each mouth is held to 30%.
foreach box $gap_mouths {
    set limit [odb::dbBlockage_create $block {*}$box]
    $limit setMaxDensity 30
    lappend spine_limits $limit
}

# The hub under the notch holds little hub logic and fills with lane 3's, which left it the densest tile once the
# tree and repair were in (65.4% in run 19). Global placement holds it to 97% (a revision may set another
# limit), and lane 3's channel takes the rest.
set hub_limit [odb::dbBlockage_create $block [ord::microns_to_dbu $notch_x] 0 [ord::microns_to_dbu $die_width] \
    [ord::microns_to_dbu $notch_y]]
$hub_limit setMaxDensity $hub_density
lappend spine_limits $hub_limit

# LANE CHANNELS
# Where a revision gives each lane a density, global placement holds the lane tile's rows beside its macro column
# to it, so that the logic that the tile cannot hold goes to the spine. The gap mouths keep their own limit.
if {[llength $lane_density] == 4} {
    set tile_x [dict create 0 [list 0 [lindex [dict get $sram_columns 1] 0 2]] \
        1 [list [lindex [dict get $sram_columns 1] 0 2] [ord::microns_to_dbu $notch_x]] \
        2 [list 0 [lindex [dict get $sram_columns 3] 0 2]] \
        3 [list [lindex [dict get $sram_columns 3] 0 2] [ord::microns_to_dbu $notch_x]]]
    set mouth [ord::microns_to_dbu 60]
    foreach lane {0 1 2 3} density $lane_density {
        lassign [dict get $tile_x $lane] x0 x1
        lassign [lindex [dict get $sram_columns $lane] 0] - - left right
        lassign [expr {$lane < 2 ? [list $spine_top [ord::microns_to_dbu $die_height]] : [list 0 $spine_bottom]}] y0 y1
        set boxes {}
        if {$left > $x0} {
            lappend boxes [list $x0 $y0 $left $y1]
        }
        lappend boxes [list [expr {$right + $mouth}] $y0 $x1 $y1]
        set cuts [lsort -integer -index 1 [lsearch -all -inline -index 0 $gap_mouths $right]]
        set y $y0
        foreach cut $cuts {
            lassign $cut - bottom - top
            if {$bottom > $y} {
                lappend boxes [list $right $y [expr {$right + $mouth}] $bottom]
            }
            set y [expr {max($y, $top)}]
        }
        if {$y1 > $y} {
            lappend boxes [list $right $y [expr {$right + $mouth}] $y1]
        }
        foreach box $boxes {
            set limit [odb::dbBlockage_create $block {*}$box]
            $limit setMaxDensity $density
            lappend spine_limits $limit
        }
    }
    # The spine's sections in the two channels carry no limit above, and the lanes' logic would fill them instead.
    lassign [lindex [dict get $sram_columns 0] 0] - - - west_right
    lassign [lindex [dict get $sram_columns 1] 0] - - east_left east_right
    foreach {x0 x1} [list $west_right $east_left $east_right [ord::microns_to_dbu $notch_x]] {
        set limit [odb::dbBlockage_create $block $x0 $spine_bottom $x1 $spine_top]
        $limit setMaxDensity $spine_channel_density
        lappend spine_limits $limit
    }
}

# Repair gives the slack beyond its aim back for area.
# A revision may price speed in area lower than the tool's default, for placement's repairs at least.
pnr_repair_tradeoff 1 $area_per_period

# GLOBAL PLACEMENT
# The target density sits between the block's 55% and the 65% bar for a tile, so the placer spreads the lanes over
# their channels, gaps and strips and leaves room for the tree and repair.
global_placement -timing_driven {*}[pnr_placement_options] -density $placement_density

# The density limits only steer global placement. They go now, because the legalizer takes them for hard
# blockages over the taps.
foreach limit $spine_limits {
    odb::dbBlockage_destroy $limit
}

# Where a revision asks for it, each held port buffer goes back to its pin, which global placement may leave far
# behind when the port's register lies deep in the block; the legalizer then finds the nearest site.
if {$port_buffers_at_pins} {
    set die [$block getDieArea]
    foreach bterm [$block getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
        set inst [[lindex [$net getITerms] 0] getInst]
        if {![$inst isDoNotTouch]} continue
        set pin [[lindex [$bterm getBPins] 0] getBBox]
        set master [$inst getMaster]
        set x [expr {([$pin xMin] + [$pin xMax] - [$master getWidth]) / 2}]
        set y [expr {([$pin yMin] + [$pin yMax] - [$master getHeight]) / 2}]
        set x [expr {min(max($x, [$die xMin]), [$die xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$die yMin]), [$die yMax] - [$master getHeight])}]
        $inst setLocation $x $y
    }
}

# SCAN CHAINS AND SPARE CELLS
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/spares.tcl
estimate_parasitics -placement

# REPAIR
# scan_en is held by case analysis in the functional mode, so its net is buffered only on request.
repair_design {*}[pnr_design_repair_options]
repair_timing -setup -setup_margin 0.0

# LEGALIZATION
detailed_placement
check_placement
estimate_parasitics -placement

# REPORTS
# Timing at the slow corner with the SDC's derates, ideal clocks.
set timing $reports/3_place_timing.txt
report_tns -digits 3 > $timing
report_wns -digits 3 >> $timing
report_worst_slack -max -digits 3 >> $timing
report_checks {*}[pnr_corner slow] -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $timing

# the unwrap tracker's loop, the SRAM read into its capture flops beside the macro, and the worst SRAM read
set data_pins [lmap pin [all_registers -data_pins] { get_full_name $pin }]
set tracker_inputs [get_pins [lsearch -all -inline -glob $data_pins *u_tracker*]]
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master" *] \
    -filter "direction == output"]
set capture_inputs [get_fanout -from $sram_outputs -endpoints_only -levels 4]
set paths $reports/3_place_paths.txt
report_checks {*}[pnr_corner slow] -path_delay max -to $tracker_inputs -format full -digits 3 > $paths
report_checks {*}[pnr_corner slow] -path_delay max -through $sram_outputs -to $capture_inputs -format full -digits 3 >> $paths
report_checks {*}[pnr_corner slow] -path_delay max -through $sram_outputs -format full -digits 3 >> $paths
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/3_place_drv.txt

# Density of each lane tile, the spine and the hub: cells (taps and buffers included) over the rows in the tile.
# The lane columns and the spine are found from the macros, the hub from the notch.
set column_x {}
set spine_bottom 0
set spine_top 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    set box [$inst getBBox]
    set x [ord::dbu_to_microns [$box xMin]]
    if {![dict exists $column_x $lane] || $x < [dict get $column_x $lane]} {
        dict set column_x $lane $x
    }
    if {$lane >= 2} {
        set spine_bottom [expr {max($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
    } else {
        set spine_top [expr {min($spine_top, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set tiles [list \
    "lane 0" [list 0 $spine_top [dict get $column_x 1] $die_height] \
    "lane 1" [list [dict get $column_x 1] $spine_top $notch_x $die_height] \
    "lane 2" [list 0 0 [dict get $column_x 3] $spine_bottom] \
    "lane 3" [list [dict get $column_x 3] 0 $notch_x $spine_bottom] \
    "spine" [list 0 $spine_bottom $notch_x $spine_top] \
    "hub" [list $notch_x 0 $die_width $notch_y]]

proc overlap {a0 a1 b0 b1} {
    expr {max(0.0, min($a1, $b1) - max($a0, $b0))}
}

set density [open $reports/3_place_density.txt w]
set all_rows 0.0
set all_logic 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    set all_rows [expr {$all_rows + [ord::dbu_to_microns [$box dx]] * [ord::dbu_to_microns [$box dy]]}]
}
foreach {name tile} $tiles {
    lassign $tile x0 y0 x1 y1
    set rows 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set y [ord::dbu_to_microns [$box yMin]]
        if {$y >= $y0 - 1e-3 && $y + [ord::dbu_to_microns [$box dy]] <= $y1 + 1e-3} {
            set rows [expr {$rows + [overlap $x0 $x1 [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]] * [ord::dbu_to_microns [$box dy]]}]
        }
    }
    set cells 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set box [$inst getBBox]
        set x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
        set y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
            set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
            set cells [expr {$cells + $area}]
            if {[$master getType] ne "CORE_WELLTAP"} {
                set all_logic [expr {$all_logic + $area}]
            }
        }
    }
    puts $density [format "%-7s %5.1f%%  of %8.0f um2 of rows" $name [expr {100 * $cells / $rows}] $rows]
}
puts $density [format "block   %5.1f%%  utilization without taps, of %8.0f um2 of rows" [expr {100 * $all_logic / $all_rows}] $all_rows]
close $density

# Cells made by script at this stage (the spare islands and the scan_in buffers) join the supplies here, so that the
# placed database has no open supply pin.
global_connect

write_db $results/3_place.odb
write_def $results/3_place.def
