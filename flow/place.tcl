set input $::env(RESULTS_DIR)/2_floorplan.odb
source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(SDC_FILE)

# TIE CELLS
# conb_1 beside some cells breaks npc.2 in sky130, so it keeps a site free on each side.
set_placement_padding -masters $tie_cell -left 1 -right 1
repair_tie_fanout $tie_cell/LO
repair_tie_fanout $tie_cell/HI

# GLOBAL PLACEMENT
# The target density sits between the block's 55% and the 65% bar for a tile, so the placer spreads the lanes over
# their channels, gaps and strips and leaves room for the tree and repair.
global_placement -timing_driven -virtual_cts -density 0.62

# SCAN CHAINS
source $::env(FLOW_DIR)/scan_stitch.tcl
estimate_parasitics -placement

# REPAIR
# scan_en is held by case analysis in the functional mode, so its net is buffered only on request.
repair_design -case_ports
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
report_checks -corner slow -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $timing

# the unwrap tracker's loop, the SRAM read into its capture flops beside the macro, and the worst SRAM read
set data_pins [lmap pin [all_registers -data_pins] { get_full_name $pin }]
set tracker_inputs [get_pins [lsearch -all -inline -glob $data_pins *u_tracker*]]
set capture_inputs [get_pins [lsearch -all -inline -glob $data_pins *u_baseline.capture*]]
set sram_outputs [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == $sram_master" *] \
    -filter "direction == output"]
set paths $reports/3_place_paths.txt
report_checks -corner slow -path_delay max -to $tracker_inputs -format full -digits 3 > $paths
report_checks -corner slow -path_delay max -through $sram_outputs -to $capture_inputs -format full -digits 3 >> $paths
report_checks -corner slow -path_delay max -through $sram_outputs -format full -digits 3 >> $paths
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
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]
set die_height [ord::dbu_to_microns [$die yMax]]
set notch_x [ord::dbu_to_microns [$die xMin]]
foreach point [[$block getDieAreaPolygon] getPoints] {
    set x [ord::dbu_to_microns [lindex $point 0]]
    set y [ord::dbu_to_microns [lindex $point 1]]
    if {$x > 0 && $x < $die_width && $y > 0 && $y < $die_height} {
        set notch_x $x
        set notch_y $y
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

write_db $results/3_place.odb
write_def $results/3_place.def
