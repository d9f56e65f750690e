19: Proofs of the two surviving control mutants, and CI's disk and Python
=========================================================================

The two control mutants
-----------------------

Mutants 92 (``settings_sender.sv:52``, the stale bit cleared instead of set in the configuration reset) and 96
(``axil_regfile.sv:378``, ``window_bin`` loaded on every ``cfg_clk`` edge instead of at the read request) survive the
bench on both revisions (record 18). Record 18 gives the reasons, which rested on proofs that were not kept. They are
now property proofs in ``tests/formal/``, run by ``make mutant-proofs`` on the A0 sources and ``make
b0-mutant-proofs`` on the B0 sources, and both targets are part of ``make ci`` and ``make signoff``.

Each proof builds a miter of the original unit and a copy that the driver mutates by an exact text substitution, as
sign-off's mutated netlist has the change. The two copies start from one arbitrary state with every register equal
to its twin and take the same inputs. One step is half a core period, and ``cfg_clk`` rises on every second rising
edge of ``clk``, as the opening of Paarl-SE interface gives it. The reset lengths are those of its section Resets.
Scan mode is held off.

.. list-table::
   :header-rows: 1

   * - mutant
     - unit
     - assumed
     - asserted
   * - 92
     - settings sender and ingress (the ingress is the only reader of ``settings_stale``)
     - a core reset of 16 cycles at power-up; the configuration reset and later core resets are free
     - every output of both units equal, the settings bus and beat payloads while their valid is high
   * - 96
     - hub (register file, command receiver, settings sender, status register, window request)
     - both reset pins low for at least their minimum lengths (16 ``clk`` and 8 ``cfg_clk`` cycles) at power-up
       and at every later assertion; the AXI4-Lite and lane inputs are free
     - every hub output equal, ``bresp``, ``rdata`` and ``rresp``, the settings bus and the window request payload
       while their valid is high

Every register pair that the mutant does not change is asserted equal too, which gives k-induction its invariant.
Both proofs are unbounded (k-induction at 24 steps; 16 were enough). Each has a bad run that weakens one assumption
against the specification and must end in a counterexample: for 92 the ingress holds one cycle after
``settings_stale`` instead of two, and for 96 the core reset may last one cycle.

On commit a792ef3 (``make mutant-proofs b0-mutant-proofs``, 118 s for all eight runs):

.. code-block:: text

   mutant 92: PASS, outputs and 37 of 39 register pairs equal (settings_stale, settle free), k-induction at depth 24 steps, 41 s
   mutant 96: PASS, outputs and 48 of 50 register pairs equal (window_bin, win_req_bin free), k-induction at depth 24 steps, 3 s
   mutant 92 bad run (ingress holds for one cycle after settings_stale instead of two): FAIL as required, counterexample at step 35 (17.5 clk cycles)
   mutant 96 bad run (rst_n may be low for one clk cycle instead of 16): FAIL as required, counterexample at step 47 (23.5 clk cycles)

B0 gives the same, with 49 of 51 pairs for mutant 96 (the saturation flag is the extra register), after ``b0.patch``
connects the hub's new ``strain_clipped`` input in the harness. The driver was also seen to fail with a 5 s time-out,
with a path that has no Yosys, SBY or solver, with the mutated line changed so that its text no longer matches ("found
0 times, not once"), and at an induction depth of 8 (UNKNOWN). The equivalence checker, tried first, reported both
mutants different (``tools/README.rst``, Mutant proofs), because its job has no place for the clock relation and the
reset lengths.

What the proofs leave out: the clocks are ideal and without skew, inputs may change at any half-cycle step (more than
the environment does), nothing is claimed in the first 16 cycles of the power-up reset, scan mode is not covered, and
the harness's clock gate is a behavioural model of ``sdlclkp_1`` rather than the kit's cell model. No cover property
shows that the assumptions can be met; the two bad runs are the only evidence. Sign-off's mutant check still counts
both as survivors (control score 90% against its 70% bar).

CI
--

The CI run of d4c4891 stopped after 437 s, when the route stage wrote its database to a full disk:

.. code-block:: text

   [ERROR ODB-0172] cannot write the database: No space left on device (os error 28)
   Error: route.tcl, 206 ODB-0172

The machine's disk held the build folders of earlier runs, with 1.5 GB free. ``make ci`` and ``make signoff`` now
start with ``make free-space``, which fails unless the disk that holds ``build/`` has 8 GB free (24 GB for ``make
signoff``). A clean build took 4.3 GB under ``make ci`` and 13 GB under ``make signoff`` (run 31). With
``FREE_GB=100000`` it failed as it should.

A CI rehearsal with the system's directories alone on the path (run 32, commit 6b6b09a) found the system's Python
externally managed, so ``pip`` refused to install pytest and docutils. ``.ci/run`` now puts the missing modules into a
virtual environment under ``build/`` that also sees the system's packages, and the rehearsal passed in 18.6 minutes.
Its synthesized netlist and final DEF have the hashes of run 31's (``fce8b9f1d7a6`` and ``99bcfbc2b0b6``).

The rehearsal of bb69c04 (run 33, the usual path, empty home folder), with the mutant proofs of both revisions in
``make ci``, passed in 23.7 minutes:

.. code-block:: text

   free-space: 73 GB free for build/, 8 GB needed
   MUTANT PROOFS PASS: 2 of 2
   BAD RUNS PASS: 2 of 2
   b0-frozen: PASS, signoff/paarl_se_b0_frozen.toml is the table of these layouts
   real    23m43.575s

Run 34: the release run after these changes
-------------------------------------------

Commit 5c482bc, cloned afresh with an empty home folder, built with ``make signoff SIGNOFF_FLAGS=--release`` in 98
minutes, the free-space check and both revisions' mutant proofs among its steps. The synthesized netlist, A0's final
DEF and B0's DEF have run 31's hashes (``fce8b9f1d7a6``, ``99bcfbc2b0b6``, ``7c13672a516e``), and the figures are
run 31's:

.. code-block:: text

   free-space: 85 GB free for build/, 24 GB needed
   MUTANT PROOFS PASS: 2 of 2
   BAD RUNS PASS: 2 of 2
   SIGNOFF PASS paarl_se: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS paarl_se-b0: 31 passed; not applicable: rebuilt, levels, faults
   make signoff: every script and both sign-off runs passed
