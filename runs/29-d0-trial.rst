29: D0 trial at 8.0 ns
======================

Run 62 synthesized and placed C0's sources with D0's constraints (core clock 8.0 ns, ``cfg_clk`` 16.0 ns) in an
outline that the floorplan derived from their own cell area at 55%, on commit b70c75d (``make place REVISION=d0``, 8
threads, 53 s from synthesis). It was run to list every class of path that is over the stage budget at 8.0 ns before
any RTL change. Timing is the placement stage's at ss, after its repair, with ideal clocks, the scan flops, the SDC's
5% derate and 0.3 ns of uncertainty.

.. code-block:: text

   cells            128216
   cell area        1309361 um2 (flops as scan flops)
   channel          303.60 um
   bounding box     2093.00 x 2989.28 um
   tns max -70.967
   wns max -0.385

A session of our own on the placed database (estimates from the kit's rules, as the stage has them) read -0.36 ns and
-66.1 ns, with 2,038 endpoints within 0.4 ns (5% of the period). Grouped by start and end:

.. list-table::
   :header-rows: 1

   * - class
     - worst (ns)
     - ends within 0.4 ns
   * - gauge, bank select and stored scale to the product
     - -0.36
     - 87
   * - lag product, operands to the three products and their sum
     - -0.35
     - 232
   * - gauge, bank select to the change flags
     - -0.26
     - 35
   * - normalizer to the spectral-shift CORDIC's fold
     - -0.22
     - 8
   * - mixer, baseline and bin to the four products
     - -0.20
     - 214
   * - CORDIC, paired iterations 7 to 13 (single ones to -0.16)
     - -0.19
     - 822
   * - window histories, oldest row to the difference
     - -0.13
     - 175
   * - ``rst_n`` to ``m_strain_tvalid``
     - -0.13
     - 1
   * - tracker loop, slope to slope
     - -0.09
     - 34
   * - ``m_strain_tready`` to the FIFO output register
     - -0.07
     - 83
   * - core reset synchronizer to the lanes, recovery
     - +0.03
     - 12

The placement grew the cells to 60.6% of the rows (lanes 60.6 to 63.7%, spine 61.2%, hub 62.7%), against 55.0% from
synthesis. The clock-gate enables were not judged, since the clocks were ideal; C0's routed layout (run 59) had 1.63
ns on the worst enable at 9.615 ns, most of it the lane advance register's fan-out, which leaves about nothing at 8.0
ns. What the RTL does with each class is in the plan's section Revision D0, Trial at 8.0 ns.

What was not checked: hold, the fast corner, the scan-shift mode and the clock tree.

Global routing of the trial
---------------------------

Run 64 took run 62's build on through the tree and global routing (the route stage's repair, 4 threads), and run 65
did the same in a second working tree with A0's placement limits in place of C0's and the south pin group centred
under lane 2's channel instead of lane 3's, both on C0's sources at 8.0 ns (commit 3cc45f3). The worst paths after the
route stage's repair, at ss with propagated clocks:

.. list-table::
   :header-rows: 1

   * - path
     - run 64 (C0's limits)
     - run 65 (A0's limits, pins moved)
   * - worst setup slack
     - -2.227 (CORDIC iteration 6 to 7, lane 3)
     - -2.770 (lane 3's SRAM to ``window_data``)
   * - total negative slack
     - -402.6
     - -216.5
   * - core reset synchronizer to the lanes, recovery
     - -0.470 (to ``u_egress.u_fifo.out_valid``)
     - +0.796
   * - ``rst_n`` to ``m_strain_tvalid``
     - -0.047
     - -0.198
   * - hold
     - +0.032
     - -0.068
   * - overflow after repair (tracks)
     - 842, no edge short of tracks
     - not read

In run 64 lane 3's spectral-shift CORDIC hung partly on lane 2's tap, and its worst path crossed about 2 mm through a
chain of slew buffers (one net of 0.416 pF at 1.7 ns of slew): C0's tile limits, set for A0's outline, do not fit
D0's. In run 65 the window read data of lane 3 went to a register placed far from its macro, which breaks the half
cycle of the read. Moving the pins shortened ``rst_n`` to the strain pins from 3.2 to 2.2 mm but made the path
worse: repair put a buffer about every 150 um at 0.25 ns each, so its repeaters set the delay. D0's pins therefore
stay where A0 has them (DD-2), and D0's placement limits are set again on the frozen RTL. The reset recovery figure
varied by 1.3 ns between the two placements, with the synchronizer placed by its fan-out.
