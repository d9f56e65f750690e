33: D0's power and its second sign-off run
==========================================

Run 70 drew 315.4 mW against D0's goal of 306 mW. The breakdown set D0 beside C0's run 59 scaled to 125 MHz (247.3
mW, 175.3 mW of it not the SRAMs' fixed figure, times 1.202): the flops' clock pins 59.6 mW against about 48 mW, the
leaves and branches 51.2 mW against about 41 mW, and the flops' data 26.2 mW against about 22 mW, while the logic
and its buffers stood close to the scaled figures. The excess follows the flops that D0 adds, so the next change took
flops out where a class had closed with room.

Run 72 tried two such changes in second working trees on 1a82b59, each with spares at 2.2% (8 threads for synthesis
and placement, 4 for the rest):

.. list-table::
   :header-rows: 1

   * - variant
     - lanes (cycles)
     - cell area at synthesis (mm2)
     - placed WNS (ns)
     - final WNS / TNS (ns)
     - tiles, final
     - power (sign-off, mW)
   * - A: lag product in three stages again
     - 40
     - 1.360
     - -0.152
     - -0.142 / -0.30
     - 62.4 to 62.9%
     - 303.1
   * - B: as A, and CORDIC iterations 12 to 15 two a stage
     - 38
     - 1.353
     - -1.450
     - -0.652 / -10.8
     - 61.7 to 62.3%
     - 299.8

The lag product's three stages closed once synthesis no longer relaxed the clock for the ports (record 31), and
variant A met the goal. Pairing the narrowest CORDIC iterations failed placement by 1.45 ns, so the CORDIC keeps one
iteration a stage. Variant A went in as commit 5356e0b, with spares at 2.2% and clock leaves aimed at 0.19 ns at ss
in the route stage, because run 70 had read 1.99% and 152.5 ps at tt.

Run 73 was ``make signoff-d0`` on 5356e0b:

.. code-block:: text

   output_setup/func/ss_100C_1v60 fail -0.076487 ns (at least 0), rst_n to m_strain_tvalid; 1 of 122 endpoints miss
   setup/func/ss_100C_1v60 fail -0.072002 ns (at least 0), gen_lane[0].u_lane.advance_read$_DFF_PP0_/Q to gen_lane[0].u_lane.u_baseline.gen_macro[2].u_sram.u_macro/din0[23]; 3 of 51616 endpoints miss
   SIGNOFF FAIL paarl_se_d0 (not signed off): 26 passed; failed: slack, clocks, goals; open: record

The clocks and goals checks failed only on pending rows of run 70 under which nothing failed any more (clock slew
136.6 ps at tt, power 303.2 mW), and those rows are gone. Every project script passed: tiles 62.4 to 62.9% with the
hub at 60.2% and the spine at 58.6%, spares 2.16% in 95 islands, the clock report (SRAM leads 0.422 to 0.474 ns at
ss, hub -0.071 ns), scan shift, reset state, equivalence, latency (40 cycles), the ``LANES`` = 2 bench, the tracker
proof, the C0 mutant tests, the timing comparison (168 pairs, largest difference 0.665 ns), the hand-off's model
comparison (3,768 arcs) and the abstract checks. Hold at ff +0.049 ns, IR drop 0.326%.

.. list-table::
   :header-rows: 1

   * - figure
     - run 70
     - run 73
   * - setup at ss (ns)
     - -0.113
     - -0.076
   * - power at tt (mW)
     - 315.4
     - 303.2
   * - clock network (mW, sign-off)
     - 55.6
     - 51.8
   * - worst tile
     - 65.7%
     - 62.9%
   * - cell area, final (um2)
     - 1,615,372
     - 1,554,948
   * - clock slew at tt (ps)
     - 152.5
     - 136.6

The ``rst_n`` path runs about 3 mm from the south pin to the west pin in 3.28 ns: three of repair's buffers stand
between the pin and the port's own input buffer, which lies 454 um from the pin, and nine more follow to the gate,
at about 0.25 ns each. The route stage's repair on extracted wires left both remaining paths at -0.012 ns by its own
extraction; a second tree with ``-all_gains -more_rounds`` on that repair gave the same layout and slacks. Both
paths stay in ``signoff/pending``.

Run 74 was ``.ci/run`` on a clean clone of 32161b5 with an empty home folder and the locked files beside it: ``make ci``
passed in 19.6 minutes, with D0's lock, design and bench checks, its ``LANES`` = 2 bench, the tracker proof and the
C0 mutant tests on both copies among its steps, and rebuilt release 1.1's A0 netlist and DEF (fce8b9f1d7a6,
99bcfbc2b0b6), B0 DEF (7c13672a516e), C0 netlist (4794cf6ec2dd) and C0 routed DEF (9ada7044e697) byte for byte, so
the flow changes of this work leave the released revisions as they were.
