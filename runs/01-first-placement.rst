01: first synthesis and placement
=================================

The first synthesis of the full RTL (four lanes, twelve memories) gave 102,621 cells, 22,811 of them registers, and 1.169 mm2 of cell area with every flop counted as its scan twin. Keeping every register under its own name, so that the per-lane advance, valid and bank copies stay apart, cost 1,576 cells (1.3% of the area). The floorplan script derived the outline from that area at 55% utilization: a bounding box of 2008 x 2989 um, an L of 5.86 mm2 with a 100 x 1417 um notch, and 261 um lane channels.

Placement met timing with ideal clocks, WNS +0.313 ns, and every lane tile stayed under the 65% bar (57 to 62%). The unwrap tracker's loop, from the slope register back to itself through the reseed select, had only 0.618 ns of slack, against the 1.5 ns that the plan keeps for the spare gate of the metal-only revision.

.. code-block:: text

   worst: gen_lane[0].u_baseline.baseline[1] -> u_mixer.product_iq[11]      +0.313
   loop:  u_tracker.u_slope.taps[1] -> u_tracker.u_slope.taps[15]            +0.618
   SRAM:  dout0 -> capture[73]                                               +1.840

Cause: nothing told synthesis or the repair that this loop needs a reserve, so both spent its slack on area. Synthesis of the datapath alone with a 7.3 ns bound on the loop gave 2.6 ns of slack, so the loop can be built with its reserve.

Fix: the functional constraints bound every path into the slope register at 8.115 ns (the period less 1.5 ns), with the reason written beside the command. Run 02 shows the result.

Sizing: the same RTL at ``LANES`` = 2 synthesizes to 62,025 cells (run 02's RTL). Four lanes stay closer to the estimate of about 90,000 cells, and they are the planned setting, so ``LANES`` stays at 4. No logic was added or removed to reach a size.
