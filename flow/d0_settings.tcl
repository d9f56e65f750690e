# FLOORPLAN
# D0's outline follows its own cell area at 55%, so the floorplan derives the channel width from the netlist until
# the RTL freeze sets it.
set channel_width {}

# PINS
# rst_n gates m_strain_tvalid at once, so that path runs pin to pin within 2.9 ns, and the trial failed it by 0.13 ns
# from under lane 3's channel (run 62). The south group keeps its edge and order but is centred on lane 2's channel,
# which puts rst_n about 2.2 mm from the strain pins.
set south_pin_channel 2
