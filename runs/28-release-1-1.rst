28: release 1.1
===============

Run 60 was the release run of commit eda207e: a fresh clone with the locked files beside it and an empty home folder,
built with ``make signoff SIGNOFF_FLAGS=--release`` alone on the machine, in 109 minutes. It rebuilt A0 from
synthesis, ran B0's ECO on A0's routed database and built C0 from synthesis, ran every project script on each, and
the whole sign-off run of each configuration with ``--release``:

.. code-block:: text

   free-space: 80 GB free for build/, 32 GB needed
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
   READBACK PASS: 12 checks
   latency: PASS, C0 takes 36 cycles and B0 40, 4 fewer
   PASS  lock         3 of 3 items passed, 0 s
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS paarl_se_c0: 30 passed; not applicable: frozen, rebuilt, levels, faults
   TIMING COMPARE PASS: 162 pairs within 2% of their mode's period, largest difference 0.485 ns
   READBACK PASS: 12 checks
   c0-abstract: PASS, A0's outline, pins and met5 strap ends
   make signoff: every script and the three sign-off runs passed

Each release run compared its figures with ``runs/signoff.csv`` (run 31's rows for A0 and B0, run 59's for C0) and
found all 16 within their bounds:

.. list-table::
   :header-rows: 1

   * - figure
     - A0
     - B0
     - C0
   * - setup, hold (ns)
     - +0.074879, +0.056414
     - +0.08164, +0.056445
     - +0.18738, +0.083719
   * - power at tt, workload run (mW)
     - 315.6
     - 315.63
     - 247.33
   * - cell area (um2)
     - 1,376,400
     - 1,376,400
     - 1,403,300
   * - synthesized cells
     - 110,840
     - 110,900
     - 119,790

(Figures as the run prints them, to five digits.) The synthesized netlists and final DEF files are those of the
working builds: A0 fce8b9f1d7a6 and 99bcfbc2b0b6 (run 31's), B0 7c13672a516e (run 31's), C0 4794cf6ec2dd and
9ada7044e697 (runs 58 and 59). Every project script passed on all three revisions, scan shift with A0's chains of
5,788, 5,752, 5,752, 5,799, 1,388 and 227 flops, B0's one longer in each lane chain and in chain 4, and C0's of
5,364, 5,332, 5,332, 5,375, 1,389 and 227. With the lock beside the checkout the lock check applied this time, where
release 1.0's checkout had none. Commit eda207e is release 1.1; the commits after it change documents only.

Run 61 was ``.ci/run`` on a clean clone of e01a08a with an empty home folder: ``make ci`` passed in 16.9 minutes, with
C0's flow through detailed routing, and its A0, B0 and C0 netlists and DEF files had the hashes above.
