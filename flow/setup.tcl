set design $::env(DESIGN)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
file mkdir $reports

set_thread_count $::env(NUM_THREADS)

# TIMER SETTINGS
# The tool layer names a file of settings under which this tool's timer reads as sign-off's does.
if {$::env(PNR_TIMING_HOOK) ne ""} {
    source $::env(PNR_TIMING_HOOK)
}
# The tool layer's procedures for the options of its own that the flow uses.
source $::env(PNR_OPTIONS)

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
# Estimates at every stage forecast extraction from the kit's rules, as the extraction itself does, with the via
# resistances that sign-off's extraction applies. Fixed figures per layer read short nets 2.4 times too heavy on
# global routes, and their repair grew the lane tiles by six points (runs/ record of the tile density). There is one
# rules file for a session, so the fast corner's estimates take the max rules too, and are slower than its
# extraction: hold at fast is judged again on extracted wires.
set tech [[ord::get_db] getTech]
foreach {layer ohms} {mcon 9.3 via 4.5 via2 3.41 via3 3.41 via4 0.38} {
    [$tech findLayer $layer] setResistance $ohms
}
pnr_extraction_rules $::env(RCX_SLOW)

# SCAN TWINS
# Every flop has a mux-D scan twin of the same size and pins plus SCD and SCE (dfxtp to sdfxtp, edfxtp to sedfxtp).
proc scan_twin {name} {
    if {[regexp {^(sky130_fd_sc_hd__)(e?df\w+)$} $name -> prefix flop]} {
        return "${prefix}s$flop"
    }
    return ""
}

# REVISION SETTINGS
# A0's placement densities, clock-tree cells and channel width, which C0's settings file replaces where it differs,
# and D0's where D0 differs from C0.
set placement_density 0.62
set spare_share 0.025
set strip_density 40
set spine_density 50
set lane_density {}
set hub_density 97
set spine_channel_density 64
set area_per_period {}
set leaf_slew_aim {}
set tree_builder_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
set sram_gate_balance 0
set cfg_hub_aim 0.0
set route_slew_margin 0
set route_repair_free_ports {}
set port_buffers_at_pins 0
set sram_lead_aim 0.55
set channel_width 281.06
set port_nets_held 0
set strong_port_buffers {}
set south_pin_channel {}
if {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) in {c0 d0}} {
    source $::env(FLOW_DIR)/c0_settings.tcl
}
if {[info exists ::env(FLOW_REVISION)] && $::env(FLOW_REVISION) eq "d0"} {
    source $::env(FLOW_DIR)/d0_settings.tcl
}
