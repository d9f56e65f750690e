# FLOORPLAN
# D0's outline follows its own cell area at 55%, so the floorplan derives the channel width from the netlist until
# the RTL freeze sets it.
set channel_width {}
