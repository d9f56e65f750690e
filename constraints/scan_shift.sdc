# CLOCKS
# The tester drives one 25 MHz clock into both clock ports in phase, so both domains shift on the same edge and
# the paths between them are timed as paths of one clock.
create_clock -name core_clk -period 40.0 [get_ports clk]
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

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
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# ports of the configuration domain
set cfg_inputs [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready cfg_rst_n scan_in[5]}]
set cfg_outputs [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid scan_out[5]}]
set_input_delay {*}$cfg -max 10.0 $cfg_inputs
set_input_delay {*}$cfg -min 10.0 $cfg_inputs
set_output_delay {*}$cfg -max 10.0 $cfg_outputs
set_output_delay {*}$cfg -min 10.0 $cfg_outputs

# ports of the core domain
set core_inputs [get_ports {s_bin_tdata[*] s_bin_tvalid s_bin_tlast s_bin_tuser[*] m_strain_tready rst_n
    scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set core_outputs [get_ports {s_bin_tready m_strain_tdata[*] m_strain_tvalid m_strain_tlast m_strain_tuser[*]
    scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$core -max 10.0 $core_inputs
set_input_delay {*}$core -min 10.0 $core_inputs
set_output_delay {*}$core -max 10.0 $core_outputs
set_output_delay {*}$core -min 10.0 $core_outputs
