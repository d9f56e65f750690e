08: SRAM clock lead aimed on the routed clock (runs 12, 15, 26 and 28)
==================================================================

Each SRAM's clock pin runs about 0.5 ns ahead of the mean register arrival, which lengthens the half-cycle
baseline read, and ``make clock-report`` holds every macro pin to 0.3 to 0.7 ns at ss. On run 11 four of the twelve
pins were outside:

.. code-block:: text

   slow  func  core_clk SRAM lead, smallest  0.375 ns at gen_lane[3].u_lane.u_baseline.gen_macro[2].u_sram.u_macro/clk0  0.3 to 0.7 ns pass
   slow  func  core_clk SRAM lead, largest   0.715 ns at gen_lane[2].u_lane.u_baseline.gen_macro[1].u_sram.u_macro/clk0  0.3 to 0.7 ns FAIL
   slow  func  core_clk SRAM pins outside the window  4 of 12

Cause
-----

The clock-tree stage pads each lane's SRAM tap until the latest of its three macros leads by 0.5 ns on the
placement estimate. The two macros of a lane nearest the spine are reached about 0.2 ns before the third, so they
led by about 0.7 ns, and the routed tree moved every lead by up to 0.12 ns from its estimate. The estimate also read
late arrivals only, where the report reads the mean of early and late.

Fix
---

The route stage sizes the pads again on the global routes (``flow/route.tcl``, section CLOCK PADS). For each lane it
tries every tree cell in each pad, for up to three passes, until the middle of the lane's three leads is within
0.02 ns of its aim, read as the report reads it (the mean of early and late arrival at ss, which is 0.952 of the late
arrival under the SDC's 5% derates). The cfg_clk pads are sized the same way for a zero difference between cfg_clk
and core_clk at the hub registers. Run 12 brought the SRAM pins into the window but read the hub difference at
-0.282 ns against the report's 0.15 ns: the pads had been aimed with cfg_clk's source latency window of that time
in the session, whose late end adds 0.1 ns. From run 15 the cfg_clk pads are aimed on the routes too, and from
run 26 the budget between the clock ports is uncertainty, which aims leave alone (record 11).

Run 26 aimed the middle at 0.5 ns and extraction put lane 1's third macro at 0.293 ns, under the window. On runs 25
and 26 the extracted leads lay 0.02 to 0.08 ns below the route stage's figures, most at the third macro, so from
run 27 the aim is 0.55 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - SRAM lead at ss
     - pins outside 0.3 to 0.7 ns
     - SRAM lead at ff (reported only)
     - cfg_clk - core_clk at the hub, ss / ff
   * - 11
     - 0.375 to 0.715 ns
     - 4 of 12
     - not recorded
     - -0.080 / -0.003 ns
   * - 12
     - 0.341 to 0.650 ns
     - 0
     - 0.107 to 0.208 ns
     - -0.282 ns (FAIL) / not recorded
   * - 26
     - 0.293 to 0.595 ns
     - 1 of 12
     - 0.114 to 0.231 ns
     - +0.075 / +0.040 ns
   * - 28
     - 0.324 to 0.643 ns
     - 0
     - 0.108 to 0.243 ns
     - +0.072 / +0.039 ns

The route stage's own figures on run 28 (``reports/5_1_clock_pads.txt``), in ns of lead for slots 0, 1 and 2:

.. code-block:: text

   sram lane 0  pads 9  leads before 0.584 0.567 0.503  after 0.584 0.567 0.503 ns
   sram lane 1  pads 10  leads before 0.696 0.697 0.453  after 0.671 0.671 0.428 ns
   sram lane 2  pads 8  leads before 0.686 0.659 0.474  after 0.656 0.629 0.444 ns
   sram lane 3  pads 10  leads before 0.588 0.588 0.429  after 0.610 0.610 0.451 ns
   cfg_clk  pads 15  cfg_clk - core_clk at the hub before 0.061  after 0.060 ns

Extraction read the pins 0.024 to 0.12 ns below these figures (0.324 ns at lane 2's third macro against 0.444 ns),
so the smallest lead passes the window by 0.024 ns. The cfg_clk pads reached no better figure than 0.060 ns with
the sizes on hand, and the report read +0.072 ns. The lead is timed at ss only, where the half-cycle read is
budgeted; at ff it is reported.
