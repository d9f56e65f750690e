set design $::env(DESIGN)
set view $::env(CHECK_VIEW)
set views $::env(CHECK_VIEWS)
set_thread_count $::env(NUM_THREADS)

# One line a check in the report, PASS or FAIL with the faults. A failed check also ends the session with an
# error, so make sees it.
proc record {label faults summary} {
    set channel [open $::env(CHECK_REPORT) a]
    if {[llength $faults] == 0} {
        puts $channel "$label: PASS, $summary"
    } else {
        puts $channel "$label: FAIL, [plural [llength $faults] fault], $summary"
        foreach fault [lrange $faults 0 19] {
            puts $channel "    $fault"
        }
        if {[llength $faults] > 20} {
            puts $channel "    and [expr {[llength $faults] - 20}] more"
        }
    }
    close $channel
    puts "$label: [expr {[llength $faults] ? "FAIL" : "PASS"}]"
    foreach fault $faults {
        puts "    $fault"
    }
    if {[llength $faults] > 0} {
        error "$label failed"
    }
}

proc plural {number noun} {
    expr {$number == 1 ? "1 $noun" : "$number ${noun}s"}
}

proc read_cells {library} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_liberty $library
    read_liberty $::env(SRAM_LIB)
}

set libraries [dict create slow $::env(LIB_SLOW) typical $::env(LIB_TYPICAL) fast $::env(LIB_FAST)]

# ABSTRACT AGAINST THE LAYOUT
# The abstract is read as the top reads a block, and every pin is held against the DEF that it was written from.
if {$view eq "abstract"} {
    read_lef $::env(TECH_LEF)
    read_lef $::env(CELL_LEF)
    read_lef $::env(SRAM_LEF)
    read_def $::env(CHECK_DEF)
    set block [ord::get_db_block]
    set lef [file join $views $design.lef]
    read_lef $lef
    set master [[ord::get_db] findMaster $design]
    set faults {}
    if {$master eq "NULL"} {
        record abstract [list "$lef has no macro $design"] "nothing compared"
    }
    set units [expr {double([$block getDbUnitsPerMicron])}]

    set die [$block getDieArea]
    set width [expr {[$die xMax] - [$die xMin]}]
    set height [expr {[$die yMax] - [$die yMin]}]
    if {[$master getWidth] != $width || [$master getHeight] != $height} {
        lappend faults "size [expr {[$master getWidth] / $units}] x [expr {[$master getHeight] / $units}] um,\
            die [expr {$width / $units}] x [expr {$height / $units}] um"
    }

    set layout_pins {}
    foreach term [$block getBTerms] {
        set shapes {}
        foreach pin [$term getBPins] {
            foreach box [$pin getBoxes] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set layout_pins [$term getName] [list [$term getIoType] [lsort $shapes]]
    }
    set abstract_pins {}
    foreach term [$master getMTerms] {
        set shapes {}
        foreach pin [$term getMPins] {
            foreach box [$pin getGeometry] {
                lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set abstract_pins [$term getName] [list [$term getIoType] [lsort $shapes]]
    }
    dict for {name pin} $layout_pins {
        if {![dict exists $abstract_pins $name]} {
            lappend faults "pin $name is missing from the abstract"
        } elseif {[lindex [dict get $abstract_pins $name] 0] ne [lindex $pin 0]} {
            lappend faults "pin $name is [lindex [dict get $abstract_pins $name] 0] in the abstract,\
                [lindex $pin 0] in the DEF"
        } elseif {[lindex [dict get $abstract_pins $name] 1] ne [lindex $pin 1]} {
            lappend faults "pin $name differs in layer or shape from the DEF"
        }
    }
    foreach name [dict keys $abstract_pins] {
        if {![dict exists $layout_pins $name]} {
            lappend faults "pin $name of the abstract is not in the DEF"
        }
    }

    # Each signal pin faces the nearest edge of the outline, and the obstruction of its layer leaves the strip
    # between pin and edge open.
    set points [lmap point [[$block getDieAreaPolygon] getPoints] { join $point }]
    set edges {}
    foreach start $points end [concat [lrange $points 1 end] [lrange $points 0 0]] {
        lappend edges [concat $start $end]
    }
    set obstructions {}
    foreach box [$master getObstructions] {
        dict lappend obstructions [[$box getTechLayer] getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set sides {}
    dict for {name pin} $layout_pins {
        set term [$block findBTerm $name]
        if {[$term getSigType] in {POWER GROUND}} continue
        foreach shape [lindex $pin 1] {
            lassign $shape layer x0 y0 x1 y1
            set best ""
            foreach edge $edges {
                lassign $edge ex0 ey0 ex1 ey1
                if {$ex0 == $ex1 && $y1 > min($ey0, $ey1) && $y0 < max($ey0, $ey1)} {
                    set gap [expr {$x1 <= $ex0 ? $ex0 - $x1 : $x0 - $ex0}]
                    set outward [expr {$x1 <= $ex0 ? "east" : "west"}]
                    set strip [expr {$x1 <= $ex0 ? [list $x1 $y0 $ex0 $y1] : [list $ex0 $y0 $x0 $y1]}]
                    set outer [expr {$ex0 == [$die xMin] || $ex0 == [$die xMax]}]
                } elseif {$ey0 == $ey1 && $x1 > min($ex0, $ex1) && $x0 < max($ex0, $ex1)} {
                    set gap [expr {$y1 <= $ey0 ? $ey0 - $y1 : $y0 - $ey0}]
                    set outward [expr {$y1 <= $ey0 ? "north" : "south"}]
                    set strip [expr {$y1 <= $ey0 ? [list $x0 $y1 $x1 $ey0] : [list $x0 $ey0 $x1 $y0]}]
                    set outer [expr {$ey0 == [$die yMin] || $ey0 == [$die yMax]}]
                } else {
                    continue
                }
                if {$gap >= 0 && ($best eq "" || $gap < [lindex $best 0])} {
                    set best [list $gap $outward $strip $outer]
                }
            }
            if {$best eq "" || [lindex $best 0] > 2 * $units} {
                lappend faults "pin $name on $layer lies at no edge"
                continue
            }
            lassign $best gap outward strip outer
            # An inner edge is named after the notch that it bounds, so the edge that faces east is its west edge.
            set opposite [dict create east west west east north south south north]
            set side [expr {$outer ? $outward : "notch [dict get $opposite $outward]"}]
            dict lappend sides [list $side [format %.2f [expr {$gap / $units}]] $layer] $name
            if {$gap > 0} {
                lassign $strip sx0 sy0 sx1 sy1
                foreach box [expr {[dict exists $obstructions $layer] ? [dict get $obstructions $layer] : {}}] {
                    lassign $box bx0 by0 bx1 by1
                    if {$bx1 > $sx0 && $bx0 < $sx1 && $by1 > $sy0 && $by0 < $sy1} {
                        lappend faults "pin $name: the $layer obstruction closes the strip to its edge"
                        break
                    }
                }
            }
        }
    }

    # Obstructions on every routing layer, and none in the notch.
    set notch {}
    foreach corner [list "[$die xMin] [$die yMin]" "[$die xMin] [$die yMax]" "[$die xMax] [$die yMin]" \
                         "[$die xMax] [$die yMax]"] {
        if {$corner ni $points} {
            set notch $corner
        }
    }
    set inner [lindex [lmap point $points {
        lassign $point x y
        expr {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax] ? $point : [continue]}
    }] 0]
    if {$notch eq "" || $inner eq ""} {
        lappend faults "the outline is no L: $points"
    } else {
        lassign $notch cx cy
        lassign $inner ix iy
        lassign [list [expr {min($cx, $ix)}] [expr {min($cy, $iy)}] [expr {max($cx, $ix)}] [expr {max($cy, $iy)}]] \
            nx0 ny0 nx1 ny1
    }
    set routing_layers {}
    foreach layer [[[ord::get_db] getTech] getLayers] {
        if {[$layer getType] eq "ROUTING"} {
            lappend routing_layers [$layer getName]
        }
    }
    foreach layer $routing_layers {
        if {![dict exists $obstructions $layer]} {
            lappend faults "no obstruction on $layer"
        }
    }
    if {$notch ne "" && $inner ne ""} {
        dict for {layer boxes} $obstructions {
            foreach box $boxes {
                lassign $box bx0 by0 bx1 by1
                if {$bx1 > $nx0 && $bx0 < $nx1 && $by1 > $ny0 && $by0 < $ny1} {
                    lappend faults "an obstruction on $layer enters the notch"
                }
            }
        }
    }

    set placement [lmap {key names} $sides {
        lassign $key side gap layer
        expr {$gap > 0 ? "[llength $names] on $layer at the $side edge, $gap um inside" :
                         "[llength $names] on $layer at the $side edge"}
    }]
    set supplies [lmap term [$block getBTerms] {
        expr {[$term getSigType] in {POWER GROUND} ? [$term getName] : [continue]}
    }]
    record abstract $faults "[dict size $layout_pins] pins of the DEF and [dict size $abstract_pins] of the\
        abstract compared in direction, layer and shape, supplies [join $supplies { and }],\
        signal pins [join $placement {, }], obstructions on [join [dict keys $obstructions] { }], none in the notch,\
        size [format %.2f [expr {$width / $units}]] x [format %.2f [expr {$height / $units}]] um"

# TIMING MODEL AS A MACRO
# The block is one instance in a wrapper whose ports take the block's pins one to one. The clocks are ideal at the
# wrapper's ports, so the figures include the block's clock insertion delay.
} elseif {$view eq "model"} {
    set corner $::env(CHECK_CORNER)
    read_lef $::env(TECH_LEF)
    read_lef [file join $views $design.lef]
    set model [file join $views ${design}_$corner.lib]
    read_liberty $model
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        record "model $corner" [list "the abstract has no macro $design"] "nothing linked"
    }

    # WRAPPER
    set buses {}
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        set direction [string tolower [$term getIoType]]
        if {[regexp {^(.+)\[(\d+)\]$} $name -> base bit]} {
            dict lappend buses $base [list $direction $bit]
        } else {
            dict set buses $name [list [list $direction ""]]
        }
    }
    set ports {}
    set declarations {}
    set connections {}
    dict for {base bits} $buses {
        set direction [lindex $bits 0 0]
        set range ""
        if {[lindex $bits 0 1] ne ""} {
            set indices [lsort -integer [lmap bit $bits { lindex $bit 1 }]]
            set range "\[[lindex $indices end]:[lindex $indices 0]\] "
        }
        lappend ports $base
        lappend declarations "  $direction $range$base;"
        lappend connections "    .$base\($base\)"
    }
    set wrapper [file join $::env(CHECK_WORK) ${design}_top_$corner.v]
    set channel [open $wrapper w]
    puts $channel "module ${design}_top ([join $ports {, }]);"
    puts $channel [join $declarations "\n"]
    puts $channel "  $design u_block ("
    puts $channel [join $connections ",\n"]
    puts $channel "  );"
    puts $channel "endmodule"
    close $channel
    read_verilog $wrapper
    link_design ${design}_top

    # The model's pins are those of the abstract.
    set faults {}
    set model_pins [lsort [lmap pin [get_lib_pins ${design}_$corner/$design/*] { get_name $pin }]]
    set abstract_pins [lsort [lmap term [$master getMTerms] {
        expr {[$term getSigType] in {POWER GROUND} ? [continue] : [$term getName]}
    }]]
    foreach name $abstract_pins {
        if {$name ni $model_pins} {
            lappend faults "pin $name of the abstract is not in the model"
        }
    }
    foreach name $model_pins {
        if {$name ni $abstract_pins} {
            lappend faults "pin $name of the model is not in the abstract"
        }
    }

    # CLOCKS AND PORT BUDGETS
    # The core period is the revision's own, as its functional SDC gives it.
    set sdc [open $::env(SDC_FILE)]
    if {![regexp {create_clock -name core_clk -period ([0-9.]+)} [read $sdc] -> core_period]} {
        error "no core_clk period in $::env(SDC_FILE)"
    }
    close $sdc
    create_clock -name core_clk -period $core_period [get_ports clk]
    create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 [get_ports cfg_clk]
    set_clock_uncertainty -setup 0.3 [all_clocks]
    set_clock_uncertainty -hold 0.05 [all_clocks]
    set_case_analysis 0 [get_ports {scan_mode scan_en}]
    set_load 0.020 [all_outputs]

    set groups [dict create \
        "bin stream in" [list core_clk 3.8 input {s_bin_tdata[*] s_bin_tvalid s_bin_tlast s_bin_tuser[*]}] \
        "s_bin_tready out" [list core_clk 3.8 output {s_bin_tready}] \
        "strain stream out" [list core_clk 4.8 output {m_strain_tdata[*] m_strain_tvalid m_strain_tlast
            m_strain_tuser[*]}] \
        "m_strain_tready in" [list core_clk 4.8 input {m_strain_tready}] \
        "AXI4-Lite in" [list cfg_clk 8.6 input {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*]
            s_axil_wvalid s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}] \
        "AXI4-Lite out" [list cfg_clk 8.6 output {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid
            s_axil_arready s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]]
    dict for {group setting} $groups {
        lassign $setting clock delay direction names
        set ports [get_ports $names]
        if {$direction eq "input"} {
            set_input_delay -clock $clock -max $delay $ports
            set_input_delay -clock $clock -min 0.0 $ports
        } else {
            set_output_delay -clock $clock -max $delay $ports
            set_output_delay -clock $clock -min 0.0 $ports
        }
    }

    # CHECKS
    # The resets get their delay only after the port groups are read, because the model's arcs from rst_n to the
    # outputs would otherwise stand as the worst output paths.
    set figures {}
    dict for {group setting} $groups {
        lassign $setting clock delay direction names
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach check {max min} {
            set paths [find_timing_paths $side [get_ports $names] -path_delay $check]
            if {[llength $paths] == 0} {
                lappend faults "no $check path [string map {- {}} $side] $group"
                continue
            }
            set slack [get_property [lindex $paths 0] slack]
            if {![string is double -strict $slack] || $slack > 1e10} {
                lappend faults "$group is not timed ($check)"
                continue
            }
            lappend figures "$group $check [format %+.3f $slack]"
        }
    }
    set paths [find_timing_paths -to [get_ports m_strain_tvalid] -path_delay max]
    if {[llength $paths] > 0} {
        lappend figures "clk to m_strain_tvalid [format %.3f [get_property [lindex $paths 0] arrival]] ns"
    }

    set_input_delay -clock core_clk 0.0 [get_ports rst_n]
    set_input_delay -clock cfg_clk 0.0 [get_ports cfg_rst_n]
    set paths [find_timing_paths -from [get_ports rst_n] -to [get_ports s_bin_tready] -path_delay max]
    if {[llength $paths] == 0} {
        lappend faults "no path from rst_n to s_bin_tready"
    } else {
        lappend figures "rst_n to s_bin_tready [format %.3f [get_property [lindex $paths 0] arrival]] ns"
    }
    with_output_to_variable details {
        report_checks -path_delay max -group_path_count 3 -format end -digits 3
        report_checks -path_delay min -group_path_count 3 -format end -digits 3
    }
    puts $details
    record "model $corner" $faults "[file tail $model] with [llength $model_pins] pins, linked as macro $design\
        with the abstract's [llength $abstract_pins], worst slack (ns) with ideal clocks at the wrapper:\
        [join $figures {, }]"

# PARASITICS ON THE NETLIST
# Every net with a load must take its parasitics from the SPEF. An output pin or input port without a net, or with a
# net that nothing else joins, is unused (the SUM of a full adder, a spare cell, the SRAM's second port, the address
# and data bits that no register reads) and has no wire.
} elseif {$view eq "parasitics"} {
    set corner $::env(CHECK_CORNER)
    read_cells [dict get $libraries $corner]
    read_verilog [file join $views $design.v]
    link_design $design
    set spef [file join $views ${design}_$corner.spef]
    read_spef $spef
    with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
    set faults {}
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> missing] ||
        ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        record "parasitics $corner" [list "the annotation report could not be read"] "nothing counted"
    }
    set unused 0
    set unloaded 0
    foreach line [split $annotation "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin eq ""} {
            set pin [get_ports -quiet $name]
        }
        if {$pin eq ""} {
            lappend faults "driver $name is not in the netlist"
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net in {"" NULL}} {
            incr unused
        } elseif {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] == 1} {
            incr unloaded
        } else {
            lappend faults "net [get_full_name $net] (driver $name) has no parasitics"
        }
    }
    if {$unused + $unloaded + [llength $faults] != $missing + $partial} {
        lappend faults "the report counts [expr {$missing + $partial}] drivers and lists\
            [expr {$unused + $unloaded + [llength $faults]}]"
    }
    if {$partial > 0} {
        lappend faults "$partial drivers are annotated in part"
    }
    set nets [llength [get_nets *]]
    record "parasitics $corner" $faults "[file tail $spef] on [file tail [file join $views $design.v]]\
        ($nets nets), [plural [llength $faults] net] with a load and no parasitics,\
        [plural $unused {output pin}] without a net, [plural $unloaded net] with no load and no wire"

# NETLIST WITH SUPPLIES
} elseif {$view eq "supplies"} {
    read_cells $::env(LIB_SLOW)
    set netlist [file join $views ${design}_pg.v]
    read_verilog $netlist
    link_design $design
    set block [ord::get_db_block]
    set joined 0
    set faults {}
    foreach inst [$block getInsts] {
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] ni {POWER GROUND}} continue
            if {[$term getNet] eq "NULL"} {
                lappend faults "[$inst getName]/[[$term getMTerm] getName] has no supply"
            } else {
                incr joined
            }
        }
    }
    if {$joined == 0} {
        lappend faults "no supply pin is joined"
    }
    set ports [lmap term [$block getBTerms] { expr {[$term getName] in {VDD VSS} ? [$term getName] : [continue]}}]
    if {[llength $ports] != 2} {
        lappend faults "the netlist has supply ports {$ports}, expected VDD and VSS"
    }
    record "netlist with supplies" $faults "[file tail $netlist], [llength [$block getInsts]] instances,\
        $joined supply pins joined, ports [join $ports { and }]"

# MODE CONSTRAINTS ON THE NETLIST
# Any warning while the SDC is read fails it, a constraint that matches nothing first of all.
} elseif {$view eq "sdc"} {
    set mode $::env(CHECK_MODE)
    read_cells $::env(LIB_SLOW)
    read_verilog [file join $views $design.v]
    link_design $design
    set sdc [file join $views ${design}_$mode.sdc]
    set faults {}
    if {[catch {with_output_to_variable messages { read_sdc $sdc }} error]} {
        lappend faults "read_sdc stopped: $error"
        set messages ""
    }
    foreach line [split $messages "\n"] {
        if {[regexp {WARNING|ERROR|Error|Warning} $line]} {
            lappend faults [string trim $line]
        }
    }
    set clocks [lsort [lmap clock [all_clocks] { get_name $clock }]]
    if {[llength $clocks] == 0} {
        lappend faults "no clock defined"
    }
    set channel [open $sdc]
    set lines [llength [split [string trim [read $channel]] "\n"]]
    close $channel
    record "sdc $mode" $faults "[file tail $sdc] ($lines lines) on [file tail [file join $views $design.v]],\
        clocks [join $clocks { and }], [plural [llength $faults] warning]"
} else {
    error "unknown view $view, expected abstract, model, parasitics, supplies or sdc"
}
