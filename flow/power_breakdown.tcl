read_liberty $::env(LIB_TYPICAL)
read_liberty $::env(BREAKDOWN_SRAM_LIB)
read_lef $::env(TECH_LEF)
read_lef $::env(CELL_LEF)
read_lef $::env(SRAM_LEF)
read_def $::env(BREAKDOWN_DEF)
read_spef $::env(BREAKDOWN_SPEF)
set_load 0.02 [all_outputs]

# WORKLOAD ACTIVITY
# The sign-off run's activity of the workload test, pin by pin, as it computed its power with.
namespace eval ::so {}
source $::env(BREAKDOWN_ACTIVITY)

proc power_table {path instances} {
    set table [open $path w]
    puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\toutput_use"
    foreach inst $instances {
        set db_inst [sta::sta_to_db_inst $inst]
        set use SIGNAL
        foreach term [$db_inst getITerms] {
            if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
                set use [[$term getNet] getSigType]
            }
        }
        set power [lrange [sta::instance_power $inst [sta::cmd_scene]] 0 2]
        puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power $use] \t]
    }
    close $table
}

set all [sta::network_leaf_instances]
power_table $::env(BREAKDOWN_OUT)/instances.tsv $all

# FLOP CLOCK PINS
# With every flop's data, scan and output pins held still, a flop's internal power is what its clock pin costs.
set flops [lmap inst $all { expr {[string match *sdf* [get_property $inst ref_name]] ? $inst : [continue]} }]
foreach inst $flops {
    foreach pin [get_pins -of_objects $inst] {
        if {[get_property $pin lib_pin_name] in {D SCD SCE DE Q Q_N}} {
            sta::set_power_pin_activity $pin 0 0
        }
    }
}
power_table $::env(BREAKDOWN_OUT)/flops_clock_only.tsv $flops
puts "power breakdown: [llength $all] instances, [llength $flops] flops"
