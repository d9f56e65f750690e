set design $::env(DESIGN)
set views $::env(CHECK_VIEWS)
set work $::env(CHECK_WORK)
set_thread_count $::env(NUM_THREADS)
# The tool layer's procedures for the options of its own that the flow uses.
source $::env(PNR_OPTIONS)
set start [clock seconds]

# One line in the read-back report, PASS or FAIL with the faults. A fault also ends the session with an error.
proc record {faults summary} {
    set channel [open $::env(CHECK_REPORT) a]
    if {[llength $faults] == 0} {
        puts $channel "pin access: PASS, $summary"
    } else {
        set count [expr {[llength $faults] == 1 ? "1 fault" : "[llength $faults] faults"}]
        puts $channel "pin access: FAIL, $count, $summary"
        foreach fault [lrange $faults 0 19] {
            puts $channel "    $fault"
        }
    }
    close $channel
    if {[llength $faults] > 0} {
        error "pin access failed: [join $faults {; }]"
    }
}

read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
set lef [file join $views $design.lef]
read_lef $lef
set db [ord::get_db]
set tech [$db getTech]
set master [$db findMaster $design]
if {$master eq "NULL"} {
    record [list "$lef has no macro $design"] "nothing routed"
}
set units [$tech getDbUnitsPerMicron]

# TOP AND BLOCK
# The block sits 31.28 um in from the die's corner, twice the least common multiple of the met1 to met4 pitches
# (0.34, 0.46, 0.68 and 0.92 um), so that the top's tracks continue the block's.
set margin [expr {round(31.28 * $units)}]
set chip [odb::dbChip_create $db $tech]
set top [odb::dbBlock_create $chip ${design}_pin_access]
set die [odb::Rect]
$die init 0 0 [expr {[$master getWidth] + 2 * $margin}] [expr {[$master getHeight] + 2 * $margin}]
$top setDieArea $die
set block [odb::dbInst_create $top $master u_block]
$block setOrigin $margin $margin
$block setPlacementStatus FIRM
make_tracks
set_routing_layers -signal met1-met4

# The abstract's obstructions cover the L on every layer, so a point outside all of them is outside the block.
set obstructions [lmap box [$master getObstructions] {
    list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}]
proc outside {x y} {
    foreach box $::obstructions {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
            return 0
        }
    }
    return 1
}

# TOP PINS
# Each block pin gets a top pin of the same layer and cross-section, 2 um beyond the outline edge that the pin faces,
# and a net between the two. The edge is the farthest obstruction side across the pin's span, so the rails that
# overhang the south edge count as block.
set gap [expr {round(2.0 * $units)}]
set probe $units
set faults {}
set sides {}
set ends {}
foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set name [$mterm getName]
    set boxes [concat {*}[lmap pin [$mterm getMPins] { $pin getGeometry }]]
    if {[llength $boxes] != 1} {
        lappend faults "pin $name has [llength $boxes] shapes, expected one"
        continue
    }
    set box [lindex $boxes 0]
    set layer [$box getTechLayer]
    lassign [list [expr {[$box xMin] + $margin}] [expr {[$box yMin] + $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]] x0 y0 x1 y1
    set xc [expr {($x0 + $x1) / 2}]
    set yc [expr {($y0 + $y1) / 2}]
    set facing [lmap {side x y} [list west [expr {$x0 - $probe}] $yc east [expr {$x1 + $probe}] $yc \
                                     south $xc [expr {$y0 - $probe}] north $xc [expr {$y1 + $probe}]] {
        expr {[outside $x $y] ? $side : [continue]}
    }]
    if {[llength $facing] != 1} {
        lappend faults "pin $name faces [llength $facing] edges ([join $facing { }])"
        continue
    }
    set edge [dict get {west 1e12 east -1e12 south 1e12 north -1e12} $facing]
    foreach obstruction $obstructions {
        lassign $obstruction ox0 oy0 ox1 oy1
        switch $facing {
            west  { if {$oy0 < $y1 && $oy1 > $y0 && $ox1 >= $x0} { set edge [expr {min($edge, $ox0, $x0)}] } }
            east  { if {$oy0 < $y1 && $oy1 > $y0 && $ox0 <= $x1} { set edge [expr {max($edge, $ox1, $x1)}] } }
            south { if {$ox0 < $x1 && $ox1 > $x0 && $oy1 >= $y0} { set edge [expr {min($edge, $oy0, $y0)}] } }
            north { if {$ox0 < $x1 && $ox1 > $x0 && $oy0 <= $y1} { set edge [expr {max($edge, $oy1, $y1)}] } }
        }
    }
    set length [expr {$facing in {west east} ? $x1 - $x0 : $y1 - $y0}]
    switch $facing {
        west  { set shape [list [expr {$edge - $gap - $length}] $y0 [expr {$edge - $gap}] $y1] }
        east  { set shape [list [expr {$edge + $gap}] $y0 [expr {$edge + $gap + $length}] $y1] }
        south { set shape [list $x0 [expr {$edge - $gap - $length}] $x1 [expr {$edge - $gap}]] }
        north { set shape [list $x0 [expr {$edge + $gap}] $x1 [expr {$edge + $gap + $length}]] }
    }
    set net [odb::dbNet_create $top $name]
    set term [odb::dbBTerm_create $net $name]
    $term setIoType [$mterm getIoType]
    set pin [odb::dbBPin_create $term]
    odb::dbBox_create $pin $layer {*}$shape
    $pin setPlacementStatus FIRM
    [$block findITerm $name] connect $net
    dict set ends $name [list [$layer getName] [list $x0 $y0 $x1 $y1] $shape]
    dict incr sides "$facing [$layer getName]"
}
set nets [llength [$top getNets]]
set counts [lmap {key count} $sides { format "%d %s on %s" $count {*}$key }]
set trial "[file tail $lef] in a top die of [format %.2f [expr {[$die dx] / double($units)}]] x\
    [format %.2f [expr {[$die dy] / double($units)}]] um, $nets nets from top pins 2 um outside the edge to the block\
    pins facing [join $counts {, }]"
if {$nets == 0} {
    record [concat $faults [list "no signal pin in $lef"]] "nothing routed"
}

# ROUTE
# The router stops when a pin has no access point, so its messages are kept to name the pins.
global_route -verbose
set drc_report [file join $work pin_access_drc.rpt]
with_output_to_variable messages {
    set stopped [catch {
        detailed_route -bottom_routing_layer met1 -top_routing_layer met4 -output_drc $drc_report -verbose 1
    } error]
}
puts $messages
if {$stopped} {
    set closed [lsort -unique [lmap {match name} [regexp -all -inline {No access point for u_block/(\S+)} $messages] {
        string trimright $name .
    }]]
    lappend faults "the router stopped ($error) on block pins without an access point, among them\
        [join [lrange $closed 0 9] {, }]"
    record $faults "$trial, not routed, [expr {[clock seconds] - $start}] s"
}
set check_report [file join $work pin_access_check.rpt]
pnr_route_check $check_report
write_def [file join $work pin_access.def]

# RESULT
set channel [open $check_report]
set markers [regexp -all -inline -line {^violation type: (.*)\n\s*srcs: (.*)\n\s*bbox = (.*) on Layer (\S+)} \
    [read $channel]]
close $channel
set violations [expr {[llength $markers] / 5}]
set unrouted [lmap net [$top getNets] { expr {[$net getWire] eq "NULL" ? [$net getName] : [continue]} }]

# Each routed net must have wire on the pin's layer, or a via to it, touching both its pins.
set wire_shapes [odb::dbWireShapeItr]
set wire_shape [odb::dbShape]
set open {}
dict for {name end} $ends {
    lassign $end layer block_pin top_pin
    set wire [[$top findNet $name] getWire]
    if {$wire eq "NULL"} continue
    set reached {}
    $wire_shapes begin $wire
    while {[$wire_shapes next $wire_shape]} {
        if {[$wire_shape isVia]} {
            set via [$wire_shape getTechVia]
            set layers [list [[$via getTopLayer] getName] [[$via getBottomLayer] getName]]
        } else {
            set layers [list [[$wire_shape getTechLayer] getName]]
        }
        if {$layer ni $layers} continue
        foreach {label pin} [list block $block_pin top $top_pin] {
            lassign $pin px0 py0 px1 py1
            if {[$wire_shape xMin] <= $px1 && [$wire_shape xMax] >= $px0 &&
                [$wire_shape yMin] <= $py1 && [$wire_shape yMax] >= $py0} {
                dict set reached $label 1
            }
        }
    }
    if {[dict size $reached] != 2} {
        lappend open $name
    }
}
foreach {match type sources box layer} [lrange $markers 0 24] {
    lappend faults "$type on $layer at $box between $sources"
}
if {[llength $unrouted] > 0} {
    lappend faults "[llength $unrouted] nets without wire: [lrange $unrouted 0 9]"
}
if {[llength $open] > 0} {
    lappend faults "[llength $open] nets whose wire misses a pin: [lrange $open 0 9]"
}
set wire 0
foreach net [$top getNets] {
    if {[$net getWire] ne "NULL"} {
        set wire [expr {$wire + [[$net getWire] getLength]}]
    }
}
record $faults "$trial, routed on met1 to met4 ([format %.1f [expr {$wire / double($units)}]] um of wire):\
    [llength $unrouted] unrouted, [llength $open] missing a pin, $violations router violations in\
    [file tail $check_report],\
    [expr {[clock seconds] - $start}] s"
