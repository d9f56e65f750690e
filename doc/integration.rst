Paarl-SE integration
====================

Paarl-SE is a hard block of the interrogator chip. It is one flat sky130hd level, ``paarl_se``, with four strain lanes and twelve 512x32 SRAMs in an L-shaped outline. The range-transform block sits in the notch at the northeast corner and drives the bin stream into the two notch edges. Strain leaves on the west edge, and the AXI4-Lite port, the configuration clock, the resets and the scan pins enter on the south edge. What the ports and registers do is specified in Paarl-SE interface, and how the block is built is in Paarl-SE plan.

These notes are for the chip team that places the block and later takes its metal-only revisions. Figures come from run 28 (commit fb8817d), in which ``make signoff`` rebuilt A0 and B0 from a clean checkout, and hold for run 31, the release run of commit ba214b6, whose netlists and DEF files equal run 28's byte for byte and in which both revisions passed the whole sign-off run with ``--release``. Figures marked "run 11 layout" were read from the routed DEF of run 11 (its ``DIEAREA``, ``PINS``, ``SPECIALNETS`` and ``COMPONENTS`` sections); the outline, the pins and the supply straps of run 28's DEF are the same, because the floorplan and power grid scripts and their inputs did not change. Each figure is given once with its source, so a later run changes it in one place. Since the configuration reset mend, the layouts are release 1.2's placement and routes with an ECO of the register file, and the figures that it changes (clock insertion, scan chains, IR drop, power) are those of run 108's sign-off of A0 and of the reports on that layout.

Outline
-------

The outline is an L with six vertices. Coordinates are in um from the lower-left corner, with the block in R0.

.. list-table::
   :header-rows: 1

   * - vertex
     - x
     - y
   * - southwest corner
     - 0.00
     - 0.00
   * - southeast corner
     - 2047.92
     - 0.00
   * - notch, east end of its south edge
     - 2047.92
     - 1572.16
   * - notch, inner corner
     - 1947.92
     - 1572.16
   * - notch, north end of its west edge
     - 1947.92
     - 2989.28
   * - northwest corner
     - 0.00
     - 2989.28

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - source
   * - bounding box
     - 2047.92 x 2989.28 um, 6.122 mm2
     - run 11 layout
   * - notch
     - 100.00 x 1417.12 um, 0.142 mm2
     - run 11 layout
   * - area of the L
     - 5.980 mm2
     - run 11 layout

The requirements give no size for the range-transform block, so the notch is our assumption (Paarl-SE plan, Floorplan). Its width is that of the hub beneath it and its height that of the north tile row. A larger neighbour needs a new floorplan of this block.

Each lane is a column of three SRAMs (``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.1 x 416.54 um) with its logic channel on the column's east side. The north row holds lanes 0 and 1 and the south row lanes 2 and 3. A horizontal spine runs between the rows from y = 1450.14 to 1572.16 um, and the hub fills the 100 um column under the notch. Slot 0 of each lane lies next to the spine.

.. list-table::
   :header-rows: 1

   * - lane
     - lower-left x
     - slot 0, lower-left y
     - slot 1
     - slot 2
   * - 0
     - 19.78
     - 1572.16, R180
     - 2061.76, MY
     - 2510.56, R180
   * - 1
     - 983.94
     - 1572.16, R180
     - 2061.76, MY
     - 2510.56, R180
   * - 2
     - 19.78
     - 1033.60, MY
     - 544.00, R180
     - 68.00, MY
   * - 3
     - 983.94
     - 1033.60, MY
     - 544.00, R180
     - 68.00, MY

The table is from the run 11 layout (the DEF writes R180 as ``S`` and MY as ``FN``).

Pins
----

The block has 347 signal pins and the two supply pins. Signal pins on the upright edges are met3 rectangles of 0.80 x 0.30 um, and those on the horizontal edges are met2 rectangles of 0.14 x 0.49 um. Pins on the outer edges touch the outline. Pins on the notch edges stand back from them by the spacing to wide metal, 0.40 um for met3 and 0.28 um for met2, because the block's router treats the notch as a wide obstruction. The abstract leaves the strip between each row of notch pins and its edge open on the pin layer.

The table lists the ports in their order along each edge, from south to north on upright edges and from west to east on horizontal ones. The position is the pin centre along the edge (y on upright edges, x on horizontal ones). For a bus it gives bit 0 and the highest bit, and the bits in between follow in order. The pitch is 1.36 um on the west and notch west edges, 1.84 um on the south edge and 0.92 um on the notch south edge. The bin stream's first-bin flag is a one-bit vector, so its pin is ``s_bin_tuser[0]``.

.. list-table::
   :header-rows: 1

   * - edge, layer
     - port
     - width
     - dir
     - clock
     - position (um)
   * - west (x = 0), met3
     - ``m_strain_tvalid``
     - 1
     - out
     - ``clk``
     - 1455.39
   * - 
     - ``m_strain_tready``
     - 1
     - in
     - ``clk``
     - 1456.75
   * - 
     - ``m_strain_tlast``
     - 1
     - out
     - ``clk``
     - 1458.11
   * - 
     - ``m_strain_tuser``
     - 16
     - out
     - ``clk``
     - 1459.47 to 1479.87
   * - 
     - ``m_strain_tdata``
     - 64
     - out
     - ``clk``
     - 1481.23 to 1566.91
   * - south (y = 0), met2
     - ``scan_in``
     - 6
     - in
     - ``clk`` (bits 0 to 4), ``cfg_clk`` (bit 5)
     - 1742.88 to 1752.08
   * - 
     - ``scan_out``
     - 6
     - out
     - ``clk`` (bits 0 to 4), ``cfg_clk`` (bit 5)
     - 1753.92 to 1763.12
   * - 
     - ``scan_en``
     - 1
     - in
     - static in functional use
     - 1764.96
   * - 
     - ``scan_mode``
     - 1
     - in
     - static in functional use
     - 1766.80
   * - 
     - ``rst_n``
     - 1
     - in
     - asynchronous, ``clk`` domain
     - 1768.64
   * - 
     - ``cfg_rst_n``
     - 1
     - in
     - asynchronous, ``cfg_clk`` domain
     - 1770.48
   * - 
     - ``cfg_clk``
     - 1
     - in
     - clock
     - 1772.32
   * - 
     - ``s_axil_awaddr``
     - 16
     - in
     - ``cfg_clk``
     - 1774.16 to 1801.76
   * - 
     - ``s_axil_awready``
     - 1
     - out
     - ``cfg_clk``
     - 1803.60
   * - 
     - ``s_axil_awvalid``
     - 1
     - in
     - ``cfg_clk``
     - 1805.44
   * - 
     - ``s_axil_wdata``
     - 32
     - in
     - ``cfg_clk``
     - 1807.28 to 1864.32
   * - 
     - ``s_axil_wready``
     - 1
     - out
     - ``cfg_clk``
     - 1866.16
   * - 
     - ``s_axil_wstrb``
     - 4
     - in
     - ``cfg_clk``
     - 1868.00 to 1873.52
   * - 
     - ``s_axil_wvalid``
     - 1
     - in
     - ``cfg_clk``
     - 1875.36
   * - 
     - ``s_axil_bready``
     - 1
     - in
     - ``cfg_clk``
     - 1877.20
   * - 
     - ``s_axil_bresp``
     - 2
     - out
     - ``cfg_clk``
     - 1879.04 to 1880.88
   * - 
     - ``s_axil_bvalid``
     - 1
     - out
     - ``cfg_clk``
     - 1882.72
   * - 
     - ``s_axil_araddr``
     - 16
     - in
     - ``cfg_clk``
     - 1884.56 to 1912.16
   * - 
     - ``s_axil_arready``
     - 1
     - out
     - ``cfg_clk``
     - 1914.00
   * - 
     - ``s_axil_arvalid``
     - 1
     - in
     - ``cfg_clk``
     - 1915.84
   * - 
     - ``s_axil_rdata``
     - 32
     - out
     - ``cfg_clk``
     - 1917.68 to 1974.72
   * - 
     - ``s_axil_rready``
     - 1
     - in
     - ``cfg_clk``
     - 1976.56
   * - 
     - ``s_axil_rresp``
     - 2
     - out
     - ``cfg_clk``
     - 1978.40 to 1980.24
   * - 
     - ``s_axil_rvalid``
     - 1
     - out
     - ``cfg_clk``
     - 1982.08
   * - notch west (x = 1947.92), met3
     - ``s_bin_tdata[63:0]``
     - 64
     - in
     - ``clk``
     - 1592.84 to 1678.52
   * - notch south (y = 1572.16), met2
     - ``clk``
     - 1
     - in
     - clock
     - 1966.64
   * - 
     - ``s_bin_tvalid``
     - 1
     - in
     - ``clk``
     - 1967.56
   * - 
     - ``s_bin_tready``
     - 1
     - out
     - ``clk``
     - 1968.48
   * - 
     - ``s_bin_tlast``
     - 1
     - in
     - ``clk``
     - 1969.40
   * - 
     - ``s_bin_tuser``
     - 1
     - in
     - ``clk``
     - 1970.32
   * - 
     - ``s_bin_tdata[127:64]``
     - 64
     - in
     - ``clk``
     - 1971.24 (bit 64) to 2029.20 (bit 127)

The pin table is from the run 11 layout. The edges carry 83 (west), 131 (south), 64 (notch west) and 69 (notch south) pins, and the north and east edges carry none. The meaning of each port is in Paarl-SE interface, Ports.

Clocks
------

``clk`` carries the core clock, the ADC sample clock at 104 MHz (9.615 ns, 50% duty). ``cfg_clk`` carries the configuration clock at 52 MHz, divided by two from the same source outside the block. The block times all paths between the two domains as synchronous paths of one core period and has no synchronizer on them, so the chip must deliver the two clocks in phase:

* Each rising edge of ``cfg_clk`` is made from a rising edge of ``clk``, and each falling edge from the next rising edge of ``clk``.
* At the block's pins, both edges of ``cfg_clk`` arrive within -0.10 ns to +0.10 ns of the rising edge of ``clk`` they were made from. The window holds for the early and the late arrival, at ss, tt and ff.

The functional constraints carry this window as 0.1 ns of extra uncertainty on every path between the two clocks, for setup and hold and in both directions (0.4 ns and 0.15 ns in place of the specification's 0.3 ns and 0.05 ns), so the block's timing includes it and the chip's clock tree must meet it between the two pins. Run 28 closes every crossing with it, with at least 0.211 ns of hold at ff.

The port budgets count from the clock at the block's registers, not at its pins. The functional constraints take as reference the register clock pin whose arrival is nearest the mean of its domain. The chip must therefore count the block's insertion delay below as part of its clock tree when it balances the clock to the neighbours' registers.

.. list-table::
   :header-rows: 1

   * - corner
     - clock
     - insertion delay, min / mean / max (ns)
   * - ss 1.60 V 100 C
     - ``clk``
     - 5.512 / 5.636 / 5.945
   * - ss 1.60 V 100 C
     - ``cfg_clk``
     - 5.724 / 5.742 / 5.815
   * - ff 1.95 V -40 C
     - ``clk``
     - 1.999 / 2.081 / 2.181
   * - ff 1.95 V -40 C
     - ``cfg_clk``
     - 2.119 / 2.129 / 2.161

The insertion delays are from ``make clock-report`` on the layout with the register file ECO that run 108 signed off. Inside the block the two trees are matched at the hub, where the mean arrival of ``cfg_clk`` is 0.129 ns behind ``clk`` at ss and 0.055 ns behind at ff in the same report.

.. list-table::
   :header-rows: 1

   * - ports
     - external delay, max (ns)
     - external delay, min (ns)
     - clock
   * - ``s_bin_*`` inputs and ``s_bin_tready``
     - 3.8
     - 0
     - ``clk``
   * - ``m_strain_*`` outputs and ``m_strain_tready``
     - 4.8
     - 0
     - ``clk``
   * - ``s_axil_*``, each way
     - 8.6
     - 0
     - ``cfg_clk``

These are the specification's port budgets as the functional constraints apply them. Sign-off drives the clock pins from ``sky130_fd_sc_hd__clkbuf_4``, the other inputs from ``sky130_fd_sc_hd__buf_4``, and loads each output with 20 fF. The minimum delays are 0 ns because the neighbours' hold figures were not given, so the chip must check hold across the boundary with the neighbours' figures.

In scan shift, ``scan_mode`` and ``scan_en`` are 1 and the tester drives one 25 MHz clock into both clock pins in phase. Chains 0 to 4 shift on ``clk`` and chain 5 on ``cfg_clk``, so no chain crosses between the domains. The tester's input and output timing is in Paarl-SE interface, Scan.

.. list-table::
   :header-rows: 1

   * - chain
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
   * - contents
     - lane 0
     - lane 1
     - lane 2
     - lane 3
     - rest of ``clk`` domain
     - ``cfg_clk`` domain
   * - flops in A0
     - 5,788
     - 5,752
     - 5,752
     - 5,799
     - 1,388
     - 232

The chain lengths are from ``make scan-sim`` on the layout that run 108 signed off, where the register file ECO put its five new flops into the last chain. B0 adds one flop to each of chains 0 to 4.

Resets
------

``rst_n`` resets the core domain and ``cfg_rst_n`` the configuration domain. Both are active low, and the block's logic takes an assertion or a release at any time, because each pin enters a two-stage synchronizer in its own domain. Both clocks must run while either reset is asserted, and both resets must be asserted across any change of ``scan_mode``. In scan shift the synchronizers are bypassed and the tester drives the resets like any other input.

Each pin also gates the handshake outputs of its ports directly:

* ``rst_n`` gates ``s_bin_tready`` and ``m_strain_tvalid``
* ``cfg_rst_n`` gates ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid``.

An assertion therefore reaches those outputs through the pin's input-to-output arcs, at whatever point of the cycle it arrives. A neighbour that is reset together with the block does not see this. A neighbour that keeps running across the reset (for example the range-transform block during a core reset alone in mid-traffic) samples a handshake that can change inside its setup window. Such a neighbour must receive the pin from a register clocked by the port's clock, so that the timing models' arcs time the path, or be idle on that port when the pin falls. Note that those arcs are not held against the block's own timing (section Timing models).

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum low time
   * - ``rst_n``
     - ``clk``
     - 16 ``clk`` cycles
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - 8 ``cfg_clk`` cycles

The minimum lengths are from Paarl-SE interface, Resets, which also says what each reset does alone and when each port accepts its first transfer afterwards.

Power
-----

The supplies are ``VDD`` and ``VSS``. Each supply pin is the set of the block's horizontal met5 straps of that net, 1.6 um wide and 27.2 um apart, with ``VDD`` and ``VSS`` straps alternating 13.6 um apart. Below the notch the straps run from the west edge to the east edge. Above it they run from the west edge to the notch's west edge, where they stop at x = 1946.32 um, 1.6 um inside the outline. The north and south edges and the notch's south edge have no strap ends, because the straps run parallel to them.

The chip grid must connect to both ends of each strap. The block has no other feed point.

.. list-table::
   :header-rows: 1

   * - net
     - straps
     - strap centres, y (um)
     - west end
     - east end
   * - ``VDD``
     - 57
     - 27.20 to 1550.40
     - west edge, x = 0
     - east edge, x = 2047.92
   * - ``VDD``
     - 52
     - 1577.60 to 2964.80
     - west edge, x = 0
     - notch west edge, x = 1946.32
   * - ``VSS``
     - 58
     - 13.60 to 1564.00
     - west edge, x = 0
     - east edge, x = 2047.92
   * - ``VSS``
     - 52
     - 1591.20 to 2978.40
     - west edge, x = 0
     - notch west edge, x = 1946.32

The strap table is from the run 11 layout. Inside the block, met4 stripes of 1.6 um every 27.14 um for each net join the straps to the met1 rails, and the straps cross the met4 supply pins of the SRAMs.

The DEF and the abstract also give the met1 rail ends on the west and east edges as shapes of the supply pins. They are not feed points, and sign-off did not use them. Because these rails end on the outline, a chip rail that touches the west or east edge could short one supply to the other, so the chip must keep its rows and rails off those edges.

Static IR drop must stay within the specification's 3% per rail over the whole chip, and the drops of the chip grid and the block add. The block spends about 11% of the limit.

.. list-table::
   :header-rows: 1

   * - rail
     - drop in the block
     - limit
     - left for the chip grid
   * - ``VDD``
     - 0.32% (5.77 mV)
     - 3%
     - 2.68%
   * - ``VSS``
     - 0.32% (5.74 mV)
     - 3%
     - 2.68%

The block's drops are from run 108's sign-off of A0. It computed them statically with ideal supplies at all 218 ``VDD`` and 220 ``VSS`` strap ends, 6 mW in each SRAM, and the activity of the workload run (315.3 mW at tt). Its percentages are of the 1.80 V supply. The chip grid must therefore hold the drop at each strap end within the share left in the table. A strap end that the chip leaves open moves the block's figure, which then needs a new analysis.

Routing and keep-outs
---------------------

Signals use met1 to met4, and the sign-off runs of run 11 and run 28 found no signal net above met4. The supplies use the met1 rails, the met4 stripes and the met5 straps. The abstract closes nwell, pwell, li1 and met1 to met5 over the whole L and leaves the notch open (the hand-off of run 11's layout, run record 14). The chip therefore has no routing over the block on any layer, and since the kit has no layer above met5, chip nets must go around it.

At the edges the block reaches the outline as follows (run 11 layout):

* On the north and south edges, the met1 rails that lie on the edge and the met4 stripes that end on them overhang the outline by 0.24 um, half the rail width. The obstructions of that abstract run from y = -0.24 to 2989.52 um to cover them.
* On the west and east edges, the met1 rails and met5 straps end flush with the outline.
* At the notch, the rails of the north row stop 0.28 um short of the notch's west edge, and the hub's rows end one row below the notch's south edge (top rail at y = 1569.44 um). The met5 straps stop 1.6 um short of the notch's west edge, and the hub's met4 stripes 2.48 um short of its south edge.

The block brings no halo of its own. The chip sets its placement halo around the block as for any hard macro, and on the west and east edges the halo must keep the chip's rails off the block's rail ends. The 10 um halos around the SRAMs and the soft blockages at the channel mouths are internal to the block.

The notch pins lie 0.28 um (met2) and 0.40 um (met3) inside the notch edges, and the range-transform block's wires must reach them across that gap. The abstract keeps the gap open, and the hand-off found no shape of the block in it. The pin-access trial of the hand-off (section Hand-off views) routes a top to these pins across the gap.

Fill and density
----------------

After detailed routing the flow fills the empty sites with ``fill_8``, ``fill_4``, ``fill_2`` and ``fill_1`` cells, and places no decoupling cells. The block carries no metal fill. The sign-off DRC runs the kit's density rules, which cap each layer's metal over the whole outline and set no minimum and no window, and run 28 met them:

.. list-table::
   :header-rows: 1

   * - layer
     - metal over the outline (run 28)
     - the kit's limit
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

The design-rule manual also has windowed density rules (700 um windows) that the kit's deck does not check. Over the SRAM columns met3 and met4 fall to a few percent in such windows, and the macros and their halos leave no room for fill, so a chip that applies a windowed minimum must judge the block's area as a whole. Fill that the chip adds over the block must respect the abstract's obstructions.

Estimates
---------

The SRAM has a Liberty view for the typical corner only (1.80 V, 25 C), so the flow and sign-off read that view at ss and ff as well. The constraints of both modes derate the macro's cell delays by 10% early and late, on top of the 5% OCV (Paarl-SE plan, Baseline read). Timing through the macros at ss and ff is therefore an estimate. This covers the half-cycle read from ``clk0`` to the capture flops and the address, data and enable paths into the macros. The same arcs in the block's hand-off Liberty models are estimates too.

SRAM power is what the view and the specification's 6 mW per SRAM give, so the block's power (315.3 mW at tt, of which 106.8 mW in the SRAMs, run 108 sign-off) and the IR drop above are estimates. Sign-off also checks the SRAM as the kit's black box in DRC and LVS, so nothing inside the macros was checked.

Hand-off views
--------------

``make handoff`` writes A0's views from the final layout into ``build/paarl_se/handoff``, and ``make handoff REVISION=b0`` writes B0's from the ECO database and B0's constraints into ``build/b0/handoff``. The target builds no layout, so a missing database, GDS or parasitics file stops it. It then reads each view back as the top would, holds each timing model against the block's own timing, and fails on any fault. ``make handoff-bad`` shows the read-back failing on views with one fault each and the comparison failing on a model with one arc made kinder.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - contents
   * - layout
     - ``paarl_se.gds``
     - the merged GDS, with the cells and macros taken from the kit's GDS
   * - abstract
     - ``paarl_se.lef``
     - outline, pins, and obstructions over nwell to met5 drawn over the L
   * - netlists
     - ``paarl_se.v``, ``paarl_se_pg.v``
     - the final netlist without and with supply pins
   * - timing models
     - ``paarl_se_slow.lib``, ``paarl_se_typical.lib``, ``paarl_se_fast.lib``
     - ss 1.60 V 100 C, tt 1.80 V 25 C and ff 1.95 V -40 C, each from the functional constraints with that corner's parasitics
   * - parasitics
     - ``paarl_se_slow.spef``, ``paarl_se_typical.spef``, ``paarl_se_fast.spef``
     - extracted with the kit's maximum, nominal and minimum rules
   * - constraints
     - ``paarl_se_func.sdc``, ``paarl_se_scan_shift.sdc``
     - each mode as the timer holds it on the layout, with the reference pins of the port budgets resolved

Run 28 built both sets, from A0's final layout and from the B0 ECO database made from it, and both read-backs passed (``make signoff``; the record of the hand-off views is run record 14). Note these points when using the views:

* The timing models are written without the driving cells of the constraints, so the chip's drivers time the ports.
* Every SPEF comes from OpenROAD's extraction with sign-off's cut resistances, so the slow and fast views equal sign-off's parasitics.

The read-back also holds the GDS against the abstract and routes a small top to every pin. In the GDS, each pin of the abstract, signal and supply, must have shapes on the pin purpose of its layer (met2 69/16, met3 70/16) equal to its port rectangles and covered by drawn metal, with a label of its name on the layer's label purpose (69/5, 70/5) inside them, and the outline on the DIEAREA layer (235/4) must equal the L of the abstract. In the pin-access trial the abstract alone is placed in a top die 31.28 um larger on every side, with a top pin of the same layer 2 um beyond the edge that each block pin faces, the notch edges included, and the router routes the 347 nets on met1 to met4. The trial fails on an unrouted net, an open or any router marker. It routes only these short stubs and no supply. In run 36 the GDS of A0 passed and the trial failed, because the abstract's obstructions reach 0.24 um below the south edge on every layer, which buries the 131 south pins on met2 (run record 21). With the met2 obstruction started at the outline, in a scratch copy of the hand-off script, all 347 nets routed without a marker. Such an abstract no longer shows the met2 and met3 via pads under the stripe ends, which reach 0.185 and 0.165 um below the south edge, so the chip must keep its wires that far off that edge.

Timing models
~~~~~~~~~~~~~

Each model is one Liberty cell, written from the functional constraints on that corner's parasitics. Its arcs count from the clock edge at the block's clock pin and include the block's clock insertion delay, so the chip must time the block with propagated clocks. Under an ideal clock the timer takes the model's clock tree delay off every arc, and the port budgets then no longer hold.

* The models carry the functional derates (5% early and late on every cell and wire, 10% on the SRAM) in their checks and in their clock tree, clock-to-output and input-to-output delays. The chip must not derate the block again.
* The models carry no clock uncertainty. The chip adds its own, which includes the 0.1 ns window between ``clk`` and ``cfg_clk`` of section Clocks.
* The final stage writes slow and fast parasitics only, so the typical model is written on the typical SPEF that the hand-off extracts.
* The models hold functional use only. Scan shift is timed by ``paarl_se_scan_shift.sdc`` on the netlist and by the tester figures of Paarl-SE interface, Scan.

``make handoff`` holds every port arc of each model against a timing session of the block on the same layout and corner, with the functional constraints, that corner's SPEF, propagated clocks and the same derates: the setup and hold of every input and the clock-to-output time of every output, early and late, for rising and falling data. Both sides state an arc from the clock edge at the block's clock pin and from a transition at the data pin equal to the one that the constraints' driving cell gives there, and both leave the clock uncertainty out. The comparison fails where a model is kinder than the block by more than 10 ps, and it lists every arc that is more pessimistic by more than 5% of its clock period. Run 35 compared 1,256 arcs at each corner of A0 and of B0:

.. list-table::
   :header-rows: 1

   * - corner
     - model kinder than the block, at most (ps)
     - model more pessimistic, at most (ps)
   * - ss 1.60 V 100 C
     - 6.1 (``s_axil_wdata[15]`` setup)
     - 10.0 (``m_strain_tdata[34]``, early clock to output)
   * - tt 1.80 V 25 C
     - 3.1 (``m_strain_tdata[36]``, late clock to output)
     - 6.7 (``m_strain_tdata[39]``, early clock to output)
   * - ff 1.95 V -40 C
     - 3.0 (``s_axil_wdata[12]`` setup)
     - 3.8 (``m_strain_tdata[45]``, early clock to output)

The figures of A0 and B0 agree to 0.1 ps. The input-to-output arcs from the reset pins are not compared.

Exceptions at the pins
~~~~~~~~~~~~~~~~~~~~~~

A model cannot carry the exceptions of the constraints that start or end at a pin, nor the mode's case analysis. The chip's functional constraints must therefore apply them at the block's pins:

.. list-table::
   :header-rows: 1

   * - block pins
     - the block's functional constraints
     - the model
     - the chip's functional constraints
   * - ``scan_out[5:0]``
     - false path to the pins, because nothing samples them in functional use
     - clock-to-output arcs from ``clk`` (bits 0 to 4) and ``cfg_clk`` (bit 5)
     - a false path from these pins, or their loads timed as from any output
   * - ``scan_en``, ``scan_mode``
     - held at 0 by case analysis
     - no arc
     - both pins held at 0 by case analysis, because every arc of the model assumes it
   * - ``scan_in[5:0]``
     - false path from the pins
     - no arc
     - nothing
   * - ``rst_n``, ``cfg_rst_n``
     - asynchronous, no hold check, and every path from the pin bounded by one period of its clock with the clock latency ignored
     - no setup or hold arc, and input-to-output arcs to ``s_bin_tready`` and ``m_strain_tvalid`` (``rst_n``) and to ``s_axil_awready``, ``s_axil_wready``, ``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` (``cfg_rst_n``)
     - the pins taken as asynchronous, with no setup or hold requirement, because the block's own sign-off checks the bound behind the pins. Where a neighbour keeps running across the reset, the pin comes from a register of the port's clock, and the chip times its arcs to the handshake outputs (section Resets).

The bound on the reset pins is no setup check at the pin, and a setup arc written from it counted the block's clock insertion delay in. In run 35 such an arc let ``rst_n`` and ``cfg_rst_n`` arrive 5.2 ns later at ss than the block's bound allows, so the models now leave the reset pins without checks. The bound on the unwrap loop's registers and the skew window between the clock ports act inside the block and need nothing at the pins.

Revision B0
-----------

B0 is the metal-only revision of A0. It adds the reseed hold-off to each lane's unwrap tracker and a sticky saturation flag in ``STATUS`` bit 4. Both are specified in Paarl-SE interface, Revision B0, a section that the B0 edition of that document carries. Software sees bit 4, which reads 0 in A0. Nothing else changes at the ports or registers.

The ports, pin positions and pin order, the outline and the cell placement are those of A0. The B0 sign-off configuration holds them to A0's final layout in its ``[frozen]`` table, together with the clock tree and the base layers. The B0 script adds no supply shapes. In run 28 the sign-off command's ``frozen`` check passed on B0 against A0's final DEF. The chip can therefore take B0 by replacing the block's layers from mcon upward and keep its masks below, once the base-layer XOR of the two GDS files shows no difference.

Spare cells
~~~~~~~~~~~

A0 carries 95 spare islands of 36 cells each. An island holds two ``sdfxtp_1`` and two ``sdfrtp_1`` flops, ``nand2``, ``nor2``, ``and2b``, ``inv`` and ``buf`` cells in x2 and x4, two ``mux2_2`` and two ``conb_1`` tie cells. The inputs are tied to the island's tie cells (reset inputs held inactive, all other inputs low, clock pins included), and the outputs are open. The 380 spare flops are outside the scan chains.

.. list-table::
   :header-rows: 1

   * - islands
     - count
     - place
   * - tracker
     - 4
     - one per lane, 3.7 to 11.4 um from the tracker's reseed select, with the tracker's gated clock leaf nearest to each spare flop
   * - status
     - 1
     - 37.8 um from the status register at the hub's spine end
   * - spine
     - 6
     - along the spine from the west edge to the status island, in steps of at most 331 um
   * - lane
     - 84
     - 21 in each lane channel, in two columns
   * - total
     - 95
     - 3,420 cells, 32,688 um2, 2.37% of the block's 1,376,445 um2 of cells

The island figures are from run 28 (``make check-spares``). The islands are placed by ``flow/spares.tcl`` and the tracker leaves are fixed by ``flow/tracker_spares.tcl``.

Rules for a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change after A0 keeps these as A0 has them:

* all layers up to and including li1 and licon, so the masks below mcon are unchanged
* the placement and master of each cell, the spare cells included
* the ports, the pins, their order and the outline
* the clock tree, except that a spare flop taken into use becomes a new sink of a leaf.

It uses spare cells alone, changes only mcon and met1 upward, and may reroute any net. A new via from li1 to met1 on a spare pin carries an li1 pad, which must lie within the pin's li1 shape, or the li1 mask changes. A spare flop that goes into use takes its clock from the nearest leaf of its domain. For logic inside the unwrap loop this is the tracker's gated leaf, so that a stall or bubble cannot reload the flop. The flop joins the scan chain of its area just ahead of the nearest chain flop (the lane chains for lane logic, chain 4 for the rest of the core domain, chain 5 for the configuration domain), and its ``SCE`` pin takes the scan-enable net of that neighbour. Weak or distant drivers get a spare ``buf_4`` beside their source, so the old paths keep their load.

B0 applied these rules in ``flow/eco_b0.tcl``, a script on A0's routed database that finds the nets it needs by query. The note Metal-only revision B0 describes the change gate by gate (section The change in gates). On run 28's A0 it touched 78 nets with 27 spare cells and left no router or antenna violation and no changed li1 shape (``make b0-eco``). The hold-off takes a ``mux2_2`` and an ``sdfxtp_1`` from each tracker island, and the flag and its read path take 19 cells of the spine, status and lane islands. Timed as sign-off times it (``make b0-reseed``), every register behind the reseed select keeps at least 1.430 ns of setup slack at ss through the new mux, against at least 1.787 ns in A0.

A change is proved and signed off in this order:

1. The RTL, bench, model and specification changes are a patch that ``make b0-tree`` applies to a copy, and ``make b0-bench`` runs the sign-off command's bench on it.
2. ``make b0-eco`` runs the script on A0's final database and merges B0's GDS.
3. ``make b0-equiv`` proves the ECO netlist equal to the patched RTL, and ``make b0-reference`` writes the reference netlist for sign-off.
4. ``make b0-checks`` runs the scan-shift simulation through all six chains of the ECO netlist, with the clock report, the spare check and the reset-state simulation.
5. The sign-off command runs on the ECO layout with the same limits and the ``[frozen]`` table, which ``make b0-frozen`` writes: li1 is frozen, and the nets whose mcon vias moved are listed as allowed changes.
6. A base-layer XOR of the B0 GDS against A0's shows no difference.

Sign-off's equivalence check in step 5 compares the ECO netlist with a reference netlist (``make b0-reference``): the first revision's synthesized netlist with the registers that the change touches, and their logic, taken from a synthesis of the new RTL. Against a plain synthesis of the new RTL the check left gauge multipliers undecided, which the change did not touch but which synthesis had built with other gates. In run 31, the release run, every step passed for B0, and its sign-off run ended ``SIGNOFF PASS paarl_se-b0: 31 passed``.

Revision C0
-----------

C0 is an all-layer revision with B0's function that draws less power (All-layer revision C0, and Paarl-SE plan, section
Revision C0). For the chip it is a drop-in for A0: the outline, notch, every pin's name, layer, shape and place and
the met5 strap ends are A0's, which ``make c0-abstract`` checks on every build. Everything else in its views is its
own, and the chip must take C0's abstract, models, netlist and parasitics, not A0's.

.. list-table::
   :header-rows: 1

   * - item
     - A0 and B0 (runs 108 and 111)
     - C0 (run 99)
   * - power at tt, workload run
     - 315.3 mW, 106.8 mW of it in the SRAMs
     - 247.0 mW, 83.4 mW of it in the SRAMs
   * - static IR drop, worst rail
     - 0.321% (5.77 mV)
     - 0.239% (4.30 mV)
   * - share of the 3% left for the chip grid
     - 2.68%
     - 2.76%
   * - ``core_clk`` insertion at the registers, ss (mean, sign-off)
     - 5.64 ns
     - 4.80 ns
   * - antenna figures of the pins
     - A0's
     - differ on 317 of 349 pins

The lane latency of each revision is in Paarl-SE plan, Pipeline. The IR drop was computed as for A0, at all 218 ``VDD`` and 220 ``VSS`` strap ends, with C0's own activity. The
timing models of C0 are checked against C0's own timing session by ``make handoff REVISION=c0`` as A0's are, and the
exceptions at the pins are the same. The clock reaches C0's registers about 0.9 ns earlier than A0's at ss (run 59; run 50's layout was 0.3 ns later), so a chip tree
balanced to A0's models must be balanced again to C0's. The SRAM figures rest on the macro's typical-only view and are estimates.

Revision D0
-----------

D0 is the 125 MHz grade of the block, with C0's function and ports (125 MHz grade D0, and Paarl-SE plan, section
Revision D0). It is not a drop-in for A0: its outline is wider, so the notch pins and the south pins sit further
east, and the chip must take D0's own abstract, models, netlist and parasitics. The notch keeps A0's size. The
figures are from run 105's sign-off of D0's layout with the register file ECO, on release 1.2's placement and
routes (run 79's, commit 6373e01); the outline, pins and strap ends are those of its floorplan and stay fixed from
D0's RTL freeze on.

.. list-table::
   :header-rows: 1

   * - vertex
     - x
     - y
   * - southwest corner
     - 0.00
     - 0.00
   * - southeast corner
     - 2134.40
     - 0.00
   * - notch, east end of its south edge
     - 2134.40
     - 1572.16
   * - notch, inner corner
     - 2034.40
     - 1572.16
   * - notch, north end of its west edge
     - 2034.40
     - 2989.28
   * - northwest corner
     - 0.00
     - 2989.28

The bounding box is 6.380 mm2 and the L 6.238 mm2. The lane columns of lanes 1 and 3 stand 43.24 um further east
than A0's, because each channel is 324.30 um wide against 281.06 um, and the spine and the macros' heights are
A0's.

Every pin keeps A0's name, layer, shape, edge and order, which ``make d0-abstract`` checks on every build. The 83
pins of the west edge keep A0's places. The 133 pins of the notch's two edges lie 86.48 um further east than in A0,
as the notch does, and the 131 pins of the south edge 64.86 um further east, at A0's pitches. The met5 straps keep
A0's heights and widths. Below the notch they run to the east edge at x = 2134.40 um, and above it they stop at
x = 2032.80 um, 1.6 um inside the notch's west edge (``signoff/paarl_se_d0_power.toml``, 218 ``VDD`` and 220
``VSS`` strap ends).

.. list-table::
   :header-rows: 1

   * - item
     - D0 (run 105)
   * - ``core_clk`` and ``cfg_clk``
     - 125 MHz (8.0 ns) and 62.5 MHz (16.0 ns), ``cfg_clk`` divided by two from the same source, 0.1 ns of skew between the pins each way
   * - port budgets
     - A0's in ns: 3.8 ns on the bin stream, 4.8 ns on the strain stream, 8.6 ns each way on AXI4-Lite
   * - lane latency
     - Paarl-SE plan, Pipeline
   * - power at tt, workload run
     - 303.8 mW, 85.6 mW of it in the SRAMs (goal 306 mW)
   * - static IR drop, worst rail
     - 0.339% (6.10 mV)
   * - share of the 3% left for the chip grid
     - 2.66%
   * - ``core_clk`` insertion at the registers, ss (mean, sign-off)
     - 5.96 ns
   * - reset and scan
     - as A0, six chains

The IR drop was computed as for A0, at D0's own strap ends, with D0's activity. D0's views are built and read back
by ``make handoff REVISION=d0``, whose model comparison passed on runs 70, 73 and 79 (3,768 arcs in three corners, none
kinder than the block by more than 10 ps). The path from ``rst_n`` to ``m_strain_tvalid`` crosses the block from the south edge to the west edge with
0.026 ns to spare at ss (run 105), so the chip's own delay on either pin beyond the port budgets comes off that margin.
