# PLACEMENT
# C0's history read multiplexers and gates add about 3% to the cells in A0's outline. Once the tree and repair are
# in, the lane tiles, spine and hub together hold about 64.4% of their rows, so each meets the plan's 65% only if
# the logic is spread evenly over them (record 27). Left to itself, global placement raised its target density to
# 0.67 under the blockages, kept each lane's logic beside its own column and filled the spine's two channel
# sections to 71%, while the rest of the spine stayed near 45%: the lane tiles and the hub ended at 65.1 to 66.4%
# and the spine at 58.3% (run 49). Global placement therefore holds the rows of each lane tile beside its macro
# column, the hub and the spine's channel sections to limits of their own. A tile gains 2.4 to 3.6 points of
# density after placement and the spine about 6, so each limit was set for a placed density of about 61% in the
# tiles and 58% in the spine; lane 3 takes the hub's overflow and gains the most (runs 54 to 56).
set placement_density 0.60
set spine_density 62
set lane_density {74 73 71.7 69.6}
set hub_density 72
set spine_channel_density 65.5

# Repair prices 1% of the period at 0.6% of the cell area where it is far from its aim, half the tool's default,
# since C0 closes with slack in hand and its area is what binds: the tiles lost 0.17 points on average and setup
# came out 0.11 ns better than at the default (run 56).
set area_per_period 0.6

# SPARE CELLS
# The islands aim at 2.1% of the cell area, which gave 2.04% of the final cells (run 56), above the 2% that the
# specification asks for.
set spare_share 0.021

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

# CLOCK LEAVES
# Sign-off read one leaf at 157.7 ps of clock slew at tt against its 150 ps in run 57, a clkbuf_4 that the tree
# builder had left over seven flops 100 um apart, where the rows lacked room; it read 0.263 ns at ss once
# extracted. The route stage sizes such leaves up until their registers read at most 0.2 ns at ss on the global
# routes, the tree builder's own aim.
set leaf_slew_aim 0.2
