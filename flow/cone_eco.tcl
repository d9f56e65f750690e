set input $::env(RESULTS_DIR)/5_route.odb
source $::env(FLOW_DIR)/setup.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
unset_case_analysis [get_ports scan_en]
source $::env(PNR_ECO_REPAIR)
set_placement_padding -masters $tie_cell -left 1 -right 1
set eco_report [open $reports/5_3_eco.txt w]

# NAMES
# The database escapes brackets in names, and the edit list does not.
proc plain {name} {
    string map {\\ {}} $name
}

set instances {}
foreach inst [$block getInsts] {
    dict set instances [plain [$inst getName]] $inst
}
set nets {}
foreach net [$block getNets] {
    dict set nets [plain [$net getName]] $net
}

# EDITS
# Every net whose pins change loses its wires, so that the router routes it again.
set db [ord::get_db]
set touched {}
set new_cells {}
set new_flops {}

proc eco_net {name} {
    global nets block
    if {![dict exists $nets $name]} {
        dict set nets $name [odb::dbNet_create $block $name]
    }
    dict get $nets $name
}

proc eco_inst {name} {
    global instances
    if {![dict exists $instances $name]} {
        error "the edits name $name, which the database lacks"
    }
    dict get $instances $name
}

proc eco_cell {name master} {
    global db block instances new_cells
    set cell [$db findMaster $master]
    if {$cell eq "NULL"} {
        error "no cell $master"
    }
    dict set instances $name [odb::dbInst_create $block $cell $name]
    lappend new_cells $name
}

# A new register takes the scan twin of its synthesized flop, under its synthesized name.
proc eco_flop {name master} {
    global db block instances new_cells new_flops
    set twin [scan_twin $master]
    if {$twin eq ""} {
        error "$master has no scan twin"
    }
    set flop [odb::dbInst_create $block [$db findMaster $twin] [string map {[ \\[ ] \\]} $name]]
    dict set instances $name $flop
    lappend new_cells $name
    lappend new_flops $name
}

# A held port buffer and its nets keep their dont_touch, which is lifted for the change alone.
proc eco_connect {inst_name pin net_name} {
    global touched
    set inst [eco_inst $inst_name]
    set term [$inst findITerm $pin]
    if {$term eq "NULL"} {
        error "$inst_name has no pin $pin"
    }
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$term getNet]
    if {$old ne "NULL"} {
        set old_held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $term disconnect
        $old setDoNotTouch $old_held
        lappend touched $old
    }
    set net [eco_net $net_name]
    $term connect $net
    $net setDoNotTouch $held
    $inst setDoNotTouch $held
    lappend touched $net
}

proc eco_remove {name} {
    global touched instances
    set inst [eco_inst $name]
    foreach term [$inst getITerms] {
        if {[$term getNet] ne "NULL" && ![$term isSpecial]} {
            lappend touched [$term getNet]
        }
    }
    odb::dbInst_destroy $inst
    dict unset instances $name
}

remove_fillers
global_route -start_incremental
set old_instances $instances
set old_nets $nets
source $::env(ECO_EDITS)
puts $eco_report "new cells [llength $new_cells], new registers [llength $new_flops]"

# PLACEMENT
# A new cell starts at the mean of the placed cells on its signal nets and the legalizer then finds it a site.
# Clock, reset and other wide nets are left out of the mean.
proc signal_neighbours {inst} {
    set points {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 24} continue
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || ![$neighbour isPlaced]} continue
            lappend points [$neighbour getLocation]
        }
    }
    return $points
}

set new_names {}
foreach name $new_cells {
    dict set new_names $name 1
}
proc centre_on_neighbours {inst} {
    set points [signal_neighbours $inst]
    if {[llength $points] == 0} {
        return
    }
    set x 0
    set y 0
    foreach point $points {
        incr x [lindex $point 0]
        incr y [lindex $point 1]
    }
    $inst setLocation [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}
set unplaced [lmap name $new_cells { dict get $instances $name }]
for {set pass 0} {$pass < 20 && [llength $unplaced] > 0} {incr pass} {
    set waiting {}
    foreach inst $unplaced {
        set points [signal_neighbours $inst]
        if {[llength $points] == 0} {
            lappend waiting $inst
            continue
        }
        centre_on_neighbours $inst
        $inst setPlacementStatus PLACED
    }
    set unplaced $waiting
}
if {[llength $unplaced] > 0} {
    error "[llength $unplaced] new cells have no placed neighbour, the first [[lindex $unplaced 0] getName]"
}

# The first places follow the order of the edits. Further rounds move every new cell to the mean of its neighbours'
# present places, new ones included, which draws chains of new logic together.
for {set round 0} {$round < 20} {incr round} {
    foreach name $new_cells {
        centre_on_neighbours [dict get $instances $name]
    }
}

# LEGALIZATION
# Every placed cell that was there before the edits is locked while the legalizer finds the new ones their sites, so
# that no routed cell moves away from its wires.
proc legalize_new {} {
    global block old_instances
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old_instances [plain [$inst getName]]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    return [llength $locked]
}
puts $eco_report "cells locked during legalization [legalize_new]"

# REPAIR OF THE NEW LOGIC
# Synthesis sized the new cells for short wires, and some drive a hundred register enables. Slew, load and setup
# are repaired on the legal placement while every cell and net that the edits left alone is held as it is, and the
# repair's cells are then legalized in turn.
set touched_names {}
foreach net $touched {
    if {![catch {$net getName} name]} {
        dict set touched_names [plain $name] 1
    }
}
proc hold_unchanged {} {
    global block old_instances old_nets touched_names
    set held {}
    foreach inst [$block getInsts] {
        if {[dict exists $old_instances [plain [$inst getName]]] && ![$inst isDoNotTouch]} {
            $inst setDoNotTouch 1
            lappend held $inst
        }
    }
    foreach net [$block getNets] {
        set name [plain [$net getName]]
        if {[dict exists $old_nets $name] && ![dict exists $touched_names $name] && ![$net isDoNotTouch]} {
            $net setDoNotTouch 1
            lappend held $net
        }
    }
    return $held
}

proc release_held {held} {
    foreach object $held {
        $object setDoNotTouch 0
    }
}

set held [hold_unchanged]
estimate_parasitics -placement
eco_placed_repair 0.1 $::env(ECO_MORE)
release_held $held
set repair_cells 0
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {![dict exists $old_instances $name] && ![dict exists $new_names $name]} {
        incr repair_cells
    }
}
puts $eco_report "cells added by the repair [set repair_cells]"
legalize_new
check_placement

# SCAN CHAINS
# Each chain is walked back from its scan_out port. A new register goes into the chain just ahead of the nearest
# register of its own scope, so that the chain keeps one path.
proc driver_inst {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return NULL
}

set stitched {}
set channel [open $reports/scan_chains.txt]
foreach line [split [read $channel] "\n"] {
    if {[regexp {^chain\s+(\d+)\s+(\d+) flops} $line -> chain length]} {
        dict set stitched $chain $length
    }
}
close $channel
set chain_of {}
dict for {chain length} $stitched {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set walked 0
    while {[set inst [driver_inst $net]] ne "NULL"} {
        if {[$inst findITerm SCD] ne "NULL"} {
            dict set chain_of [plain [$inst getName]] $chain
            incr walked
            set net [[$inst findITerm SCD] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
    if {$walked != $length} {
        error "scan chain $chain has $walked flops in the routed database and $length in its stitch report"
    }
}

set joined {}
foreach name $new_flops {
    set flop [dict get $instances $name]
    lassign [$flop getLocation] x y
    set neighbour ""
    set best 1e12
    dict for {other chain} $chain_of {
        if {![string match [lindex [split $name .] 0].[lindex [split $name .] 1].* $other]} continue
        lassign [[dict get $instances $other] getLocation] ox oy
        set gap [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$gap < $best} {
            set best $gap
            set neighbour $other
        }
    }
    if {$neighbour eq ""} {
        error "no chain register of its scope lies near $name"
    }
    set next [dict get $instances $neighbour]
    set chain [dict get $chain_of $neighbour]
    eco_connect $name SCD [plain [[[$next findITerm SCD] getNet] getName]]
    eco_connect $name SCE [plain [[[$next findITerm SCE] getNet] getName]]
    eco_connect $neighbour SCD [plain [[[$flop findITerm Q] getNet] getName]]
    dict lappend joined $chain $name
    puts $eco_report "$name joins scan chain $chain ahead of $neighbour"
}

set chains [open $reports/5_3_scan_chains.txt w]
dict for {chain length} $stitched {
    set added [expr {[dict exists $joined $chain] ? [dict get $joined $chain] : {}}]
    puts $chains [format "chain %d  %6d flops  routed %d, joined %s" $chain [expr {$length + [llength $added]}] \
        $length [expr {[llength $added] ? [join $added {, }] : "none"}]]
}
close $chains

# WIRES
foreach net [lsort -unique $touched] {
    if {[catch {$net getName}]} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        continue
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
puts $eco_report "touched nets [llength [lsort -unique $touched]]"

# DETAILED ROUTE
# As in the route stage, antennas are judged on the detailed wires. Setup at the slow corner is then repaired on
# extracted wires for the paths under ECO_MARGIN, which the new routes can also reach by crowding the old ones, and
# the router follows each round. The slack of the other paths is kept.
set route_options {-bottom_routing_layer met1 -top_routing_layer met4 -verbose 1}
detailed_route -output_drc $reports/5_3_eco_drc.rpt {*}$route_options
for {set round 1} {$round <= 3} {incr round} {
    set antennas [check_antennas]
    puts $eco_report "antenna round $round: $antennas nets"
    if {$antennas == 0} break
    repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30
    detailed_route -output_drc $reports/5_3_eco_drc.rpt {*}$route_options
}
eco_routed_repair $::env(ECO_MARGIN) $route_options $::env(ECO_MORE)
puts $eco_report "worst setup slack [format %.3f [sta::worst_slack -max]] ns on this session's extraction"

# CHECKS
set antennas [check_antennas -report_file $reports/5_3_eco_antennas.txt]
puts $eco_report "antenna violations $antennas"
eco_route_check $reports/5_3_eco_drc_check.rpt
set channel [open $reports/5_3_eco_drc_check.rpt]
set violations [regexp -all -line {^violation type} [read $channel]]
close $channel
puts $eco_report "router violations $violations"
set unrouted 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        incr unrouted
    }
}
puts $eco_report "unrouted nets $unrouted"
close $eco_report
if {$antennas != 0 || $violations != 0 || $unrouted != 0} {
    error "the ECO ends with $antennas antenna nets, $violations router violations and $unrouted unrouted nets"
}

# FILL AND SUPPLIES
filler_placement {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
global_connect
check_placement

write_db $results/5_3_eco.odb
write_def $results/5_3_eco.def
