set input $::env(RESULTS_DIR)/2_1_floorplan.odb
source $::env(FLOW_DIR)/setup.tcl

# SCAN ENABLE
set db [ord::get_db]
set scan_en_port [$block findBTerm scan_en]
set scan_en [$scan_en_port getNet]
if {$scan_en eq "NULL"} {
    set scan_en [odb::dbNet_create $block scan_en]
    $scan_en_port connect $scan_en
}

# SWAP
# The twin has two pins more than the flop, so it cannot take the flop's place in the database. The flop is
# rebuilt under its own name, which keeps register names for the equivalence check. SCD loops back from Q until
# the chains are stitched after global placement.
set swapped 0
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin [scan_twin [$master getName]]
    if {$twin eq ""} continue

    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            lappend nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst

    set scan_flop [odb::dbInst_create $block [$db findMaster $twin] $name]
    foreach {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    if {![dict exists $nets Q]} {
        dict set nets Q [odb::dbNet_create $block "scan_loop_$swapped"]
        [$scan_flop findITerm Q] connect [dict get $nets Q]
    }
    [$scan_flop findITerm SCE] connect $scan_en
    [$scan_flop findITerm SCD] connect [dict get $nets Q]

    dict incr kinds "[$master getName] -> $twin"
    incr swapped
}

set report [open $reports/scan_swap.txt w]
puts $report "$swapped flops swapped for scan flops"
dict for {kind count} $kinds {
    puts $report [format "%7d  %s" $count $kind]
}
close $report

write_db $results/2_2_scan.odb
write_def $results/2_2_scan.def
