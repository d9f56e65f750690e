set input $::env(RESULTS_DIR)/1_synth.v
source $::env(FLOW_DIR)/setup.tcl

# SIZES
# Microns. Lanes 0 and 1 form the north row and lanes 2 and 3 the south row, each lane a column of three SRAMs
# with its logic channel on the east side. The spine runs between the rows, and the hub sits east of the south row
# under the notch, which has the hub's width.
set utilization 0.55
set west_margin 20.0
set edge_strip 60.0
set data_gap 60.0
set back_gap 15.0
set spine 120.0
set hub 100.0
set halo 10.0
set row_min_width 14.0

set db [ord::get_db]
set sram [$db findMaster $sram_master]
set macro_width [ord::dbu_to_microns [$sram getWidth]]
set macro_height [ord::dbu_to_microns [$sram getHeight]]
set tap_master [$db findMaster $tap_cell]
set site_width [ord::dbu_to_microns [[$tap_master getSite] getWidth]]
set row_height [ord::dbu_to_microns [[$tap_master getSite] getHeight]]

proc snap {value step} {
    expr {round($value / $step) * $step}
}

# CELL AREA
# Flops count at the area of their scan twins, which replace them before placement.
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set master [$db findMaster $twin]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    incr cell_count
}

# MACRO SLOTS
# Slot m of a lane holds bins 512m to 512m+511, m = 0 next to the spine. Port-0 control pins sit on the west edge
# and port-0 data on the south edge of an R0 macro, so MY and R180 both turn the control pins to the channel. The
# pair m = 0 and 1 faces across the data gap, m = 2 faces the strip at the die edge, and m = 1 and 2 stand back to
# back across the port-1 tie nets.
array set slot_orient {south,0 MY south,1 R180 south,2 MY north,0 R180 north,1 MY north,2 R180}

# Macro bottoms sit on a row, with the top edge 0.8 to 1.6 um above a multiple of 6.9 um (the global router's
# tile), where SRAM columns on this kit route without overflow at their top edge. Each macro takes the first such
# row at or above its least height, from the south die edge up, so the gaps only grow.
proc legal_macro_y {least height row_height} {
    for {set row [expr {int(ceil($least / $row_height - 1e-6))}]} {1} {incr row} {
        set bottom [expr {$row * $row_height}]
        set above [expr {fmod($bottom + $height, 6.9)}]
        if {$above >= 0.8 && $above <= 1.6} {
            return $bottom
        }
    }
}

set slot_y(south,2) [legal_macro_y $edge_strip $macro_height $row_height]
set slot_y(south,1) [legal_macro_y [expr {$slot_y(south,2) + $macro_height + $back_gap}] $macro_height $row_height]
set slot_y(south,0) [legal_macro_y [expr {$slot_y(south,1) + $macro_height + $data_gap}] $macro_height $row_height]
set spine_bottom [expr {$slot_y(south,0) + $macro_height}]
set slot_y(north,0) [legal_macro_y [expr {$spine_bottom + $spine}] $macro_height $row_height]
set slot_y(north,1) [legal_macro_y [expr {$slot_y(north,0) + $macro_height + $data_gap}] $macro_height $row_height]
set slot_y(north,2) [legal_macro_y [expr {$slot_y(north,1) + $macro_height + $back_gap}] $macro_height $row_height]
set spine_top $slot_y(north,0)
set notch_y $spine_top
set die_height [expr {ceil(($slot_y(north,2) + $macro_height + $edge_strip) / $row_height) * $row_height}]

# Lane columns: lanes 0 and 2 stand at the west margin, lanes 1 and 3 one column and channel further east.
proc column_x {lane channel} {
    global west_margin macro_width site_width
    set x [snap $west_margin $site_width]
    if {$lane % 2} {
        set x [expr {$x + [snap [expr {$macro_width + $channel}] $site_width]}]
    }
    return $x
}

proc die_width {channel} {
    global macro_width hub site_width
    snap [expr {[column_x 1 $channel] + $macro_width + $channel + $hub}] $site_width
}

# CHANNEL WIDTH
# The free area is the row area that remains once rows are cut 10 um around every macro and pieces under 14 um wide
# or high are dropped, which is what the row cutting leaves. Both channels cross every row, so once the channels are wider than their
# halos the free area grows linearly with their width, and two trials give the width at 55%.
proc free_area {channel} {
    global die_height row_height hub notch_y macro_width macro_height halo row_min_width slot_y
    set width [die_width $channel]
    set area 0.0
    for {set y 0.0} {$y + $row_height <= $die_height + 1e-6} {set y [expr {$y + $row_height}]} {
        set right [expr {$y >= $notch_y - $row_height - 1e-6 ? $width - $hub : $width}]
        set blocked {}
        foreach lane {0 1 2 3} {
            set row_name [expr {$lane < 2 ? "north" : "south"}]
            set x [column_x $lane $channel]
            set slots [lsort -real [lmap slot {0 1 2} { set slot_y($row_name,$slot) }]]
            foreach bottom $slots top [concat [lrange $slots 1 end] 1e9] {
                set band [expr {$top - $bottom - $macro_height - 2 * $halo}]
                set top [expr {$band < $row_min_width ? $top + $macro_height : $bottom + $macro_height}]
                if {$y + $row_height > $bottom - $halo + 1e-6 && $y < $top + $halo - 1e-6} {
                    lappend blocked [list [expr {$x - $halo}] [expr {$x + $macro_width + $halo}]]
                }
            }
        }
        set left 0.0
        foreach interval [concat [lsort -real -index 0 $blocked] [list [list $right $right]]] {
            lassign $interval start end
            set piece [expr {min($start, $right) - $left}]
            if {$piece >= $row_min_width} {
                set area [expr {$area + $piece * $row_height}]
            }
            set left [expr {max($left, $end)}]
        }
    }
    return $area
}

# A0's channel width was derived from its cell area at RTL freeze (1,234,522 um2 at 55%) and is held from then on,
# because the outline is a fixed goal and synthesis moves the cell area a little with every constraint change. A
# revision without a width of its own derives it from its netlist.
set target_area [expr {$cell_area / $utilization}]
if {$channel_width ne ""} {
    set channel $channel_width
} else {
    set free_narrow [free_area 100.0]
    set free_wide [free_area 200.0]
    set channel [snap [expr {100.0 + 100.0 * ($target_area - $free_narrow) / ($free_wide - $free_narrow)}] $site_width]
}
if {$channel < 4 * $halo} {
    error "a channel of $channel um leaves no room between the columns"
}
set die_width [die_width $channel]
set free [free_area $channel]

set outline [list 0 0 $die_width 0 $die_width $notch_y [expr {$die_width - $hub}] $notch_y \
    [expr {$die_width - $hub}] $die_height 0 $die_height]
set outline_area [expr {$die_width * $die_height - $hub * ($die_height - $notch_y)}]

# The core steps down one row under the notch, because a rail on the notch's edge would lie half outside the die.
set core_notch_y [expr {$notch_y - $row_height}]
set core [list 0 0 $die_width 0 $die_width $core_notch_y [expr {$die_width - $hub}] $core_notch_y \
    [expr {$die_width - $hub}] $die_height 0 $die_height]

set summary [open $reports/floorplan.txt w]
puts $summary [format "cells            %d" $cell_count]
puts $summary [format "cell area        %.0f um2 (flops as scan flops)" $cell_area]
puts $summary [format "free area        %.0f um2 for %.0f%%, %.1f%% reached" $target_area [expr {100 * $utilization}] [expr {100 * $cell_area / $free}]]
puts $summary [format "channel          %.2f um" $channel]
puts $summary [format "bounding box     %.2f x %.2f um" $die_width $die_height]
puts $summary [format "notch            %.2f x %.2f um" $hub [expr {$die_height - $notch_y}]]
puts $summary [format "outline (L)      %.0f um2" $outline_area]
puts $summary [format "spine            %.2f to %.2f um" $spine_bottom $spine_top]
foreach row_name {north south} {
    foreach slot {0 1 2} {
        puts $summary [format "%-5s slot %d     y %.2f %s" $row_name $slot $slot_y($row_name,$slot) $slot_orient($row_name,$slot)]
    }
}
close $summary

# OUTLINE
# The die is the L itself, so the notch holds no rows, no wires and no straps.
if {$outline_area > 7.0e6} {
    error "the outline of $outline_area um2 is over 7 mm2"
}
initialize_floorplan -die_area $outline -core_area $core -site $site
make_tracks
set_routing_layers -signal $signal_layers -clock $clock_layers

# MACROS
set placed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set name [$inst getName]
    if {![regexp {gen_lane\\?\[(\d+)\\?\]\.u_lane\.u_baseline\.gen_macro\\?\[(\d+)\\?\]} $name -> lane slot]} {
        error "SRAM $name has no lane and slot in its name"
    }
    set row_name [expr {$lane < 2 ? "north" : "south"}]
    place_macro -macro_name $name -location [list [column_x $lane $channel] $slot_y($row_name,$slot)] \
        -orientation $slot_orient($row_name,$slot) -exact
    incr placed
}
if {$placed != 12} {
    error "found $placed SRAMs, expected 12"
}

# ROWS AND TAPS
# Cutting the rows 10 um around each macro makes the halo: no cell can stand there. Pieces under 14 um would get no
# tap, which drops the rows of the 20 um west margin and of narrow gaps between macros standing back to back.
tapcell -distance 14 -tapcell_master $tap_cell -halo_width_x $halo -halo_width_y $halo \
    -row_min_width $row_min_width {*}[pnr_tap_row_options $row_min_width]

# PINS
# Each group is a row of pins in bit order along one edge, centred on a point of that edge. A pin lies inside the
# die against its edge; horizontal edges take met2 pins and upright edges met3 pins. The router takes the notch
# for a wide obstruction, so pins on the notch's edges stand back from it by the layer's spacing to wide metal.
proc pin_row {ports edge centre step} {
    global die_width hub notch_y
    set count [llength $ports]
    set first [expr {$centre - ($count - 1) * $step / 2.0}]
    set index 0
    foreach port $ports {
        set along [expr {$first + $index * $step}]
        switch $edge {
            west        { set layer met3; set location [list 0.4 $along] }
            notch_west  { set layer met3; set location [list [expr {$die_width - $hub - 0.4 - 0.4}] $along] }
            south       { set layer met2; set location [list $along 0.245] }
            notch_south { set layer met2; set location [list $along [expr {$notch_y - 0.245 - 0.28}]] }
        }
        set size [expr {$layer eq "met3" ? {0.8 0.3} : {0.14 0.49}}]
        place_pin -pin_name $port -layer $layer -location $location -pin_size $size
        incr index
    }
}

proc bits {name first last} {
    set names {}
    for {set bit $first} {$bit <= $last} {incr bit} {
        lappend names "$name\[$bit\]"
    }
    return $names
}

proc port_group {pattern} {
    lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]
}

# Bins of cores 0 and 1 enter low on the notch's west edge, beside lane 1's channel, with core 0 next to the spine.
set bins_low [bits s_bin_tdata 0 63]
pin_row $bins_low notch_west [expr {$notch_y + 20 + [llength $bins_low] * 0.68}] 1.36

# Cores 2 and 3, the stream controls and the clock enter on the notch's south edge over the hub.
set bins_high [concat clk s_bin_tvalid s_bin_tready s_bin_tlast s_bin_tuser\[0\] [bits s_bin_tdata 64 127]]
pin_row $bins_high notch_south [expr {$die_width - $hub / 2.0}] 0.92

# Strain leaves on the west edge at the spine's west end, beside the output FIFO.
set strain [concat m_strain_tvalid m_strain_tready m_strain_tlast [port_group m_strain_tuser*] [bits m_strain_tdata 0 63]]
pin_row $strain west [expr {($spine_bottom + $spine_top) / 2.0}] 1.36

# AXI4-Lite, its clock, the resets and scan enter on the south edge under the hub and lane 3's channel.
set south_group [concat [port_group scan_in*] [port_group scan_out*] scan_en scan_mode rst_n cfg_rst_n cfg_clk \
    [port_group s_axil_aw*] [port_group s_axil_w*] [port_group s_axil_b*] [port_group s_axil_ar*] [port_group s_axil_r*]]
set south_start [expr {[column_x 3 $channel] + $macro_width + $halo}]
set south_step [expr {min(1.84, max(0.92, floor(($die_width - $south_start) / [llength $south_group] / 0.46) * 0.46))}]
pin_row $south_group south [expr {($south_start + $die_width) / 2.0}] $south_step

set unplaced {}
foreach term [$block getBTerms] {
    if {![llength [$term getBPins]]} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "ports without a place: $unplaced"
}

write_db $results/2_1_floorplan.odb
write_def $results/2_1_floorplan.def
