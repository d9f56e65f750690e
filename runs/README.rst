Runs
====

One row per run that decided something. Timing is at ss 1.60 V 100 C with 5% OCV and 0.3 ns setup uncertainty, and hold at the worst corner; before the clock tree the clocks are ideal. From run 04 on, timing, DRC and area are the whole sign-off run's, with its own extraction. Overflow is global routing's after repair. Cells are the synthesized count; area is the standard-cell area (flops counted as scan flops) without the macros, at placement for runs 01 and 02 and in the final layout from run 04.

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
   * - 03
     - working tree before 345a25c
     - global route, then detailed route
     - -0.045 at global route
     - -0.320
     - +0.110
     - 7,365 at the first route, 3 after the fixes
     - 149 (router)
     - 108,184
     - not recorded
     - `03-first-global-route.rst`
   * - 04
     - working tree before 345a25c
     - GDS, whole sign-off
     - -0.088
     - -0.431
     - +0.094
     - 3 over the cut, none short
     - 18 (KLayout npc.2), router 0
     - about 108,500
     - 1.433
     - `04-first-signoff.rst`
   * - 05
     - working tree after 345a25c
     - GDS, whole sign-off
     - +0.384
     - 0
     - +0.079
     - 16 over the cut, none short
     - 0
     - 108,172
     - 1.518
     - `05-second-signoff.rst`
   * - 06
     - working tree after 345a25c
     - GDS, whole sign-off
     - +0.114
     - 0
     - +0.080
     - 16 over the cut, none short
     - 0
     - 108,172
     - 1.511
     - `05-second-signoff.rst`
   * - 07
     - working tree after 93d8832
     - GDS, whole sign-off
     - +0.274
     - 0
     - +0.091
     - 16 over the cut, none short
     - 0
     - 108,172
     - 1.434
     - `06-final-signoff.rst`
   * - 08
     - b3f26da
     - GDS; whole sign-off cut off when the machine stopped
     - +0.164 at the flow's extraction
     - 0
     - +0.062 at the flow's extraction
     - none short
     - router 0
     - 108,172
     - not recorded
     - `06-final-signoff.rst`
   * - 09
     - e517f55
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.215
     - 0
     - +0.066
     - none short
     - 0
     - 108,172
     - 1.444
     - `06-final-signoff.rst`
   * - 10
     - 1b629c2
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.586
     - 0
     - +0.077
     - 26 over the cut, none short
     - 0
     - 108,172
     - 1.489
     - `06-final-signoff.rst`
   * - 11
     - 7c13d69
     - GDS, whole sign-off, SIGNOFF PASS
     - +0.472
     - 0
     - +0.084
     - 32 over the cut, none short
     - 0
     - 108,172
     - 1.485
     - `06-final-signoff.rst`
