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

    # The RTL reads no scan_in, so the port buffers left them out. Each chain starts at a buffer of its own at the
    # pin, which keeps the port's load and antenna inside the block. Timing repair removed such a buffer where the
    # first flop stood near the pin, so it is kept from repair.
    set pin_box [[lindex [$scan_in getBPins] 0] getBBox]
    set port_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] "scan_in_buffer_$chain"]
    $port_buffer setLocation [$pin_box xMin] [$pin_box yMin]
    $port_buffer setPlacementStatus PLACED
    [$port_buffer findITerm A] connect [port_net "scan_in\[$chain\]"]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    [$port_buffer findITerm X] connect $previous
    $port_buffer setDoNotTouch 1
    foreach flop $flops {
        set scd [$flop findITerm SCD]
        $scd disconnect
        $scd connect $previous
        set previous [q_net $flop]
    }

    # scan_out is tied low in the RTL until now: the chain's last flop takes the place of the tie. The port keeps its
    # port buffer, whose input moves to the chain. Synthesis also put a buffer between the tie and each port, and a
    # cell left driving the old net wrote a second driver of the port into the netlist, so the cells that fed only
    # the port go.
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    set target $scan_out
    set net $old
    if {$old ne "NULL"} {
        set drivers [lmap term [$old getITerms] { expr {[$term isOutputSignal] ? $term : [continue]} }]
        if {[llength [$old getITerms]] == 1 && [llength $drivers] == 1 &&
            [regexp {__buf_\d+$} [[[[lindex $drivers 0] getInst] getMaster] getName]]} {
            set target [[[lindex $drivers 0] getInst] findITerm A]
            set net [$target getNet]
        }
        $target disconnect
        while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1 &&
               [[lindex [$net getITerms] 0] isOutputSignal]} {
            set driver [[lindex [$net getITerms] 0] getInst]
            set inputs [lmap term [$driver getITerms] { expr {[$term isInputSignal] ? [$term getNet] : [continue]} }]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : "NULL"}]
        }
    }
    $target connect $previous
    puts $report [format "chain %d  %6d flops  first %s  last %s" $chain [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
}
close $report
