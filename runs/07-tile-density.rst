07: tile density after repair (runs 12 to 28)
=============================================

The plan holds each lane tile, the spine and the hub to 65% of its rows. Run 11 met that bar at placement (61.3 to
64.1%) but not in the final layout, where ``make check-final`` read the lane tiles at 68.8 to 70.5% and the hub at
68.6%. Cell area grew from 1.346 mm2 at placement to 1.522 mm2 (taps included), and run 03 had read WNS -1.234 ns
on the first global routes against +0.425 ns at placement.

Growth by class
---------------

``make area-growth`` (``flow/growth.py``) sorts the cells of each stage's DEF by the names that the flow's steps
give them. Resizing is the area change of cells that kept their name. On run 11, in um2:

.. list-table::
   :header-rows: 1

   * - class
     - placement
     - clock tree
     - routed
     - growth after placement
   * - logic (synthesized cells, resized and rebuilt)
     - 1,219,926
     - 1,222,578
     - 1,316,262
     - +96,336
   * - clock tree (taps, pads, trunk and the builder's cells)
     - 3,744
     - 61,662
     - 61,952
     - +58,208
   * - repair buffers
     - 49,206
     - 49,190
     - 63,133
     - +13,927
   * - hold buffers
     - 0
     - 2,272
     - 7,118
     - +7,118
   * - antenna diodes
     - 0
     - 0
     - 713
     - +713
   * - spares, port buffers, ties, taps
     - 73,256
     - 73,256
     - 73,256
     - 0

The largest class was repair on the global routes: 20,074 cells upsized and some 27,000 gates rebuilt, for 94,000
um2 of logic. Its cause was the estimate. The second was the clock tree, whose leaves aimed at 0.13 ns of slew.

Estimates against extraction
----------------------------

We wrote the placement and global-route estimates of run 11's clock-tree database as SPEF and held them against
sign-off's extraction of the final layout, net by net (medians, nets matched by name):

.. list-table::
   :header-rows: 1

   * - extracted net capacitance
     - nets
     - C placement / ext
     - C global route / ext
     - R placement / ext
     - R global route / ext
   * - 0.5 to 2 fF
     - 41,608
     - 0.98 / 1.33
     - 2.41 / 1.26
     - 0.25 / 1.00
     - 0.58 / 0.99
   * - 2 to 5 fF
     - 39,542
     - 0.91 / 1.16
     - 1.61 / 1.13
     - 0.37 / 0.91
     - 0.55 / 0.96
   * - 5 to 15 fF
     - 18,623
     - 0.85 / 1.06
     - 1.27 / 1.05
     - 0.51 / 0.87
     - 0.55 / 0.92
   * - 15 to 40 fF
     - 6,239
     - 0.82 / 1.00
     - 1.09 / 1.00
     - 0.87 / 0.96
     - 0.61 / 0.96
   * - over 40 fF
     - 4,448
     - 0.79 / 0.90
     - 0.94 / 0.92
     - 1.24 / 0.92
     - 0.80 / 0.99

The first figure of each pair is run 11's setting, fixed per-layer values from the kit's max rules (a minimum wire
with neighbours on both sides) and no via resistance. The second is the forecast from the kit's rules file
with the cut resistances that sign-off applies. With the fixed values the global
route read short nets 1.6 to 2.4 times too heavy, and the placement read every resistance low, most on short
nets, where the vias dominate. On the same clock-tree database the fixed values read WNS +0.251 ns at placement and
-1.081 ns (TNS -381.5 ns) on the global routes, and the forecast -0.079 and +0.004 ns. ``make rc-compare`` repeats
the comparison for the 20 longest nets of each lane and of the hub on every layout; on run 11 the fixed values
read those nets 0.69 (placement) and 0.83 (global route) of extraction, the forecast 0.85 and 0.86.

Two more differences made repair pessimistic (record 09): the layout tool's timer adds delay where a gate's inputs
switch together, up to 0.32 ns on a CORDIC path, and its repair sizes every cell together before routing, which
upsized about 10,000 cells on paths that met at each stage.

Fixes and the runs that showed them
-----------------------------------

Every run below rebuilt the layout from synthesis on a working tree. Densities are ``make check-final``'s, setup
and hold are the final stage's (the layout tool's extraction in runs 12 to 14, OpenROAD's from run 15).

.. list-table::
   :header-rows: 1

   * - run
     - change
     - lane tiles
     - hub
     - cell area with taps (um2)
     - setup / hold (ns)
   * - 11
     - before
     - 68.8 to 70.5%
     - 68.6%
     - 1,522,435
     - +0.410 / +0.094
   * - 12
     - estimates forecast from the rules file, clock pads aimed again on the global routes
     - 65.8 to 66.0%
     - 66.7%
     - 1,441,626
     - -0.106 / +0.054, +0.071 with repair on routed wires
   * - 13
     - clock leaves aim at 0.2 ns of slew (from run 12's placement)
     - 65.2 to 65.8%
     - 66.1%
     - 1,429,341
     - +0.396 / +0.053
   * - 14
     - slack above 0.1 ns given back for area on the global routes
     - 63.8 to 65.0%
     - 65.5%
     - 1,409,359
     - +0.172 / +0.035
   * - 15
     - timer hook, OpenROAD extraction, reserve on all tracker registers, cfg_clk pads aimed again
     - 65.2 to 66.1%
     - 66.3%
     - 1,434,113
     - +0.317 / +0.030
   * - 16
     - repair of failing paths alone at every stage, and the recovery of run 14
     - 63.9 to 64.5%
     - 65.2%
     - 1,401,905
     - -0.004 / -0.016
   * - 17
     - clock leaves aim at 0.3 ns of slew
     - 64.0 to 64.8%
     - 65.9%
     - 1,407,266
     - -0.027 / +0.056
   * - 18
     - runs 16 and 17 together, hold margin 0.1 ns on the global routes
     - 63.5 to 64.3%
     - 65.0%
     - 1,393,688
     - -0.034 / +0.060
   * - 19
     - repair of failing paths alone on the global routes only, margin 0.1 ns on routed wires
     - 63.5 to 64.4%
     - 65.4%
     - 1,397,055
     - +0.290 / +0.053
   * - 20
     - global placement holds the hub to 90%
     - 64.7 to 65.3%
     - 60.3%
     - 1,408,969
     - +0.274 / +0.038
   * - 21
     - the hub held to 95%
     - 64.1 to 65.2%
     - 62.8%
     - 1,406,714
     - +0.075 / +0.057
   * - 22
     - repair gives slack beyond its aim back for area
     - 63.5 to 64.5%
     - 65.2%
     - 1,396,611
     - +0.299 / +0.045
   * - 23
     - run 22 with the spine held to 50% in global placement (from 40%)
     - 62.9 to 63.9%
     - 64.9%
     - 1,393,982
     - +0.134 / +0.042
   * - 24
     - run 23 with the hub held to 97%
     - 62.6 to 64.2%
     - 63.4%
     - 1,393,134
     - +0.188 / +0.030
   * - 27
     - clock leaves back at 0.2 ns of slew, SRAM pads aimed 0.05 ns higher (records 08 and 16)
     - 63.5 to 64.9%
     - 63.8%
     - 1,413,914
     - +0.074 / +0.057
   * - 28
     - release run of commit fb8817d, the same layout as run 27
     - 63.5 to 64.9%
     - 63.8%
     - 1,413,914
     - see record 16

Run 18 showed why failing paths alone are repaired only on the global routes: at placement and after the tree that
mode left WNS -1.218 and -1.270 ns, against -0.116 and +0.172 ns in run 19.

The hub
-------

The hub tile under the notch holds almost no hub logic: on run 19, 48,000 of its 99,000 um2 were named cells of
lane 3 and most of the rest unnamed gates next to them. It is lane 3's overflow, and the two together stood at
64.7%. Holding the hub down in global placement (runs 20 and 21) moved lane 3's logic back west, lengthened its
wires and cost 10,000 to 12,000 um2 of repair, so lane 3 or lane 2 rose over the bar instead.

From run 23 global placement holds the spine to 50%, so that it takes some of the lanes' logic next to it (it ended
at 46% with the 40% hold), and from run 24 the hub to 97%. Run 24 met the bar in every tile. Its clock leaves aimed
at 0.3 ns of slew, which the whole sign-off run of run 25 (the same layout) refused at tt (record 16), so from run 26
they aim at 0.2 ns again, which cost 15,000 um2 of tree cells and left lane 1 at 64.9%.

Growth on run 28
----------------

``make area-growth`` on the release run, in um2:

.. code-block:: text

   class              floorplan       place         cts       final
   logic                1236731     1219359     1227495     1228576
   resizing                   0       -7866       10234         536
   clock tree              2679        5059       51391       51312
   hold buffers               0           0        2088        6953
   repair buffers             0       52161       52168       53267
   antenna diodes             0           0           0         538
   total                1276886     1349836     1406398     1413914

Growth after placement fell from 176,000 um2 in run 11 to 64,000 um2. The clock tree is now the largest class, and
the repair on the global routes added 1,000 um2 of logic where run 11's added 94,000. ``make rc-compare`` on run 28
reads the 20 longest nets of each region at 0.92 (placement) and 0.95 (global route) of extraction in capacitance,
and 0.97 and 0.98 in resistance.

.. code-block:: text

   pass  lane 0 density under 65%                     64.3% of 0.444 mm2
   pass  lane 1 density under 65%                     64.9% of 0.455 mm2
   pass  lane 2 density under 65%                     63.5% of 0.484 mm2
   pass  lane 3 density under 65%                     64.6% of 0.494 mm2
   pass  spine density under 65%                      51.2% of 0.206 mm2
   pass  hub density under 65%                        63.8% of 0.157 mm2

Lane 1 passes by 0.1 point, and a change to any script moves the tiles by a few tenths (runs 12 to 24), so the bar
is met with no margin to speak of. The outline stayed 2047.92 x 2989.28 um throughout.
