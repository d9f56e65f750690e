06: the last whole sign-off runs (runs 07 to 11)
================================================

Each of these runs rebuilt the layout from synthesis and ran the whole sign-off command, ``signoff run
signoff/paarl_se.toml`` (``--record`` from run 07 on), in ``func`` and ``scan_shift`` at every corner, with the
project's own scripts beside it.

Run 07
------

The layout of the fixes after run 06 (the latest SRAM of each lane padded 0.5 ns ahead, a buffer of its own at
each ``scan_in`` pin) passed 28 groups. Setup slack was +0.274 ns, hold +0.091 ns and power 330.31 mW. One item
failed:

.. code-block:: text

   OPEN  electrical   port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[3], scan_in[5]

Timing repair had removed the two new buffers again. From commit b3f26da the stitch marks them dont_touch. The
own scripts passed on this layout except the tile density of ``make check-final`` (pending).

Run 08
------

On commit b3f26da the flow's extraction read setup +0.164 ns and hold +0.062 ns with no router violation. The
machine stopped during the whole sign-off run, so the run has no verdict and no record. The one finding read
before it stopped:

.. code-block:: text

   OPEN  electrical   port_buffers: m_strain_tuser[12] meets logic with no buffer or pad between

At placement, timing repair had folded that port's buffer into an ``and2b_1`` (``remap18059``), and it had turned
a dozen other port buffers into inverter pairs. From commit e517f55 placement holds every port's own buffer
dont_touch once ``buffer_ports`` has made it.

Run 09
------

Commit e517f55. The whole sign-off run (37 minutes) ended ``SIGNOFF PASS paarl_se: 29 passed``:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 423 s
   PASS  slack        48 of 48 items passed, 436 s
   PASS  power        4 of 4 items passed, 846 s
   PASS  routing      6 of 6 items passed, 951 s
   PASS  ir           2 of 2 items passed, 982 s
   PASS  rtl          7 of 7 items passed, 1246 s
   PASS  lvs          10 of 10 items passed, 1355 s
   PASS  drc          3 of 3 items passed, 2227 s
   figures: setup_slack_ns=0.21535 hold_slack_ns=0.065664 power_mw=331.24 cell_area_um2=1.4437e+06

Two of the project's own scripts failed on that layout, and the B0 script stopped:

- ``make check-spares``: in the islands of trackers 0 and 3, one spare flop each had another gate's leaf nearest
  (``spare_tracker0_sdfrtp_1_1``: another leaf at 6.3 um, the tracker's at 8.1 um; ``spare_tracker3_sdfxtp_1_0``:
  8.0 against 11.3 um). The islands are placed for the tracker's leaf before the tree exists, and the tree's leaf
  buffers and legalization had moved the balance. From the next commit the tree and route stages move such a flop
  to the site near the reseed select where its own leaf is nearest by the widest margin, hold it there while the
  legalizer moves the cells that it overlaps, and look again (``flow/tracker_spares.tcl``).
- ``make b0-eco`` stopped on ``s_axil_araddr[15]``: the antenna repair had hung an inverter with an open output
  on the port net, and the script followed it to a missing net. It now passes over buffers and inverters with open
  outputs. On the run 09 layout it then touched 73 nets with spares only, and ``make b0-equiv`` proved the result
  equal to the B0 RTL (91 s). The reseed select kept 1.608 to 2.260 ns in A0 and 0.708 to 1.533 ns through B0's
  mux.
- ``make check-final`` failed only on tile density (lanes 67.3 to 68.2%, hub 68.1%; pending).

Run 10
------

Commit 1b629c2, with the tracker spare flops held on their leaf (the tree stage moved two, the route stage one
more). The flow's extraction read setup +0.482 ns and hold +0.098 ns, with no router violation, no unrouted net,
and 26 tracks over the cut capacity but no gcell edge short of tracks at the last global route. The whole sign-off
run (``--record``, 37 minutes, alone on the machine) ended:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 67 s
   PASS  coverage     3 of 3 items passed, 196 s
   PASS  antenna      1 of 1 items passed, 207 s
   PASS  crossings    5 of 5 items passed, 245 s
   PASS  mutants      2 of 2 items passed, 291 s
   PASS  equiv        6 of 6 items passed, 295 s
   PASS  electrical   19 of 19 items passed, 377 s
   PASS  slack        48 of 48 items passed, 400 s
   PASS  gatesim      24 of 24 items passed, 504 s
   PASS  power        4 of 4 items passed, 717 s
   PASS  ir           2 of 2 items passed, 830 s
           drop/VDD 0.35422 % (at most 3), 6.38 mV at clkbuf_leaf_33__000887_ (1231.19, 519.52)
   PASS  routing      6 of 6 items passed, 927 s
   PASS  rtl          7 of 7 items passed, 1120 s
   PASS  lvs          10 of 10 items passed, 1203 s
   PASS  drc          3 of 3 items passed, 2246 s
           note: density was not checked
   figures: setup_slack_ns=0.58604 hold_slack_ns=0.076968 power_mw=334.93 cell_area_um2=1.4894e+06
            wire_length_um=5.1893e+06
   SIGNOFF PASS paarl_se: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path at ss in ``func`` runs from ``gen_lane[2].u_lane.u_dsp.full_stage[5]`` to the lag window's
``difference[22]``; the worst hold, +0.077 ns, is at ff. ``runs/signoff.csv`` holds the recorded figures.

The own scripts on the same layout:

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make check-final``
     - FAIL on tile density only: lanes 69.2, 69.3, 70.1 and 70.6%, hub 68.6%, spine 52.4% (pending); outline,
       notch, macro orientation and pin faces pass
   * - ``make check-spares``
     - CHECK SPARES PASS: 2.19% in 95 islands, tracker islands 1.4 to 10.9 um from their selects, status island
       41.7 um, spine steps at most 349 um
   * - ``make clock-report``
     - CLOCK REPORT PASS: SRAM lead 0.341 to 0.685 ns at ss, hub difference -0.110 ns at ss and -0.012 ns at ff,
       clock slew at most 0.388 ns
   * - ``make scan-sim``
     - SCAN SHIFT PASS, chains of 5,788, 5,752, 5,752, 5,799, 1,388 and 227 flops
   * - ``make reset-sim``
     - RESET STATE PASS on the RTL and the netlist
   * - ``make equiv``
     - EQUIVALENT (exit 0), proof 29 s
   * - ``make b0-bench``
     - lock, design and bench pass on the B0 sources (the run is partial by design)
   * - ``make b0-eco``
     - 73 nets touched with spares only; reseed gate in A0 1.417 to 2.191 ns, through B0's mux 0.461 to 1.435 ns;
       saturation flag +3.443 ns, status read +11.598 ns
   * - ``make b0-equiv``
     - EQUIVALENT (exit 0), proof 98 s

The B0 script's A0 figure for lane 0 (1.417 ns) is under the 1.5 ns reserve, while the A0 constraint holds the
loop 1.5 ns inside the period and sign-off meets it. A session with the A0 constraints on the flow's SPEF reads that
loop at +0.725 ns beyond the hold-back (2.225 ns), so the two sessions differ by 0.81 ns; the cause is not traced
and stands in ``signoff/pending``.


Run 11
------

A clean clone of commit 2f347bf failed ``make ci`` at the placed layout check: ``CHECK LAYOUT FAIL: 13704``, every
supply pin of the 3,426 cells that placement makes by script (the spare islands and the ``scan_in`` buffers) being
open in the placed database. Commit 7c13d69 runs ``global_connect`` at the end of placement, and the check then
passes. The placed cells stayed where they were, but the layout differed from run 10's from the tree stage on, so
the whole sign-off run was repeated (``--record``, 40 minutes, alone on the machine):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 73 s
   PASS  coverage     3 of 3 items passed, 219 s
   PASS  antenna      1 of 1 items passed, 247 s
   PASS  crossings    5 of 5 items passed, 306 s
   PASS  mutants      2 of 2 items passed, 350 s
   PASS  equiv        6 of 6 items passed, 376 s
   PASS  electrical   19 of 19 items passed, 540 s
   PASS  slack        48 of 48 items passed, 549 s
           setup/func/ss_100C_1v60 0.54086 ns, gen_lane[0]...u_lag.u_earlier.taps[19] to u_lag.product_now[34]
           recovery/func/ss_100C_1v60 0.47174 ns, u_hub.u_core_reset.u_sync.q to u_egress.u_fifo.out_valid
           hold/func/ff_n40C_1v95 0.08395 ns, ...u_shift_cordic iteration 10 z_stage[0] to iteration 11
   PASS  gatesim      24 of 24 items passed, 709 s
   PASS  power        4 of 4 items passed, 1000 s
   PASS  ir           2 of 2 items passed, 1151 s
           drop/VDD 0.35406 % (at most 3), 6.37 mV at clkbuf_leaf_33__000887_ (1231.19, 519.52)
   PASS  routing      6 of 6 items passed, 1216 s
   PASS  rtl          7 of 7 items passed, 1364 s
   PASS  lvs          10 of 10 items passed, 1565 s
   PASS  drc          3 of 3 items passed, 2308 s
           note: density was not checked
   figures: setup_slack_ns=0.47174 hold_slack_ns=0.08395 power_mw=334.5 cell_area_um2=1.485e+06
            wire_length_um=5.1552e+06
   SIGNOFF PASS paarl_se: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

``runs/signoff.csv`` holds this run's recorded figures, and ``doc/img`` its placed and routed pictures
(``make pictures``). The flow's own extraction had read setup +0.410 ns and hold +0.094 ns, with 32 tracks over the
cut capacity and no gcell edge short of tracks at the last global route.

.. list-table::
   :header-rows: 1

   * - script
     - result
   * - ``make check-final``
     - FAIL on tile density only: lanes 68.8, 69.1, 69.8 and 70.5%, hub 68.6%, spine 52.2% (pending)
   * - ``make check-spares``
     - CHECK SPARES PASS: 2.20% in 95 islands, tracker islands 3.5 to 10.8 um from their selects, status island
       41.7 um, spine steps at most 351 um
   * - ``make clock-report``
     - CLOCK REPORT FAIL in the two ss sessions: SRAM lead 0.375 to 0.715 ns, 4 of 12 pins above the 0.7 ns edge
       of the window (pending); hub difference -0.080 ns at ss and -0.003 ns at ff, clock slew at most 0.388 ns
   * - ``make scan-sim``
     - SCAN SHIFT PASS, chains of 5,788, 5,752, 5,752, 5,799, 1,388 and 227 flops
   * - ``make reset-sim``
     - RESET STATE PASS on the RTL and the netlist
   * - ``make equiv``
     - EQUIVALENT (exit 0)
   * - ``make b0-eco``, ``make b0-equiv``
     - 73 nets touched with spares only; reseed gate in A0 1.539 to 2.132 ns, through B0's mux 0.604 to 1.363 ns;
       EQUIVALENT (exit 0) against the B0 RTL

Between runs 10 and 11 the largest SRAM clock lead moved from 0.685 to 0.715 ns and the B0 script's lane 0 figure
from 1.417 to 1.539 ns, on layouts that differ only in detail.

The first CI run of the run 11 commit then stopped in the route stage: the first global route left no gcell edge
over capacity, so the router wrote no congestion report, and the overflow map had nothing to read. The build in
which run 11 was made still held that report from an earlier layout, so its judgement of the first global route
("13 tracks of overflow, 10 edges above capacity") was stale. The route stage now deletes the reports before it
routes and reads a missing one as no overflow, with a line in the table that says so. Rebuilt with that change,
the routed DEF, the final DEF, the netlist and the GDS equal run 11's, so run 11's sign-off stands for it.
