set input $::env(RESULTS_DIR)/4_cts.odb
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
# The flow frees scan_en, which the functional SDC holds at 0, so that shift paths keep their hold repair.
unset_case_analysis [get_ports scan_en]
set_placement_padding -masters $tie_cell -left 1 -right 1

# Overflow by floorplan region, with its map over the macros, from the router's congestion report. The result is
# the overflow in tracks and the number of gcell edges whose demand is above their capacity.
proc judge_congestion {report stage} {
    global results reports sram_master
    set table $reports/${stage}_overflow.txt
    exec python3 $::env(FLOW_DIR)/congestion.py --report $report --def $results/4_cts.def \
        --macro-lef $::env(SRAM_LEF) --macro $sram_master --table $table --png $reports/${stage}_congestion.png
    set channel [open $table]
    set text [read $channel]
    close $channel
    if {![regexp -line {^total +(\d+) +(\d+)} $text -> horizontal vertical] ||
        ![regexp -line {^short of tracks +(\d+)} $text -> short]} {
        error "unreadable overflow table $table"
    }
    return [list [expr {$horizontal + $vertical}] $short]
}

proc report_timing_to {file} {
    report_worst_slack -max -digits 3 > $file
    report_tns -digits 3 >> $file
    report_worst_slack -min -digits 3 >> $file
    report_checks {*}[pnr_corner slow] -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
        -digits 3 >> $file
    report_checks {*}[pnr_corner slow] -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 >> $file
    report_checks {*}[pnr_corner fast] -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 >> $file
}

# PORT BUFFER SIZES
# A revision may name ports whose paths run from pin to pin across the die. Their held buffers take a stronger cell
# here rather than before placement, which would draw another placement, and the legalizer makes room by the pin.
if {[llength $strong_port_buffers]} {
    foreach port $strong_port_buffers {
        set inst [[lindex [[[$block findBTerm $port] getNet] getITerms] 0] getInst]
        $inst setDoNotTouch 0
        replace_cell $inst sky130_fd_sc_hd__buf_12
        $inst setDoNotTouch 1
    }
    detailed_placement
}

# GLOBAL ROUTE
# Capacity is cut on met1 and met2 for pin access, and the cuts are set here alone so that placement never saw
# them. The rails are already out of met1's capacity, so its cut is 0.2, and a cut of 0.3 left the lane 3 data
# gap's mouth and the spine's east end up to two tracks short. Met2 takes 0.1, because a cut of 0.15 left single
# tracks short along the macro edges at the gap mouths, where vertical runs pass and no cell pins are. Met4 has
# no pin access and only the channel straps, so it takes no cut. Routing may end with overflow, so that the map can show where.
set_global_routing_layer_adjustment met1 0.2
set_global_routing_layer_adjustment met2 0.1
set_global_routing_layer_adjustment met3 0.0
set_global_routing_layer_adjustment met4 0.0
# The router writes a congestion report only when some gcell edge is over capacity, so the reports of an earlier
# run are deleted first: a report that is there was written by this session.
foreach name {5_1_congestion 5_1_congestion_repaired 5_1_congestion_final} {
    file delete -force $reports/$name.rpt
}
set congestion $reports/5_1_congestion.rpt
global_route -congestion_report_file $congestion -congestion_iterations 100 -allow_congestion -verbose
lassign [judge_congestion $congestion 5_1] overflow short
estimate_parasitics -global_routing
report_timing_to $reports/5_1_grt_timing_before.txt
puts "global routing before repair: $overflow tracks of overflow, $short edges above capacity"

# REPAIR ON GLOBAL ROUTES
# Routed wires are longer than the placement's estimate, so the design is repaired again on them, and the
# routes of what changed are updated.
global_route -start_incremental
repair_design
# Setup repair on the global routes changes the cells of failing paths alone. By default the tool sizes every cell
# together before routing, which upsized 9,456 cells, most of them on paths that met, on a route that started 0.16 ns
# clear. At placement and after the tree, where hundreds of ends fail, the default is kept: with the repair of failing
# paths alone both stages left over 1 ns of setup unrepaired.
repair_timing -setup -setup_margin 0.05 {*}[pnr_setup_repair_options]
repair_timing -hold -hold_margin 0.1

# AREA RECOVERY
# The estimates now agree with extraction, so the slack above 0.1 ns that the repairs of earlier stages left is
# given back for area. In a trial on the global routes this took 25,000 um2 off the layout, about a point of
# density in each tile.
repair_timing -recover_power 100 -setup_margin 0.1
detailed_placement
global_route -end_incremental

# The incremental pass reroutes only what changed and can leave an edge over capacity that a whole pass clears,
# so the design is routed globally once more from scratch.
global_route -congestion_report_file $reports/5_1_congestion_repaired.rpt -congestion_iterations 100 \
    -allow_congestion -verbose

# ANTENNAS
# The SRAM inputs carry a gate area in the flow's copy of their LEF, so nets into them are repaired too.
repair_antennas sky130_fd_sc_hd__diode_2 -iterations 5 -ratio_margin 30
check_antennas -report_file $reports/5_1_antennas.txt

# Diodes and open-output gates load their nets, and one net of the first routed layout rose to 1.11 ns of slew,
# so the design rules are repaired once more before detailed routing. Where a revision sets a slew margin, the
# ports that it names come out of case analysis for the repair, so that their nets are repaired too.
global_route -start_incremental
if {$route_slew_margin > 0} {
    foreach port $route_repair_free_ports {
        unset_case_analysis [get_ports $port]
    }
    repair_design -slew_margin $route_slew_margin
    foreach port $route_repair_free_ports {
        set_case_analysis 0 [get_ports $port]
    }
} else {
    repair_design
}

# CLOCK LEAVES
# The tree builder aims its leaves at 0.2 ns of slew at ss, but eases the aim where the rows lack room. Where a
# revision sets a leaf aim, each leaf whose registers read a larger slew on the global routes takes the next larger
# clock buffer, before the pads below are sized on the tree. In C0 one such leaf (a clkbuf_4 over seven flops
# 100 um apart) read 157.7 ps at tt in sign-off against its 150 ps (run 57).
if {$leaf_slew_aim ne ""} {
    estimate_parasitics -global_routing
    set leaf_sizes {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
    set leaf_slew {}
    foreach pin [all_registers -edge_triggered -clock_pins] {
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {[[$inst getMaster] isBlock]} continue
        set net [[sta::sta_to_db_pin $pin] getNet]
        set slew [get_property $pin slew_max]
        if {![dict exists $leaf_slew $net] || $slew > [dict get $leaf_slew $net]} {
            dict set leaf_slew $net $slew
        }
    }
    set leaf_report [open $reports/5_1_leaf_slew.txt w]
    dict for {net slew} $leaf_slew {
        if {$slew <= $leaf_slew_aim} continue
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver [$term getInst]
            }
        }
        set before [[$driver getMaster] getName]
        set size [lsearch $leaf_sizes $before]
        while {$size >= 0 && $size < [llength $leaf_sizes] - 1 && $slew > $leaf_slew_aim} {
            incr size
            replace_cell [$driver getName] [lindex $leaf_sizes $size]
            estimate_parasitics -global_routing
            set slew [tcl::mathfunc::max {*}[lmap term [$net getITerms] {
                expr {[$term isOutputSignal] ? [continue] : [get_property [sta::db_to_sta_pin $term] slew_max]}
            }]]
        }
        puts $leaf_report [format "%s  %s -> %s  %.3f -> %.3f ns" [$net getName] $before \
            [[$driver getMaster] getName] [dict get $leaf_slew $net] $slew]
    }
    close $leaf_report
}

# CLOCK PADS
# The pads were aimed on the placement estimate, and the routed trees came out up to 0.2 ns away from it, so the
# pads are sized again on the global routes: each lane's SRAM pads for the middle of its three leads at 0.55 ns, and
# cfg_clk's pads for its mean at the hub registers on core_clk's. Figures are read as the clock report reads them,
# the mean of early and late arrival at the slow corner, which under the SDC's 5% derates is 0.952 of the late
# arrival that this session reads. The SRAM aim lies 0.05 ns above the window's middle, because extraction read the
# leads 0.02 to 0.08 ns below these figures, most at the third macro of a lane (runs 25 and 26).
estimate_parasitics -global_routing
set tree_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set lead_scale [expr {(1.0 + 0.95 / 1.05) / 2}]

proc mean_late {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    expr {$total / [llength $pins]}
}

set register_pins {}
set hub_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
    set inst [sta::sta_to_db_inst [$pin instance]]
    if {[[$inst getMaster] isBlock]} continue
    lappend register_pins $pin
    if {[string match u_hub.* [$inst getName]]} {
        lappend hub_pins $pin
    }
}
set cfg_pins [all_registers -clock cfg_clk -edge_triggered -clock_pins]
set register_late [mean_late $register_pins]

proc lane_leads {lane} {
    global block sram_master register_late lead_scale
    set leads {}
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] ne $sram_master || ![string match "gen_lane\\\[$lane\\\]*" $name]} continue
        set pin [get_pins [$inst getName]/clk0]
        lappend leads [expr {$lead_scale * ($register_late - [get_property $pin arrival_max_rise])}]
    }
    return $leads
}

proc lead_error {lane} {
    set leads [lane_leads $lane]
    expr {abs(([tcl::mathfunc::max {*}$leads] + [tcl::mathfunc::min {*}$leads]) / 2 - $::sram_lead_aim)}
}

# The clock gate that drives the clk0 of the lane's macro with the largest lead.
proc early_gate {lane} {
    global block sram_master register_late
    set best ""
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[[$inst getMaster] getName] ne $sram_master || ![string match "gen_lane\\\[$lane\\\]*" $name]} continue
        set arrival [get_property [get_pins [$inst getName]/clk0] arrival_max_rise]
        if {$best eq "" || $arrival < $best_arrival} {
            set best $inst
            set best_arrival $arrival
        }
    }
    foreach term [[[$best findITerm clk0] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc lead_spread {lane} {
    set leads [lane_leads $lane]
    expr {[tcl::mathfunc::max {*}$leads] - [tcl::mathfunc::min {*}$leads]}
}

proc hub_difference {} {
    global cfg_pins hub_pins lead_scale
    expr {$lead_scale * ([mean_late $cfg_pins] - [mean_late $hub_pins])}
}

# Each pad in turn takes the tree cell that brings the error down most, for up to three passes.
proc size_pads {prefix error_command} {
    global block tree_cells
    set pads [lmap inst [$block getInsts] { expr {[string match ${prefix}* [$inst getName]] ? $inst : [continue]} }]
    for {set pass 0} {$pass < 3 && [{*}$error_command] > 0.02} {incr pass} {
        foreach pad $pads {
            set best [[$pad getMaster] getName]
            set best_error [{*}$error_command]
            foreach cell $tree_cells {
                replace_cell [$pad getName] $cell
                set error [{*}$error_command]
                if {$error < $best_error - 1e-4} {
                    set best $cell
                    set best_error $error
                }
            }
            replace_cell [$pad getName] $best
        }
    }
    llength $pads
}

proc format_list {values} {
    join [lmap value $values { format %.3f $value }] " "
}

set aim_report [open $reports/5_1_clock_pads.txt w]
foreach lane {0 1 2 3} {
    set before [lane_leads $lane]
    # Gated macro clocks: the column's leads spread again on the global routes (0.19 ns in lanes 0 and 2 of run 46),
    # so the earliest gate takes a clkbuf_4 in front of its clock pin while that closes them up, at most three, and
    # the balance pads are sized again before the lane's pads set the middle.
    if {$sram_gate_balance} {
        for {set added 0} {$added < 3 && [lead_spread $lane] > 0.1} {incr added} {
            set earliest [early_gate $lane]
            insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [list [get_pins [$earliest getName]/CLK]] \
                -location [centre_of $earliest] -buffer_name clk_sram_balance${lane}_route -net_name clk_sram_balance${lane}_route_net
            estimate_parasitics -global_routing
        }
        size_pads clk_sram_balance${lane}_ [list lead_spread $lane]
    }
    set pads [size_pads clk_sram${lane}_pad [list lead_error $lane]]
    puts $aim_report [format "sram lane %d  pads %d  leads before %s  after %s ns" $lane $pads [format_list $before] \
        [format_list [lane_leads $lane]]]
}
set before [hub_difference]
set pads [size_pads clk_cfg_pad {apply {{} { expr {abs([hub_difference] - $::cfg_hub_aim)} }}}]
puts $aim_report [format "cfg_clk  pads %d  cfg_clk - core_clk at the hub before %.3f  after %.3f ns" $pads $before \
    [hub_difference]]
close $aim_report

detailed_placement
source $::env(FLOW_DIR)/tracker_spares.tcl
set spare_report [open $reports/5_1_tracker_spares.txt w]
hold_tracker_spares $spare_report
close $spare_report
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_final.rpt

# JUDGEMENT
# Detailed routing runs in a session of its own, and the flow starts it only if the router finds no gcell edge
# short of tracks. An edge over its cut capacity that still has free tracks is listed here but does not stop it.
lassign [judge_congestion $reports/5_1_congestion_final.rpt 5_1_final] overflow short

# ESTIMATES
# Both estimates of the routed netlist are kept, so that make rc-compare can hold them against extraction.
estimate_parasitics -placement -spef_file $results/5_1_placement_estimate.spef
estimate_parasitics -global_routing -spef_file $results/5_1_route_estimate.spef
report_timing_to $reports/5_1_grt_timing.txt
write_guides $results/5_1_grt.guide
write_db $results/5_1_grt.odb
puts "global routing after repair: $overflow tracks of overflow, $short edges above their cut capacity"
