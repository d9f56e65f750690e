# FLOORPLAN
# D0's channel width was derived from its cell area at RTL freeze (1,376,479 um2 at 55%, 2134.40 x 2989.28 um) and
# is held from then on, as A0's is.
set channel_width 324.30

# SPARE CELLS
# The islands aim at 2.2% of the cell area: C0's 2.1% gave 1.99% of D0's final cells (run 70).
set spare_share 0.022

# CLOCK LEAVES
# Sign-off read 152.5 ps of clock slew at tt on one leaf that the route stage had left near C0's 0.2 ns at ss
# (run 70), against its 150 ps, so D0's leaves aim at 0.19 ns.
set leaf_slew_aim 0.19

# PORT NETS
# Placement's repair put two buffers on rst_n's net ahead of its port buffer and moved that buffer 454 um from the
# pin, so the path that gates m_strain_tvalid from the pin missed by 0.076 ns (run 73). The nets from the pins to
# their own port buffers are held as they are.
set port_nets_held 1

# rst_n gates m_strain_tvalid from pin to pin in 3.2 ns, and with the port nets held the path still read -0.019 ns
# (run 77). Both ports' buffers are buf_12 from the route stage on.
set strong_port_buffers {rst_n m_strain_tvalid}
