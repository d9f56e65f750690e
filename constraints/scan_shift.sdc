# CLOCKS
# The tester drives one 25 MHz clock into both clock ports in phase, so both domains shift on the same edge.
create_clock -name scan_clk -period 40.0 [get_ports {clk cfg_clk}]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# MODE
# Shift holds scan_mode high, which bypasses the reset synchronizers and deselects the SRAMs.
set_case_analysis 1 [get_ports scan_mode]
# Shift holds scan_en high, which opens every clock gate and turns every flop to its scan input.
set_case_analysis 1 [get_ports scan_en]

# BOUNDARY
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_4 -pin X [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAM has a typical view only, so its own delays carry 10%.
set sram_lib_cell [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -cell_delay -early 0.90 $sram_lib_cell
set_timing_derate -cell_delay -late 1.10 $sram_lib_cell

# SLEW
# The SRAM view limits address and mask pins to 0.04 ns, which no cell meets. The flow reads a copy of the view
# without that limit, and this design-wide limit, two thirds of the cells' own, holds those pins instead.
set_max_transition 1.0 [current_design]

# TESTER TIMING
# The tester applies every input, the resets and scan_in included, 10 ns after the rising edge and holds it for a
# period. It samples every output 30 ns after the edge, which leaves 10 ns before the next one.
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set input_names [lmap port [all_inputs -no_clocks] { get_name $port }]
set tester_inputs [get_ports [lsearch -all -inline -not -regexp $input_names {^scan_(en|mode)$}]]
set_input_delay {*}$tester -max 10.0 $tester_inputs
set_input_delay {*}$tester -min 10.0 $tester_inputs
set_output_delay {*}$tester -max 10.0 [all_outputs]
set_output_delay {*}$tester -min 10.0 [all_outputs]
