Runs
====

One row per run that decided something. Timing is at ss 1.60 V 100 C with 5% OCV and 0.3 ns setup uncertainty; before the clock tree the clocks are ideal. Area is the standard-cell area (flops counted as scan flops) without the macros.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - area (mm2)
     - record
   * - 01
     - 328f9c5, RTL not yet committed
     - placement
     - +0.313
     - 0
     - not run
     - not run
     - not run
     - 102,621
     - 1.169
     - `01-first-placement.rst`
   * - 02
     - 6348b15
     - placement
     - +0.425
     - 0
     - not run
     - not run
     - not run
     - 109,642
     - 1.25
     - `02-lag-branch-and-loop-bound.rst`
