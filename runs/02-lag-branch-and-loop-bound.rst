02: full-width lag branch and the loop bound
============================================

Two changes since run 01. The reference model's width check showed that rounding the lag product to 20 bits left the spectral shift at the CORDIC angle of a zero vector for window amplitudes below about 16,384, so a reseed could take a slope of about 100 degrees per bin and trigger further reseeds (three at a region start and 28 around the splice of the workload). The lag product is now kept at full width and its window sum is normalized by a common shift before the CORDIC. The width check then puts the spectral-shift error under a quarter of the fiber noise down to an amplitude of about 1,024.

.. list-table::
   :header-rows: 1

   * - window amplitude from
     - sigma rms before (LSB)
     - sigma rms after (LSB)
   * - 1,024
     - 18,084
     - 42.8
   * - 16,384
     - 94.6
     - 2.38
   * - 65,536
     - 40.5
     - 1.54

The second change is the 8.115 ns bound on the tracker loop from run 01.

Synthesis gave 109,642 cells (7,000 more, mostly the wider lag window and its shifter). Placement with ideal clocks:

.. code-block:: text

   worst slack max 0.425
   worst: gen_lane[0].u_lane.u_baseline.baseline[1] -> u_dsp.u_mixer.product_iq[29]     +0.425
   lag:   gen_lane[3]...u_lag.u_earlier.taps[46] -> u_lag.product_sum[21]                +0.465
   loop:  gen_lane[1]...u_tracker.u_slope.taps[0] -> u_slope.taps[15]
             6.750 data arrival, 8.115 max_delay, -0.300 uncertainty, -0.488 setup     +0.577
   SRAM:  gen_lane[2]...gen_macro[2].u_sram.u_macro -> u_baseline.capture[83]          +1.652
   window read: gen_lane[1]...gen_macro[2] -> u_baseline.window_data[23]               +0.760

The loop's slack against the period is therefore 2.08 ns, inside the 1.5 ns reserve. Tile densities at placement were 57.8 to 60.7%. The early sign-off run on the placed DEF passed its lock, placement (taps), exceptions, constrained and sdc checks.

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - cells
     - 102,621
     - 109,642
   * - WNS (ns)
     - +0.313
     - +0.425
   * - tracker loop against the period (ns)
     - 0.618
     - 2.08
   * - densest tile
     - 61.9%
     - 60.7%

Not run: clock tree, routing, hold. Timing here rests on ideal clocks and a typical-only SRAM view derated by 10%, so the SRAM figures are estimates.
