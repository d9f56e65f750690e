Runs
====

One row per run that decided something. Timing is at ss 1.60 V 100 C with 5% OCV and 0.3 ns setup uncertainty, and hold at the worst corner; before the clock tree the clocks are ideal. From run 04 on, timing, DRC and area are the whole sign-off run's, with its own extraction, except in the trials of runs 12 to 27, whose figures are the final stage's own (the layout tool's extraction in runs 12 to 14 and OpenROAD's from run 15) and whose DRC is the router's. Overflow is global routing's after repair. Cells are the synthesized count; area is the standard-cell area (flops counted as scan flops) without the macros, at placement for runs 01 and 02 and in the final layout from run 04.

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
   * - 12
     - working tree after d9a6c3b
     - GDS
     - -0.106, +0.071 after repair on routed wires
     - -0.106
     - +0.054
     - 5 over the cut, none short
     - 0 (router)
     - 107,455
     - 1.404
     - `07-tile-density.rst`, `08-sram-clock-lead.rst`
   * - 13
     - working tree, run 12's placement
     - GDS
     - +0.396
     - 0
     - +0.053
     - 1 over the cut
     - 0 (router)
     - 107,443
     - 1.392
     - `07-tile-density.rst`
   * - 14
     - working tree
     - GDS
     - +0.172
     - 0
     - +0.035
     - 6 over the cut
     - 0 (router)
     - 107,649
     - 1.372
     - `07-tile-density.rst`
   * - 15
     - working tree
     - GDS
     - +0.317
     - 0
     - +0.030
     - not recorded
     - 0 (router)
     - 107,649
     - 1.397
     - `07-tile-density.rst`, `09-timing-agreement.rst`
   * - 16
     - working tree
     - GDS
     - -0.004
     - -0.004
     - -0.016
     - not recorded
     - 0 (router)
     - 107,649
     - 1.364
     - `07-tile-density.rst`
   * - 17
     - working tree
     - GDS
     - -0.027
     - -0.027
     - +0.056
     - 1 over the cut
     - 0 (router)
     - 107,649
     - 1.370
     - `07-tile-density.rst`
   * - 18
     - working tree
     - GDS
     - -0.034
     - -0.038
     - +0.060
     - 45 over the cut
     - 0 (router)
     - 107,649
     - 1.356
     - `07-tile-density.rst`
   * - 19
     - working tree
     - GDS
     - +0.290
     - 0
     - +0.053
     - 1 over the cut
     - 0 (router)
     - 107,649
     - 1.360
     - `07-tile-density.rst`
   * - 20
     - working tree
     - GDS
     - +0.274
     - 0
     - +0.038
     - 3 over the cut
     - 0 (router)
     - 107,649
     - 1.372
     - `07-tile-density.rst`
   * - 21
     - working tree
     - GDS
     - +0.075
     - 0
     - +0.057
     - 22 over the cut
     - 0 (router)
     - 107,649
     - 1.369
     - `07-tile-density.rst`
   * - 22
     - working tree
     - GDS
     - +0.299
     - 0
     - +0.045
     - 9 over the cut
     - 0 (router)
     - 107,649
     - 1.359
     - `07-tile-density.rst`
   * - 23
     - working tree
     - GDS
     - +0.134
     - 0
     - +0.042
     - 5 over the cut
     - 0 (router)
     - 107,649
     - 1.357
     - `07-tile-density.rst`
   * - 24
     - working tree
     - GDS
     - +0.188
     - 0
     - +0.030
     - 35 over the cut
     - 0 (router)
     - 107,649
     - 1.356
     - `07-tile-density.rst`, `10-run-to-run.rst`
   * - 25
     - working tree as f7d876e's A0 flow, clock leaves at 0.3 ns
     - GDS, whole sign-off without DRC (stopped)
     - pass (slack check)
     - 0
     - pass
     - 35 over the cut
     - not run
     - 107,649
     - 1.356
     - `16-release.rst`
   * - 26
     - working tree
     - GDS, sign-off timing checks
     - +0.163
     - 0
     - +0.073
     - 7 over the cut
     - 0 (router)
     - 110,842
     - not recorded
     - `08-sram-clock-lead.rst`, `11-clock-skew-budget.rst`
   * - 27
     - working tree as fb8817d
     - GDS
     - +0.074
     - 0
     - +0.057
     - 8 over the cut
     - 0 (router)
     - 110,842
     - 1.376
     - `07-tile-density.rst`, `10-run-to-run.rst`
   * - 28
     - fb8817d, clean checkout
     - GDS, whole sign-off of A0 and B0, A0 SIGNOFF PASS, B0 SIGNOFF FAIL on equiv (pending)
     - +0.075 (B0 +0.082)
     - 0
     - +0.056 (B0 +0.056)
     - 8 over the cut, none short
     - 0
     - 110,842
     - 1.376
     - `15-b0-respin.rst`, `16-release.rst`
   * - 29
     - working trees before c23b640 and 0f8e884, on run 28's layouts
     - sign-off's ``equiv`` on B0 alone, against two other references: 22 registers undecided, then PASS
     - not run
     - not run
     - not run
     - not run
     - not run
     - 110,842 (B0 reference 110,913 instances)
     - 1.376
     - `17-b0-equivalence.rst`
   * - 30
     - 0f8e884, clean checkout
     - GDS, whole sign-off of A0 and B0 with ``--release``, A0 SIGNOFF PASS, B0 SIGNOFF PASS
     - +0.075 (B0 +0.082)
     - 0
     - +0.056 (B0 +0.056)
     - 8 over the cut, none short
     - 0
     - 110,842
     - 1.376
     - `17-b0-equivalence.rst`
   * - 31
     - ba214b6, clean checkout (release 1.0)
     - GDS, whole sign-off of A0 and B0 with ``--release``, li1 in B0's freeze, A0 SIGNOFF PASS, B0 SIGNOFF PASS
     - +0.075 (B0 +0.082)
     - 0
     - +0.056 (B0 +0.056)
     - 8 over the cut, none short
     - 0
     - 110,842
     - 1.376
     - `18-b0-freeze-and-bench.rst`
   * - 32
     - 6b6b09a, clean checkout, system Python only
     - ``make ci`` (CI rehearsal); netlist and final DEF identical to run 31's
     - not run
     - not run
     - not run
     - not run
     - router 0
     - 110,842
     - 1.376 (run 31's layout)
     - `19-mutant-proofs-and-ci.rst`
   * - 33
     - bb69c04, clean checkout
     - ``make ci`` (CI rehearsal) with the mutant proofs of both revisions, 23.7 minutes
     - not run
     - not run
     - not run
     - not run
     - router 0
     - 110,842
     - 1.376 (run 31's layout)
     - `19-mutant-proofs-and-ci.rst`
   * - 34
     - 5c482bc, clean checkout
     - GDS, whole sign-off of A0 and B0 with ``--release`` and the mutant proofs, A0 SIGNOFF PASS, B0 SIGNOFF PASS
     - +0.075 (B0 +0.082)
     - 0
     - +0.056 (B0 +0.056)
     - 8 over the cut, none short
     - 0
     - 110,842
     - 1.376
     - `19-mutant-proofs-and-ci.rst`
   * - 35
     - 13d7212
     - hand-off views of A0 and B0 on run 31's layouts, every model arc against the block's session
     - not run
     - not run
     - not run
     - not run
     - not run
     - 110,842
     - 1.376 (run 31's layout)
     - `20-handoff-models.rst`
   * - 36
     - 7d750dc
     - hand-off views with the GDS read-back and the pin-access trial, A0 and B0
     - not run
     - not run
     - not run
     - not run
     - trial router 0
     - 110,842
     - 1.376 (run 31's layout)
     - `21-gds-readback-and-pin-access.rst`
   * - 37
     - ca442ca's C0 patch, tree step of 90252f5
     - C0 first layout, GDS; sign-off power alone 259.5 mW
     - +0.171 (flow)
     - 0
     - +0.058 (flow)
     - none short
     - router 0
     - 115,587
     - 1.455
     - `22-c0-power-breakdown-and-sram-clocks.rst`, `23-c0-history-buffers.rst`
   * - 38
     - working tree before 90252f5
     - C0 with clkbuf_2 to clkbuf_8 in the tree builder, GDS; sign-off power alone 262.1 mW
     - not recorded
     - not recorded
     - not recorded
     - none short
     - router 0
     - 115,587
     - not recorded
     - `24-c0-clock-tree.rst`
   * - 39
     - 90252f5
     - C0 with the enable registers gated and the SRAM gates balanced, GDS; sign-off power alone 253.7 mW
     - +0.052 (flow)
     - 0
     - +0.065 (flow)
     - none short
     - router 0
     - not recorded
     - not recorded
     - `25-c0-enable-registers-and-cordic.rst`
   * - 40
     - faffb04
     - C0 with CORDIC iterations 10 to 15 merged, GDS
     - +0.014 (flow)
     - 0
     - +0.049 (flow)
     - none short
     - router 0
     - not recorded
     - not recorded
     - `25-c0-enable-registers-and-cordic.rst`, `26-c0-area-and-signoff.rst`
   * - 41
     - working tree after b3d7662
     - C0 with placement density 0.60 and the spine to 64%, GDS
     - +0.098 (flow)
     - 0
     - +0.069 (flow)
     - none short
     - router 0
     - not recorded
     - 1.424
     - `26-c0-area-and-signoff.rst`
   * - 42
     - working tree before 92d2849, six threads
     - C0 with CORDIC iterations 8 to 15 merged, GDS
     - +0.091 (flow)
     - 0
     - +0.054 (flow)
     - none short
     - router 0
     - 119,794
     - not recorded
     - `25-c0-enable-registers-and-cordic.rst`
   * - 43
     - 92d2849
     - C0 with spares at 2.2%, GDS
     - +0.055 (flow)
     - 0
     - +0.052 (flow)
     - none short
     - router 0
     - 119,794
     - 1.404
     - `26-c0-area-and-signoff.rst`
   * - 44
     - working tree after 92d2849
     - C0 with lane 3's channel held to 60% in placement, GDS; dropped
     - -0.013 (flow)
     - not recorded
     - +0.019 (flow)
     - none short
     - router 0
     - 119,794
     - not recorded
     - `26-c0-area-and-signoff.rst`
   * - 45
     - 92d2849
     - whole sign-off of C0 (run 43's layout): SIGNOFF FAIL on rtl (reader stopped, -9) and electrical (23 pins over the slew limit); 246.2 mW
     - +0.056
     - 0
     - +0.049
     - none short
     - 0
     - 119,794
     - 1.404
     - `26-c0-area-and-signoff.rst`
   * - 46
     - working tree after 92d2849
     - C0 with port buffers at their pins and a 20% slew margin, GDS
     - +0.157 (flow)
     - 0
     - +0.040 (flow)
     - none short
     - router 0
     - 119,794
     - not recorded
     - `26-c0-area-and-signoff.rst`
   * - 47
     - e60cd44
     - C0 with the SRAM gates balanced on the global routes and a 10% slew margin, GDS; clock report passes
     - +0.135 (flow)
     - 0
     - +0.046 (flow)
     - none short
     - router 0
     - 119,794
     - not recorded
     - `26-c0-area-and-signoff.rst`
   * - 48
     - e60cd44
     - whole sign-off of C0 (run 47's layout), stopped after rtl (reader stopped, -9) and electrical (6 pins over the slew limit) had failed
     - not recorded
     - not recorded
     - not recorded
     - none short
     - not run
     - 119,794
     - not recorded
     - `26-c0-area-and-signoff.rst`
   * - 49
     - 1b01f77
     - C0 layout with the gauge's division removed and scan_mode's net repaired, GDS
     - +0.149 (flow)
     - 0
     - +0.041 (flow)
     - none short
     - router 0
     - 119,794
     - 1.415
     - `26-c0-area-and-signoff.rst`
   * - 50
     - 1b01f77
     - GDS, whole sign-off of C0 and its scripts with ``--record``: SIGNOFF PASS paarl_se_c0 (29 passed), 248.6 mW
     - +0.151
     - 0
     - +0.041
     - none short
     - 0
     - 119,794
     - 1.415
     - `26-c0-area-and-signoff.rst`
   * - 51
     - 8889cc0, clean checkout
     - ``make ci`` (CI rehearsal) with C0's bench, latency and flow through detailed routing, 18.4 minutes; A0, B0 and C0 netlists and DEF files identical to runs 31 and 50
     - not run
     - not run
     - not run
     - not run
     - router 0
     - 110,842 (C0 119,794)
     - 1.376 (run 31's layout)
     - `26-c0-area-and-signoff.rst`
   * - 52
     - 44622d3 (run 49's placement), three work trees
     - clock tree only: branches of ``clkbuf_8``, a 0.3 ns skew limit, a 0.22 ns leaf slew aim; none kept
     - +0.006 to +0.112 (flow, after the tree)
     - 0
     - not run
     - not run
     - not run
     - 119,794
     - not recorded
     - `27-c0-tile-density.rst`
   * - 53
     - 44622d3, work tree
     - C0 synthesis at high effort: the tool kept its medium build, netlist unchanged
     - not run
     - not run
     - not run
     - not run
     - not run
     - 119,794
     - not recorded
     - `27-c0-tile-density.rst`
   * - 54
     - working tree before 56f8d52, two work trees
     - seven sets of placement limits on the lane tiles, hub and spine, judged after the tree
     - -0.165 to +0.090 (flow, after the tree)
     - 0 to -0.295
     - +0.010 to +0.100 (flow)
     - not run
     - not run
     - 119,794
     - not recorded
     - `27-c0-tile-density.rst`
   * - 55
     - working tree before 56f8d52, two work trees
     - seven sets of limits to GDS with spares at 2.1%; tiles 63.1 to 67.8%
     - -0.029 to +0.271 (flow)
     - 0 to -0.029
     - +0.039 to +0.087 (flow)
     - none short
     - router 0
     - 119,794
     - not recorded
     - `27-c0-tile-density.rst`
   * - 56
     - working tree before 56f8d52, rebuilt on 56f8d52
     - repair's price of speed at 0.6 (kept) and 0.3; every tile under 65% (lanes 64.6, 64.5, 63.6, 64.7%, spine 63.5%, hub 64.5%)
     - +0.152 (flow)
     - 0
     - +0.082 (flow)
     - none short
     - router 0
     - 119,794
     - 1.403
     - `27-c0-tile-density.rst`
   * - 57
     - 56f8d52
     - GDS, whole sign-off of C0 and its scripts with ``--record``: SIGNOFF FAIL paarl_se_c0 (28 passed; ``clocks``: one leaf at 157.7 ps of clock slew at tt against 150 ps), 247.3 mW
     - +0.152
     - 0
     - +0.082
     - none short
     - 0
     - 119,794
     - 1.403
     - `27-c0-tile-density.rst`
   * - 58
     - working tree before d57d956
     - C0 with its clock leaves sized to 0.2 ns at ss on the global routes, GDS; sign-off's clocks, slack and electrical checks alone pass (clock slew 135.4 ps at tt)
     - +0.187
     - 0
     - +0.084
     - none short
     - router 0
     - 119,794
     - 1.403
     - `27-c0-tile-density.rst`
   * - 59
     - f4adc11
     - GDS, whole sign-off of C0 and its scripts with ``--record``: SIGNOFF PASS paarl_se_c0 (29 passed), 247.3 mW, every tile under 65%
     - +0.187
     - 0
     - +0.084
     - none short
     - 0
     - 119,794
     - 1.403
     - `27-c0-tile-density.rst`
   * - 60
     - eda207e, clean checkout
     - release 1.1: ``make signoff SIGNOFF_FLAGS=--release`` of A0, B0 and C0 in 109 minutes; SIGNOFF PASS paarl_se (30), paarl_se-b0 (31) and paarl_se_c0 (30), records 16 of 16 each
     - +0.075 (A0), +0.082 (B0), +0.187 (C0)
     - 0
     - +0.056 (A0, B0), +0.084 (C0)
     - none short
     - 0
     - 110,842 (C0 119,794)
     - 1.376 (C0 1.403)
     - `28-release-1-1.rst`
   * - 61
     - e01a08a, clean checkout
     - ``make ci`` (CI rehearsal) in 16.9 minutes; A0, B0 and C0 netlists and DEF files identical to runs 59 and 60
     - not run
     - not run
     - not run
     - not run
     - router 0
     - 110,842 (C0 119,794)
     - 1.376 (C0 1.403)
     - `28-release-1-1.rst`
   * - 62
     - b70c75d, D0 constraints on C0's sources
     - placement (D0 trial at 8.0 ns, ideal clocks)
     - -0.385
     - -70.97
     - not run
     - not run
     - not run
     - 128,216
     - 1.309 (synthesis)
     - `29-d0-trial.rst`
   * - 63
     - 1eb8cf7 and the C0 mutant tests
     - ``make c0-mutant-tests`` on the C0 copy: the baseline bank and CORDIC unit tests pass on the design and fail on survivors 6 and 30, survivor 94 proved invisible, its bad run fails
     - not run
     - not run
     - not run
     - not run
     - not run
     - C0 119,794
     - C0 1.403
     - `30-c0-mutant-tests.rst`
   * - 64
     - 3cc45f3, D0 constraints on C0's sources
     - global routing (D0 trial, C0's placement limits)
     - -2.227
     - -402.6
     - +0.032
     - 842 (none short)
     - not run
     - 128,216
     - 1.309 (synthesis)
     - `29-d0-trial.rst`
   * - 65
     - 3cc45f3, as run 64 with A0's limits and the south pins under lane 2
     - global routing (D0 trial)
     - -2.770
     - -216.5
     - -0.068
     - not read
     - not run
     - 128,216
     - 1.309 (synthesis)
     - `29-d0-trial.rst`
   * - 66
     - 3cc45f3 with the first D0 RTL patch (uncommitted)
     - global routing (8.0 ns)
     - -0.623
     - -10.68
     - +0.076
     - not read
     - not run
     - 128,460
     - 1.399 (synthesis)
     - `31-d0-rtl-freeze.rst`
   * - 67
     - 7b7d70a, then fa3e039 (ports left to layout in synthesis)
     - final; sign-off's power only (312.0 mW)
     - -1.504
     - -11.47
     - +0.048
     - 199 (none short)
     - not read
     - 128,062
     - 1.391 (synthesis)
     - `31-d0-rtl-freeze.rst`
   * - 68
     - fa3e039 with the mixer stage and prefetch out (uncommitted)
     - final
     - -1.558
     - -59.5
     - +0.047
     - 247 (none short)
     - not read
     - 127,954
     - 1.374 (synthesis)
     - `31-d0-rtl-freeze.rst`
   * - 69
     - 1a82b59, D0 RTL freeze
     - final
     - -0.113
     - -1.63
     - +0.056
     - 141 (none short)
     - not read
     - 126,281
     - 1.376 (synthesis)
     - `31-d0-rtl-freeze.rst`
   * - 70
     - 1a82b59, ``make signoff-d0`` on run 69's layout
     - D0 sign-off: SIGNOFF FAIL paarl_se_d0, 26 passed
     - -0.113
     - -1.625
     - +0.056
     - not read
     - 0
     - 126,281
     - 1.573
     - `32-d0-first-signoff.rst`
   * - 71
     - 1a82b59 with other tile limits and 2.2% spares (second working tree)
     - global routing stopped: 948 tracks of overflow, 6 edges short
     - not read
     - not read
     - not read
     - 948 (6 short)
     - not run
     - 126,281
     - 1.376 (synthesis)
     - `32-d0-first-signoff.rst`
   * - 72
     - 1a82b59 with the lag product's fourth stage out (A) and CORDIC pairs 12 to 15 (B), second trees
     - final; sign-off's power only
     - A -0.142, B -0.652
     - A -0.30, B -10.8
     - A +0.044, B +0.041
     - A 86, B 158 (none short)
     - not read
     - A 125,691, B not read
     - A 1.360, B 1.353 (synthesis)
     - `33-d0-power-and-second-signoff.rst`
   * - 73
     - 5356e0b, ``make signoff-d0``
     - D0 sign-off: SIGNOFF FAIL paarl_se_d0, 26 passed, two setup paths
     - -0.076
     - -0.258
     - +0.049
     - not read
     - 0
     - 125,691
     - 1.513
     - `33-d0-power-and-second-signoff.rst`
   * - 74
     - 32161b5, clean clone
     - ``make ci`` (CI rehearsal) in 19.6 minutes; A0, B0 and C0 netlists and DEF files identical to release 1.1
     - not run
     - not run
     - not run
     - not run
     - router 0
     - 110,842 (C0 119,794)
     - 1.376 (C0 1.403)
     - `33-d0-power-and-second-signoff.rst`
   * - 75
     - 8402141's settings (port nets held), second tree
     - final
     - -0.019
     - -0.019
     - +0.038
     - not read
     - not read
     - 125,691
     - 1.376 (synthesis)
     - `34-d0-port-nets.rst`
   * - 76
     - as run 75 with buf_12 port buffers before placement, second tree
     - final
     - -1.260
     - -29.3
     - +0.076
     - not read
     - not read
     - 125,691
     - not read
     - `34-d0-port-nets.rst`
   * - 77
     - 8402141, ``make signoff-d0 SIGNOFF_FLAGS=--record``
     - D0 sign-off: SIGNOFF FAIL paarl_se_d0, 28 passed, one path
     - -0.019
     - -0.019
     - +0.038
     - not read
     - 0
     - 125,691
     - 1.514
     - `34-d0-port-nets.rst`
   * - 78
     - 6373e01's settings (buf_12 port buffers from the route stage), second tree
     - final
     - +0.034
     - 0
     - +0.045
     - not read
     - not read
     - 125,691
     - 1.514
     - `34-d0-port-nets.rst`
   * - 79
     - 6373e01, ``make signoff-d0 SIGNOFF_FLAGS=--record``
     - D0 sign-off: SIGNOFF PASS paarl_se_d0, 29 passed; every project script passed
     - +0.035
     - 0
     - +0.045
     - not read
     - 0
     - 125,691
     - 1.514
     - `34-d0-port-nets.rst`
   * - 80
     - 6373e01, clean clone
     - ``make ci`` (CI rehearsal) in 26.1 minutes; release 1.1's A0, B0 and C0 and run 79's D0 netlist and routed DEF rebuilt byte for byte
     - not run
     - not run
     - not run
     - not run
     - router 0
     - A0 110,842, D0 125,691
     - 1.376 (A0)
     - `34-d0-port-nets.rst`
   * - 81
     - 6373e01, run 79's build, ``signoff run signoff/paarl_se_d0.toml --release``
     - D0 release bars: SIGNOFF PASS paarl_se_d0, 30 passed, record 16 of 16
     - +0.035
     - 0
     - +0.045
     - not read
     - 0
     - 125,691
     - 1.514
     - `34-d0-port-nets.rst`
   * - 82
     - e039507, clean checkout
     - release 1.2: ``make signoff SIGNOFF_FLAGS=--release`` of A0, B0, C0 and D0 in 158 minutes; SIGNOFF PASS paarl_se (30), paarl_se-b0 (31), paarl_se_c0 (30) and paarl_se_d0 (30), records 16 of 16 each; netlists and DEF files those of runs 31, 59 and 79
     - +0.075 (A0), +0.082 (B0), +0.187 (C0), +0.035 (D0)
     - 0
     - +0.056 (A0, B0), +0.084 (C0), +0.045 (D0)
     - none short
     - 0
     - 110,842 (C0 119,794, D0 125,691)
     - 1.376 (C0 1.403, D0 1.514)
     - `35-release-1-2.rst`
   * - 83
     - e4046a8, clean clone
     - ``make ci`` (CI rehearsal) in 22.4 minutes; A0, B0, C0 and D0 netlists and DEF files those of run 82
     - not run
     - not run
     - not run
     - not run
     - router 0
     - A0 110,842, D0 125,691
     - 1.376 (A0)
     - `35-release-1-2.rst`
   * - 84
     - working tree, the mended RTL of 6e68d34
     - final stage, new syntheses of the mended RTL; C0 and D0 missed, A0 met but moved B0's lane-2 reseed net
     - -0.239 (C0), -0.749 (D0)
     - not read
     - -0.018 (C0)
     - not read
     - router 0
     - not read
     - not read
     - `36-configuration-reset-eco.rst`
   * - 85
     - working tree
     - A0 register file ECO with setup repair on routed wires at 0.1 ns: 1,013 lane cells resized
     - not read
     - not read
     - not read
     - not read
     - router 0
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 86
     - working tree
     - ECO of A0, C0, D0, final stage: new cones as synthesized, A0's slews up to 3.79 ns
     - -6.189 (A0), +0.187 (C0), +0.004 (D0)
     - -49.220 (A0)
     - +0.047 (A0), +0.084 (C0), +0.042 (D0)
     - not read
     - router 0
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 87
     - working tree
     - ECO, final stage: new logic repaired on the placement
     - +0.070 (A0), +0.172 (C0), +0.010 (D0)
     - 0
     - +0.052 (A0), +0.082 (C0), +0.038 (D0)
     - not read
     - router 0
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 88
     - working tree
     - ECO: routed repair held to the new logic; A0 stopped at -0.897 ns on routed wires
     - +0.187 (C0), +0.010 (D0)
     - 0
     - +0.084 (C0), +0.038 (D0)
     - not read
     - router 0
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 89
     - working tree
     - ECO: legalized before repair, 20% margins; A0 stopped, D0 missed
     - +0.117 (C0), -0.022 (D0)
     - -0.024 (D0)
     - +0.084 (C0), +0.037 (D0)
     - not read
     - router 0
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 90
     - working tree
     - ECO: routed repair under 0.05 ns keeping other paths' slack
     - +0.068 (A0), +0.190 (C0), 0.000 (D0)
     - 0
     - +0.050 (A0), +0.078 (C0), +0.037 (D0)
     - not read
     - router 0
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 91
     - working tree
     - ECO: port leaves on the buffer tree, D0's revised synthesis with timed ports, random-word net reuse; D0 missed
     - -0.366 (D0)
     - -2.128 (D0)
     - +0.042 (D0)
     - not read
     - router 0
     - 125,691 (D0)
     - not read
     - `36-configuration-reset-eco.rst`
   * - 92
     - working tree
     - ECO: deepest equal net, speed at 30% of area
     - +0.073 (A0), +0.187 (C0), -0.209 (D0)
     - -0.835 (D0)
     - +0.052 (A0), +0.057 (C0), +0.018 (D0)
     - not read
     - router 0
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 93
     - working tree
     - ECO: new cells drawn to their neighbours' mean
     - +0.074 (A0), +0.128 (C0), +0.023 (D0)
     - 0
     - +0.053 (A0), +0.042 (C0), +0.014 (D0)
     - not read
     - router 0
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 94
     - working tree
     - ECO: hold repair of the new logic; A0 NOT-EQUIVALENT to its RTL (random-word matches)
     - +0.074 (A0), +0.139 (C0), +0.025 (D0)
     - 0
     - +0.050 (A0), +0.084 (C0), +0.045 (D0)
     - not read
     - router 0
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 95
     - working tree
     - ECO: exact truth tables for reuse; A0 NOT-EQUIVALENT (same leaves, other function)
     - +0.073 (A0), +0.187 (C0), +0.033 (D0)
     - 0
     - +0.058 (A0), +0.084 (C0), +0.045 (D0)
     - not read
     - router 0
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 96
     - ddab4ae
     - ECO: functions compared too; make equiv EQUIVALENT on A0, C0 and D0
     - +0.071 (A0), +0.165 (C0), +0.026 (D0)
     - 0
     - +0.061 (A0), +0.084 (C0), +0.032 (D0)
     - not read
     - router 0
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 97
     - a7772fe, working build
     - make signoff SIGNOFF_FLAGS=--record: A0's scripts passed, its equivalence proof EQUIVALENT in 1,615 s; A0's sign-off failed electrical (port_buffers on three address ports); stopped
     - not read
     - not read
     - not read
     - not read
     - not read
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 98
     - 7cc5bfd, clean clone
     - make ci (CI rehearsal), stopped in A0's equivalence proof after 1,783 s for memory
     - not run
     - not run
     - not run
     - not run
     - router 0
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 99
     - 7cc5bfd, working build, run 96's C0
     - make signoff-c0 SIGNOFF_FLAGS=--record: SIGNOFF PASS paarl_se_c0 (29), every script passed
     - +0.166 (C0)
     - 0
     - +0.084 (C0)
     - not read
     - 0
     - 119,834 (C0 reference)
     - 1.404 (C0)
     - `36-configuration-reset-eco.rst`
   * - 100
     - a26e515, working build
     - A0 register file ECO with the port buffers found by load, final stage
     - +0.072 (A0)
     - 0
     - +0.058 (A0)
     - not read
     - router 0
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 101
     - 7cc5bfd, working build
     - make signoff-d0 beside C0's sign-off, stopped for memory
     - not read
     - not read
     - not read
     - not read
     - not read
     - 125,691 (D0)
     - not read
     - `36-configuration-reset-eco.rst`
   * - 102
     - a26e515, working build, run 100's A0
     - A0's project scripts: all passed but the equivalence proof, stopped at 1,422 s for memory
     - not read
     - not read
     - not read
     - not read
     - not read
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 103
     - a26e515, working build
     - B0's ECO on run 100's A0 and B0's scripts: passed but b0-equiv and b0-xor, stopped for memory
     - +0.063 (B0, its own extraction)
     - not read
     - +0.082 (B0, its own extraction)
     - not read
     - router 0
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 104
     - a26e515, working build, run 100's A0
     - signoff run signoff/paarl_se.toml --record: killed for memory after 23 checks passed; routing, ir, rtl, lvs, drc not reached
     - not read
     - not read
     - not read
     - not read
     - not reached
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 105
     - a26e515, working build, run 96's D0
     - make signoff-d0 SIGNOFF_FLAGS=--record: SIGNOFF PASS paarl_se_d0 (29), every script passed
     - +0.026 (D0)
     - 0
     - +0.032 (D0)
     - not read
     - 0
     - 125,735 (D0 reference)
     - 1.515 (D0)
     - `36-configuration-reset-eco.rst`
   * - 107
     - 74bcc68, working build, run 100's A0
     - make equiv alone on the machine: still searching at 1,260 s, stopped at the session's end; the budget became 4,800 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 108
     - 97b95d4, working build, run 100's A0
     - signoff run signoff/paarl_se.toml --record: SIGNOFF PASS paarl_se (29), alone on the machine
     - +0.073
     - 0
     - +0.058
     - not read
     - 0
     - 110,854 (reference)
     - 1.377
     - `36-configuration-reset-eco.rst`
   * - 109
     - 97b95d4, working build, run 103's B0
     - signoff run signoff/paarl_se_b0.toml --record: size, equiv and gatesim ERROR, a repeated instance name in the B0 reference; stopped
     - not read
     - not read
     - not read
     - not read
     - not reached
     - not read
     - not read
     - `36-configuration-reset-eco.rst`
   * - 110
     - 97b95d4, working build, run 100's A0
     - make equiv beside run 111: EQUIVALENT, proof 4,276 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 111
     - a8687bb, working build, run 103's B0
     - signoff run signoff/paarl_se_b0.toml --record on the fixed reference: SIGNOFF PASS paarl_se-b0 (30)
     - +0.080 (B0)
     - 0
     - +0.058 (B0)
     - not read
     - 0
     - 110,939 (B0 reference)
     - 1.377
     - `36-configuration-reset-eco.rst`
   * - 112
     - a8687bb, working build, run 103's B0
     - make b0-equiv: EQUIVALENT, proof 121 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - not read
     - `36-configuration-reset-eco.rst`
   * - 114
     - 6ae6b30, working build, runs 100 and 103
     - make b0-xor (PASS, 553 s), b0-xor-bad (both bad layouts failed as required), timing-compare (PASS, 166 pairs, largest 0.575 ns)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - not read
     - `36-configuration-reset-eco.rst`
   * - 115
     - faf8447, working build, runs 100 and 103
     - make handoff and handoff REVISION=b0 (READBACK PASS: 12 checks and MODEL COMPARE PASS on each), c0-abstract and d0-abstract against the new A0 views (PASS)
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - not read
     - `36-configuration-reset-eco.rst`
   * - 113
     - d5ff4e4, clean clone, empty home folder
     - make ci (CI rehearsal) passed in 120.8 minutes; A0, B0, C0 and D0 netlists, DEF files and reference netlists byte for byte those of runs 108, 111, 99 and 105; A0's equivalence proof 4,068 s
     - not run
     - not run
     - not run
     - not run
     - not run
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 116
     - 87efb5c with a trial of the equivalence target, working build, run 100's A0
     - make equiv with the stage synthesis guided by the base synthesis' operators (526 of 529 followed): still searching at 1,380 s, stopped; the trial was dropped
     - not run
     - not run
     - not run
     - not run
     - not run
     - 110,842
     - not read
     - `36-configuration-reset-eco.rst`
   * - 117
     - 029afa5, working build
     - make floorplan for A0, C0 and D0 with the tap option behind the tool layer: every floorplan DEF byte for byte run 113's
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
     - not read
     - `36-configuration-reset-eco.rst`
