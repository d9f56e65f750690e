# PLACEMENT
# C0's history read multiplexers and gates add about 3% to the cells in A0's outline. A lower target density
# and a spine that may fill to 64% take a larger share of the lanes' logic out of the lane tiles.
set placement_density 0.60
set spine_density 64

# SPARE CELLS
# The islands aim at 2.2% of the cell area, still above the 2% that the specification asks for.
set spare_share 0.022

# DESIGN RULES
# One net behind the scan_mode port read 1.149 ns of slew at ss in sign-off (run 45) and 1.34 ns in run 48, against
# the 1 ns limit, because repair leaves nets under case analysis alone and C0 hangs more muxes on it. The last
# repair before detailed routing frees scan_mode from case analysis for the repair, and aims 10% below the limit.
set route_slew_margin 10
set route_repair_free_ports {scan_mode}

# The register file's read data registers landed 900 um from their pins on the south edge in run 43, and their
# port buffers with them, so the port wires broke the slew limit (1.08 ns). The port buffers go back to their pins.
set port_buffers_at_pins 1

# SRAM CLOCKS
# The macro clocks are gated beside clk0, so the column's three gates are padded to one arrival. Extraction read
# the leads up to 0.1 ns above the global-route figures behind the gates (0.715 ns against 0.613 ns at lane 3 in
# run 43), where A0's read them below, so the lane's pads aim the middle of its leads at 0.50 ns.
set sram_gate_balance 1
set sram_lead_aim 0.50

# cfg_clk at the hub came out 0.16 ns earlier than core_clk once extracted, where the global-route figures had
# them equal (run 43), because the hub's registers now sit behind gates of their own. Its pads aim 0.08 ns late,
# the middle between the slow corner's offset and the fast one's, which was 0.02 ns.
set cfg_hub_aim 0.08
