13: base-layer XOR of A0 and B0
================================

B0 may change mcon and the layers above it, and nothing below. ``make b0-xor`` runs ``flow/b0_xor.py`` on A0's
``6_final.gds`` and B0's ``6_b0.gds``, flattens every frozen layer from ``paarl_se`` and takes a deep (hierarchical)
XOR of each in KLayout. Texts are compared as a multiset of string and position on the same layers. Any difference
on a frozen layer fails the run, and mcon and above are counted for the record.

We ran it on the run 11 GDS and the B0 GDS that ``make b0-eco`` streamed from the current ECO on that database.
It ended ``B0 XOR PASS``.

Layer list
----------

The frozen layers are named in the script: the wells, diffusion and tap, the implants and threshold adjusts,
poly, licon1 and li1, each with every purpose the kit gives it, plus their mask-level c-layers. The kit's KLayout
map (``sky130A.map``) is a LEF/DEF map. Among these layers it names only li1 and the pin and label purposes of
nwell and pwell, so the script also reads the kit's layer properties (``sky130A.lyp``) from the same folder. With the
map alone the script stops before reading any GDS:

.. code-block:: text

   B0 XOR FAIL: not in the layer table: nwell.drawing pwell.drawing pwelliso.pin pwelliso.label dnwell.drawing ...

The two tables disagree on one entry. The map puts pwell labels on 122/5 and the properties on 64/59, so both
numbers are compared. The cells carry 64/59 only.

Results
-------

Frozen layers with shapes in A0 (the rest are empty in both files):

.. list-table::
   :header-rows: 1

   * - layer
     - GDS
     - A0 shapes
     - B0 shapes
     - XOR
   * - diff.drawing
     - 65/20
     - 2,243,901
     - 2,243,901
     - 0
   * - tap.drawing
     - 65/44
     - 724,812
     - 724,812
     - 0
   * - poly.drawing
     - 66/20
     - 4,389,912
     - 4,389,912
     - 0
   * - licon1.drawing
     - 66/44
     - 12,175,095
     - 12,175,095
     - 0
   * - li1.drawing
     - 67/20
     - 9,333,973
     - 9,333,997
     - 0
   * - li1.pin
     - 67/16
     - 842,721
     - 842,721
     - 0
   * - li1.label (texts)
     - 67/5
     - 976,756
     - 976,756
     - 0
   * - nwell.drawing
     - 64/20
     - 628,084
     - 628,084
     - 0
   * - nsdm, psdm, hvtp, npc
     - 93/44, 94/20, 78/44, 95/20
     - 1,472,878, 1,062,334, 521,064, 1,225,719
     - same
     - 0

The 24 extra li1 shapes in B0 are the li1 pads of new li1-to-met1 vias, and each lies inside li1 that A0 already
has. The check compares the mask, so they pass. The changes above li1, for the record:

.. code-block:: text

   layer                                    gds  A0 shapes  B0 shapes  A0 texts  B0 texts xor polygons    xor um2 texts differ    s
   mcon.LEFOBS/mcon.drawing/mcon.pin      67/44    9490353    9490377         0         0          326     8.8978            -   29
   met1.drawing/met1.pin                  68/20   10290702   10291266         0         0          992   618.6864            -   82
   met2.drawing/met2.pin                  69/20    6790966    6791878     12480     12480          869   582.3655            -   47
   met3.drawing/met3.pin                  70/20     800519     800954         0         0          345  1053.3340            -   22
   met4.drawing/met4.pin                  71/20     214342     214449         0         0           92   458.1375            -   15
   via.drawing/via.pin                    68/44    3135774    3136060         0         0         1173    26.4150            -   24

met5 and via4 are unchanged. The layers of neither group (areaid, boundary, prBoundary, text) are also equal.

An earlier B0
-------------

We also streamed the DEF of an earlier ECO run with ``flow/gds.py`` and compared it with A0. It failed on eleven
frozen rows:

.. code-block:: text

   layer                                    gds  A0 shapes  B0 shapes  A0 texts  B0 texts xor polygons    xor um2 texts differ    s  result
   diff.drawing                           65/20    2243901    2243904         0         0            3     6.3912            0   17  FAIL
   li1.LEFOBS/li1.label                    67/5          0          0    976756    976775            0     0.0000           19    7  FAIL
   li1.drawing                            67/20    9333973    9334006         0         0           14     6.7722            0   38  FAIL
   licon1.drawing                         66/44   12175095   12175134         0         0           39     1.1271            0   12  FAIL
   poly.drawing                           66/20    4389912    4389914         0         0            2     3.5385            0   13  FAIL

Every difference lay within x 1888.3 to 1897.4 um and y 851.3 to 859.6 um, beside the spare ``nand2_2`` of island
``spare_lane3_17``. There that ECO had put a ``buf_6`` where A0 has a ``fill_8`` and a ``fill_4``, and a
``diode_2`` where A0 has a ``fill_2``. The components of the current ECO's DEF match A0's, all 317,884 of them,
and its GDS passes.

The first version of the script took its counts from the deep regions. The deep store cuts large polygons into
pieces, so those counts were 4 to 14% high (li1.drawing 10,461,322 against 9,333,973 shapes). The script now
counts the flat shapes from each cell's placements and merges the difference before counting it.

Checks seen to fail
-------------------

``make b0-xor-bad`` writes three copies of A0's GDS with ``tests/xor/make_bad.py`` and runs the XOR on each:

.. list-table::
   :header-rows: 1

   * - copy
     - change
     - result
   * - ``unchanged``
     - read and written again
     - ``B0 XOR PASS``
   * - ``moved_cell``
     - the middle ``nand2_1`` of the top cell moved one site (0.46 um) in x
     - FAIL on 15 frozen rows, among them diff.drawing (4 polygons, 1.518 um2), poly.drawing (3, 1.285 um2),
       licon1.drawing (30) and 10 li1 label texts
   * - ``added_li1``
     - a 0.34 um square of li1.drawing in the top cell, away from any li1
     - FAIL on li1.drawing alone (1 polygon, 0.1156 um2)

The target passes only when the unchanged copy passes and each bad copy fails with the expected layer in its
verdict. A missing GDS fails in the Makefile, and a truncated GDS, a top cell that is not in the file and the map
without the layer properties each end in ``B0 XOR FAIL`` with exit 1.

Time and memory
---------------

Each run reads two GDS files of 201 MB (404 cells, with 318,000 cell and 1.2 million via instances in
``paarl_se``). Times are wall clock on the shared machine, with a load of about 10 on its 15 cores:

.. list-table::
   :header-rows: 1

   * - comparison
     - time
     - peak memory
   * - A0 against the unchanged copy
     - 217 s
     - 1.83 GB
   * - A0 against the moved-cell copy
     - 356 s
     - 1.94 GB
   * - A0 against B0 (``make b0-xor``)
     - 513 s
     - 1.90 GB
   * - A0 against the earlier B0
     - 652 s
     - 2.84 GB

Even a small layer takes 4 to 8 s, most of it in building the two deep regions and their XOR. The XOR of met1,
which B0 reroutes, takes 82 s. The deep store is given 4 threads, but user time equals wall time (510 s against
513 s in the ``make b0-xor`` above), so they are not used. ``make b0-xor-bad`` took 13.5 minutes.

Not checked
-----------

- Texts on mcon and above are counted but not compared.
- Shapes outside the top cell are not compared. Neither file has a second top cell.
- The c-layer names and the choice of the frozen layers come from the sky130 layer meanings, not from a list in
  the kit.
- Only GDS files written by ``flow/gds.py`` were compared.
- The B0 GDS will change when the layout is rebuilt, and this result holds for the run 11 pair only.

Run 28
------

``make signoff`` ran the XOR on the release run's A0 and B0 GDS (``build/b0/reports/b0_xor.txt``): every frozen
layer equal, ``B0 XOR PASS`` in 473 s and 1.98 GB. The changed shapes from mcon up, for the record:

.. code-block:: text

   mcon.LEFOBS/mcon.drawing/mcon.pin      67/44   287 polygons of XOR
   met1.drawing/met1.pin                  68/20   902
   met2.drawing/met2.pin                  69/20   688
   met3.drawing/met3.pin                  70/20   282
   met4.drawing/met4.pin                  71/20    86
   met5.drawing/met5.pin                  72/20     0
