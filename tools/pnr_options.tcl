# Options and commands of the layout tool's own that the flow scripts use, each behind a procedure named for what it
# does. Every layout session sources this file (PNR_OPTIONS in tools.mk). With another layout tool, these procedures
# are the ones to write again; the flow scripts keep to OpenROAD's commands around them.

# The wire rules from which estimates and repair on routed wires take their parasitics.
proc pnr_extraction_rules {rules} {
    set_extraction_rules_file $rules
}

# Repair's trade of slack for area: with spend 1, slack beyond repair's aim is given back for area; a price of speed
# in area, where given, replaces the tool's default.
proc pnr_repair_tradeoff {spend {area_per_period ""}} {
    set_opt_config -spend_slack $spend
    if {$area_per_period ne ""} {
        set_opt_config -area_per_period $area_per_period
    }
}

# Tap insertion drops row pieces shorter than a length in um, as OpenROAD's -row_min_width does for narrow ones.
proc pnr_tap_row_options {min_height} {
    return [list -row_min_height $min_height]
}

# Timing-driven global placement estimates the clock tree's delays before the tree is built.
proc pnr_placement_options {} {
    return {-virtual_cts}
}

# Slew, load and fanout repair also buffers ports that case analysis holds.
proc pnr_design_repair_options {} {
    return {-case_ports}
}

# The clock tree builder's aims: slew at the sinks and skew in ns (an empty skew leaves the tool's own), and clock
# gates kept whole rather than copied.
proc pnr_tree_options {max_slew max_skew} {
    set options [list -max_slew $max_slew]
    if {$max_skew ne ""} {
        lappend options -max_skew $max_skew
    }
    lappend options -no_gate_clones
    return $options
}

# Setup repair that changes the cells of failing paths alone, rather than sizing every cell together first.
proc pnr_setup_repair_options {} {
    return {-few_cells}
}

# The router cures antennas with metal bridges alone, without diodes or repeaters.
proc pnr_antenna_bridge_options {} {
    return {-bridge_antennas}
}

# The router's design rule check of the routes in the database, written to a report, without routing.
proc pnr_route_check {report} {
    detailed_route -check_only -output_drc $report
}

# The option by which a timing report or path search takes one corner.
proc pnr_corner {corner} {
    return [list -corner $corner]
}
