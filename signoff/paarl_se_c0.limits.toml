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
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 9.615
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 19.23
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["scan_shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# PORTS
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

# Bounding box of the L outline at 55% utilization (2047.92 x 2989.28 um), with room for two placement sites.
[[goal]]
figure = "die_area_um2"
max = 6125000

# Revision C0: workload power at the typical corner, about a fifth below the 315.6 mW of A0 and B0 (run 31).
[[goal]]
figure = "power_mw"
max = 255
