27: C0's tiles under the 65% bar
================================

Run 50 signed C0 off with five tiles over the plan's 65% bar in the final layout: lanes 0 to 2 at 65.1 to 65.2%,
the hub at 65.1% and lane 3 at 66.4%, with the spine at 58.3% (record 26). This record finds the cause and shows
the runs that brought every tile under the bar. Densities are the floorplan check's (cells over the rows of the
tile, fill left out), read with the same tile bounds on each stage's DEF; timing is the flow's own.

Where the area goes
-------------------

Per tile and class, in points of the tile's rows (run 49's layout against A0's run 31):

.. list-table::
   :header-rows: 1

   * - tile
     - A0 final
     - C0 placed
     - C0 after the tree
     - C0 final
     - C0 clock tree, final
     - C0 repair buffers, final
   * - lane 0
     - 64.3
     - 62.1
     - 64.9
     - 65.1
     - 2.45 (A0 2.06)
     - 2.89 (A0 2.20)
   * - lane 1
     - 64.9
     - 62.0
     - 65.0
     - 65.2
     - 2.56 (A0 2.27)
     - 2.59 (A0 2.09)
   * - lane 2
     - 63.5
     - 62.1
     - 65.0
     - 65.2
     - 2.43 (A0 2.00)
     - 2.78 (A0 2.72)
   * - lane 3
     - 64.6
     - 62.8
     - 66.1
     - 66.4
     - 3.16 (A0 2.38)
     - 3.28 (A0 2.62)
   * - spine
     - 51.2
     - 52.3
     - 58.1
     - 58.3
     - 3.76 (A0 3.74)
     - 3.35 (A0 2.92)
   * - hub
     - 63.8
     - 62.7
     - 65.1
     - 65.1
     - 1.99 (A0 1.73)
     - 1.79 (A0 1.16)

Three findings follow from it and from the placement log:

- Over all six regions, C0's final cells fill 64.8% of the rows. With the C0 patch's cells in A0's outline no
  tile can meet 65% unless the logic is spread within about half a point of even. The tree and repair add 2.4 to
  3.6 points to each tile after placement, and about 6 to the spine, which holds the trunk.
- The placer does not take the target density that the flow gives: ``GPL-0302`` raised 0.60 to a uniform 0.67
  under the gap and strip blockages, and routability raised it to 0.70. Record 26's lower density had therefore
  moved nothing.
- The spine's limit covered only its sections under the macro columns. Its two sections in the channels had none,
  and the lanes' logic filled them to 71.6 and 70.7% at placement while the rest of the spine stood at 45 to 47%.
  Lane 3, which also takes the hub's overflow, was left the fullest.

Trials that did not pay
-----------------------

Run 52 built the tree three other ways on run 49's placement (densities after the tree):

.. list-table::
   :header-rows: 1

   * - tree
     - cells
     - lanes 0, 1, 2, 3
     - spine, hub
     - setup after the tree (ns)
   * - A0's settings (run 49)
     - 2,661
     - 64.9, 65.0, 65.0, 66.1
     - 58.1, 65.1
     - +0.112
   * - branches of ``clkbuf_8`` only, leaves as before
     - 3,053
     - 65.2, 64.8, 64.8, 66.3
     - 58.8, 64.9
     - +0.006
   * - skew limit 0.3 ns in place of 0.15 ns
     - 2,661
     - the same tree
     - 
     - +0.112
   * - leaf slew aim 0.22 ns in place of 0.2 ns
     - 2,421
     - 64.9, 64.8, 65.1, 66.1
     - 57.4, 65.2
     - +0.003

The leaves are bounded by their slew aim (``LPN-0154``), and run 50's clock slew at tt was 142 ps against
sign-off's 150 ps, so the last had no room either. Run 53 synthesized C0 at the synthesis tool's high effort; the
tool kept its medium-effort build, which it rated 1.3% better, and the netlist was byte for byte run 49's. None of
these was kept.

Limits in global placement
--------------------------

The fix spreads the logic by placement limits, with each limit set from the density that its tile gains after
placement, so that every tile is placed at about 61% and the spine at about 58%. The flow's placement takes four
new settings, each off for A0: a limit for each lane tile's rows beside its macro column (the gap mouths keep
their own 30%), a limit for the hub (A0's 97% otherwise) and a limit for the spine's two channel sections; and a
price of speed in area for repair (``area_per_period``). Run 54 judged seven sets of limits after the tree (in the
working tree before 56f8d52, spares at 2.2%):

.. list-table::
   :header-rows: 1

   * - lanes 0, 1, 2, 3 (%)
     - hub, spine, spine channels (%)
     - placed: lanes, spine, hub
     - after the tree: lanes, spine, hub
   * - 70, 70, 70, 67
     - 97, 64, none
     - 58.5, 59.0, 60.5, 58.9; 66.9; 80.4
     - 
   * - 73, 73, 73, 70
     - 66, 64, none
     - 60.8, 61.4, 62.7, 60.8; 65.2; 56.7
     - 62.9, 63.9, 65.2, 63.6; 70.6; 58.9
   * - 71, 71, 71, 68
     - 65, 64, none
     - 60.3, 61.1, 62.1, 60.7; 67.8; 56.8
     - 62.5, 63.6, 64.8, 63.6; 73.1; 59.0
   * - 75, 73, 69, 71
     - 72, 60, none
     - 62.0, 61.4, 58.6, 61.6; 65.0; 61.4
     - 64.4, 64.2, 61.0, 65.0; 71.2; 63.6
   * - 74, 73, 68, 70
     - 70, 61, none
     - 62.2, 61.9, 58.7, 61.3; 65.8; 60.4
     - 64.6, 64.4, 61.3, 64.6; 71.6; 62.9
   * - 74, 74, 72, 71
     - 72, 60, 62
     - 61.8, 62.7, 62.8, 62.3; 56.8; 61.9
     - 64.0, 65.0, 65.1, 65.2; 61.7; 64.0
   * - 74, 74, 72, 71
     - 72, 62, 66
     - 61.6, 62.1, 61.4, 61.5; 58.5; 61.4
     - 64.4, 65.0, 63.8, 64.7; 63.7; 63.9

Without a limit on the hub it filled to 80%, and without one on the spine's channel sections those reached 83
and 89% at placement. With all three in, the densities came within a point of the aim. Run 55 took seven sets to
the final layout with spares at 2.1%, and run 56 added the price of speed (final densities; the spine's limit 62%
and the hub's 72% in all but the second):

.. list-table::
   :header-rows: 1

   * - run
     - lanes 0, 1, 2, 3 (%)
     - spine channels (%), price
     - final: lanes, spine, hub
     - setup, hold (ns)
   * - 55
     - 74, 73, 73, 70
     - 66, default
     - 64.0, 64.2, 65.7, 64.4; 64.0; 64.0
     - +0.063, +0.048
   * - 55
     - 74, 73, 73, 70 (hub 71)
     - 65, default
     - 63.8, 64.2, 65.5, 64.5; 63.4; 63.3
     - +0.003, +0.087
   * - 55
     - 74, 73, 72, 70
     - 66, default
     - 65.1, 64.8, 65.0, 65.1; 64.6; 64.1
     - +0.150, +0.050
   * - 55
     - 74, 73, 71.5, 70
     - 66, default
     - 64.3, 64.8, 63.1, 65.0; 65.0; 64.5
     - +0.271, +0.086
   * - 55
     - 74, 73, 71.8, 69.8
     - 65.7, default
     - 64.4, 64.5, 64.7, 64.6; 67.8; 64.1
     - -0.029, +0.081
   * - 55
     - 74, 73, 71.7, 69.6
     - 65.5, default
     - 64.0, 64.4, 64.8, 64.4; 65.0; 64.1
     - +0.040, +0.039
   * - 55
     - 74, 73, 71.7, 69.6
     - 65, default
     - 64.8, 64.8, 64.3, 64.9; 64.9; 64.8
     - +0.101, +0.076
   * - 56
     - 74, 73, 71.7, 69.6
     - 65.5, 0.6
     - 64.6, 64.5, 63.6, 64.7; 63.5; 64.5
     - +0.152, +0.082
   * - 56
     - 74, 73, 71.7, 69.6
     - 65.5, 0.3
     - 64.0, 64.4, 64.3, 64.9; 64.7; 64.1
     - +0.194, +0.058

A limit moved a tenth of a point gave another placement, and the final densities moved by up to a point (the third
and fourth rows of run 55). The price of 0.6% of the area for 1% of the period, half the tool's default far from
the aim, took 0.17 points off the average density and gained setup slack, and C0 keeps it with the limits of the
sixth row. The tiles end 0.26 to 1.4 points under the bar; lane 3 keeps the least.

The trials of runs 52 to 56 ran in separate work trees at 8 threads, up to three at once. The kept settings were
built again in ``build/c0`` and gave the trial's DEF byte for byte, and A0 gave run 31's final DEF (99bcfbc2b0b6)
with the new scripts. On that layout the floorplan check passes with no pending row (utilization 55.9%, placed
62.6%), the spares are 2.04% of 1.403 mm2 of cells in 83 islands (at least 2%), and the clock report passes (SRAM
leads 0.381 to 0.498 ns at ss; at the hub ``cfg_clk`` comes 0.132 ns after ``core_clk`` at ss and
0.029 ns at ff, against the report's 0.15 ns, where run 50 had -0.058 and -0.036 ns).

Sign-off of run 56's layout, and one clock leaf
----------------------------------------------

Run 57 was ``make signoff-c0 SIGNOFF_FLAGS=--record`` on 56f8d52. Every project script passed (floorplan check with
no pending row, spares, clock report, scan shift through chains of 5,364, 5,332, 5,332, 5,375, 1,389 and 227 flops,
reset state, equivalence, latency, timing compare, power breakdown, hand-off views, abstract against A0's), and the
sign-off run passed 28 checks at 247.3 mW, setup +0.152 ns and hold +0.082 ns, but failed ``clocks``:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 599 s
           fail slew/func/tt_025C_1v80: 157.66 ps (at most 150), gen_lane[2].u_lane.u_dsp.u_window.u_history.gen_row[15].stored[28]$_DFF_P_/CLK; 7 of 23019 pins over

The seven pins are one history row of lane 2 that the limits had placed in lane 3's channel, spread over 100 um,
on a ``clkbuf_4`` leaf. A session of our own on the final layout read 0.157 ns at tt and 0.263 ns at ss on them,
where every other register pin stayed under 0.25 ns at ss. The tree builder aims its leaves at 0.2 ns at ss but
eases the aim where the rows lack room (``LPN-0154``), which the limits made more common, and the project's clock
report holds clock pins only to the SDC's 1 ns, so nothing in the flow saw it. The route stage now sizes up any leaf
whose registers read over 0.2 ns at ss on the global routes (``leaf_slew_aim``, C0 only), before the pads are sized.
In run 58 that took four leaves up a size (the failing one from 0.235 to 0.147 ns on the global routes), and
sign-off's ``clocks``, ``slack`` and ``electrical`` checks alone passed on the result: clock slew at most 135.4 ps at
tt, setup +0.187 ns, hold +0.084 ns. The densities did not move, the spares stayed at 2.04%, and the clock report
passed (SRAM leads 0.383 to 0.501 ns at ss, hub +0.129 ns at ss and +0.026 ns at ff).

Sign-off of run 58's layout
---------------------------

Run 59 was ``make signoff-c0 SIGNOFF_FLAGS=--record`` on f4adc11, alone on the machine, in 32 minutes. Every project
script passed, as in run 57, and sign-off passed:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 559 s
   PASS  power        4 of 4 items passed, 623 s
   PASS  ir           2 of 2 items passed, 725 s
   PASS  drc          3 of 3 items passed, 1666 s
   SIGNOFF PASS paarl_se_c0: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its figures, now C0's rows of ``runs/signoff.csv``: 247.3 mW at tt on the workload run (83.5 mW in the SRAMs, 37.5 mW
in the clock network), setup +0.187 ns, hold +0.084 ns, clock slew at most 135.4 ps at tt, IR drop 0.239% (4.31 mV),
cell area 1.403 mm2, mutants 93.3% and control mutants 95%, 856 of 69,901 compare points of ``rtl`` on random cycles.
The timing comparison passed (162 pairs, largest difference 0.485 ns), the views read back 12 of 12 checks with no
model arc kinder than the block, and C0's abstract matched A0's; its pins' antenna figures differ on 317 of 349.

What this leaves
----------------

- The margin is thin and rests on the placement: a change to any stage's script may move a tile by a point, and
  the limits must then be set again from the placed densities. The tiles average 64.3% once routed, so about a
  point and a half of cells is all the room that C0's outline has left.
- The limits hold the logic of a lane partly outside its tile: the spine and the hub take what the lanes cannot,
  which lengthens some of the lanes' wires. The flow's setup slack came out as before (+0.152 against run 49's
  +0.149 ns), but the hub's clock offset moved from -0.058 to +0.13 ns at ss, near the report's 0.15 ns.
- The clock tree of the spread placement came out shallower than run 49's (depth 13 to 18 against 14 to 20, latency
  4.45 to 4.65 ns against 5.23 to 5.50 ns at ss in the tree step; sign-off's mean latency 4.83 against 6.12 ns).
  We did not trace why; the chip's tree must be balanced to C0's models in any case.
- The project's clock report still holds clock pins to the SDC's limit only; sign-off's 150 ps at tt is met in the
  flow by the leaf aim at ss on the global routes, not checked at tt before sign-off.
