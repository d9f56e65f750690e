26: C0 in A0's outline, and its sign-off
========================================

C0's history read multiplexers and gates made the cells about 3% larger, and the outline is A0's, fixed for a
drop-in. The floorplan check's bars are A0's: floorplan utilization at 55% within one point, and 65% for every tile
in the final layout.

.. list-table:: Final layouts of C0 (flow's own timing; tiles and utilization from ``make check-final REVISION=c0``)
   :header-rows: 1

   * - run
     - change
     - utilization
     - lanes 0, 1, 2, 3
     - hub
     - setup, hold (ns)
   * - 37
     - first layout, A0's settings
     - 57.1%
     - 67.6 to 68.3%
     - 67.7%
     - +0.171, +0.058
   * - 39
     - enable registers gated
     - 57.1%
     - 66.8, 66.5, 67.1, 67.7%
     - 66.2%
     - +0.052, +0.065
   * - 40
     - CORDIC iterations 10 to 15 merged
     - 56.1%
     - 65.6, 66.0, 65.9, 67.2%
     - 65.3%
     - +0.014, +0.049
   * - 41
     - placement density 0.60, spine to 64%
     - 56.1%
     - 65.5, 65.4, 65.9, 67.3%
     - 65.6%
     - +0.098, +0.069
   * - 42
     - CORDIC iterations 8 to 15 merged (six threads)
     - 55.9%
     - 65.1, 65.1, 65.1, 66.9%
     - 64.6%
     - +0.091, +0.054
   * - 43
     - spares at 2.2% of the cells
     - 55.9%
     - 64.7, 64.6, 64.6, 66.3%
     - 64.3%
     - +0.055, +0.052
   * - 44
     - lane 3's channel held to 60% in global placement
     - 55.9%
     - 67.3, 67.5, 67.0, 45.5% at placement
     - 67.5% at placement
     - -0.013, +0.019
   * - 47
     - port buffers at their pins, slew margin, SRAM gates balanced on the global routes
     - 55.9%
     - 65.1, 65.2, 65.2, 66.4%
     - 65.1%
     - +0.135, +0.046

The spine's limit and the lower target density moved almost nothing: the placer keeps the lanes' logic beside its
own columns, and the spine ended at 57 to 59%. Run 44's limit on lane 3's channel pushed its cells into the other
lanes, not into the spine, and was dropped. Fewer CORDIC registers and spares at 2.2% (2.13% of the final cells,
against the specification's 2%) brought utilization back within its bar and three lanes under 65% in run 43.

Sign-off of run 43
------------------

Run 45 was ``make signoff-c0 SIGNOFF_FLAGS=--record`` on commit 92d2849 (run 43's layout). The sign-off run ended
``SIGNOFF FAIL paarl_se_c0: 27 passed; failed: rtl, electrical``, at 246.15 mW (goal 255 mW), setup +0.056 ns and
hold +0.049 ns, with DRC, LVS, antennas, IR drop and the power goal passed. The project's clock report failed too.

- ``electrical``: 23 pins over the 1 ns slew limit at ss, the worst 1.149 ns on a repair buffer of a history read
  multiplexer's select net, where the global-route estimate had kept the net inside the limit. The flow's own report
  listed 18 more on the register file's read data ports, whose registers had been placed 900 um from their pins on
  the south edge, with the port buffers beside them.
- ``rtl``: the sign-off command's reader of the RTL stopped with exit -9 and no output, and its fallback reader cannot
  parse the CORDIC's unpacked parameter arrays (A0's too, whose first reader passes). A flow ran beside it, so we
  first took the stop for the machine's memory running out, but run 48 stopped the same way alone (below).
- Clock report: lane 3's second macro led by 0.715 ns at ss (window 0.3 to 0.7), because extraction read the leads
  behind the gates up to 0.1 ns above the global-route figures, and ``cfg_clk`` reached the hub 0.164 ns before
  ``core_clk`` (bar 0.15 ns), where the global routes had them equal.

Run 47 took the fixes into the flow's settings (record 22 for the SRAM gates): the last repair before detailed
routing aims 10% below the slew limit, port buffers go back to their pins after global placement, the SRAM gates of
each column are balanced again on the global routes, the lane pads aim at 0.50 ns, and ``cfg_clk``'s pads 0.08 ns
late. Its clock report passed (leads 0.402 to 0.445 ns at ss, hub -0.051 ns at ss and -0.032 ns at ff) and the
flow's design-rule report was clean. The port buffers and repair cost the tiles half a point: lanes 0 to 2 and the
hub end 0.1 to 0.2 points over 65%, and lane 3 1.4 points over. Those five items stand open in the pending list,
which the floorplan check reads. Every tile routes with no router violation.

Sign-off of run 47
------------------

Run 48 was ``make signoff-c0 SIGNOFF_FLAGS=--record`` on commit e60cd44 (run 47's layout), alone on the machine. The
clock report, scan shift (chains of 5,364, 5,332, 5,332, 5,375, 1,389 and 227 flops), reset state, equivalence and
latency passed, and sign-off's checks up to ``sdc`` had passed, with the two below failing, when we stopped it to
fix both:

- ``rtl`` stopped again with exit -9, after its reader had written 2.88 GB of netlist. The gauge's span logic in the
  C0 patch divided the row age by ``CORES`` and took it modulo ``CORES`` in 32-bit ``int`` arithmetic, 16 times a
  lane, and the reader maps every such divider to gates before any constant is folded. Synthesis folds the
  division by one and had no trouble. The patch now takes the low bit and a shift, which give the same values for
  ``CORES`` of 1 and 2.
- ``electrical``: 6 pins over the slew limit, all on one net behind the ``scan_mode`` port (1.334 ns at the inverter
  that drives it, 1.340 ns at its loads). Repair leaves nets under case analysis alone, and C0 hangs more muxes on
  this one. The last repair before detailed routing now buffers such nets too.

Sign-off of run 49
------------------

Run 49 (commit 1b01f77) rebuilt C0 with both fixes. The synthesized netlist did not change, since synthesis had
folded the division already, and the layout differed from run 47 only after the last repair. Before the whole run,
sign-off's ``rtl`` check alone passed on it (7 of 7, 691 s) and its ``electrical`` check alone passed (19 of 19).

Run 50 was ``make signoff-c0 SIGNOFF_FLAGS=--record`` on 1b01f77, alone on the machine:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 381 s
   PASS  power        4 of 4 items passed, 652 s
           pass total: 248.6 mW on the run test=workload,cases=cases, mode func, corner tt_025C_1v80
   PASS  ir           2 of 2 items passed, 756 s
   PASS  rtl          7 of 7 items passed, 1011 s
           note: not a full proof: 857 of 69901 compare points rest on 20000 random cycles
   PASS  lvs          10 of 10 items passed, 1038 s
   PASS  drc          3 of 3 items passed, 1715 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS paarl_se_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table:: C0 against A0 (run 31) in sign-off
   :header-rows: 1

   * - figure
     - A0
     - C0, run 50
   * - power at tt, workload run (mW)
     - 315.6
     - 248.6
   * - SRAM (mW)
     - 106.8
     - 83.5
   * - clock network (mW)
     - 49.7
     - 38.4
   * - sequential (mW)
     - 98.5
     - 58.6
   * - combinational (mW)
     - 60.6
     - 68.1
   * - setup, hold (ns)
     - +0.075, +0.056
     - +0.151, +0.041
   * - cell area (mm2)
     - 1.376
     - 1.415
   * - static IR drop, worst rail
     - 0.321%
     - 0.241% (4.33 mV)

The project's scripts on the same layout: floorplan check with the five tiles open (lanes 65.1, 65.2, 65.2 and
66.4%, hub 65.1%, utilization 55.9%), spares 2.12% in 87 islands, clock report passed (SRAM leads 0.401 to 0.442 ns
at ss, hub -0.058 ns at ss and -0.036 ns at ff), scan shift and reset state passed, the final netlist EQUIVALENT to
the C0 RTL, and ``make latency`` 36 cycles against B0's 40. The timing comparison passed (163 pairs within 2% of each mode's period, largest difference 0.614 ns), C0's views read back 12 of 12 checks with 3,768 model arcs and none kinder than the block by more than 10 ps, and C0's abstract matched A0's in outline, pins and strap ends. The power breakdown of the same layout gives 40.3 mW in the flop clock pins (A0 71.9), 22.7 mW in the clock leaves (33.4), 11.4 mW in the SRAM view (34.7), 39.2 mW of combinational cells (36.5) and 26.2 mW of data buffers (21.7). ``make signoff-c0`` took 33 minutes, and its ``--record`` wrote C0's rows of ``runs/signoff.csv``.

CI
--

Run 51 was ``.ci/run`` on a clean clone of 8889cc0 with an empty home folder. ``make ci`` passed in 18.4 minutes,
C0's bench, ``make latency`` and C0's flow through detailed routing included. Its A0 netlist and final DEF
(fce8b9f1d7a6, 99bcfbc2b0b6) and B0 DEF (7c13672a516e) were run 31's, and its C0 netlist and routed DEF
(4794cf6ec2dd, 3a9eed6b57e9) were run 50's.
