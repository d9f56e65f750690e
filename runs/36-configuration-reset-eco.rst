36: the configuration reset mend, by an ECO of the register file
================================================================

The AXI4-Lite request registers sampled the raw ``cfg_rst_n`` pin, because the ready outputs that the pin gates also
formed the address, data and read takes. The register file was mended in every revision so that only the first
stage of the configuration reset synchronizer samples the pin, and a request acts on the third ``cfg_clk`` edge
after its handshake, by which time the synchronized reset has cleared anything that the falling pin caught. The
commit message of the mend gives the case edge by edge. This record covers the proof, the layouts and their checks.

Proof
-----

``make cfg-reset-proof`` on the mended A0 RTL:

.. code-block:: text

   CFG RESET PROOF PASS: 2 of 2
   CFG RESET BAD RUNS PASS: 2 of 2

The structure part lists every register that ``cfg_rst_n`` reaches in the hub: only
``u_hub.u_cfg_reset.u_sync.stage1`` and the five AXI4-Lite ready and valid outputs. The property part lets each
register that samples the pin in its falling cycle take either level and proves by k-induction that no command
reaches the core and no register changes after that cycle. On the RTL before the mend both parts fail: the structure
check lists 13 registers behind the pin, and the property has a counterexample. The bad runs (the pin back in the
write address handshake; a write acting on the edge after its handshake) fail as required.

Layouts
-------

Run 84 laid out new syntheses of the mended RTL from the start. A new synthesis draws a new layout: C0 ended at
-0.239 ns of setup and -0.018 ns of hold and D0 at -0.749 ns at the final stage, and A0 closed but its routing moved
the lane-2 reseed net that the B0 ECO finds by its structure. Run 85, the first ECO of A0, repaired setup on routed
wires with a margin of 0.1 ns, as the route stage does, and resized 1,013 cells of the unchanged lanes. Each revision therefore keeps its
signed-off placement and routes, and the register file takes the change by an ECO (``make eco``): the stages up to
routing build from the sources with the mend taken back out (``eco/cfg_reset_a0.patch``, ``eco/cfg_reset_c0.patch``),
which gave release 1.2's syntheses and routed DEF files byte for byte (A0 fce8b9f1d7a6 and 99bcfbc2b0b6, C0
4794cf6ec2dd and 9ada7044e697, D0 c3584ee15f1f and 0ecb1f0f7156), and the ECO stage brings the routed database to the
revision's own RTL.

The ECO trials, each judged at the final stage's extraction (setup, hold):

.. list-table::
   :header-rows: 1

   * - run
     - change
     - A0
     - C0
     - D0
   * - 86
     - new cones as synthesis sized them, old cells locked in legalization, repair on routed wires at 0 ns with
       every cell free
     - -6.189, +0.047 (slews up to 3.79 ns: one new gate drove about 120 register enables)
     - +0.187, +0.084
     - +0.004, +0.042
   * - 87
     - slew, load and setup repair of the new logic at their first places, old cells and nets held
     - +0.070, +0.052; 13 pins at 1.00 to 1.01 ns of slew (new flops' scan enables on the port's own net)
     - +0.172, +0.082
     - +0.010, +0.038
   * - 88
     - scan enables from the chain neighbour; repair on routed wires held to the new logic
     - -0.897 on routed wires, stopped
     - +0.187, +0.084, 2 slew pins
     - +0.010, +0.038
   * - 89
     - new cells legalized before their repair, 20% slew and load margins
     - -1.496 on routed wires, 283 pins at limits after 24 rounds, stopped
     - +0.117, +0.084
     - -0.022, +0.037
   * - 90
     - repair on routed wires free again, to 0.05 ns, with the other paths' slack kept (not spent for area)
     - +0.068, +0.050
     - +0.190, +0.078
     - 0.000, +0.037 (``rst_n`` to ``m_strain_tvalid``)
   * - 91
     - port leaves taken from the buffer tree's net that fed the old logic; D0's synthesis of its own RTL with timed
       ports; revised nets of an old net's function, by 128 random simulation words, taken from the routed netlist
     - not run
     - not run
     - -0.366 (read data from ``s_axil_araddr``, 4.0 ns short at placement before repair)
   * - 92
     - the deepest of equal old nets taken (a shallower one had skipped hold buffers: A0's command_valid at 0.000 ns
       of hold); speed priced at 30% of area in the ECO's repair
     - +0.073, +0.052
     - +0.187, +0.057
     - -0.209, +0.018
   * - 93
     - new cells drawn to their neighbours' mean in 20 rounds before legalization
     - +0.074, +0.053
     - +0.128, +0.042
     - +0.023, +0.014
   * - 94
     - hold repair of the new logic on the placement at 0.1 ns
     - +0.074, +0.050; NOT-EQUIVALENT to the RTL
     - +0.139, +0.084
     - +0.025, +0.045
   * - 95
     - old nets taken only where the truth tables over at most 14 leaves are equal
     - +0.073, +0.058; NOT-EQUIVALENT to the RTL
     - +0.187, +0.084
     - +0.033, +0.045
   * - 96
     - elements and ports with the same leaves compared by function too
     - +0.071, +0.061; EQUIVALENT (736 s)
     - +0.165, +0.084; EQUIVALENT (57 s)
     - +0.026, +0.032; EQUIVALENT (33 s)

In run 86 the routed repair, left free at 0 ns, also gave the slack of unchanged paths away for area, and C0's
worst path fell from +0.187 to +0.172 ns in run 87. From run 90 the repair only takes paths under its margin and
keeps the others' slack. D0's read data paths from ``s_axil_araddr`` have 7.4 ns of the 16 ns ``cfg_clk`` period
after the port budget, and the copied cones came out 4 ns short at their first places: the new cells had been
placed one at a time at the mean of their placed neighbours, so chains of new logic spread out and took inverter
pairs on their long wires. Twenty rounds of that mean over all new cells drew the chains together.

Run 94's A0 netlist failed the equivalence proof at ``s_axil_wready``, with 175 points apart. The random words had
matched nets that differ only where a wide address decode is true, which 128 random patterns almost never set, so
the copies took old nets of another function. From run 95 an old net stands in for a revised one only where both
have the same leaves, at most 14, and the same truth table over them, which is exact, and the equivalence proof of
each final netlist still judges the whole.

Run 95's A0 netlist failed again at ``s_axil_wready``: ``write_address_full`` still took a write while the pin was
low. Its new cone reads the same leaves as the old one, because in scan mode the register file's reset is the pin
itself, so the pin stays among the leaves of every handshake register, and the ECO had judged a change by the leaves
alone. From run 96 an element or output port with the same leaves is also compared by function, exactly up to 20
leaves and by 4,096 random patterns above (43 more elements in A0, among them the write address and data registers
and the response flag). The reference netlist for sign-off takes every element of the register file from the
revised synthesis.

Checks and sign-off
-------------------

Run 97 was ``make signoff SIGNOFF_FLAGS=--record`` on the working build of a7772fe (run 96's layouts). A0's project
scripts passed, its equivalence proof among them (EQUIVALENT, 1,615 s with another run beside it), and sign-off's
``electrical`` check failed:

.. code-block:: text

   fail port_buffers: 3 ports meet logic with no buffer or pad between: s_axil_araddr[13], s_axil_araddr[8], s_axil_araddr[9]

Those ports' own buffers had been named ``load_slew*`` by placement's repair, and the ECO script looked for buffers
named ``input*``, so the copied address decode hung on the ports themselves. The run was stopped. The script now
takes a port's one load besides antenna diodes and antenna loads as its buffer, whatever its name, and stops on a
port without one; C0's and D0's edits came out unchanged, and A0's changed only there (run 100: +0.072 ns of setup
and +0.058 ns of hold at the final stage).

Run 98, a CI rehearsal of 7cc5bfd on a clean clone, was stopped in A0's equivalence proof after 1,783 s, when two
sign-off runs beside it left the machine under 1 GB of free memory. Runs 101 (D0's sign-off beside C0's) and the
B0 equivalence proof and base-layer XOR were stopped for the same reason.

Run 99, ``make signoff-c0 SIGNOFF_FLAGS=--record`` on 7cc5bfd's files and run 96's C0 layout:

.. code-block:: text

   equiv 6_final: EQUIVALENT (exit 0) ... proof 57 s
   C0 MUTANT TESTS PASS: 4 of 4
   CFG RESET PROOF PASS: 2 of 2 on /var/cache/paarl_se/build/c0/src
   PASS  slack        48 of 48 items passed, 1318 s
   PASS  drc          3 of 3 items passed, 3115 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS paarl_se_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ABSTRACT COMPARE PASS: 0 differences in outline and pins
   make signoff-c0: every script and the C0 sign-off run passed

C0: setup +0.166 ns (lane 2's window difference), hold +0.084 ns, 247.0 mW at tt, IR drop 0.239%, clock slew 144.3 ps
at register pins at tt, tiles at most 64.8%, scan chains of 5,364, 5,332, 5,332, 5,375, 1,389 and 232 flops, 90% of
mutants (survivors 6, 12 and 30, 9 set aside) and 95% of control mutants (93 survives).

Run 102 ran A0's project scripts on run 100's layout: scan shift, reset state, the mutant proof, the capture command
test, the configuration reset proof, the spare cells and the clock report passed; the equivalence proof was stopped
at 1,422 s for memory, so run 100's A0 netlist has no verdict of the project's proof (run 96's, which differs in the
four address bits' port nets, was EQUIVALENT). Run 103 ran B0's ECO on run 100's A0 and B0's scripts: the freeze
table (116 nets, written to ``signoff/paarl_se_b0_frozen.toml``), clock report, spare cells, scan shift, reset state,
mutant proof and tests, configuration reset proof, reseed reserve and reference netlist passed; ``b0-equiv`` and
``b0-xor`` were stopped for memory.

Run 104 was ``signoff run signoff/paarl_se.toml --record`` on run 100's A0 layout, beside D0's sign-off run. The
kernel's out-of-memory killer stopped it after 1,426 s, with 23 checks passed and none failed (lock, design, size,
bench, grid, structure, placement, macros, antenna, coverage, crossings, equiv, mutants, parasitics, electrical,
corners, slack, gatesim, exceptions, constrained, clocks, sdc and power); routing, ir, rtl, lvs, drc and the goals
were not reached, so A0 is not signed off on this layout and its rows of ``runs/signoff.csv`` stay release 1.2's.
``make timing-compare`` after it passed on the flow's own reports.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 376 s
   PASS  slack        48 of 48 items passed, 402 s
   PASS  power        4 of 4 items passed, 971 s
   Out of memory: Killed process 2951 (python3) total-vm:15637832kB, anon-rss:11510072kB

Run 105 was ``make signoff-d0 SIGNOFF_FLAGS=--record`` on run 96's D0 layout, after C0's run and beside A0's:

.. code-block:: text

   equiv 6_final: EQUIVALENT (exit 0) ... proof 33 s
   D0 MUTANT TESTS PASS: 4 of 4
   CFG RESET PROOF PASS: 2 of 2 on /var/cache/paarl_se/build/d0/src
   PASS  lvs          10 of 10 items passed, 2075 s
   PASS  drc          3 of 3 items passed, 2943 s
   SIGNOFF PASS paarl_se_d0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

D0: setup +0.026 ns (``rst_n`` to ``m_strain_tvalid``), hold +0.032 ns, 303.8 mW at tt, IR drop 0.339%, clock slew
148.4 ps at register pins at tt (at ``u_hub.u_regfile.write_wait[1]``, one of the ECO's flops, against 150 ps), scan
chains of 5,946, 5,910, 5,910, 5,958, 1,389 and 232 flops, 93.3% of mutants (survivors 6 and 12) and 95% of control
mutants (92 survives).

Run 107 was ``make equiv`` on run 100's A0 netlist with the machine to itself after D0's run: the proof was still
searching at 1,260 s when the session ended, so it was stopped without a verdict. The equivalence budget is now
4,800 s, so that ``make ci`` waits for it.

Run 108 was ``signoff run signoff/paarl_se.toml --record`` on 97b95d4's files and run 100's A0 layout, with the
machine to itself (27 GB at its peak):

.. code-block:: text

   PASS  slack        48 of 48 items passed, 532 s
   PASS  ir           2 of 2 items passed, 988 s
   PASS  routing      6 of 6 items passed, 1095 s
   PASS  rtl          7 of 7 items passed, 1312 s
   PASS  lvs          10 of 10 items passed, 1478 s
   PASS  drc          3 of 3 items passed, 2290 s
   SIGNOFF PASS paarl_se: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A0: setup +0.073 ns, hold +0.058 ns, 315.3 mW at tt, IR drop 0.321%, clock slew 136.6 ps at register pins at tt,
no router or DRC fault, 96.7% of mutants (11 survives) and 95% of control mutants (91 survives). The sign-off run
excepts 318 endpoints, against 498 before the mend, because the crossing waiver from ``cfg_rst_n`` is gone. The clock
report puts ``cfg_clk`` 0.129 ns after ``core_clk`` at the hub at ss (limit 0.15 ns), against 0.072 ns before the
ECO; the cause was not traced.

Run 109, ``signoff run signoff/paarl_se_b0.toml --record`` on run 103's B0 layout, failed its ``size``, ``equiv`` and
``gatesim`` checks at once: synthesis of the reference netlist stopped on an instance name given twice.

.. code-block:: text

   ERROR gatesim      12 of 13 items passed, 1005 s
         error synth/build: yosys exited with 1: .../paarl_se_b0.v:713098: ERROR: Cannot add cell
         `\b0_cell__131143_' because a cell with the same name was already created at .../paarl_se_b0.v:708276

B0's reference is written by ``flow/b0_reference.py`` from A0's reference, and since the ECO that netlist already
holds the register file's copies under the script's ``b0_`` prefix, so a copy from the B0 synthesis could take the
same name. The script now takes ``--prefix`` (``b0_metal_`` for B0), and stops on an instance or net name that would
stand twice; ``make b0-reference-bad`` runs it with the old prefix and requires that stop. A0's reference written by
the fixed script is byte for byte the one that run 108 signed off. The run was stopped after the error, and run 111
repeated it on the new reference:

.. code-block:: text

   PASS  equiv        6 of 6 items passed, 554 s
   PASS  frozen       9 of 9 items passed, 1081 s
   PASS  gatesim      24 of 24 items passed, 1225 s
   PASS  lvs          10 of 10 items passed, 2580 s
   PASS  drc          3 of 3 items passed, 3528 s
   SIGNOFF PASS paarl_se-b0: 30 passed; not applicable: rebuilt, levels, faults, record

B0: setup +0.080 ns, hold +0.058 ns, 315.3 mW, IR drop 0.321%, 93.3% of mutants (12 and 13 survive) and 95% of
control mutants (91 survives).

Run 110 was ``make equiv`` on run 100's A0 netlist beside run 111: EQUIVALENT after 4,276 s of the 4,800 s budget.
Run 112 was ``make b0-equiv``: EQUIVALENT in 121 s. Run 114 ran ``make b0-xor``, which passed every layer from the
wells to li1 (552 s), ``make b0-xor-bad``, whose moved cell and added li1 square both failed as required, and ``make
timing-compare``, which found the flow's 166 path pairs within 2% of their mode's period of sign-off's (largest
difference 0.575 ns).

Run 115 wrote and read back A0's and B0's hand-off views on these layouts (``make handoff``, ``make handoff
REVISION=b0``): 12 of 12 read-back checks and the model comparison (3,768 arcs in 3 corners) passed on each, and C0's
and D0's abstracts still compare equal to A0's new views in outline, pins and strap ends.

The layout scripts still called some of the layout tool's own options directly. They now call procedures in
``tools/pnr_options.tcl``, and every layout stage counts the hook files among its inputs, so every stage ran again in
run 113, a CI rehearsal (``.ci/run``) on a clean clone of d5ff4e4 with an empty home folder. It passed in 7,247 s,
and every netlist, routed DEF, ECO DEF and reference netlist of A0, C0 and D0, and B0's DEF, netlist and reference,
came out byte for byte as the files that runs 108, 111, 99 and 105 signed off:

.. code-block:: text

   A0  5_route.def 99bcfbc2b0b6  5_3_eco.def 384d01cd90b9  5_3_reference.v 71cc749a27c7
   C0  5_route.def 9ada7044e697  5_3_eco.def d1c679039e81  5_3_reference.v b2e0319c7ed0
   D0  5_route.def 0ecb1f0f7156  5_3_eco.def b1a183803a8d  5_3_reference.v 0648e4d4e868
   B0  6_b0.def 2462a21a7f53     6_b0.v 0df850fbb24a        paarl_se_b0.v 4ba3f887843f

A0's equivalence proof took 4,068 s of the rehearsal, against 736 s on run 96's netlist, so its budget is now 6,000 s,
which keeps ``make ci`` within about 155 minutes at the worst. Run 116 tried a stage synthesis that follows the base
synthesis' operators, as B0's proof does (``-like``, 526 of 529 operators followed): it was still searching at
1,380 s, no faster, and was dropped. Why the proof of run 100's netlist takes five times run 96's was not found.

A later scan of every layout script's commands against OpenROAD's own ``help`` found one more option of the layout
tool's own, the tap command's ``-row_min_height`` in ``flow/floorplan.tcl``, which now stands behind a procedure in
``tools/pnr_options.tcl`` as well. Run 117 ran the floorplan stage of A0, C0 and D0 on it: its three DEF files
(``2_1_floorplan``, ``2_2_scan``, ``2_floorplan``) are byte for byte those of run 113 for each revision, and the later
stages read nothing else that changed.
