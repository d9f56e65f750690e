12: metal density
=================

Both sign-off configurations now set ``density = true`` under ``[decks]``, so the DRC check also runs the kit's
density deck (``met_min_ca_density.lydrc``) on the streamed GDS. The deck has one rule per layer, taken over the
whole outline (the union of the ``prBoundary`` shapes, 235/4) with no smaller window. The clear area, one minus the
metal density, must be at least 0.4 on li1 and met1 to met4 and at least 0.24 on met5. A layer's metal is every
datatype of it except 5, 10 and 44, together with its fill layer (li1 56/28, met1 36/28, met2 41/28, met3 34/28,
met4 51/28, met5 59/28). The deck has no minimum metal density.

We ran ``signoff run signoff/paarl_se.toml --only drc --out build/density/before`` on run 11's GDS as it was
(the input hashes equal run 11's). The check passed in 35 minutes on a shared machine, 3 minutes of it in the
density deck:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2072 s
           note: black boxes, not checked inside: sky130_sram_2kbyte_1rw1r_32x512_8 (the kit's)
           note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows

The density deck read:

.. code-block:: text

   li1_ca_density is 0.7624292702089714
   m1_ca_density is 0.7508751387084482
   m2_ca_density is 0.8281990085904962
   m3_ca_density is 0.9146369954266655
   m4_ca_density is 0.8979797643584235
   m5_ca_density is 0.8828304549844295

.. list-table::
   :header-rows: 1

   * - layer
     - metal density over the outline
     - largest allowed
   * - li1
     - 23.8%
     - 60%
   * - met1
     - 24.9%
     - 60%
   * - met2
     - 17.2%
     - 60%
   * - met3
     - 8.5%
     - 60%
   * - met4
     - 10.2%
     - 60%
   * - met5
     - 11.7%
     - 76%

No layer fails, and fill can only raise a layer's density towards its ceiling, so we add no fill and leave the GDS
merge as it is. The merge then adds nothing to li1 that B0's GDS would have to reproduce. Because the GDS is
still run 11's, no second DRC run was made, and LVS was not run again (run 11's LVS passed).

To see how far the local density strays from the outline's, we tiled the same GDS with KLayout in 700 um windows at
a 70 um step, as the kit's periphery rules describe their pattern-density windows. This was a one-off measurement
outside the flow and the sign-off run. The densest window of each layer is 31.0% (li1), 32.7% (met1), 27.5% (met2),
13.6% (met3), 16.6% (met4) and 11.9% (met5), all well under the deck's ceilings. The sparsest lie over the SRAM
columns on the west side (met3 3.7% and met4 1.8% in the window from (0, 2170) um), where the macros' own layout
sets most of the density and the macros and their halos would keep fill out.

Not checked
-----------

* The windowed oxide pattern-density rules of the kit's periphery rules (m1.pd.1, m2.pd.1 and m3.pd.1, 700 um
  windows, marked as recommended) and the waffle-drop coverage rules beside them. The kit's deck implements neither,
  so nothing here holds the block to them.
* Density at chip level, after the chip's own fill, which lies with chip integration.
* B0's GDS. Its configuration has the same ``[decks]`` setting, so its sign-off run will check it.

Run 28
------

The release run's whole sign-off ran the density deck on run 28's GDS, again without metal fill:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2276 s
           note: the kit's density deck bounds each metal from above, over the whole die; it has no minimum and no windows

The deck prints the clear share of each layer. As metal density over the outline:

.. list-table::
   :header-rows: 1

   * - layer
     - run 28
     - limit
   * - li1
     - 23.0%
     - 60%
   * - met1
     - 24.8%
     - 60%
   * - met2
     - 17.1%
     - 60%
   * - met3
     - 8.0%
     - 60%
   * - met4
     - 9.8%
     - 60%
   * - met5
     - 11.7%
     - 76%
