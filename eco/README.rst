Metal-only revision B0
======================

B0 adds the reseed hold-off to each lane's unwrap tracker and a sticky saturation flag to ``STATUS`` (bit 4), using
the spare cells that placement left in A0 and nothing else. What the two changes do at the ports and registers is
in Paarl-SE interface, Revision B0. A0's RTL, constraints and flow scripts are not touched: ``b0.patch`` holds the
RTL, bench, model, specification and constraint changes, and ``flow/eco_b0.tcl`` makes the change on A0's routed
database.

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
     - ``flow/eco_b0.tcl`` on ``build/paarl_se/6_final.odb`` (or ``B0_START``), then the GDS merge and a picture
   * - ``make b0-equiv``
     - proves ``build/b0/6_b0_equiv.v`` equal to the B0 RTL with the project's equivalence script
   * - ``make b0-checks``
     - ``b0-clock-report``, ``b0-spares``, ``b0-scan-sim`` and ``b0-reset-sim``: the project's clock report, spare
       check, scan-shift and reset-state simulations on the B0 database, with B0's constraints and RTL

The ECO writes ``6_b0.odb``, ``6_b0.def``, ``6_b0.v``, ``6_b0_equiv.v`` (the same netlist without the scan outputs,
which the RTL ties low), ``6_b0_slow.spef``, ``6_b0_fast.spef`` and ``6_b0.gds`` in ``build/b0``. Its report is
``build/b0/reports/eco_b0.txt``, and ``reports/scan_chains.txt`` gives the B0 chain lengths in the stitch report's
form. The checks read what the ECO left and write under ``build/b0`` (``netcheck/``, ``logs/``, ``reports/``).

The change in gates
-------------------

The script finds every net it needs by query and stops with an error when the netlist does not have the expected
structure.

* Hold-off, in each lane. The reseed net is the output of the one gate that ORs the registered low flag into the
  threshold comparison. Its loads move to a ``mux2_2`` from the tracker island, which passes the reseed, or the low
  flag alone when the hold-off flop is set. The hold-off flop (``sdfxtp_1``) takes the discontinuity register's D
  input, which is the reseed of a bin that is not a region's first. It joins the clock leaf of the tracker flop
  whose clock pin is nearest to its own, so it shares the tracker's gated clock. Where synthesis built the reseed
  inverted (lane 2), the mux takes the low flag through a spare inverter.
* Saturation flag. Two NOR2 gates and a NAND2 join the four clipped flags of the egress spine register, and a NAND2
  qualifies them with its valid bit, which is the FIFO write. The result crosses the spine through a buffer in each
  spine island on its way, about 930 um, to a ``sdfrtp_1`` beside the status register, whose D is formed by two NAND2
  gates from the clip and the register's existing keep net (the NOR of the clear pulse and the configuration reset).
  The flop joins the nearest leaf that carries the status register's own clock, because the nearest leaf of all is
  a gated one.
* Read path. In A0, bit 4 of a ``STATUS`` read is a constant 0, so the read mux has no term for it, but the read data
  register of bit 4 exists for the settings registers and the window data. The netlist also has the ``STATUS``
  address decode as one net (it serves bits 0 to 3 and the read error) and the read-accept term (an accepted read
  that is not a window read). A NAND2 of the two drives the select of a ``mux2_2`` in front of the bit 4 register's D
  input, which takes the flag when a ``STATUS`` read is accepted.
* Weak or distant drivers get a spare ``buf_4`` near their source, so the new loads leave the old paths alone.
* Each used spare flop goes into a chain just ahead of the nearest chain flop. The script walks the start's chains
  from ``scan_out`` and stops unless each hold-off flop lands in its lane's chain (0 to 3). The flag goes into chain
  4, which holds the core-clock registers outside the lanes. The B0 lengths are the stitch report's plus the joined
  flops, and the walk must first agree with the stitch report.

The B0 constraints drop A0's ``set_max_delay`` on the slope register, because the 1.5 ns it held back is what the
hold-off mux spends.

Routing and its checks
----------------------

Only the touched nets lose their wires. An incremental global route and a detailed route on met1 to met4 connect
them, and the router may move other wires to make way. By default the router cures antennas with diodes and
repeaters, which B0 cannot add, so the script allows it metal bridges alone. If a violation is left, a second round
of bridges follows. The spare islands hold no diode.

The script then fails, and writes no database, on any of these:

* an antenna violation (``check_antennas``), a router violation (``detailed_route -check_only``) or a net with two
  or more pins and no wire
* a li1 shape that was added or removed since the start. Path segments and patches on li1 fail outright. An mcon via
  that comes or goes passes only where its li1 pad lies inside the li1 of a pin that the net has or had, so the drawn
  li1 stays as it was. No routing layer lies below li1.
* an instance that was added, removed, moved, turned or given another master, or a change in the instance count

Extraction follows A0's final stage (the kit's max rules for slow, min for fast), and ``flow/gds.py`` merges the GDS
with the same arguments as A0's.

``check-spares`` has a B0 mode, chosen by ``SPARES_START_DEF``. A spare whose output drives a load counts as used
and must have every input driven by the design. The free spares keep A0's checks, every spare keeps the master,
origin and orientation that the start DEF gives it, and each used flop must sit on the leaf of the nearest other
clock pin of its clock. The report lists what is left of each kind. Without the variable, the output on the run 11
layout is the same, line for line, as before the B0 mode was added.

Results
-------

The figures are from the run 11 layout, with the B0 constraints of the working tree.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - value
   * - spare cells used
     - 24 of 3,420 (4 ``sdfxtp_1``, 1 ``sdfrtp_1``, 5 ``mux2_2``, 6 ``buf_4``, 3 ``nand2_2``, 2 ``nand2_4``, 2
       ``nor2_2``, 1 ``inv_2``)
   * - nets touched
     - 73
   * - antenna violations after routing
     - 0 (the router's cure put 9 metal bridges over 13 nets and no diode)
   * - router violations, unrouted nets
     - 0, 0
   * - li1 shapes added or removed outside pins
     - 0 of 498,982
   * - instances added, removed, moved or resized
     - 0 of 317,884
   * - run time of ``make b0-eco``
     - about 70 s with the GDS and the picture

Timing is read in the ECO's own session, with both corners loaded and the extracted parasitics of each revision.
Worst setup slack at ss of the paths through the reseed select:

.. list-table::
   :header-rows: 1

   * - lane
     - A0 (ns)
     - B0 (ns)
   * - 0
     - 1.539
     - 0.604
   * - 1
     - 2.132
     - 1.379
   * - 2
     - 2.030
     - 1.306
   * - 3
     - 2.051
     - 1.293

The mux costs 0.72 to 0.94 ns, inside the 1.5 ns held back, with lane 0 the dearest. The flag's D has 3.375 ns of
slack and the read mux 11.585 ns. The session reads the design's worst setup slack as 0.410 ns and its worst hold
slack as -0.078 ns (``u_hub.u_regfile.write_data[18]``, on ``cfg_clk``), and A0 reads the same in the same session.
That hold figure follows the 0.1 ns source latency window that the working tree's constraints put on ``cfg_clk``.
Without the window, a session at the fast corner alone reads 0.094 ns in both revisions, and sign-off reads 0.084 ns
with it (below), so the flow's own sessions do not yet time as sign-off does.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
   * - bench on the B0 RTL
     - ``make b0-bench``
     - lock, design and bench pass (16 of 16 bench items), the ``holdoff`` run checks 1,400 strain beats and
       ``saturation`` 9,040
   * - equivalence of the ECO netlist with the B0 RTL
     - ``make b0-equiv``
     - equivalent, exit 0, proof 153 s on 4 threads
   * - scan shift through all six chains
     - ``make b0-scan-sim``
     - ``SCAN SHIFT PASS``, chains of 5,789, 5,753, 5,753, 5,800, 1,389 and 227 flops, 375 unused spare flops outside
       the chains
   * - reset state
     - ``make b0-reset-sim``
     - ``RESET STATE PASS`` on the B0 RTL and on the B0 netlist, 74 edges checked in each
   * - spare cells
     - ``make b0-spares``
     - ``CHECK SPARES PASS``, 3,396 spares left, none moved, the five used flops each on their nearest leaf
   * - clock report
     - ``make b0-clock-report``
     - fails on the SRAM clock lead at ss (largest 0.715 ns against 0.7 ns, 4 of 12 pins), the same figures as A0
       (``sram-clock-lead`` in the pending list); 24,484 core clock register pins, 5 more than A0
   * - sign-off ``frozen``
     - ``signoff run signoff/paarl_se_b0.toml --only frozen``
     - pass, 8 of 8 items against the run 11 DEF: no cell added, removed, resized or moved, base layers, ports, pins
       and outline unchanged, the clock tree changed only by the 5 listed flops, 196 nets rerouted
   * - sign-off ``placement``
     - ``--only placement``
     - pass, 4 of 4 items
   * - sign-off ``antenna``
     - ``--only antenna``
     - pass, no net breaks an antenna rule
   * - sign-off ``routing``
     - ``--only routing``
     - pass, 6 of 6 items, 0 of 146,590 signal nets open, no short or rule violation
   * - sign-off ``macros`` and ``grid``
     - ``--only macros,grid``
     - pass, 7 of 7 items each
   * - sign-off ``slack`` and ``electrical``
     - ``--only slack,electrical``
     - pass, 48 of 48 and 19 of 19 items: setup 0.468 ns at ss and hold 0.084 ns at ff in ``func`` (A0 0.472 ns
       and 0.084 ns in run 11), hold 0.084 ns in ``scan_shift``
   * - sign-off ``power`` and ``ir``
     - ``--only power,ir``
     - pass, 334.5 mW on the workload at tt (A0 334.5 mW), static drop 6.37 mV (0.354%) on VDD as in A0
   * - sign-off ``structure`` and ``crossings``
     - ``--only structure,crossings,equiv``
     - pass, 7 of 7 and 5 of 5 items
   * - sign-off ``equiv``
     - the same run
     - error after 2,511 s: 73 of 24,711 registers undecided, all of them gauge product bits of the four lanes,
       which the ECO does not touch. The check compares the layout with ``files.synth``, here the equivalence
       script's fresh synthesis of the B0 RTL, whose gauge multipliers are built otherwise than in A0's synthesis.
   * - sign-off ``rtl``
     - ``--only rtl``
     - pass, 7 of 7 items: 23,855 of 24,711 registers' next states proved equal to the B0 RTL (A0 23,764 of 24,706),
       the gauge products among the rest, and no difference in 64 random runs of 20,000 cycles
   * - sign-off ``drc`` and ``lvs``
     - ``--only drc``, ``--only lvs``
     - pass, no marker from the kit's 236 rules with density, and 10 of 10 LVS items
   * - the rest of sign-off's timing
     - ``--only corners,parasitics,clocks,sdc,constrained,exceptions``
     - all pass but ``sdc``, which fails one item: the source latency window that the working tree's constraints
       put on ``cfg_clk`` replaces the measured latency of a generated clock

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
* With the router's default antenna cure, the ECO added one diode, and the layout had 317,885 instances. The script
  now allows bridges alone and counts the instances.
* The li1 and placement comparisons of ``flow/b0_checks.tcl``, on the run 11 database after a 1 um li1 jog was added
  to one net, an mcon via to another away from any pin and a spare mux moved by one site, named all three changes.
* ``make b0-eco B0_START=build/paarl_se/3_place.odb`` (in another ``B0`` folder) ends with ``B0 ECO FAIL: the start
  database has no routed wires`` and exit 1, and writes no database.
* ``check-spares`` in its B0 mode failed on an ECO in which lane 1's hold-off flop took the leaf of its scan
  neighbour rather than the nearest leaf pin (8.4 um away, on another leaf of the same gate). The script now picks
  the leaf by clock pin.
* The scan-shift simulation of the B0 netlist with A0's chain lengths fails on chains 0 to 4.
* Sign-off's ``frozen`` check with ``layers = ["li1"]`` failed on 99 mcon vias of the rewired nets, which is why li1
  is held by the script instead.

Open
----

* The B0 sign-off has run check by check, not as one whole run. Coverage, mutants, gate simulation and size have
  not run on B0.
* Sign-off's ``sdc`` check fails on the ``cfg_clk`` source latency of the constraints that B0 copies from A0, and A0
  fails it the same way with these constraints.
* Sign-off's ``equiv`` check cannot decide the gauge products against a fresh synthesis, although ``rtl`` passes.
  A reference synthesized with the constraints of A0's own synthesis may serve.
* ``make signoff`` runs ``b0-bench``, ``b0-eco`` and ``b0-equiv`` but not ``b0-checks`` yet.
* The base-layer XOR of the two GDS files is not part of this record.
* The clock report fails on the SRAM clock lead at ss, as A0 does.
* A second run of the ECO, after other changes to the shared flow settings, bridged 11 nets instead of 13 and read
  the lane slacks up to 0.015 ns higher, so the figures above belong to one run and the routes may differ on a
  rebuild.
* The B0 bench replaces A0's ``tracker`` and ``gauge`` runs with ``holdoff`` and ``saturation``, which play the same
  cases, so the full-scale regions of A0's ``gauge`` run are not run on B0.
* The script uses one hold-off flop per lane, which serves ``LANES`` = 4 only.
