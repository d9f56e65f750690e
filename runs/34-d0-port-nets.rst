34: D0's port nets and its third sign-off run
=============================================

Run 73 missed setup by 0.076 ns from ``rst_n`` to ``m_strain_tvalid``, which Paarl-SE interface, Resets, gates with the
pin itself. The path leaves the south edge about 1.8 mm east of the west edge and reaches the west pin about 1.46
mm up, in 3.2 ns from pin to pin. Its first 0.77 ns were spent before the port's own buffer:

.. code-block:: text

   rebuffer2510       1827.1      0.0
   load_slew33734     1834.9    179.5
   rebuffer2511       1839.1    364.5
   input191           1838.6    454.2   (the port buffer, held)

Placement's repair had buffered the net between the pin and its held port buffer and moved that buffer 454 um away.
D0 now holds these nets as well (``port_nets_held``), so that each port buffer stays the only load of its pin's net
and stands beside the pin. A0 and C0 do not take the setting, and A0's placed DEF is unchanged.

Run 75, in a second working tree on 8402141's settings, read -0.019 ns on that path after the final stage, with every
other endpoint met (the ready paths into the FIFO at +0.017 ns). Run 76 then made the ports' buffers of ``rst_n`` and
``m_strain_tvalid`` ``buf_12`` before global placement, and placement drew another layout: -1.260 ns on lane 2's lag
product and -0.141 ns on the reset path, so it was not kept.

Run 77 was ``make signoff-d0 SIGNOFF_FLAGS=--record`` on 8402141, the layout of run 75:

.. code-block:: text

   output_setup/func/ss_100C_1v60 fail -0.019363 ns (at least 0), rst_n to m_strain_tvalid; 1 of 122 endpoints miss, by 0.01936 ns in all
   SIGNOFF FAIL paarl_se_d0 (not signed off): 28 passed; failed: slack, record; not applicable: frozen, rebuilt, levels, faults

The record check failed only on the pending row for it, since ``--record`` wrote D0's figures; they were not kept,
because the run had failed. The route stage's repair on extracted wires had ended at +0.045 ns on its own
extraction, which reads this path about 0.064 ns kinder than the final extraction and sign-off, so it saw nothing
left to do.

Run 78, again in the second tree, made the two ports' buffers ``buf_12`` in the route stage instead, after the tree,
where the placement no longer follows: the layout up to the tree stayed run 77's (the same tree DEF), and after the
final stage every endpoint met setup, the reset path at +0.034 ns and the ready paths into the FIFO at +0.04 ns, with
hold at +0.045 ns and the tiles as before. That became D0's setting ``strong_port_buffers`` (commit 6373e01).

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - ``rst_n`` to ``m_strain_tvalid`` (ns)
     - worst elsewhere (ns)
   * - 73
     - C0's port handling
     - -0.076
     - -0.072 (lane 0's SRAM write data)
   * - 75, 77
     - port nets held
     - -0.019
     - +0.017
   * - 76
     - and ``buf_12`` port buffers before placement
     - -0.141
     - -1.260 (another placement)
   * - 78, 79
     - port nets held, ``buf_12`` port buffers from the route stage
     - +0.034
     - +0.04

Run 79 was ``make signoff-d0 SIGNOFF_FLAGS=--record`` on 6373e01, with ``signoff/pending`` empty, and rebuilt run 78's
layout from synthesis (the same netlist and routed DEF as the CI run below):

.. code-block:: text

   PASS  slack        48 of 48 items passed, 382 s
   PASS  drc          3 of 3 items passed, 2038 s
   SIGNOFF PASS paarl_se_d0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff-d0: every script and the D0 sign-off run passed

.. list-table::
   :header-rows: 1

   * - figure
     - run 79
     - bar
   * - setup at ss / hold at ff (ns)
     - +0.035 / +0.045
     - 0
   * - power at tt, workload run
     - 304.2 mW (52.9 mW clock network, 85.8 mW SRAMs)
     - 306 mW
   * - static IR drop
     - 0.340% (6.11 mV)
     - 3%
   * - clock slew at tt
     - 135.4 ps
     - 150 ps
   * - tiles (``make check-final REVISION=d0``)
     - lanes 62.6, 62.0, 63.1 and 63.0%, hub 60.7%, spine 59.3%
     - 65%
   * - spare cells
     - 2.16% in 95 islands, tracker islands 8.4 to 12.1 um from their selects, status island 40.2 um
     - 2%, 30 and 100 um
   * - SRAM clock lead at ss
     - 0.386 to 0.537 ns
     - 0.3 to 0.7 ns
   * - cells, cell area
     - 125,691 synthesized, 1.514 mm2 final
     - 
   * - mutants, coverage
     - 96.7% (control 95%), 98.6% lines, 98.4% branches
     - 85% (70%), 90%

Every project script passed: scan shift through six chains (5,946, 5,910, 5,910, 5,958, 1,389 and 227 flops), reset
state, equivalence of the final netlist to the D0 RTL, latency (40 cycles), the ``LANES`` = 2 bench, the tracker
proof, the C0 mutant tests on D0's copy, the timing comparison (166 pairs, largest difference 0.597 ns), the
hand-off's model comparison (3,768 arcs, none kinder than the block by more than 10 ps) and the abstract checks.
``--record`` wrote D0's 14 figures to ``runs/signoff.csv``.

Run 80 was ``.ci/run`` on a clean clone of 6373e01 with an empty home folder: ``make ci`` passed in 26.1 minutes with
D0's flow through detailed routing among its steps, rebuilt release 1.1's A0, B0 and C0 netlists and DEF files byte
for byte (fce8b9f1d7a6, 99bcfbc2b0b6, 7c13672a516e, 4794cf6ec2dd, 9ada7044e697), and D0's netlist and routed DEF as
run 79's (c3584ee15f1f, 0ecb1f0f7156).

Run 81 was ``signoff run signoff/paarl_se_d0.toml --release`` on run 79's build, with its own output folder:

.. code-block:: text

   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS paarl_se_d0: 30 passed; not applicable: frozen, rebuilt, levels, faults

Not run: the release run of all four revisions from a clean checkout.
