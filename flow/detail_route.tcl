set input $::env(RESULTS_DIR)/5_1_grt.odb
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
set_placement_padding -masters $tie_cell -left 1 -right 1
read_guides $results/5_1_grt.guide

# DETAILED ROUTE
set route_options {-bottom_routing_layer met1 -top_routing_layer met4 -verbose 1}
detailed_route -output_drc $reports/5_2_route_drc.rpt {*}$route_options

# The detailed wires differ from the guides, so antennas are judged again on them. Each round of diodes is
# joined by another pass of the router, which reroutes only what changed.
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    puts "antenna round $round: $antennas nets"
    if {$antennas == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $reports/5_2_route_drc.rpt {*}$route_options
}

# REPAIR ON EXTRACTED WIRES
# The global-route estimate leaves a few long paths a little short on extraction (the core reset's recovery path
# into the egress FIFO read -0.106 ns), so setup at the slow corner is repaired once more on the routed wires, and
# the router follows each round. Hold is left to the margins of the earlier stages, because this session's fast
# corner would read the slow rules. The repair command is the layout tool's own, in the hook that PNR_ROUTED_REPAIR
# names.
source $::env(PNR_ROUTED_REPAIR)
routed_setup_repair 0.1 $route_options
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

check_antennas -report_file $reports/5_2_antennas.txt
pnr_route_check $reports/5_2_route_drc_check.rpt

# FILL AND SUPPLIES
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

set summary [open $reports/5_2_route.txt w]
puts $summary "antenna violations [check_antennas]"
close $summary

write_db $results/5_route.odb
write_def $results/5_route.def
