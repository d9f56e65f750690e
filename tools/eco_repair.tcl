# REGISTER FILE ECO
# The layout tool's own commands and options that the ECO script (flow/cone_eco.tcl) calls.

# Slew, load, setup and hold repair of the new logic on the placement, with 10% of the slew and load limits and
# 0.1 ns of hold kept in hand, as the route stage keeps; with $more at 1 the setup repair may also move cells. The
# new logic is a few hundred cells, so speed is priced at the top of the tool's range in area (its default, 1.2% of
# area for 1% of period, stopped D0's repair 0.6 ns short).
proc eco_placed_repair {margin {more 0}} {
    set_opt_config -area_per_period 30
    repair_design -slew_margin 10 -cap_margin 10
    repair_timing -setup -setup_margin $margin {*}[expr {$more ? {} : {-skip_cell_moves}}]
    repair_timing -hold -hold_margin 0.1
}

# Setup repair on the routed wires: the paths under the margin are repaired, and no other path gives its slack away
# for area. $margin in ns, $route_options the router's layer options; with $more at 1 the repair may also move cells,
# and routes a round for any gain, which at a narrow miss also shortens late nets that go round.
proc eco_routed_repair {margin route_options {more 0}} {
    set_opt_config -spend_slack 0
    set repair_args [expr {$more ? {} : {-skip_cell_moves}}]
    set gains [expr {$more ? {-all_gains} : {}}]
    repair_routed_timing -setup_margin $margin -skip_hold -repair_args $repair_args {*}$gains \
        -design_args {-slew_margin 5 -cap_margin 5} \
        -extract_args [list -ext_model_file $::env(RCX_SLOW) -exact] -route_args $route_options
}

# The router's check of the routed database alone, into $report.
proc eco_route_check {report} {
    detailed_route -check_only -output_drc $report
}
