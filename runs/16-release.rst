16: sign-off of A0 and B0 (runs 25 to 28)
=========================================

Run 25
------

The whole sign-off run on run 24's layout (rebuilt by the committed A0 flow of the time as run 25, with the same
hashes) was the first with the closure's changes. It was stopped before its DRC finished, because the layout folder
was rebuilt under it; every other check had run. Two checks failed:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 611 s
           fail slew/func/tt_025C_1v80: 195.56 ps (at most 150), gen_lane[2].u_lane.u_dsp.u_window.u_history.taps[21]$_DFF_P_/CLK; 6267 of 24706 pins over
   FAIL  sdc          20 of 21 items passed, 615 s
           fail no_help/func: cfg_clk: a source latency on a generated clock replaces the measured one

The clock leaves had aimed at 0.3 ns of slew at ss, which is about 0.2 ns at tt, over sign-off's 150 ps. From run 26
they aim at 0.2 ns again. The skew budget between the clock ports moved from a source latency on ``cfg_clk`` to
uncertainty between the two clocks (record 11). Run 26 passed ``sdc``, ``clocks``, ``constrained``, ``slack`` and
``electrical`` in a run of those checks alone, and run 27 moved the SRAM pad aim (record 08).

Run 28
------

Commit fb8817d, cloned afresh with the shared lock beside it and an empty home folder, and built with ``make signoff
SIGNOFF_FLAGS=--record``. A first attempt with ``--release --record`` stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so run 28 writes the record, and the release runs compare with it (below). The layout, netlist and DEF equal run 27's
byte for byte (record 10). The project's scripts on A0 all passed: ``CHECK FINAL`` with every tile under 65%,
``CHECK SPARES PASS``, ``CLOCK REPORT PASS``, ``SCAN SHIFT PASS``, ``RESET STATE PASS`` and ``EQUIVALENT``. The whole
sign-off run of A0 ended:

.. code-block:: text

   PASS  slack        48 of 48 items passed, 435 s
   PASS  clocks       16 of 16 items passed, 712 s
   PASS  sdc          21 of 21 items passed, 722 s
   PASS  lvs          10 of 10 items passed, 1432 s
   PASS  drc          3 of 3 items passed, 2276 s
   SIGNOFF PASS paarl_se: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
   * - setup slack, worst of both modes at ss, tt and ff
     - +0.075 ns
     - +0.082 ns
   * - hold slack
     - +0.056 ns
     - +0.056 ns
   * - power at tt (workload), of it SRAM and clock
     - 315.6 mW, 106.8 and 49.7 mW
     - 315.6 mW, 106.8 and 49.7 mW
   * - static IR drop, worst rail
     - 0.321% (5.78 mV)
     - 0.321% (5.78 mV)
   * - cell area
     - 1.376 mm2
     - 1.376 mm2
   * - clock slew at tt
     - 129 ps
     - 129 ps
   * - DRC with density, LVS, routing, antennas
     - clean
     - clean; ``frozen``: no cell added, removed, resized or moved, 122 nets rerouted
   * - lines, branches, mutants, control mutants
     - 98.6%, 98.7%, 100%, 90%
     - 98.6%, 98.7%, 96.7%, 90%

``make timing-compare`` then set the flow's timing beside this run's: 165 pairs within 2% of their mode's period,
``func`` within 0.001 ns (record 09). On B0, ``make b0-eco``, ``b0-equiv``, ``b0-checks``, ``b0-reseed`` and
``b0-xor`` passed (records 13 and 15), and the whole sign-off run of ``signoff/paarl_se_b0.toml``:

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 572 s
   PASS  rtl          7 of 7 items passed, 1420 s
   FAIL  equiv        ...
           error registers: 40 of 24711 registers' next states are undecided: gen_lane[1].u_lane.u_dsp.u_gauge.product[10], ...
   PASS  drc          3 of 3 items passed, 2169 s
   SIGNOFF FAIL paarl_se-b0 (not signed off): 29 passed; failed: equiv; not applicable: rebuilt, levels, faults, record

The 40 undecided registers are gauge products of lanes 1 and 2, which the ECO does not touch, and nothing was shown
to differ (``points.txt`` of the check lists them as undecided). The check compares B0's ECO netlist with
``files.synth``, a fresh synthesis of the B0 RTL with A0's synthesis settings and constraints. That synthesis builds
the gauge multipliers otherwise than A0's did (the gauges' cells differ between the two netlists), while the ECO netlist keeps
A0's, and the check's SAT step stops at its conflict limit on them. Sign-off's ``rtl`` check passed on B0, and ``make
b0-equiv`` proved the whole ECO netlist equal to the B0 RTL (EQUIVALENT with a checked certificate, 88 s), so the
item stands in ``signoff/pending`` as a fault of the command with that proof in its place. One attempt was made; a
reference synthesis that keeps A0's multipliers for the unchanged logic was not tried.

The hand-off views of both revisions were built last. Their read-back failed on the slow and fast SPEF of each,
because the check looked for the 13 unread input ports among the pins; commit 552dd05 takes them as unused ports,
and ``make handoff`` and ``make handoff REVISION=b0`` then passed their ten checks on run 28's layouts (record 14).

Release runs
------------

A0's release run, ``signoff run signoff/paarl_se.toml --release``, ran on run 28's build after it, with the pending
list of commit fb8817d, and compared its figures with run 28's record:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1960 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS paarl_se: 30 passed; not applicable: frozen, rebuilt, levels, faults

B0's release run was not run, because its open ``equiv`` item fails a release run, so B0 is not released.
