15: B0 on the routed A0 database (runs 11, 27 and 28)
=====================================================

B0 adds the reseed hold-off to each lane and the sticky saturation flag to ``STATUS`` with spare cells alone, as a
script on A0's routed database (``flow/eco_b0.tcl``, described in ``eco/README.rst``). Until this record it was a
trial: it had no routed GDS, no sign-off run, no frozen-layer check and no base-layer XOR.

What changed in the ECO
-----------------------

* After the incremental route the script checks antennas, router violations, unrouted nets, every instance against
  the start (master, place and orientation) and every li1 shape, and stops with ``B0 ECO FAIL`` on any finding. On
  run 11's layout the router's default antenna repair had added a diode; the ECO now lets the router cure antennas
  with metal bridges only.
* Each used spare flop joins its nearest clock leaf and its lane's chain (the flag flop the status register's leaf
  and chain 4), and the script writes B0's chain lengths for the scan simulation.
* Extraction, the GDS merge and the picture follow A0's final stage, with OpenROAD's extraction.
* The project's checks run on B0's database (``make b0-checks``: clock report, spares with what is left and that
  nothing moved, scan shift through all six chains, reset state on the B0 RTL) and ``make b0-reseed`` times the loop
  behind the reseed select at ss in one-corner sessions of each revision, as sign-off does.
* The new A0 of run 27 was synthesized with the budget between the clock ports, which folded the STATUS decode into
  an a221oi and built the read-accept term as an OR2. The ECO stopped (``no status decode term found``), and from
  commit fb8817d it takes the decode as the partner of the framing bit in its AND pair and turns an OR2 accept term
  back with a spare inverter.
* ``signoff/paarl_se_b0.toml`` freezes ports, clock tree (the used spare flops aside), placement, base layers, pins,
  pin order and outline. Its layer freeze of li1 also counts every mcon via on li1, and failed on the 99 mcon vias
  of the rewired spare pins on run 11's layout, although the requirements let B0 change mcon. li1 is therefore held
  by the ECO's own check (no li1 wire may come or go, and a new mcon via's li1 pad must lie inside a pin of its net)
  and by the base-layer XOR (record 13).

The ECO on run 28
-----------------

.. code-block:: text

   touched nets 78
   antenna round 1: 0 nets
   antenna violations 0
   router violations 0
   unrouted nets 0
   li1 shapes of the start 460042, added or removed outside pins 0
   instances 319133 at the start, added, removed, moved or resized 0
   B0 ECO checks pass

``make b0-reseed`` (worst setup slack at ss in ns, B0 constraints on both layouts, so A0's figure is the reserve that
the hold-off mux may spend):

.. code-block:: text

   revision lane        slope       step discontinuity
   A0       0           1.859      2.293      3.154
   A0       1           1.787      1.962      3.142
   A0       2           1.857      2.317      2.998
   A0       3           1.959      2.238      3.215
   B0       0           1.514      1.473      2.051
   B0       1           1.626      1.618      2.183
   B0       2           1.490      1.500      2.214
   B0       3           1.907      1.430      2.370

A0 holds at least 1.787 ns on every register behind the select, and B0 keeps at least 1.430 ns after the mux. The
ECO session's own figures (both corners, the layout tool's extraction) read the worst path through the select at
2.238 to 2.583 ns in A0 and 1.222 to 1.371 ns in B0.

The sign-off run of B0 and the project's checks on it are in record 16.
