set input $::env(RESULTS_DIR)/6_final.odb
source $::env(FLOW_DIR)/setup.tcl

# PARASITICS
# The SPEF of each corner goes in ahead of the SDC, so that the port budgets are set against the extracted clock
# tree, as in sign-off.
read_spef -corner slow $results/6_final_slow.spef
read_spef -corner fast $results/6_final_fast.spef
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

# TIMING
set timing $reports/6_final_timing.txt
report_worst_slack -max -digits 3 > $timing
report_tns -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_checks {*}[pnr_corner slow] -path_delay max -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $timing
report_checks {*}[pnr_corner slow] -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $timing
report_checks {*}[pnr_corner fast] -path_delay min -group_path_count 20 -endpoint_path_count 1 -format end -digits 3 >> $timing
report_checks {*}[pnr_corner fast] -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 3 >> $timing
set data_pins [lmap pin [all_registers -data_pins] { get_full_name $pin }]
set tracker_inputs [get_pins [lsearch -all -inline -glob $data_pins *u_tracker.u_slope.taps*]]
report_checks {*}[pnr_corner slow] -path_delay max -to $tracker_inputs -format full_clock_expanded -digits 3 \
    > $reports/6_final_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_drv.txt

# SUMMARY
# One figure a line, read by the route check.
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
set drc_file $reports/5_2_route_drc_check.rpt
set violations [expr {[file exists $drc_file] ? [llength [regexp -all -inline -line {^violation type} \
    [read [set channel [open $drc_file]]]]] : -1}]
if {[info exists channel]} { close $channel }
set summary [open $reports/6_final.txt w]
puts $summary "setup_wns_ns [format %.3f [sta::worst_slack -max]]"
puts $summary "setup_tns_ns [format %.3f [sta::total_negative_slack -max]]"
puts $summary "hold_wns_ns [format %.3f [sta::worst_slack -min]]"
puts $summary "router_violations $violations"
puts $summary "unrouted_nets $unrouted"
close $summary
