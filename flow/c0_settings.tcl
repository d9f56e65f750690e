# PLACEMENT
# C0's history read multiplexers and gates add about 3% to the cells in A0's outline. A lower target density
# and a spine that may fill to 64% take a larger share of the lanes' logic out of the lane tiles.
set placement_density 0.60
set spine_density 64

# SPARE CELLS
# The islands aim at 2.2% of the cell area, still above the 2% that the specification asks for.
set spare_share 0.022

# SRAM CLOCKS
# The macro clocks are gated beside clk0, so the column's three gates are padded to one arrival.
set sram_gate_balance 1
