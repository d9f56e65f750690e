17: B0's equivalence check, and the release runs of A0 and B0 (runs 29 and 30)
=================================================================================

In run 28, sign-off's ``equiv`` check of B0 left 40 gauge product registers of lanes 1 and 2 undecided, and B0 was
not signed off (record 16). The check compares the final netlist with ``files.synth``, which was then the stage
synthesis of the B0 RTL. B0 does not change the gauges, and the ECO netlist keeps A0's gates for them, but a
synthesis of the B0 RTL builds them with other gates, and the check's SAT search stopped at its conflict limit on
the multipliers. This record gives the two further attempts and the release runs that followed.

Run 29: two attempts on run 28's layouts
----------------------------------------

Both ran ``signoff run`` with ``--only equiv`` in a working tree on run 28's B0 database, with a configuration that
differed from ``signoff/paarl_se_b0.toml`` only in ``files.synth``.

.. list-table::
   :header-rows: 1

   * - attempt
     - ``files.synth``
     - ``equiv``
   * - 1 (run 28)
     - stage synthesis of the B0 RTL, as for A0
     - 40 of 24,711 registers undecided (gauge products of lanes 1 and 2), 1,373 s
   * - 2 (run 29)
     - the same synthesis, building its operators as A0's synthesis did: ``synth.tcl`` now writes a choices file,
       and the stage synthesis follows it (526 of 529 operators followed; by the synthesis log, the other three are
       new, changed or lead elsewhere)
     - 22 of 24,711 undecided (gauge products of lane 2), 1,461 s
   * - 3 (run 29)
     - the reference netlist of ``flow/b0_reference.py``: A0's synthesized netlist, with the 142 state elements whose
       cones reach other leaves in the guided B0 synthesis (or that are new) taken from it with their cones
     - ``PASS  equiv  6 of 6 items passed, 77 s``

A0's synthesized netlist with the choices file written has the same hash as run 28's
(``fce8b9f1d7a6...``), so adding the report changed no layout. The reference replaced the four hold-off flops and
the saturation flag (new), the slope, step and discontinuity registers of each lane's tracker (136) and read data
bit 4 of the register file, copied 1,998 cells from the B0 synthesis and swept 1,944 of A0's that drove nothing
after. Attempt 2 shows that the operators' structure can be followed but their gates were still drawn anew in lane
2; attempt 3 keeps every gate of the logic that B0 leaves alone.

The reference is not proved against the B0 RTL by the project. ``make b0-equiv`` proves the ECO netlist equal to the
B0 RTL (EQUIVALENT, 127 s of proof on 4 threads with the guided stages in run 29, 75 s on 8 in run 30), and sign-off proves the ECO netlist equal to the
reference, so the reference equals the RTL through the ECO netlist. The project's equivalence script on the reference
itself ended INCONCLUSIVE at its 840 s budget, with 889 compare points open (lane 0's gauge product first) given the
B0 stages as hints, and with 22 open given the stages of both syntheses; it is not part of the flow.

Run 30: the release
-------------------

Commit 0f8e884, cloned afresh with the shared lock beside it and an empty home folder, built with ``make signoff
SIGNOFF_FLAGS=--release``, which rebuilds A0 from synthesis, runs every script of the project and both sign-off
runs with ``--release``, each comparing its figures with the record of run 28 in ``runs/signoff.csv``. It took 74
minutes, of which each sign-off run took about 29. Every script passed (``make signoff: every script and both
sign-off runs passed``), and the two runs ended:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 211 s
   PASS  drc          3 of 3 items passed, 1639 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS paarl_se: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  equiv        6 of 6 items passed, 250 s
   PASS  frozen       8 of 8 items passed, 439 s
   PASS  rtl          7 of 7 items passed, 1091 s
   PASS  drc          3 of 3 items passed, 1691 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS paarl_se-b0: 31 passed; not applicable: rebuilt, levels, faults

The netlists and DEF files of both revisions have the same hashes as run 28's:

.. list-table::
   :header-rows: 1

   * - file
     - run 28 and run 30
   * - ``1_synth.v``
     - ``fce8b9f1d7a6``
   * - ``3_place.def``
     - ``aac0fe52241e``
   * - ``6_final.def``, ``6_final.v``
     - ``99bcfbc2b0b6``, ``4a096a999a49``
   * - ``6_b0.def``, ``6_b0.v``
     - ``7c13672a516e``, ``ba6f807c694c``

Every figure of record 16 therefore stands for run 30 as well (setup +0.075 ns for A0 and +0.082 ns for B0, hold
+0.056 ns for both, 315.6 mW, IR drop 0.321%). The one figure that moved is B0's synthesized cell count, which
sign-off now takes from the reference netlist: 110,901, against 110,284 from the fresh synthesis in run 28's record
(0.6%, inside the record check's 2%). The hand-off read-back passed its ten checks on both revisions.

Not done
--------

* The record in ``runs/signoff.csv`` is run 28's; run 30 compared with it and wrote none.
* B0's reference is not proved against the B0 RTL directly (above).
