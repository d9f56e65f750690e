# Sourced by place.tcl after global placement, when every flop has a place.

# CHAINS
# Chains 0 to 3 hold the lanes, chain 4 the rest of the core clock domain, chain 5 the cfg_clk domain.
proc clock_root {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach term [$net getBTerms] {
            return [$term getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} break
        set cell [$driver getInst]
        set input [expr {[$cell findITerm CLK] ne "NULL" ? [$cell findITerm CLK] : [$cell findITerm A]}]
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

set chains [dict create 0 {} 1 {} 2 {} 3 {} 4 {} 5 {}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
    set root [clock_root [$inst findITerm CLK]]
    if {$root eq "cfg_clk"} {
        dict lappend chains 5 $inst
    } elseif {$root ne "clk"} {
        error "scan flop [$inst getName] is clocked from '$root', neither clk nor cfg_clk"
    } elseif {[regexp {^gen_lane\\?\[(\d)\\?\]} [$inst getName] -> lane]} {
        dict lappend chains $lane $inst
    } else {
        dict lappend chains 4 $inst
    }
}

# ORDER
# Each chain snakes through its flops in bands of 20 um, starting from the band nearest its scan_in pin, so that
# neighbours in the chain are neighbours on the die.
proc band_order {flops start_y} {
    set keyed {}
    foreach flop $flops {
        lassign [$flop getLocation] x y
        set band [expr {int(abs([ord::dbu_to_microns $y] - $start_y) / 20.0)}]
        set along [expr {$band % 2 ? -$x : $x}]
        lappend keyed [list $band $along $flop]
    }
    lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }
}

proc port_net {name} {
    global block
    set term [$block findBTerm $name]
    set net [$term getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $term connect $net
    }
    return $net
}

proc q_net {flop} {
    global block
    set q [$flop findITerm Q]
    if {[$q getNet] eq "NULL"} {
        $q connect [odb::dbNet_create $block "[$flop getName]_scan_q"]
    }
    return [$q getNet]
}

# STITCH
set report [open $reports/scan_chains.txt w]
dict for {chain flops} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set start_y [ord::dbu_to_microns [[[lindex [$scan_in getBPins] 0] getBBox] yMin]]
    set flops [band_order $flops $start_y]

    # A synchronizer's first stage may not end a chain, where the chain's output would cross domains through it.
    if {[string match "*stage1*" [[lindex $flops end] getName]] && [llength $flops] > 1} {
        set flops [linsert [lrange $flops 0 end-1] end-1 [lindex $flops end]]
    }

    set previous [port_net "scan_in\[$chain\]"]
    foreach flop $flops {
        set scd [$flop findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [q_net $flop]
    }

    # scan_out is tied low in the RTL until now: drop the tie and drive the port from the last flop.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $scan_out disconnect
        if {[llength [$old getITerms]] == 1 && [[[lindex [$old getITerms] 0] getInst] getMaster] eq [[ord::get_db] findMaster $tie_cell]} {
            odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
            odb::dbNet_destroy $old
        }
    }
    $scan_out connect $previous
    puts $report [format "chain %d  %6d flops  first %s  last %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
