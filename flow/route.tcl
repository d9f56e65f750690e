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
    report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end \
        -digits 3 >> $file
    report_checks -corner slow -path_delay max -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 >> $file
    report_checks -corner fast -path_delay min -format full_clock_expanded -fields {slew cap fanout} \
        -digits 3 >> $file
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
# routes of what changed are updated. The setup margin covers the difference between these estimates and
# sign-off's extraction, which read 0.13 ns worse on the first routed layout.
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 0.15
repair_timing -hold -hold_margin 0.05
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
# so the design rules are repaired once more before detailed routing.
global_route -start_incremental
repair_design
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
estimate_parasitics -global_routing
report_timing_to $reports/5_1_grt_timing.txt
write_guides $results/5_1_grt.guide
write_db $results/5_1_grt.odb
puts "global routing after repair: $overflow tracks of overflow, $short edges above their cut capacity"
