set input $::env(RESULTS_DIR)/3_place.odb
source $::env(FLOW_DIR)/setup.tcl
read_sdc $::env(SDC_FILE)
set_placement_padding -masters $tie_cell -left 1 -right 1

# CLOCK CELLS
# The trunk, its taps and every pad are clkbuf_16, so that pads track the trunk across corners.
set trunk_cell sky130_fd_sc_hd__clkbuf_16
set tree_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set db [ord::get_db]

# FLOORPLAN
# The spine lies between the macro rows, the lane columns are found from the macros, and the notch from the
# outline. Lanes 0 and 2 share the west channel, lanes 1 and 3 the east one.
set spine_bottom 0
set spine_top 1e9
set column_x {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    regexp {gen_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane
    set box [$inst getBBox]
    dict set column_x $lane [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box xMax]]]
    dict lappend lane_macros $lane $inst
    if {$lane >= 2} {
        set spine_bottom [expr {max($spine_bottom, [ord::dbu_to_microns [$box yMax]])}]
    } else {
        set spine_top [expr {min($spine_top, [ord::dbu_to_microns [$box yMin]])}]
    }
}
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
foreach point [[$block getDieAreaPolygon] getPoints] {
    set x [ord::dbu_to_microns [lindex $point 0]]
    if {$x > 0 && $x < $die_width} {
        set notch_x $x
    }
}
set spine_y [expr {($spine_bottom + $spine_top) / 2}]
set west_channel [expr {([lindex [dict get $column_x 0] 1] + [lindex [dict get $column_x 1] 0]) / 2}]
set east_channel [expr {([lindex [dict get $column_x 1] 1] + $notch_x) / 2}]

proc centre {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
        [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# A net never takes its buffer's name, because a netlist cannot hold a cell and a wire of the same name.
proc clock_buffer {name location input} {
    global block db trunk_cell
    set buffer [odb::dbInst_create $block [$db findMaster $trunk_cell] $name]
    lassign $location x y
    $buffer setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm X] connect $output
    return $output
}

proc tree_sinks {net} {
    set found {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets current]
        foreach term [$current getITerms] {
            if {[$term isOutputSignal]} continue
            set inst [$term getInst]
            set output ""
            foreach pin {X Y GCLK} {
                set candidate [$inst findITerm $pin]
                if {$candidate ne "NULL" && [$candidate getNet] ne "NULL"} {
                    set output [$candidate getNet]
                }
            }
            if {$output ne "" && [regexp {clkbuf|clkinv|__buf_|__inv_|dlclkp|clkdlybuf} [[$inst getMaster] getName]]} {
                lappend nets $output
            } else {
                lappend found $term
            }
        }
    }
    return $found
}

# Mean clock arrival over a set of pins: slow is the late arrival at the slow corner, fast the early one at the
# fast corner, both with the SDC's derates.
proc mean_arrival {terms corner} {
    set property [expr {$corner eq "slow" ? "arrival_max_rise" : "arrival_min_rise"}]
    set total 0.0
    foreach term $terms {
        set pin [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
        set total [expr {$total + [get_property $pin $property]}]
    }
    expr {$total / [llength $terms]}
}

# Pads go in front of a load pin, one clkbuf_16 at a time, until the mean slow-corner arrival at the given sinks
# is within half a pad of the target. The last pad then takes whichever tree cell lands nearest the target. Each
# pad goes between the last one and the load, so the first pad, at the first location, is the one that the
# source drives: a chain grown the other way had cfg_clk's port drive 1.2 mm of wire to its farthest pad.
proc pad_until {name load sinks target locations} {
    global trunk_cell tree_cells
    set count 0
    set step 0.3
    estimate_parasitics -placement
    set arrival [mean_arrival $sinks slow]
    while {$target - $arrival > $step / 2 && $count < [llength $locations]} {
        set pad [insert_buffer -buffer_cell $trunk_cell -load_pins [list $load] -location [lindex $locations $count] \
            -buffer_name ${name}_pad -net_name ${name}_pad_net]
        incr count
        estimate_parasitics -placement
        set before $arrival
        set arrival [mean_arrival $sinks slow]
        set step [expr {$arrival - $before}]
    }
    if {$count > 0} {
        set best $trunk_cell
        set best_error [expr {abs($arrival - $target)}]
        foreach cell $tree_cells {
            replace_cell $pad $cell
            estimate_parasitics -placement
            set error [expr {abs([mean_arrival $sinks slow] - $target)}]
            if {$error < $best_error} {
                set best $cell
                set best_error $error
            }
        }
        replace_cell $pad $best
        estimate_parasitics -placement
        set arrival [mean_arrival $sinks slow]
    }
    list $count $arrival
}

# SRAM CLOCK PINS
# The macros come off the clock before the tree, which would balance them with the registers, and hang on taps
# of their own afterwards. Where a macro's clock gate drives clk0 (C0), the gate's clock pin is what moves, and
# the gate goes beside clk0, just outside the macro's halo, so that the lead is still set at clk0.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set sram_loads {}
dict for {lane macros} $lane_macros {
    foreach macro $macros {
        set load [$macro findITerm clk0]
        set gated [$load getNet]
        if {$gated ne "NULL" && $gated ne $clock_net} {
            set gate [lindex [lmap term [$gated getITerms] { expr {[$term isOutputSignal] ? [$term getInst] : [continue]} }] 0]
            set load [$gate findITerm CLK]
            set pin_box [[$macro findITerm clk0] getBBox]
            set macro_box [$macro getBBox]
            set halo [ord::microns_to_dbu 10.5]
            if {[$pin_box xMin] - [$macro_box xMin] < [$macro_box xMax] - [$pin_box xMax]} {
                set x [expr {[$macro_box xMin] - $halo - [[$gate getMaster] getWidth]}]
            } else {
                set x [expr {[$macro_box xMax] + $halo}]
            }
            $gate setLocation $x [$pin_box yMin]
            $gate setPlacementStatus PLACED
        }
        dict set sram_loads [$macro getName] $load
    }
}
set sram_load_list [dict values $sram_loads]
foreach term [$clock_net getITerms] {
    if {$term in $sram_load_list} {
        $term disconnect
    }
}

# TRUNK
# clk enters on the notch's south edge. The trunk runs west along the middle of the spine with a node in each
# channel, one between them and one beyond, so that no stage drives more than about 500 um of wire.
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
set node_net [clock_buffer clk_root [list $root_x [expr {$spine_top - 10}]] $clock_net]
set trunk_nodes {}
set index 0
foreach x [list $east_channel [expr {($east_channel + $west_channel) / 2}] $west_channel [expr {$west_channel / 2}]] {
    set node_net [clock_buffer clk_trunk_$index [list $x $spine_y] $node_net]
    dict set trunk_nodes $x $node_net
    incr index
}

proc nearest_node {x} {
    global trunk_nodes
    set best ""
    foreach node_x [dict keys $trunk_nodes] {
        if {$best eq "" || abs($node_x - $x) < abs($best - $x)} {
            set best $node_x
        }
    }
    return $best
}

# TAPS
# Each tile has a tap at its spine end, fed from the trunk node in its channel. Sinks in the spine hang on a tap
# beside the nearest node. The hub belongs to lane 3's tile, because the register file spreads into that channel.
set taps {}
proc add_tap {name location node_x} {
    global taps trunk_nodes
    set net [clock_buffer $name $location [dict get $trunk_nodes $node_x]]
    dict set taps $name $net
    return $net
}

set north_tap_y [expr {$spine_top - 5}]
set south_tap_y [expr {$spine_bottom + 5}]
add_tap clk_tap_lane0 [list $west_channel $north_tap_y] $west_channel
add_tap clk_tap_lane1 [list $east_channel $north_tap_y] $east_channel
add_tap clk_tap_lane2 [list $west_channel $south_tap_y] $west_channel
add_tap clk_tap_lane3 [list $east_channel $south_tap_y] $east_channel
set index 0
foreach node_x [dict keys $trunk_nodes] {
    add_tap clk_tap_spine$index [list [expr {$node_x + 15}] $spine_y] $node_x
    incr index
}

set west_columns [lindex [dict get $column_x 1] 0]
foreach term [$clock_net getITerms] {
    if {[$term getInst] eq [$block findInst clk_root]} continue
    lassign [centre [$term getInst]] x y
    if {$y > $spine_top} {
        set tap [expr {$x < $west_columns ? "clk_tap_lane0" : "clk_tap_lane1"}]
    } elseif {$y < $spine_bottom} {
        set tap [expr {$x < $west_columns ? "clk_tap_lane2" : "clk_tap_lane3"}]
    } else {
        set tap clk_tap_spine[lsearch [dict keys $trunk_nodes] [nearest_node $x]]
    }
    $term disconnect
    $term connect [dict get $taps $tap]
}

# TREE
# The builder balances every branch below the taps, clock gates included, and pads the trunk where a tile is
# early. Building on the tap nets alone would leave each gate's branch unbalanced against the rest. Gates are not
# copied, because the metal-only revision joins spare flops to the tracker's own gated leaf. Leaves aim at 0.2 ns
# of slew at the registers at ss: aims of 0.13, 0.2 and 0.3 ns built 3,078, 1,966 and 1,641 tree cells, and 0.3 ns
# gave 196 ps at tt, over sign-off's 150 ps.
clock_tree_synthesis -buf_list $tree_builder_cells -root_buf $trunk_cell {*}[pnr_tree_options 0.2 0.15]

# SRAM TAPS
# Each lane's three macros hang on a tap fed straight from the trunk node in its channel, with a small tree of
# their own up the column.
set sram_taps {}
dict for {lane macros} $lane_macros {
    set channel [expr {$lane % 2 ? $east_channel : $west_channel}]
    set y [expr {$lane < 2 ? $north_tap_y : $south_tap_y}]
    set net [clock_buffer clk_tap_sram$lane [list [expr {$channel - 20}] $y] [dict get $trunk_nodes $channel]]
    foreach macro $macros {
        [dict get $sram_loads [$macro getName]] connect $net
    }
    dict set sram_taps $lane $net
}
clock_tree_synthesis -clk_nets [lmap net [dict values $sram_taps] { $net getName }] -buf_list $tree_cells \
    -root_buf $trunk_cell {*}[pnr_tree_options 0.13 {}]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
estimate_parasitics -placement

# SRAM GATE BALANCE
# Behind their gates the three macros of a column spread by 0.43 ns at ss, which no lead within the 0.4 ns
# window can hold. Where a revision gates the macro clocks, each early gate is padded until its clk0 comes within
# 0.05 ns of the column's latest.
if {$sram_gate_balance} {
    dict for {lane net} $sram_taps {
        set sinks [tree_sinks $net]
        set latest [tcl::mathfunc::max {*}[lmap term $sinks { mean_arrival [list $term] slow }]]
        foreach term $sinks {
            set gate ""
            foreach driver [[$term getNet] getITerms] {
                if {[$driver isOutputSignal]} {
                    set gate [$driver getInst]
                }
            }
            if {$latest - [mean_arrival [list $term] slow] < 0.1} continue
            lassign [centre $gate] x y
            pad_until clk_sram_balance$lane [get_pins [$gate getName]/CLK] [list $term] [expr {$latest - 0.05}] \
                [lrepeat 8 [list $x $y]]
        }
    }
}

# SRAM OFFSET
# The macro clock pins run ahead of the mean register arrival, which lengthens the half-cycle read. The third macro
# of a column is reached about 0.2 ns after the other two, so the pads set the latest macro of each lane 0.5 ns
# ahead on the placement estimate. The routed lead came out 0.12 ns short of the estimate, so the latest macros
# land near 0.38 ns and the others below 0.7 ns.
set sram_lead 0.5
set register_sinks {}
foreach term [tree_sinks [[$block findBTerm clk] getNet]] {
    if {[[$term getInst] getMaster] ne [$db findMaster $sram_master]} {
        lappend register_sinks $term
    }
}
set register_mean [mean_arrival $register_sinks slow]
set summary [open $reports/4_cts_clock.txt w]
puts $summary [format "core_clk  registers %d  mean arrival %.3f ns slow, %.3f ns fast" [llength $register_sinks] \
    $register_mean [mean_arrival $register_sinks fast]]
dict for {lane net} $sram_taps {
    set buffer [$block findInst clk_tap_sram$lane]
    lassign [centre $buffer] x y
    set locations [lmap step [lsearch -all [lrepeat 30 0] 0] { list [expr {$x - 8 - 6 * $step}] $y }]
    set sinks [tree_sinks $net]
    estimate_parasitics -placement
    set latest [lindex $sinks 0]
    foreach term $sinks {
        if {[mean_arrival [list $term] slow] > [mean_arrival [list $latest] slow]} {
            set latest $term
        }
    }
    lassign [pad_until clk_sram$lane [get_pins clk_tap_sram$lane/A] [list $latest] \
        [expr {$register_mean - $sram_lead}] $locations] pads arrival
    puts $summary [format "sram lane %d  pads %d  latest macro %.3f ns slow, lead %.3f ns, lead of the mean %.3f ns" \
        $lane $pads $arrival [expr {$register_mean - $arrival}] [expr {$register_mean - [mean_arrival $sinks slow]}]]
}

# CFG_CLK PADDING
# cfg_clk's tree is small, so its root is padded with trunk buffers spaced like the trunk, up the hub column from
# the pin, until its mean arrival meets core_clk's at the hub's registers. Buffers and wire then track across
# corners, where delay cells would not.
set hub_core {}
foreach term $register_sinks {
    if {[string match u_hub.* [[$term getInst] getName]]} {
        lappend hub_core $term
    }
}
set cfg_net [[$block findBTerm cfg_clk] getNet]
set cfg_sinks [tree_sinks $cfg_net]
set hub_mean [mean_arrival $hub_core slow]
set cfg_pin [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set cfg_x [expr {($notch_x + $die_width) / 2}]
set cfg_y [ord::dbu_to_microns [$cfg_pin yMax]]
set locations [lmap step [lsearch -all [lrepeat 40 0] 0] { list $cfg_x [expr {$cfg_y + 20 + 60 * $step}] }]
set cfg_root [lindex [lmap term [$cfg_net getITerms] { if {[$term isOutputSignal]} continue; set term }] 0]
lassign [pad_until clk_cfg [get_pins [[$cfg_root getInst] getName]/A] $cfg_sinks $hub_mean $locations] pads arrival
puts $summary [format "cfg_clk  registers %d  pads %d  mean arrival %.3f ns slow, %.3f ns fast" [llength $cfg_sinks] \
    $pads $arrival [mean_arrival $cfg_sinks fast]]
puts $summary [format "core_clk at hub registers %d  mean arrival %.3f ns slow, %.3f ns fast" [llength $hub_core] \
    $hub_mean [mean_arrival $hub_core fast]]
close $summary

# REPAIR
# Port budgets now count from the mean clock arrival, so the SDC is read again. The flow also frees scan_en,
# which the functional SDC holds at 0, so that hold is repaired on the shift paths as well.
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design {*}[pnr_design_repair_options]
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
source $::env(FLOW_DIR)/tracker_spares.tcl
set spare_report [open $reports/4_cts_tracker_spares.txt w]
hold_tracker_spares $spare_report
close $spare_report
check_placement
estimate_parasitics -placement

# REPORTS
set timing $reports/4_cts_timing.txt
report_worst_slack -max -digits 3 > $timing
report_tns -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_clock_skew -digits 3 >> $timing
report_clock_skew -hold -digits 3 >> $timing
report_clock_latency -digits 3 >> $timing
report_checks {*}[pnr_corner slow] -path_delay max -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $timing
report_checks {*}[pnr_corner fast] -path_delay min -group_path_count 5 -endpoint_path_count 1 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 >> $timing
set data_pins [lmap pin [all_registers -data_pins] { get_full_name $pin }]
set tracker_inputs [get_pins [lsearch -all -inline -glob $data_pins *u_tracker.u_slope.taps*]]
report_checks {*}[pnr_corner slow] -path_delay max -to $tracker_inputs -format full_clock_expanded -digits 3 \
    > $reports/4_cts_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_cts_drv.txt

write_db $results/4_cts.odb
write_def $results/4_cts.def
