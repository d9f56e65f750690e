14: hand-off views of A0 and B0, and their read-back
===================================================

``make handoff`` writes the block's views for chip integration and then reads each one back as the top would.
We ran it on run 11's final layout (A0) and, with ``REVISION=b0``, on the B0 ECO database as it stood in
``build/b0`` during this run. Both read-backs passed all ten checks. ``make handoff-bad`` then saw the read-back
fail on views with one fault each.

Views
-----

Every view is written by the layout tool from the database, except the GDS and the slow and fast SPEF, which are
copies of the final stage's. Sizes are A0's.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - size (MB)
     - written from
   * - GDS
     - ``paarl_se.gds``
     - 200.9
     - copy of the merged GDS
   * - abstract
     - ``paarl_se.lef``
     - 0.3
     - ``write_abstract_lef -bloat_occupied_layers``, obstructions redrawn over the L
   * - timing models
     - ``paarl_se_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - 0.8, 1.0, 1.0
     - ``write_timing_model``, one session per corner with its own cell library and SPEF
   * - netlists
     - ``paarl_se.v``, ``paarl_se_pg.v``
     - 33.7, 51.5
     - ``write_verilog``, the second with ``-include_pwr_gnd``
   * - parasitics
     - ``paarl_se_slow.spef``, ``_typical.spef``, ``_fast.spef``
     - 218.7, 211.1, 207.7
     - max, nom and min rules; typical extracted in the hand-off session
   * - constraints
     - ``paarl_se_func.sdc``, ``paarl_se_scan_shift.sdc``
     - 0.2, 0.1
     - ``write_sdc`` after each mode's SDC was read on the layout

The hand-off takes about a minute on four threads. The logs are ``build/paarl_se/logs/handoff_*.log`` (B0's
``handoff_b0_*``), and the read-back report is ``readback.txt`` beside the views.

Abstract
--------

The tool's abstract closes every layer from nwell to met5 over the whole bounding box, the notch included, so the
range-transform block could not have been placed in it. We redraw each layer's obstruction as the two rectangles
of the L. Met5 stays closed over the supply straps, and the top joins the block's ``VDD`` and ``VSS`` at the strap
ends.

Comparing the pins with the DEF showed a second fault of the plain abstract. The floorplan stands the notch pins
back from the notch edges by the spacing to wide metal, so every one of them was buried in its layer's obstruction:

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
     - inside the edge (um)
   * - west
     - met3
     - 83
     - 0
   * - south
     - met2
     - 131
     - 0
   * - notch, west edge
     - met3
     - 64
     - 0.40
   * - notch, south edge
     - met2
     - 69
     - 0.28

The hand-off now leaves the strip between each row of notch pins and its edge open on the pin layer. Before it
does, it walks every wire and special wire of the layout and stops if any shape lies in a strip. None did, in A0 or
B0. The read-back holds every pin of the abstract against the DEF in direction, layer and shape, finds the edge
that each signal pin faces, and fails where the obstruction of the pin's layer closes the strip to that edge.

Typical parasitics
------------------

The typical SPEF is extracted with the commands of the final stage, after the flow's setup has loaded the
database, so any technology setting that the final stage makes also applies here. The setup in the working tree
now sets sign-off's via resistances (mcon 9.3, via 4.5, via2 3.41, via3 3.41 and via4 0.38 ohm). Run 11's slow and
fast SPEF were extracted before that change, with the tool's own estimate from the cut sizes (2.646, 3.873, 2.517,
3.203 and 0.219 ohm). Until the layout is rebuilt, the typical view therefore has higher via resistances than the
other two.

Read-back
---------

Each check is a layout-tool session of its own (``flow/handoff_check.tcl``):

.. list-table::
   :header-rows: 1

   * - check
     - read
     - A0
     - B0
   * - abstract
     - technology LEF, cell and SRAM LEF, the layout's DEF, the abstract
     - 349 pins match
     - 349 pins match
   * - model, each corner
     - technology LEF, abstract, that corner's model alone, a wrapper that takes every pin to a port of its own
     - 347 pins in model and abstract, every port group timed
     - same
   * - parasitics, each corner
     - cell libraries of the corner, netlist, that corner's SPEF
     - every net with a load annotated (146,566 nets)
     - same (146,590 nets)
   * - netlist with supplies
     - cell libraries, ``paarl_se_pg.v``
     - 1,211,620 supply pins joined, none open
     - same
   * - SDC, each mode
     - cell libraries, netlist, the mode's SDC
     - no warning
     - no warning

The annotation report lists 4,867 drivers without parasitics in A0. Of these, 4,433 are outputs with no net (full
adder outputs, spare cells, tie cells, antenna load buffers) and 434 drive a net that nothing else joins (among
them the unused second read port of the SRAMs), which has no wire to extract. The check counts both and fails on
any other.

In the wrapper the clocks are ideal at the ports and the ports carry the specification's budgets. With an ideal
clock the timer takes the model's clock tree path (6.18 ns late at slow) off its clock-to-output arcs, while the
block's own budgets count from the mean arrival at its registers (5.86 ns at slow), so these figures are not the
sign-off ones. The clock-to-output time of ``m_strain_tvalid`` falls from corner to corner, so the fast model does
not carry slow delays.

.. list-table::
   :header-rows: 1

   * - A0, worst slack (ns)
     - slow
     - typical
     - fast
   * - bin stream in, setup
     - +2.553
     - +4.049
     - +4.607
   * - bin stream in, hold
     - +0.934
     - +0.479
     - +0.299
   * - strain stream out, setup
     - +2.213
     - +3.341
     - +3.786
   * - strain stream out, hold
     - +2.056
     - +1.025
     - +0.622
   * - AXI4-Lite in, setup
     - +4.735
     - +7.515
     - +8.634
   * - AXI4-Lite in, hold
     - +0.404
     - +0.172
     - +0.077
   * - clk to ``m_strain_tvalid`` (ns)
     - 2.002
     - 1.028
     - 0.655

A timing session on the final layout with the functional SDC, the slow corner and its SPEF read 1.817 ns of slack
from ``u_egress.u_fifo.out_valid`` to ``m_strain_tvalid``, where the wrapper reads 2.513 ns on the same budget.
The model is therefore about 0.7 ns kinder on that output than the block's own timing, 0.32 ns of it from the
different clock reference. The rest is not traced.

Seen to fail
------------

``make handoff-bad`` copies the A0 views with ``s_bin_tvalid`` taken out of the abstract, the first net taken out
of the slow SPEF and ``m_strain_tready`` renamed once in the functional SDC. It passes only when exactly the checks
that read those files fail. The read-back failed six of ten:

.. code-block:: text

   abstract: FAIL, 1 fault, 349 pins of the DEF and 348 of the abstract compared in direction, layer and shape, ...
       pin s_bin_tvalid is missing from the abstract
   model slow: FAIL, 1 fault, paarl_se_slow.lib with 347 pins, linked as macro paarl_se with the abstract's 346, ...
       pin s_bin_tvalid of the model is not in the abstract
   parasitics slow: FAIL, 1 fault, paarl_se_slow.spef on paarl_se.v (146566 nets), 1 net with a load and no parasitics, ...
       net _000001_ (driver gen_lane\[3\].u_lane.u_baseline.gen_macro\[2\].u_sram.u_macro/dout0[0]) has no parasitics
   sdc func: FAIL, 1 fault, paarl_se_func.sdc (1137 lines) on paarl_se.v, clocks cfg_clk and core_clk, 1 warning
       [WARNING STA-0366] port 'm_strain_tready_n' not found. Near it: m_strain_tready.
   READBACK FAIL: 6 of 10 checks

The typical and fast models failed as the slow one did, because each is held against the same abstract. Before
the model check compared the Liberty pins themselves, it took the pins from the linked instance, which come from
the LEF, and passed on the bad abstract. This run found that and changed it.

Not checked
-----------

- The GDS is not read back. Its pin shapes, text labels and outline are not compared with the abstract.
- No top-level placement or route was tried on the abstract, so the open strips at the notch are judged from the
  layout's shapes, not from a router reaching the pins.
- The models are written from the functional SDC with its derates (5% on every cell, 10% on the SRAM). How the
  tool carries them is not settled: a slow model written without the derate lines had the same clock-to-output
  tables and different constraint and pulse-width tables. Until that is traced, the top should compare a port path
  of the model with the block's own timing before it derates the block again.
- ``write_timing_model`` leaves out the exceptions that end at a pin (the false path to ``scan_out`` and the bound
  on the slope register), so the model times ``scan_out`` in functional use.
- The SRAM has a typical view only, so every model's figures on paths through the macros are estimates.
- The B0 views were built from ``build/b0`` as the ECO left it during this run and are not signed off.

Run 28
------

``make signoff`` built both sets of views from the release run's layouts. The read-back of each failed two of its
ten checks, the slow and the fast SPEF, which OpenROAD now extracts: those files carry no wire for the 13 input
ports that no register reads (``s_axil_araddr[0]`` and the like), and the check looked for these drivers among the
pins and did not find them. Commit 552dd05 takes a port without a load as unused, as it takes unused output pins,
and both read-backs then passed:

.. code-block:: text

   parasitics slow: PASS, paarl_se_slow.spef on paarl_se.v (129752 nets), 0 nets with a load and no parasitics, 3735 output pins without a net, 419 nets with no load and no wire
   READBACK PASS: 10 checks

The SPEF check still fails on a SPEF without a net that has a load, the bad input of ``make handoff-bad``.
