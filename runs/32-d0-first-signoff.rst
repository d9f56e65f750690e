32: D0's first sign-off run
===========================

Run 70 was ``make signoff-d0`` on run 69's layout of the frozen RTL (commit 1a82b59, 8 threads for the stages), the
first whole sign-off run of ``signoff/paarl_se_d0.toml``. It took about 35 minutes, most of it the DRC deck.

.. code-block:: text

   FAIL  slack        47 of 48 items passed, 405 s
   FAIL  clocks       14 of 16 items passed, 635 s
   FAIL  goals        2 of 3 items passed, 0 s
   SIGNOFF FAIL paarl_se_d0 (not signed off): 26 passed; failed: slack, clocks, goals, record; not applicable: frozen, rebuilt, levels, faults
   make signoff-d0: failed: check-final check-spares sign-off-d0 handoff-d0

.. list-table::
   :header-rows: 1

   * - item
     - run 70
     - bar
   * - setup at ss
     - -0.113 ns, 26 endpoints from ``m_strain_tready`` into the FIFO's output register, count and read pointer
     - 0
   * - hold at ff
     - +0.056 ns
     - 0
   * - clock slew at tt
     - 152.5 ps on 8 flop pins of one leaf of lane 2's spectral-shift CORDIC
     - 150 ps
   * - power at tt, workload run
     - 315.4 mW
     - 306 mW
   * - static IR drop
     - 0.341% (6.13 mV)
     - 3%
   * - tiles (``make check-final REVISION=d0``)
     - lanes 64.8, 64.5, 64.7 and 65.7%, hub 63.9%, spine 62.4%
     - 65%
   * - spare cells (``make check-spares REVISION=d0``)
     - 1.99% in 91 islands
     - 2%
   * - record
     - no row for D0 in ``runs/signoff.csv``
     - a row from a run with ``--record``

DRC, LVS, antennas, routing, the grid, crossings, equivalence, the RTL comparison, gate-level simulation,
coverage (98.6% lines, 98.4% branches) and mutants (96.7%, control 95%) passed, and so did the project's clock
report (SRAM leads 0.421 to 0.517 ns at ss, hub +0.012 ns), scan shift through six chains, reset state,
equivalence, latency (41 cycles), the ``LANES`` = 2 bench, the tracker proof, the C0 mutant tests, the timing
comparison (162 pairs within 2% of the period, largest difference 0.585 ns) and the abstract checks.

The hand-off failed first in the typical model's session:

.. code-block:: text

   [ERROR STA-0571] transition: '' is no number.
   Error: handoff.tcl, 443 STA-0571

The script retimes each check table at every data transition of the first pin's index, and one of D0's pins has a
shorter index. Each pin is now retimed at its own steps only, and ``make handoff REVISION=d0`` then passed (3,768
arcs, none kinder than the block by more than 10 ps). A0's and C0's models have indexes of one length and are
written as before.

Area grew from 1.419 mm2 at the floorplan to 1.615 mm2 in the final layout: the clock tree 66,868 um2, repair
buffers 73,521 um2, spares 31,311 um2, hold buffers 14,336 um2 and resizing 25,548 um2 (``make area-growth``). The
power breakdown puts 115.3 mW in the clock network, 59.6 mW of it in the 26,426 flops' clock pins and 33.2 mW in
2,090 leaf buffers, against 77.8 mW in C0 (run 59) at 104 MHz.

Run 71 tried, in a second working tree, lane 3's tile limit one point lower (68.6), the spine's channel sections
one point higher (66.5) and spares at 2.2%. Global routing stopped on 948 tracks of overflow with 6 edges short of
tracks, in the spine's middle and lane 3's data gap, so those limits are not kept.

The failing items are in ``signoff/pending``, except the spare share, whose check has no pending key.
