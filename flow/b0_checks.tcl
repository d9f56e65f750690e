# CELL PLACES
# Master, origin and orientation of every instance, by name.
proc cell_places {block} {
    set places {}
    foreach inst [$block getInsts] {
        dict set places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    return $places
}

# Lines that name each instance added, removed, moved, turned or resized since the start.
proc compare_places {before after} {
    set changes {}
    dict for {name place} $after {
        if {![dict exists $before $name]} {
            lappend changes "added $name ([lindex $place 0])"
        } elseif {[dict get $before $name] ne $place} {
            lappend changes "changed $name from [dict get $before $name] to $place"
        }
    }
    dict for {name place} $before {
        if {![dict exists $after $name]} {
            lappend changes "removed $name ([lindex $place 0])"
        }
    }
    return $changes
}

# LI1 WIRING
# Every li1 shape of the routed wires, counted by net and box: path segments, patches and the li1 pads of vias.
# No routing layer lies below li1, so these are all the wires below mcon.
proc li1_wiring {block} {
    set shapes {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        set name [$net getName]
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        set on_li1 0
        set last ""
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                                $odb::dbWireDecoder_VWIRE]} {
                set on_li1 [expr {[[$decoder getLayer] getName] eq "li1"}]
                set last ""
            } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
                set point [lrange [expr {$opcode == $odb::dbWireDecoder_POINT ? [$decoder getPoint] : \
                    [$decoder getPoint_ext]}] 0 1]
                if {$on_li1 && $last ne "" && $point ne $last} {
                    dict incr shapes [list $name segment {*}$last {*}$point]
                }
                set last $point
            } elseif {$opcode in [list $odb::dbWireDecoder_VIA $odb::dbWireDecoder_TECH_VIA]} {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lassign $last x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "li1"} {
                        dict incr shapes [list $name via [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
                set on_li1 [expr {[[$decoder getLayer] getName] eq "li1"}]
            } elseif {$opcode == $odb::dbWireDecoder_RECT && $on_li1} {
                lassign $last x y
                lassign [$decoder getRect] x1 y1 x2 y2
                dict incr shapes [list $name patch [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] \
                    [expr {$y + $y2}]]
            }
        }
    }
    return $shapes
}

# Parts of box a that box b does not cover.
proc box_minus {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    if {$bx1 >= $ax2 || $bx2 <= $ax1 || $by1 >= $ay2 || $by2 <= $ay1} {
        return [list $a]
    }
    set parts {}
    if {$by1 > $ay1} { lappend parts [list $ax1 $ay1 $ax2 $by1] }
    if {$by2 < $ay2} { lappend parts [list $ax1 $by2 $ax2 $ay2] }
    set y1 [expr {max($ay1, $by1)}]
    set y2 [expr {min($ay2, $by2)}]
    if {$bx1 > $ax1} { lappend parts [list $ax1 $y1 $bx1 $y2] }
    if {$bx2 < $ax2} { lappend parts [list $bx2 $y1 $ax2 $y2] }
    return $parts
}

# 1 when the li1 pin shapes of the given instance pins cover the box, so that li1 as drawn does not change.
proc pins_cover {box terms} {
    set left [list $box]
    foreach term $terms {
        foreach geometry [$term getGeometries] {
            lassign $geometry layer rect
            if {[$layer getName] ne "li1"} continue
            set cover [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
            set left [concat {*}[lmap part $left { box_minus $part $cover }]]
            if {[llength $left] == 0} {
                return 1
            }
        }
    }
    return 0
}

# Lines that name each li1 shape added or removed. An mcon via that comes or goes is allowed where its li1 pad
# lies inside the li1 of a pin that the net has now or had at the start (former_terms, by net name), since li1
# keeps its drawn shapes then. Any other change fails.
proc compare_li1 {block before after former_terms} {
    set changes {}
    foreach {kind from to} [list added $before $after removed $after $before] {
        dict for {key count} $to {
            set other [expr {[dict exists $from $key] ? [dict get $from $key] : 0}]
            if {$count <= $other} continue
            lassign $key name shape x1 y1 x2 y2
            if {$shape eq "via"} {
                set net [$block findNet $name]
                set terms [expr {$net eq "NULL" ? {} : [$net getITerms]}]
                if {[dict exists $former_terms $name]} {
                    lappend terms {*}[dict get $former_terms $name]
                }
                if {[pins_cover [list $x1 $y1 $x2 $y2] $terms]} continue
            }
            lappend changes "$kind li1 $shape of $name at $x1 $y1 $x2 $y2"
        }
    }
    return $changes
}
