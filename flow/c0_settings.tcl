# PLACEMENT
# C0's history read multiplexers and gates add about 3% to the cells in A0's outline. The spine beside the
# columns takes a larger share of the lanes' logic, so that the lane tiles keep their bar.
set spine_density 60

# SRAM CLOCKS
# The macro clocks are gated beside clk0, so the column's three gates are padded to one arrival.
set sram_gate_balance 1
