18: li1 in B0's freeze, B0's bench, and the release run (run 31)
=================================================================

li1 in the freeze
-----------------

The requirements keep diffusion through li1 and licon fixed in B0 and let it change mcon and met1 upward. Sign-off's
layer freeze of li1 also counts the mcon vias that stand on li1, so until this record ``signoff/paarl_se_b0.toml``
left li1 out of ``[frozen]`` and li1 was held by the ECO's own check and the XOR (record 15). On run 30's layouts the
freeze with ``layers = ["li1"]`` still failed:

.. code-block:: text

   FAIL  frozen       8 of 9 items passed, 145 s
           fail layer/li1: 72 changes: _002516_ (L1M1_PR new at 1177.83 1518.27), _009074_ (L1M1_PR new at
           1943.73 1045.67), _044926_ (L1M1_PR new at 764.75 1590.69), ... and 67 more

Every change is an mcon via. The freeze's own ``except`` takes the names of changes that are allowed, as it does for
the spare flops that join the clock tree, so ``flow/b0_frozen.py`` now writes B0's whole ``[frozen]`` table, li1
included, into ``signoff/paarl_se_b0_frozen.toml``. It reads the routed nets of A0's and B0's final DEF, fails if any
net's li1 wires differ, and lists each net that holds an mcon via at a place where the other revision has none.

A first version compared each net's vias with its own vias in A0. It listed 83 nets, and sign-off answered that 11
of the names matched no change (``_001083_``, ``_001651_``, ``_042954_``, ``clknet_leaf_1__000822_``, ``net23704``
and 6 more). On ``_001083_`` the new via lands on the input of a spare ``buf_4``, where A0 had the via of the spare's
tie net, so li1 as drawn is the same. The script now compares via places over all nets: 72 nets with 287 places new
or gone, the same 287 mcon polygons that the XOR counts. With that table:

.. code-block:: text

   PASS  frozen       9 of 9 items passed, 133 s
           note: clock_tree: frozen.except allows 5 changes
           note: layer/li1: frozen.except allows 72 changes

``make b0-frozen`` writes the table from the present layouts and fails when the committed one differs, so a later
layout cannot pass against a stale list. The script failed on a B0 DEF with one li1 segment added (``li1 wires differ
on 1 nets``) and on A0's DEF against itself, and the target failed on a committed table with one net left out.

B0's bench
----------

Run 30's mutant runs left survivor 28 on B0 alone (``cordic_vector.sv:97``, lane 0's ``y`` stuck at 1 in an
iteration), because B0's twelve bench runs replace A0's gauge run with the saturation run. The saturation run now
plays A0's full-scale regions after the gauge case and reads and clears ``STATUS`` again, appended regions carry
their clip flags for the saturation monitor, and the bench's stepping model applies the hold-off. Sign-off's bench,
coverage and mutant checks on B0 then gave 16 of 16 runs, 100% of mutants (96.7% before) and 90% of control mutants;
mutant 28 fails the saturation run (``BENCH FAIL saturation: case gauge strain beat 816 ... flags 0111, expected 0
flags 0101``). With the clip flags left unset, the saturation run fails on the monitor. The longest B0 run took 0.79 s.

Two control mutants survived on both revisions in runs 28 and 30, and still do:

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why no test at the ports sees it
   * - 92
     - ``settings_sender.sv:52``, the stale bit cleared instead of set in the configuration reset
     - the ingress ORs the synchronized configuration reset into its hold and holds two cycles more after it, and the
       sender sets the bit again before that ends
   * - 96
     - ``axil_regfile.sv:378``, the window address loaded on every ``cfg_clk`` edge instead of at the request
     - the core samples the address one core cycle after the request, before the next ``cfg_clk`` edge; only a core
       reset shorter than the specification's minimum could show the difference

Both reasons were checked with property proofs of the original against the mutated module (the sender with the
ingress's hold logic, and the hub with the specification's clock relation and minimum reset lengths) in a scratch
folder with the open formal tools; the proofs are not kept in the project, and sign-off's own attempt to prove
them equal gave up at its time limit, so it counts them as survivors. The control-mutant score, 90%, stays above
its 70% bar.

Run 31: the release
-------------------

Commit ba214b6, cloned afresh with the shared lock beside it and an empty home folder, built with ``make signoff
SIGNOFF_FLAGS=--release`` in 97 minutes (run 30 took 74; B0's DRC took 2,450 s against 1,691 s, for no cause that
we traced). Every script passed, ``make b0-frozen`` among them (``signoff/paarl_se_b0_frozen.toml is the table of these
layouts``), and both release runs compared their figures with run 28's record:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 256 s
   PASS  drc          3 of 3 items passed, 1882 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS paarl_se: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed, 427 s
   PASS  frozen       9 of 9 items passed, 759 s
           note: layer/li1: frozen.except allows 72 changes
   PASS  drc          3 of 3 items passed, 2450 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS paarl_se-b0: 31 passed; not applicable: rebuilt, levels, faults

The synthesized netlist, the placed and final DEF of A0 and B0's DEF and netlist have run 28's hashes (record 17),
so the layout figures are unchanged. B0's bench figures are 16 of 16 runs, 98.6% lines, 98.7% branches, 100% of
mutants and 90% of control mutants. The hand-off read-back passed its ten checks on both revisions.
