# Setup repair on the routed wires, after detailed routing: the layout tool extracts the wires with the slow rules,
# repairs the paths that miss by more than the margin without moving cells, and reroutes what it changed.
# $margin in ns, $route_options the router's layer options.
proc routed_setup_repair {margin route_options} {
    repair_routed_timing -setup_margin $margin -skip_hold -repair_args {-skip_cell_moves} \
        -extract_args [list -ext_model_file $::env(RCX_SLOW) -exact] -route_args $route_options
}
