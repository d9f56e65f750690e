Metal-only revision B0
======================

B0 adds the reseed hold-off to each lane's unwrap tracker and a sticky saturation flag to ``STATUS`` (bit 4), using
the spare cells that placement left in A0 and nothing else. What the two changes do at the ports and registers is
in Paarl-SE interface, Revision B0. A0's RTL, constraints and flow scripts are not touched: ``b0.patch`` holds the
RTL, bench, model, specification and constraint changes, and ``flow/eco_b0.tcl`` makes the change on A0's database.

Building it
-----------

.. list-table::
   :header-rows: 1

   * - target
     - does
   * - ``make b0-tree``
     - copies the sources to ``build/b0/src``, applies ``b0.patch``, writes the B0 cases with the model and points
       the copy's ``design.json`` at the copy (``b0_design.py``)
   * - ``make b0-bench``
     - the sign-off command's lock, design and bench checks on the copy (``signoff/paarl_se_b0.toml``)
   * - ``make b0-eco``
     - ``flow/eco_b0.tcl`` on ``build/paarl_se/6_final.odb``, or on the database named by ``B0_START``
   * - ``make b0-equiv``
     - proves ``build/b0/6_b0_equiv.v`` equal to the B0 RTL with the project's equivalence script

The ECO writes ``6_b0.odb``, ``6_b0.def``, ``6_b0.v`` and ``6_b0_equiv.v`` (the same netlist without the scan
outputs, which the RTL ties low) in ``build/b0``, and its report in ``build/b0/reports/eco_b0.txt``.

The change in gates
-------------------

The script finds every net it needs by query and stops with an error when the netlist does not have the expected
structure.

* Hold-off, in each lane. The reseed net is the output of the one gate that ORs the registered low flag into the
  threshold comparison. Its loads move to a ``mux2_2`` from the tracker island, which passes the reseed, or the low
  flag alone when the hold-off flop is set. The hold-off flop (``sdfxtp_1``) takes the discontinuity register's D
  input, which is the reseed of a bin that is not a region's first, on the clock net of the nearest tracker flop, so
  it shares the tracker's gated clock. Where synthesis built the reseed inverted (lane 2 of the trial), the mux takes
  the low flag through a spare inverter.
* Saturation flag. Two NOR2 gates and a NAND2 join the four clipped flags of the egress spine register, and a NAND2
  qualifies them with its valid bit, which is the FIFO write. The result crosses the spine through a buffer in each
  spine island on its way, about 930 um, to a ``sdfrtp_1`` beside the status register, whose D is formed by two NAND2
  gates from the clip and the register's existing keep net (the NOR of the clear pulse and the configuration reset).
* Read path. In A0, bit 4 of a ``STATUS`` read is a constant 0, so the read mux has no term for it, but the read data
  register of bit 4 exists for the settings registers and the window data. The netlist also has the ``STATUS``
  address decode as one net (it serves bits 0 to 3 and the read error) and the read-accept term (an accepted read
  that is not a window read). A NAND2 of the two drives the select of a ``mux2_2`` in front of the bit 4 register's D
  input, which takes the flag when a ``STATUS`` read is accepted.
* Weak or distant drivers get a spare ``buf_4`` near their source, so the new loads leave the old paths alone.
* Each used spare flop goes into its chain just ahead of the nearest chain flop (lane chains for the hold-off flops,
  chain 4 for the flag). The scan check walks the chains from the database, so it has no order file to change.

The B0 constraints drop A0's ``set_max_delay`` on the slope register, because the 1.5 ns it held back is what the
hold-off mux spends.

Results
-------

No routed A0 database existed during this work (the route stage stopped on global-routing overflow), so the ECO ran
on a copy of the placed database, ``make b0-eco B0_START=build/b0/start/3_place.odb``. Timing is at ss with placement
parasitics and ideal clocks, worst setup slack of the paths through the reseed select:

.. list-table::
   :header-rows: 1

   * - lane
     - A0 (ns)
     - B0 (ns)
   * - 0
     - 2.015
     - 1.241
   * - 1
     - 2.594
     - 1.821
   * - 2
     - 2.179
     - 1.426
   * - 3
     - 2.076
     - 1.298

The mux costs 0.75 to 0.78 ns in every lane, inside the 1.5 ns held back. The flag's D has 4.72 ns of slack and the
read mux 13.05 ns. The same run reports no slew, capacitance or fanout violation.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - bench on the B0 RTL
     - ``make b0-bench``
     - lock, design and bench pass (16 of 16), the ``holdoff`` run checks 1,400 strain beats and ``saturation``
       9,040, with 39 of its ``STATUS`` reads between the bounds
   * - equivalence of the ECO netlist with the B0 RTL
     - ``make b0-equiv``
     - equivalent, exit 0, proof 104 s, 2 min 4 s for the target
   * - scan chains of the ECO database
     - ``tests/scan/netlist.tcl`` with ``CHECK_DB=build/b0/6_b0.odb``
     - chains 0 to 4 one flop longer, every chain walks from ``scan_out`` to ``scan_in``

Checks seen to fail
-------------------

* The B0 bench on A0's RTL fails ``holdoff`` (a strain value of region 1 differs) and ``saturation`` (bit 4 never
  set).
* With the hold-off flop on the free-running clock, ``holdoff`` fails.
* With the flag taken from the FIFO head instead of the FIFO write, ``saturation`` fails on the held beat.
* With the clear winning over a set in the same cycle, ``saturation`` fails, but only on the assertion in
  ``status_register``. The ports cannot show which of the two came first, because the interface gives no latency,
  so a gate-level run or a mutant without the assertion would pass the sweep.
* The equivalence script on a copy of the ECO netlist with the lane 0 mux inputs swapped ends with exit 2 (598
  registers without a partner), which is a failure.

Open
----

* The ECO has not run on a routed database, so its incremental routing, the router check and the extracted timing
  are untried, and ``[frozen]`` in ``signoff/paarl_se_b0.toml`` names an A0 final DEF that does not exist yet.
* No B0 sign-off beyond lock, design and bench, no GDS and no base-layer XOR.
* The scan-shift simulation has not run on the B0 netlist, and hold in scan shift through the new chain links is
  unchecked.
* The B0 bench replaces A0's ``tracker`` and ``gauge`` runs with ``holdoff`` and ``saturation``, which play the same
  cases, so the full-scale regions of A0's ``gauge`` run are not run on B0.
* The script uses one hold-off flop per lane, which serves ``LANES`` = 4 only.
