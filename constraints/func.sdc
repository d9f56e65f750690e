# CLOCKS
create_clock -name core_clk -period 9.615 [get_ports clk]

# The divider sits outside the block, with rising edges on rising edges of clk, so every path between the domains is timed.
create_generated_clock -name cfg_clk -source [get_ports clk] -divide_by 2 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.3 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# SKEW BETWEEN THE CLOCK PORTS
# The chip delivers cfg_clk at its pin up to 0.1 ns before or after clk, so every crossing carries 0.1 ns more
# uncertainty in each direction, for setup and hold. A source latency on the generated clock would say the same,
# but it replaces the latency that the timer measures from the master clock.
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -setup 0.4
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -setup 0.4
set_clock_uncertainty -from [get_clocks core_clk] -to [get_clocks cfg_clk] -hold 0.15
set_clock_uncertainty -from [get_clocks cfg_clk] -to [get_clocks core_clk] -hold 0.15

# MODE
# Functional use holds scan_mode low, which selects the reset synchronizers and enables the SRAM chip selects.
set_case_analysis 0 [get_ports scan_mode]
# Functional use holds scan_en low, which leaves the clock gates to their enables and the flops to their D inputs.
set_case_analysis 0 [get_ports scan_en]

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

# UNWRAP LOOP
# The metal-only revision puts a spare gate into the reseed select of this one-cycle loop, so every path into the
# registers that the select feeds (the tracker's slope, step and discontinuity) is held 1.5 ns inside the period.
set_max_delay 8.115 -to [get_cells {gen_lane*.u_lane.u_dsp.u_tracker.u_slope.taps* gen_lane*.u_lane.u_dsp.u_tracker.step*
    gen_lane*.u_lane.u_dsp.u_tracker.discontinuity*}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]
set cfg [at_mean_arrival cfg_clk]

# bin stream
set bin_in [get_ports {s_bin_tdata[*] s_bin_tvalid s_bin_tlast s_bin_tuser[*]}]
set_input_delay {*}$core -max 3.8 $bin_in
set_input_delay {*}$core -min 0.0 $bin_in
set_output_delay {*}$core -max 3.8 [get_ports s_bin_tready]
set_output_delay {*}$core -min 0.0 [get_ports s_bin_tready]

# strain stream
set strain_out [get_ports {m_strain_tdata[*] m_strain_tvalid m_strain_tlast m_strain_tuser[*]}]
set_output_delay {*}$core -max 4.8 $strain_out
set_output_delay {*}$core -min 0.0 $strain_out
set_input_delay {*}$core -max 4.8 [get_ports m_strain_tready]
set_input_delay {*}$core -min 0.0 [get_ports m_strain_tready]

# AXI4-Lite
set axil_in [get_ports {s_axil_awaddr[*] s_axil_awvalid s_axil_wdata[*] s_axil_wstrb[*] s_axil_wvalid
    s_axil_bready s_axil_araddr[*] s_axil_arvalid s_axil_rready}]
set axil_out [get_ports {s_axil_awready s_axil_wready s_axil_bresp[*] s_axil_bvalid s_axil_arready
    s_axil_rdata[*] s_axil_rresp[*] s_axil_rvalid}]
set_input_delay {*}$cfg -max 8.6 $axil_in
set_input_delay {*}$cfg -min 0.0 $axil_in
set_output_delay {*}$cfg -max 8.6 $axil_out
set_output_delay {*}$cfg -min 0.0 $axil_out

# SCAN DATA
# The scan ports idle in functional use, and the scan_shift mode times them. They carry a delay like any port, so
# that every path has a clock.
set_input_delay {*}$core 0.0 [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]}]
set_output_delay {*}$core 0.0 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]}]
set_input_delay {*}$cfg 0.0 [get_ports scan_in[5]]
set_output_delay {*}$cfg 0.0 [get_ports scan_out[5]]
# scan_en holds every flop on its D input in functional use, so nothing is captured from scan_in.
set_false_path -from [get_ports scan_in[*]]
# Nothing samples scan_out in functional use.
set_false_path -to [get_ports scan_out[*]]

# RESETS
# rst_n and cfg_rst_n are asynchronous to the registers that see them, which are the first stages of their two-flop
# synchronizers. They arrive at the port at any time, taken as 0 ns after the edge of their own clock.
set_input_delay 0.0 -clock core_clk [get_ports rst_n]
set_input_delay 0.0 -clock cfg_clk [get_ports cfg_rst_n]

# The synchronizer absorbs any arrival time, so rst_n gets a bound of one core period in place of a setup check.
set_max_delay -ignore_clock_latency 9.615 -from [get_ports rst_n]
# The first synchronizer stage needs no hold check on an asynchronous input.
set_false_path -hold -from [get_ports rst_n]
# The synchronizer absorbs any arrival time, so cfg_rst_n gets a bound of one cfg_clk period in place of a setup check.
set_max_delay -ignore_clock_latency 19.23 -from [get_ports cfg_rst_n]
# The first synchronizer stage needs no hold check on an asynchronous input.
set_false_path -hold -from [get_ports cfg_rst_n]
