22: C0 power breakdown and gated SRAM clocks
============================================

C0 must bring sign-off's typical-corner power on the workload run from A0's 315.6 mW to 255 mW at most. Before any
change we split A0's power with ``make power-breakdown`` (``flow/power_breakdown.tcl`` and ``.py``): a typical-corner
session on the final layout with sign-off's typical SPEF and its activity of the workload run, pin by pin, which
reports every instance's power, and a second pass with every flop's data, scan and output pins held still, whose flop
power is what the clock pins cost. The session reads 2.6 to 2.8 mW below sign-off on the same layout, all of it in
the SRAM view and the wire of the clock network, so its classes are shares of sign-off's figure, not sign-off's own.

Run 37 (the C0 patch of ca442ca, with the tree step that 90252f5 commits) was C0's first layout: B0's function with the SRAM clocks gated and the histories as circular
buffers (record 23), with A0's flow settings. Sign-off's power check alone (``signoff run signoff/paarl_se_c0.toml --only
power``) read 259.5 mW.

.. list-table:: Workload power by class at tt (mW)
   :header-rows: 1

   * - class
     - A0, run 31's layout
     - C0, run 37
   * - SRAM, fixed figure (12 x 6 mW)
     - 72.0
     - 72.0
   * - SRAM view (clock pins)
     - 34.7
     - 11.4
   * - clock trunk and taps
     - 0.7
     - 0.8
   * - clock pads
     - 0.8
     - 1.0
   * - clock branch buffers
     - 13.6 (526 cells)
     - 12.9 (750)
   * - clock gates
     - 1.1 (152)
     - 1.7 (356)
   * - clock leaf buffers
     - 33.4 (1,538)
     - 25.8 (2,032)
   * - flop clock pins
     - 71.9
     - 48.8
   * - flip-flops, data
     - 26.6
     - 20.2
   * - data buffers and inverters
     - 21.7
     - 24.6
   * - combinational
     - 36.5
     - 37.4
   * - session total
     - 313.0
     - 256.7
   * - sign-off's figure
     - 315.6
     - 259.5

By unit, A0's flops draw 21.2 mW in the lag window (5,080 flops), 16.8 and 16.6 mW in the phase and shift CORDICs
(3,984 and 3,728), 11.6 mW in the mixed-value window (2,920) and 6.2 mW in the gauge (1,600). Synthesis flattens the
logic's names, so combinational power is given by class only (58.1 mW under flat names). Repair buffers alone take
16.9 mW.

SRAM clocks
-----------

Each memory wrapper now feeds ``clk0`` through a ``clock_gate`` of its own, enabled by the registered select (the
lane's pending beat addresses the macro, or a window read waits for it) and opened by ``scan_en``. The macro view
charges its clock pin whether or not the macro is selected, so the view's power fell from 34.7 to 11.4 mW, the four
macros that the lanes read in a cycle. Sign-off's macro figure fell from 106.8 to 83.5 mW. The fixed 72 mW of the
specification cannot change. The figure rests on the SRAM's typical-only view and is an estimate.

The flow's tree step moves each gate onto its lane's SRAM tap and places it beside ``clk0``, outside the halo. In run
38 the three macros of lane 0 then spread by 0.43 ns at ss behind their gates, and the clock report failed two pins
above the 0.7 ns window (0.759 ns largest). From run 39 on, the tree step pads each early gate until its ``clk0``
comes within 0.05 ns of the column's latest (``sram_gate_balance``), and the leads of run 39 lay between 0.402 and
0.625 ns at ss.

Not checked: the SRAM view has no data for a gated clock's own edges, and glitch power is left out of every figure.
