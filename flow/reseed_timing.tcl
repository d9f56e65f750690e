set_thread_count $::env(NUM_THREADS)
if {$::env(PNR_TIMING_HOOK) ne ""} {
    source $::env(PNR_TIMING_HOOK)
}

# ONE CORNER
# The unwrap loop is budgeted at ss, so the session reads the slow libraries alone, the SRAM's own view, the
# extracted SPEF ahead of the constraints, and propagated clocks, as sign-off does.
read_liberty $::env(LIB_SLOW)
read_liberty $::env(RESEED_SRAM_LIB)
read_db $::env(RESEED_DB)
read_spef $::env(RESEED_SPEF)
set ::clock_tree_built 1
read_sdc $::env(RESEED_SDC)

# LOOP REGISTERS
# The reseed select feeds the tracker's slope, step and discontinuity registers. The B0 constraints hold none of
# them back, so the slack read on A0 is the reserve that the hold-off mux may spend, and on B0 what is left after it.
set report [open $::env(RESEED_REPORT) w]
puts $report [format "%-8s %-6s %10s %10s %10s" revision lane slope step discontinuity]
foreach lane {0 1 2 3} {
    set row {}
    foreach register {u_slope.taps step discontinuity} {
        set pins [get_pins -quiet "gen_lane\\\[$lane\\\].u_lane.u_dsp.u_tracker.$register*/D"]
        if {[llength $pins] == 0} {
            error "no data pins of gen_lane\[$lane\] $register"
        }
        set paths [find_timing_paths -to $pins -path_delay max -group_path_count 1]
        lappend row [format %.3f [get_property [lindex $paths 0] slack]]
    }
    puts $report [format "%-8s %-6s %10s %10s %10s" $::env(RESEED_REVISION) $lane {*}$row]
}
close $report
