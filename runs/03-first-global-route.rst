03: first global routes
=======================

The clock trees and the route stage were added to the flow, and global routing was judged from its congestion map before any detailed route. Global routing takes about two seconds here, so each cause below was checked on the saved database before the next full run.

The first global route of the full design, before this run's changes, left 7,365 tracks of horizontal overflow, almost all in the SRAM data gaps, at their mouths and at the west end of the spine. Cells placed in a data gap send every net out through its two ends, so the gaps are now kept for the data buses of their two macros by soft blockages, and global placement holds the spine and the edge strips to 40% density. With those, the overflow fell to 12 to 15 tracks, and the map showed where the rest came from.

.. list-table::
   :header-rows: 1

   * - step
     - overflow (tracks)
     - where
     - cause and change
   * - gaps blocked, edge strips held at 40%
     - 15
     - west margin beside lane 2's lowest macro (10), lane 3's data gap mouth (4)
     - one tie cell for each port-1 pin sent a dozen wires up the 20 um margin to the macro's west face; each macro now keeps one tie cell for each value
   * - ties joined, met4 cut 0.1 to 0
     - 56
     - lane 3's data gap near its east mouth (38), east end of the spine (15)
     - the margin was clear; the gap mouth and the spine end were horizontal, against met1's cut of 0.3 on top of the rails that are already out of its capacity; met1's cut set to 0.2
   * - met1 cut 0.2
     - 4 before repair, 11 after
     - single tracks along macro edges at gap mouths
     - vertical runs past the macro corners, where no cell pins are; met2's cut set from 0.15 to 0.1
   * - met2 cut 0.1
     - 3 before and after repair
     - corners of the spine and the south macro columns
     - every edge at its cut capacity with free tracks; no edge above capacity

The flow now reroutes the whole design globally once more after the repair on global routes, since the incremental pass had once left a single edge above its capacity that a whole pass clears. Detailed routing starts only when no gcell edge is left above its capacity.

Timing on the global routes, at ss with the routes' parasitics estimated:

.. code-block:: text

   before repair   worst slack max -1.234   tns max -584.864   (lane 1 gauge product, lane 2 shift CORDIC)
   after repair    worst slack max -0.045   tns max -0.320   worst slack min 0.110

The first detailed route (26 s on 8 threads) then left 149 violations. 133 were the bin-stream pins and ``clk`` on the notch's edges, which the router takes for a wide obstruction, so they now stand back from it by the layer's spacing to wide metal (0.28 um on met2, 0.4 um on met3). The other 16 were met4 wires at the data edges of macros, where a core met4 stripe ended 0.6 um below a data pin; the core stripes now stop 5 um short of each macro. Antennas were checked again on the detailed wires: 875 nets failed after the repair on the global routes, 1 after three rounds of diodes and incremental detailed routing.
