read_db $::env(CHECK_DB)
set block [ord::get_db_block]

# EQUIVALENCE COPY
# The RTL ties scan_out low and the layout drives it from the chains, so the equivalence check takes a netlist
# without these ports.
if {[info exists ::env(CHECK_EQUIV_NETLIST)]} {
    for {set chain 0} {$chain < 6} {incr chain} {
        odb::dbBTerm_destroy [$block findBTerm "scan_out\[$chain\]"]
    }
    write_verilog $::env(CHECK_EQUIV_NETLIST)
    exit
}

# SIMULATION NETLIST
if {[info exists ::env(CHECK_NETLIST)]} {
    write_verilog $::env(CHECK_NETLIST)
}
if {![info exists ::env(CHECK_INCLUDE)]} {
    exit
}

# CHAIN WALK
# Each chain is traced back from its scan_out pin through buffers and inverters to scan_in, so the testbench can
# check every flop's place in the chain. A path through any other cell, or to another pin, stops the walk.
proc driver {net} {
    foreach term [$net getBTerms] {
        if {[$term getIoType] eq "INPUT"} {
            return [list port [$term getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list cell $iterm]
        }
    }
    return [list none ""]
}

proc single_input {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend inputs $iterm
        }
    }
    if {[llength $inputs] != 1} {
        return ""
    }
    return [lindex $inputs 0]
}

proc reference {inst} {
    return "dut.\\[string map {\\ {}} [$inst getName]] "
}

set lengths {}
set parities {}
set flop_checks {}
set chained [dict create]

for {set chain 0} {$chain < 6} {incr chain} {
    set net [[$block findBTerm "scan_out\[$chain\]"] getNet]
    if {$net eq "NULL"} {
        error "scan_out\[$chain\] is not connected"
    }
    set flops {}
    set inversions 0
    while {1} {
        lassign [driver $net] kind what
        if {$kind eq "port"} {
            if {$what ne "scan_in\[$chain\]"} {
                error "chain $chain starts at port $what"
            }
            break
        }
        if {$kind eq "none"} {
            error "chain $chain: net [$net getName] has no driver"
        }
        set inst [$what getInst]
        set master [[$inst getMaster] getName]
        if {[$inst findITerm SCD] ne "NULL"} {
            lappend flops [list $inst $inversions]
            set net [[$inst findITerm SCD] getNet]
        } elseif {[regexp {__(buf|bufbuf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*|inv|clkinv|clkinvlp|bufinv)_\d+$} \
                      $master -> kind] && \
                  [set input [single_input $inst]] ne ""} {
            if {[string match *inv* $kind]} {
                incr inversions
            }
            set net [$input getNet]
        } else {
            error "chain $chain passes through [$inst getName] ($master)"
        }
        if {$net eq "NULL"} {
            error "chain $chain is open at [$inst getName]"
        }
    }

    # Positions count from scan_in, and each parity is that of the path from scan_in to the flop's Q.
    set position 0
    foreach flop [lreverse $flops] {
        lassign $flop inst downstream
        dict set chained [$inst getName] $chain
        set parity [expr {($inversions - $downstream) % 2}]
        lappend flop_checks "    check_flop($chain, $position, [reference $inst].Q, $parity);"
        incr position
    }
    lappend lengths [llength $flops]
    lappend parities [expr {$inversions % 2}]
}

# FLOPS OUTSIDE THE CHAINS
# Only a flop whose outputs drive nothing, such as an unused spare, may stay out of every chain.
set idle 0
set unchained {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL" || [dict exists $chained [$inst getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {[$iterm isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            set used 1
        }
    }
    if {$used} {
        lappend unchained [string map {\\ {}} [$inst getName]]
    } else {
        incr idle
    }
}

# TESTBENCH INCLUDE
set include [open $::env(CHECK_INCLUDE) w]
puts $include "localparam int WALKED_LENGTH \[6\] = '{[join $lengths {, }]};"
puts $include "localparam bit WALKED_PARITY \[6\] = '{[join $parities {, }]};"

set memories 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "BLOCK"} {
        set macro [reference $inst]
        puts $include "always @(posedge ${macro}.clk0) check_memory(\"[string map {\\ {}} [$inst getName]]\",\
            ${macro}.csb0, ${macro}.web0);"
        incr memories
    }
}
puts $include "localparam int MEMORY_COUNT = $memories;"
puts $include "localparam int IDLE_FLOPS = $idle;"
puts $include "localparam int UNCHAINED_FLOPS = [llength $unchained];"
puts $include "localparam string FIRST_UNCHAINED = \"[lindex $unchained 0]\";"

puts $include "task automatic check_order();"
puts $include [join $flop_checks "\n"]
puts $include "endtask"
close $include
