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
   * - ``make b0-reference``
     - writes ``build/b0/reference/paarl_se_b0.v``, sign-off's ``files.synth`` for B0, with ``flow/b0_reference.py``
       (section The reference netlist)
   * - ``make b0-frozen``
     - writes B0's ``[frozen]`` table from A0's and B0's final DEF with ``flow/b0_frozen.py`` and compares it with
       ``signoff/paarl_se_b0_frozen.toml`` (section The freeze)
   * - ``make b0-mutant-proofs``
     - the property proof of the surviving control mutant and its bad run on the B0 sources (record 19)
   * - ``make b0-mutant-tests``
     - the unit test of the lag product (mutant 13) and the capture command test (mutant 12) on the B0 sources, each
       passing there and failing on a copy with its mutant (``tests/b0_mutants/``, ``tests/regfile_mutants/``)
   * - ``make b0-cfg-reset-proof``
     - the configuration reset proof and its bad runs on the B0 sources (``tests/formal/``)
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

The B0 constraints drop A0's ``set_max_delay`` on the tracker's slope, step and discontinuity registers, which the
reseed select feeds, because the 1.5 ns it held back is what the hold-off mux spends.

The reference netlist
---------------------

Sign-off's equivalence check compares a revision's final netlist with its synthesized one. B0's final netlist is
A0's layout with the ECO, so every cone that B0 leaves alone still has A0's gates, while a fresh synthesis of the B0
RTL builds some of them with other gates: against one, the check left 40 gauge product registers of lanes 1 and 2
undecided (run 28), and against one that builds its operators as A0's synthesis did (``make b0-equiv`` passes A0's
choices file to the stage synthesis), 22 of lane 2 (run 29). The gauges are the same RTL in both revisions.

``flow/b0_reference.py`` therefore writes B0's reference from A0's synthesized netlist and that stage synthesis. A
state element (flip-flop, latch, clock gate or macro, by its instance name) is taken from the B0 synthesis when A0
has none of that name, or when the cones of its inputs reach other leaves (state element outputs, input ports and
tie cells) than A0's; its cones are copied with it, onto A0's nets at the leaves, and it drives A0's output nets.
A0's logic that then drives nothing is swept. Output ports must have the same leaves in both, or the script stops.
On run 28's netlists it took 142 elements from B0: the four hold-off flops and the saturation flag (new), and the
slope, step and discontinuity registers of each tracker and read data bit 4 (other leaves), with 1,998 cells, and
swept 1,944 of A0's.

The script proves nothing itself. The reference is tied to the B0 RTL through the ECO netlist: ``make b0-equiv``
proves the ECO netlist equal to the B0 RTL, and sign-off's ``equiv`` proves it equal to the reference. The project's
equivalence script did not decide the reference against the B0 RTL directly (its gauge products stayed open at the
840 s budget), so that proof is not part of the flow.

Routing and its checks
----------------------

Only the touched nets lose their wires. An incremental global route and a detailed route on met1 to met4 connect
them, and the router may move other wires to make way. By default the router cures antennas with diodes and
repeaters, which B0 cannot add, so the script allows it metal bridges alone. If a violation is left, a second round
of bridges follows. The spare islands hold no diode.

The script then fails, and writes no database, on any of these:

* an antenna violation (``check_antennas``), a violation in the router's own check of the routes, or a net with two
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

The figures are from run 28 (commit fb8817d), in which ``make signoff`` rebuilt A0 and ran the ECO on it, and equal
those of run 31, the release run of commit ba214b6, whose A0 and B0 netlists and DEF are run 28's byte for byte.

.. list-table::
   :header-rows: 1

   * - ECO figure
     - value
   * - spare cells used
     - 27 of 3,420: 4 ``sdfxtp_1``, 1 ``sdfrtp_1``, 5 ``mux2_2``, 9 ``buf_4``, 3 ``nand2_2``, 2 ``nand2_4``, 2
       ``nor2_2`` and 1 ``inv_2`` (for the read-accept term)
   * - nets touched
     - 78
   * - antenna violations, router violations, unrouted nets
     - 0, 0, 0
   * - li1 shapes added or removed outside pins
     - 0 of 460,042
   * - instances added, removed, moved or resized
     - 0 of 319,133

``make b0-reseed`` times the tracker's registers behind the reseed select at ss, one corner per session, with the
extracted SPEF of each revision and the B0 constraints, which hold nothing back. Worst setup slack in ns:

.. list-table::
   :header-rows: 1

   * - lane
     - A0, slope / step / discontinuity
     - B0, slope / step / discontinuity
   * - 0
     - 1.859 / 2.293 / 3.154
     - 1.514 / 1.473 / 2.051
   * - 1
     - 1.787 / 1.962 / 3.142
     - 1.626 / 1.618 / 2.183
   * - 2
     - 1.857 / 2.317 / 2.998
     - 1.490 / 1.500 / 2.214
   * - 3
     - 1.959 / 2.238 / 3.215
     - 1.907 / 1.430 / 2.370

A0 keeps at least 1.787 ns, more than the 1.5 ns that its constraints hold back, and the mux costs up to 0.84 ns.
The project's checks on B0 and the whole sign-off run of ``signoff/paarl_se_b0.toml`` are in the README and in the
run records (runs 28 and 31, records 15 to 18).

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
* Sign-off's ``frozen`` check with ``layers = ["li1"]`` failed on the mcon vias of the rewired nets (99 on run 11's
  layout, 72 nets on run 30's), which the requirements let B0 change. ``make b0-frozen`` now lists those nets under
  the freeze's ``except`` (section The freeze). It fails on a B0 DEF with one li1 wire added, on A0 against itself
  and on a committed table with one net left out.
* Before the saturation run played A0's full-scale regions, a mutant in lane 0's phase CORDIC survived B0's bench.

The freeze
----------

``signoff/paarl_se_b0_frozen.toml``, which ``signoff/paarl_se_b0.toml`` includes, holds B0's ``[frozen]`` table:
ports, clock tree, placement, base layers, pins, pin order, outline and the li1 layer, against A0's final DEF.
``flow/b0_frozen.py`` writes it. The used spare flops are listed under ``except`` as new sinks of the clock tree, and
so is every net that holds an mcon via at a place where the other revision has none, because the layer freeze
counts those vias as li1 changes. The script fails if any net's li1 wires differ, and ``make b0-frozen`` fails when
the committed table is not the one that the present layouts give. On run 30's layouts the table lists 72 nets with
287 via places new or gone, the 287 mcon polygons of the XOR, and the li1 pads of those vias are held by the ECO's
own check and the XOR.

Open
----

* B0's twelve bench runs replace A0's ``tracker`` and ``gauge`` runs with ``holdoff`` and ``saturation``. The
  saturation run plays the gauge case and then the full-scale regions of A0's gauge run.
* Sign-off's mutant check runs the locked bench only, so it still counts three survivors on B0: the control mutant
  of ``settings_sender.sv``, which changes a register that nothing at the ports can observe under the
  specification's clocks and reset lengths (``make b0-mutant-proofs`` proves it on the B0 sources, record 19), the
  lag product's clock gate enabled in every cycle in lane 0 (13) and the command registers of the register file
  loaded in every cycle but the command's start (12), which ``make b0-mutant-tests`` catches with tests of their own.
