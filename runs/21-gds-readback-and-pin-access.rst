21: GDS read-back and a pin-access trial of the abstract
========================================================

Run 36 adds two checks to the read-back of ``make handoff``, for A0 and for B0 (``REVISION=b0``),
and so to ``make signoff``. Both read the views that chip integration takes:

- ``gds``: ``flow/gds_readback.py`` reads the hand-off GDS (top cell ``paarl_se``) with KLayout and holds it
  against the hand-off abstract. Every pin of the LEF, signal and supply, must have shapes on the pin purpose of its
  own layer (met2 69/16, met3 70/16 and so on, from the kit's KLayout map) whose union equals the LEF's port
  rectangles, drawn metal under every pin shape, and a label of its name on the label purpose (69/5, 70/5) inside
  it. A GDS pin or label that the LEF does not have fails too. The outline is the DIEAREA layer of the same map
  (235/4, the one polygon that the merge writes), and it must equal the L that the abstract states, which is the
  union of its obstructions clipped to its SIZE.
- ``pin access``: ``flow/pin_access.tcl`` reads the technology and cell LEF and the abstract alone, makes a top die
  31.28 um larger than the block on every side, places the block as a firm macro, and puts a top pin of the same
  layer and cross-section 2 um beyond the outline edge that each block pin faces, notch edges included. One net
  joins each pair. The router then routes the top on met1 to met4 (``global_route``, ``detailed_route``), and the
  check passes when every net has wire on its pin layer, or a via to it, touching both its pins and the
  router's check of the routes alone, run after it, finds no marker.

Both run in seconds: the GDS check in 4.4 s, most of it reading the 190 MB GDS, and the trial in under a second.
The whole ``make handoff`` of A0 took 43 s on four threads, against 40 s without them.

A0
--

The GDS passes. The trial fails, on every pin of the south edge:

.. code-block:: text

   gds: PASS, paarl_se.gds against paarl_se.lef, 349 pins (347 signal, 2 supply), 1613 pin shapes equal to the abstract's and drawn, 351 labels on their pins, outline on 235/4 (0.000 0.000) (0.000 2989.280) (1947.920 2989.280) (1947.920 1572.160) (2047.920 1572.160) (2047.920 0.000) equal to the abstract's
   pin access: FAIL, 1 fault, paarl_se.lef in a top die of 2110.48 x 3051.84 um, 347 nets from top pins 2 um outside the edge to the block pins facing 131 south on met2, 69 north on met2, 83 west on met3, 64 east on met3, not routed, 0 s
       the router stopped (DRT-0073) on block pins without an access point, among them cfg_clk, cfg_rst_n, rst_n, s_axil_araddr[0], ...
   READBACK FAIL: 1 of 12 checks

The router's log counts 131 pins without access, every pin of the south edge. The south pins are met2 rectangles
from y = 0 to 0.49 um, on the outline. The hand-off redraws each layer's obstruction over the L but keeps the tool's
south and north bounds, y = -0.24 and 2989.52 um, which come from the met1 rails that overhang those edges. On met2
that buries the south pins, because the obstruction reaches 0.24 um beyond their outer edge, and the router finds no
way in. The west pins (met3, flush with an edge without overhang) and both notch rows, whose strips the hand-off
already opens, were reached. The abstract check of record 14 did not see it, because it only looks for an open strip
between a pin and its edge, and at the south edge that strip has no length.

We tried two corrections on scratch copies of the abstract, not in the repository:

.. list-table::
   :header-rows: 1

   * - abstract
     - nets
     - unrouted
     - router markers
   * - hand-off of run 36
     - 347
     - not routed, 131 pins without access
     - not run
   * - met2 obstruction starting at y = 0
     - 347
     - 0
     - 0 (1124.9 um of wire)
   * - every layer starting at the outline, with the layout's shapes beyond the north and south edges (137 via
       pads each on met2, met3 and met4 under the stripe ends, 0.165 to 0.24 um deep, and the li1 and met1 rails)
       as obstructions of their own
     - 347
     - 0
     - 2, met2 spacing at ``scan_en`` and ``s_axil_wstrb[3]``

The two markers of the last row lie along the left side of the two pins, 0.02 um from the x extent of two met2 pads
on the north edge, 2,989 um away. They came back with the met2 pads alone added, with one and with four threads.
We did not trace them further.

The first correction, made in the hand-off script by starting the obstruction at the outline on every layer that
has pins on the south edge, gave an abstract whose own check, the GDS check and the trial all pass on A0. It leaves
the met2 and met3 via pads under the stripe ends, which reach 0.185 and 0.165 um below the south edge, out of the
abstract, so the chip's halo must keep its wires that far off the edge. That correction is now in
``flow/handoff.tcl``. With it, ``make handoff`` on run 31's A0 layout (rebuilt with its DEF hash 99bcfbc2b0b6) read
back all 12 checks:

.. code-block:: text

   pin access: PASS, paarl_se.lef in a top die of 2110.48 x 3051.84 um, 347 nets from top pins 2 um outside the edge to the block pins facing 131 south on met2, 69 north on met2, 83 west on met3, 64 east on met3, routed on met1 to met4 (1124.9 um of wire): 0 unrouted, 0 missing a pin, 0 router violations in pin_access_check.rpt, 1 s
   READBACK PASS: 12 checks

B0
--

``make handoff REVISION=b0`` on the ECO database in ``build/b0`` took 50 s and gave the same two lines as A0: the
GDS passed with 1,613 pin shapes and 351 labels, and the trial stopped on the same 131 south pins. With the scratch
copy of the corrected hand-off script, B0's abstract check, GDS check and trial all passed, the trial with 347 nets,
1124.9 um of wire and no marker. With the correction in the script, ``make handoff REVISION=b0`` on the B0 layout with
run 31's hash (7c13672a516e) read back 12 of 12 checks (``READBACK PASS: 12 checks``).

Seen to fail
------------

``make handoff-bad`` now also writes a bad GDS with ``tests/handoff/make_bad_gds.py`` (the label of ``s_bin_tlast``
taken out, the shape and label of ``m_strain_tdata[0]`` moved 2 um along the edge, those of ``s_axil_rvalid`` moved
from met2 to met3, and the L replaced by its bounding box) and buries ``s_bin_tdata[0]`` under a met3 obstruction
0.5 um larger than the pin. It passes only when the GDS check names those four faults and the trial names the buried
pin. On the A0 views written before the correction it failed, because the trial already stopped on the south edge
and listed other pins. On the views of the corrected script it passes in 18 s, and the new checks read:

.. code-block:: text

   gds: FAIL, 8 faults, paarl_se.gds against paarl_se.lef, 348 pins (346 signal, 2 supply), ...
       pin m_strain_tdata[0] on met3 is at (0.000 1483.080) (0.800 1483.380) in the GDS and at (0.000 1481.080) (0.800 1481.380) in the abstract
       pin s_axil_rvalid is on met3 in the GDS and on met2 in the abstract
       pin s_bin_tlast has no label on met2
       the GDS has a pin s_bin_tvalid on met2, which the abstract does not
       the GDS has a pin s_axil_rvalid on met3, which the abstract does not
       the GDS has a label s_bin_tvalid on met2, which the abstract has no pin for
       the GDS has a label s_axil_rvalid on met3, which the abstract has no pin for
       the GDS outline differs from the abstract's by 141711.870 um2 within (1947.920 1572.160) (2047.920 2989.280)
   pin access: FAIL, 1 fault, paarl_se.lef in a top die of 2110.48 x 3051.84 um, 346 nets ... not routed, 0 s
       the router stopped (DRT-0073) on block pins without an access point, among them s_bin_tdata[0]
   READBACK FAIL: 8 of 12 checks
   handoff-bad: the read-back failed exactly abstract gds model_fast model_slow model_typical parasitics_slow pin_access sdc_func , and named every fault of the GDS and the buried pin

The lines on ``s_bin_tvalid`` come from the bad abstract, which lacks that pin. With a first buried-pin rectangle 1
um larger than the pin, the router's log counted 133 pins without access on the A0 views, one more than the south
edge and the buried pin, so the rectangle was cut to 0.5 um. The test for a wire that misses a pin was seen to fail
once on a scratch copy of the trial that moved the recorded pins of ``cfg_clk`` to the die's corner after routing
(``1 nets whose wire misses a pin: cfg_clk``).

Not tried
---------

- The top pins face their block pins on the same layer, so each route is a short stub with at most a jog onto a
  track. Top pins on the crossing layer, offset along the edge or farther out, were not tried.
- The supplies are compared in the GDS but not joined in the trial. The chip's connection to the strap ends is not
  routed.
- The GDS check reads the top cell's pin shapes, labels and drawn metal only. It does not compare the cells or the
  wiring of the GDS with the DEF, which the sign-off run's LVS covers.
- B0 was run on the ECO database in ``build/b0`` as it stood during this run, not on a rebuilt one.
