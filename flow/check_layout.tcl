set input $::env(CHECK_DB)
source $::env(FLOW_DIR)/setup.tcl

set failures 0
set die [$block getDieArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]

# MACROS
# Each macro lies inside the die, on the manufacturing grid, and overlaps no other macro.
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    lappend macros $inst
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        puts "FAIL macro [$inst getName] leaves the die"
        incr failures
    }
    set origin [$inst getOrigin]
    if {[lindex $origin 0] % $grid != 0 || [lindex $origin 1] % $grid != 0} {
        puts "FAIL macro [$inst getName] is off the manufacturing grid"
        incr failures
    }
    if {![$inst isFixed]} {
        puts "FAIL macro [$inst getName] is not fixed"
        incr failures
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            puts "FAIL macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
            incr failures
        }
    }
}
puts "macros checked: [llength $macros]"

# SUPPLIES
# Every supply pin of every instance is on VDD or VSS.
set open_supplies 0
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        set type [[$term getMTerm] getSigType]
        if {$type ne "POWER" && $type ne "GROUND"} continue
        set net [$term getNet]
        if {$net eq "NULL" || [lsearch -exact {VDD VSS} [$net getName]] < 0} {
            if {$open_supplies < 10} {
                puts "FAIL supply pin [$inst getName]/[[$term getMTerm] getName] is not on VDD or VSS"
            }
            incr open_supplies
        }
    }
}
puts "unconnected supply pins: $open_supplies"
incr failures $open_supplies

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        puts "FAIL power grid of $net: $message"
        incr failures
    }
}

if {$failures > 0} {
    puts "CHECK LAYOUT FAIL: $failures"
    exit 1
}
puts "CHECK LAYOUT PASS"
