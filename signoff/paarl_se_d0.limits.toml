kind = "block"
kit = "sky130hd"
cells = 180000

# CORNERS
[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

# POWER AND ROUTING
[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# CLOCKS
# Revision D0, the 125 MHz grade: the core clock is a 125 MS/s ADC's sample clock, and cfg_clk is divided by two from it.
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 16.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# PORTS
# The neighbours' delays at the pins are the same in ns as for the 104 MHz grade.
[[timing.port]]
name = "s_bin_*"
modes = ["func"]
input_ns = [0.0, 3.8]
output_ns = [0.0, 3.8]

[[timing.port]]
name = "m_strain_*"
modes = ["func"]
input_ns = [0.0, 4.8]
output_ns = [0.0, 4.8]

[[timing.port]]
name = "s_axil_*"
modes = ["func"]
input_ns = [0.0, 8.6]
output_ns = [0.0, 8.6]

[[timing.port]]
name = ["clk", "cfg_clk"]
driver = "sky130_fd_sc_hd__clkbuf_4"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# GOALS
[[goal]]
figure = "bench_region_interval_cycles"
max = 1536

# The outline stays under 7 mm2 until the D0 outline is set from its cell area at 55% utilization.
[[goal]]
figure = "die_area_um2"
max = 7000000

# Workload power at the typical corner: the C0 goal's energy per cycle (255 mW at 104 MHz) at 125 MHz.
[[goal]]
figure = "power_mw"
max = 306
