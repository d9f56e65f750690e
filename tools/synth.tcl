set design $env(DESIGN)
set results $env(RESULTS_DIR)
set reports $env(REPORTS_DIR)

set_thread_count $env(NUM_THREADS)

# LIBRARIES
# Standard cells first, since the first Liberty sets the units; the SRAM copy comes last.
read_liberty $env(LIB_SLOW)
read_liberty $env(SRAM_LIB)
read_lef $env(TECH_LEF)
read_lef $env(CELL_LEF)
read_lef $env(SRAM_LEF)

set_dont_use $env(DONT_USE)

# RTL
set rtl_list [open $env(RTL_LIST)]
read_rtl -top $design {*}[read $rtl_list]
close $rtl_list

# REGISTERS
# Per-lane copies of the advance, valid and bank registers are equal from reset on, and a flat build would join them
# into one flop that spans the die. Every register is kept under its own name, which the equivalence and RTL checks
# also want.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# CONSTRAINTS
read_sdc -read_dir $env(SIGNOFF_SDC_DIR) $env(SDC_FILE)

# Synthesis counts an output's budget from the clock's source, so the tree's depth eats it, while the SDC counts it
# from the mean arrival at the registers. Every port path then misses by about a nanosecond, and the missed clock is
# relaxed for every path (FLOW-042). Where the flow asks for it, port paths are left to layout and sign-off, which
# time them against their real budgets.
if {$env(SYNTH_UNTIMED_PORTS)} {
    set_false_path -from [all_inputs]
    set_false_path -to [all_outputs]
}

synthesize
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_estimate > $reports/synth_estimate.txt
write_netlist -flat $results/1_synth.v

# How each operator was built, so that a later synthesis of a metal-only revision can build its operators alike
# (equiv_stages.tcl). The report does not change the netlist.
report_choices > $reports/synth_choices.txt
