35: release 1.2
===============

Run 82 was the release run of commit e039507: a fresh clone with the locked files beside it and an empty home folder,
built with ``make signoff SIGNOFF_FLAGS=--release`` alone on the machine, in 158 minutes (10:30 to 13:08). It rebuilt
A0 from synthesis, ran B0's ECO on A0's routed database, built C0 and D0 from synthesis, ran every project script on
each revision, and the whole sign-off run of each configuration with ``--release``. Lines of its log:

.. code-block:: text

   free-space: 68 GB free for build/, 40 GB needed
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS paarl_se: 30 passed; not applicable: frozen, rebuilt, levels, faults
   TIMING COMPARE PASS: 165 pairs within 2% of their mode's period, largest difference 0.569 ns
   b0-frozen: PASS, signoff/paarl_se_b0_frozen.toml is the table of these layouts
   b0-reseed: PASS, A0 holds the 1.5 ns reserve and B0 meets setup
   B0 XOR PASS
   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS paarl_se-b0: 31 passed; not applicable: rebuilt, levels, faults
   READBACK PASS: 12 checks
   MODEL COMPARE PASS: 3768 arcs in 3 corners, none kinder than the block by more than 10 ps
   READBACK PASS: 12 checks
   MODEL COMPARE PASS: 3768 arcs in 3 corners, none kinder than the block by more than 10 ps
   latency: C0 takes 36 cycles, B0 40, a change of -4 as expected
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS paarl_se_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   TIMING COMPARE PASS: 162 pairs within 2% of their mode's period, largest difference 0.485 ns
   READBACK PASS: 12 checks
   c0-abstract: PASS, A0's outline, pins and met5 strap ends
   c0-abstract-bad: the comparison fails on the moved pin of s_bin_tvalid
   make signoff-c0: every script and the C0 sign-off run passed
   latency: D0 takes 40 cycles, C0 36, a change of 4 as expected
   TRACKER PROOF PASS: 2 of 2
   PASS  lock         3 of 3 items passed, 0 s
   PASS  bench        16 of 16 items passed, 108 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS paarl_se_d0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   TIMING COMPARE PASS: 166 pairs within 2% of their mode's period, largest difference 0.597 ns
   READBACK PASS: 12 checks
   MODEL COMPARE PASS: 3768 arcs in 3 corners, none kinder than the block by more than 10 ps
   d0-abstract: PASS, A0's pin edges and order and the strap ends of signoff/paarl_se_d0_power.toml
   d0-abstract-bad: the comparison fails on the swapped strain data pins
   make signoff-d0: every script and the D0 sign-off run passed
   make signoff: every script and the four sign-off runs passed

Each release run compared its figures with ``runs/signoff.csv`` (run 31's rows for A0 and B0, run 59's for C0, run
79's for D0) and found all 16 within their bounds. The figures of its reports:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
     - C0
     - D0
   * - core clock period (ns)
     - 9.615
     - 9.615
     - 9.615
     - 8.0
   * - setup, hold (ns)
     - +0.074879, +0.056414
     - +0.08164, +0.056445
     - +0.187375, +0.083719
     - +0.034629, +0.044571
   * - power at tt, workload run (mW)
     - 315.60
     - 315.63
     - 247.33
     - 304.24
   * - static IR drop (worst rail)
     - 0.321%
     - 0.321%
     - 0.239%
     - 0.340%
   * - clock slew at register pins, tt (ps)
     - 129.2
     - 129.2
     - 135.4
     - 135.4
   * - synthesized cells
     - 110,842
     - 110,901
     - 119,794
     - 125,691
   * - cell area (um2)
     - 1,376,445
     - 1,376,445
     - 1,403,333
     - 1,514,183
   * - die (um)
     - 2047.92 x 2989.28
     - 2047.92 x 2989.28
     - 2047.92 x 2989.28
     - 2134.40 x 2989.28
   * - router and DRC violations
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The synthesized netlists and final DEF files are those of the working builds, byte for byte (first 12 hex digits of
their SHA-256): A0 fce8b9f1d7a6 and 99bcfbc2b0b6 and B0 7c13672a516e (run 31's, release 1.0 and 1.1), C0 4794cf6ec2dd
and 9ada7044e697 (runs 58 and 59, release 1.1), D0 c3584ee15f1f and 0ecb1f0f7156 (run 79's). So every figure of the
README's targets table stands for release 1.2 as its run gave it. Scan shift passed through A0's chains of 5,788,
5,752, 5,752, 5,799, 1,388 and 227 flops, B0's one longer in each lane chain and in chain 4, C0's of 5,364, 5,332,
5,332, 5,375, 1,389 and 227, and D0's of 5,946, 5,910, 5,910, 5,958, 1,389 and 227. The mutant proofs of A0 and B0,
and the C0 mutant tests on C0's and D0's copies, passed, each bad run failing as required. Commit e039507 is release
1.2; the commits after it change documents only.

The run's memory was not measured. It ran alone on the machine, as run 60 did.

Run 83 was ``.ci/run`` on a clean clone of e4046a8 (release 1.2 plus these documents) with an empty home folder:
``make ci`` passed in 22.4 minutes (1,343 s), with C0's and D0's flows through detailed routing, and its A0, B0, C0
and D0 netlists and DEF files had the hashes above.
