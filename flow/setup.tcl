set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

set_thread_count $::env(NUM_THREADS)

# CORNERS
# The SRAM has a typical view only, which serves both corners; the SDC derates it. Reading it twice warns that
# the library name repeats, and both corners still get it.
define_corners slow fast
read_liberty -corner slow $::env(LIB_SLOW)
read_liberty -corner fast $::env(LIB_FAST)
read_liberty -corner slow $::env(SRAM_LIB)
read_liberty -corner fast $::env(SRAM_LIB)

# DESIGN
# Each stage names its input before sourcing this file: the netlist for the first, else the previous database.
if {[file extension $input] eq ".v"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_verilog $input
    link_design $design
} else {
    read_db $input
}

set_dont_use $::env(DONT_USE)

# CELLS
set site unithd
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8

# ROUTING LAYERS
# Signals stay on met1 to met4, and met5 carries only supply straps. The floorplan sets them once it has tracks.
set signal_layers met1-met4
set clock_layers met3-met4
set block [ord::get_db_block]
if {[llength [$block getTrackGrids]] > 0} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
}

# WIRE RC
# Per-um figures come from the kit's extraction rules (max for slow, min for fast), so that estimates before
# routing use the sign-off parasitics. Capacitance is that of a minimum wire with neighbours at one pitch on both
# sides.
proc rule_table {file level kind} {
    set lines [split [read [set channel [open $file]]] "\n"]
    close $channel
    set start [lsearch -exact $lines "Metal $level $kind 0"]
    set rows {}
    foreach line [lrange $lines [expr {$start + 2}] end] {
        if {[string match "END*" $line] || [string match "Metal*" $line]} break
        if {[llength $line] == 4} { lappend rows $line }
    }
    return $rows
}

proc coupled_capacitance {rows spacing} {
    set previous [lindex $rows 0]
    foreach row $rows {
        if {[lindex $row 0] >= $spacing} {
            lassign $previous d0 cc0 fringe0
            lassign $row d1 cc1 fringe1
            set share [expr {$d1 > $d0 ? ($spacing - $d0) / ($d1 - $d0) : 0.0}]
            set cc [expr {$cc0 + $share * ($cc1 - $cc0)}]
            set fringe [expr {$fringe0 + $share * ($fringe1 - $fringe0)}]
            return [expr {2 * $cc + $fringe}]
        }
        set previous $row
    }
    return [expr {2 * [lindex $row 1] + [lindex $row 2]}]
}

set tech [[ord::get_db] getTech]
foreach {corner rules} [list slow $::env(RCX_SLOW) fast $::env(RCX_FAST)] {
    foreach layer {met1 met2 met3 met4 met5} {
        set tech_layer [$tech findLayer $layer]
        set level [$tech_layer getRoutingLevel]
        set spacing [expr {[ord::dbu_to_microns [$tech_layer getPitch]] - [ord::dbu_to_microns [$tech_layer getWidth]]}]
        set resistance [lindex [lindex [rule_table $rules $level RESOVER] 0] 3]
        set capacitance [coupled_capacitance [rule_table $rules $level OVER] $spacing]
        set_layer_rc -corner $corner -layer $layer -resistance $resistance -capacitance $capacitance
    }
    set_wire_rc -corner $corner -signal -layer met2
    set_wire_rc -corner $corner -clock -layer met4
}

# SCAN TWINS
# Every flop has a mux-D scan twin of the same size and pins plus SCD and SCE (dfxtp to sdfxtp, edfxtp to sedfxtp).
proc scan_twin {name} {
    if {[regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $name -> prefix flop]} {
        return "${prefix}s$flop"
    }
    return ""
}
