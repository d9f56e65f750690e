Paarl-SE plan
=============

Paarl-SE turns the complex reflection profiles of the range-transform block into strain along a four-core fiber. Each core has a lane that mixes each bin with the conjugate of its stored baseline, forms sliding 16-bin sums of the product and of its lag-one product, takes phase, amplitude and spectral shift from them by CORDIC, unwraps the phase along the fiber one bin per cycle and differences it over the gauge length. The lanes take one beat of four bins per core-clock cycle, so a 1,536-bin region takes 1,536 cycles plus the pipeline fill. What is seen at the ports and registers, and all arithmetic, is in Paarl-SE interface.

The block is one flat level, ``paarl_se``, in sky130hd at 104 MHz. It holds about 90,000 cells and twelve ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros (683.1 x 416.54 um each, 3.41 mm2 together). We harden no partition, because a flat block of this size fits the sign-off run and keeps the metal-only revision to one database. The flat run with parasitics needs about 37 GB of the machine's 48 GB at 110,000 cells. If it does not fit, the lane becomes a hardened partition and the plan is reviewed again.

Architecture
------------

Lanes
~~~~~

Each core has a lane, ``gen_lane[i].u_lane``. It holds the lane advance register, the lane input register, its copy of the settings with two configuration banks, the baseline memories (``u_baseline``), the datapath (``u_dsp``) and the lane output register. Around the lanes sit three units:

* the hub (``u_hub``) with the reset synchronizers, the AXI4-Lite slave, the register file, the status register, the settings write bus and the window-read handling
* ingress (``u_ingress``) at the notch, with the input skid buffer, framing, capture arm, bank selection and the spine register toward the lanes
* egress (``u_egress``) at the west edge, with the spine register from the lanes, the output FIFO, the credit logic and the strain port register

Lockstep pipeline and advance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes are shift pipelines that move in lockstep. When advance is 1, each stage register of a lane, valid bit included, takes the previous stage. When it is 0, nothing changes. Bubbles move like beats, and stateful units (window sums, lag operand, tracker, unwrapped phase, delay lines) change only for a valid beat that moves.

Advance comes from credit at the west edge. The output FIFO drives ``m_strain_tvalid`` whenever it holds a beat, and ``m_strain_tready`` only pops it. Advance stays 1 while the free entries of the FIFO cover all beats that can still arrive after advance falls. That round trip passes the west register, the lane advance register, the lane output register and the spine register, about five beats. It reaches each lane through one register, so no combinational path crosses the die. Beats of a capture region take no FIFO entry and no credit. The skid buffer at the notch gives ``s_bin_tready`` and is sized for the same round trip.

Flat synthesis would merge the per-lane copies of the advance, valid and bank registers into one flop that spans the die. The synthesis script keeps them apart with a register keep policy.

Settings
~~~~~~~~

Each beat carries a region-start bit, a capture bit and a bank bit down the whole pipeline. Software writes a staging copy, and a commit copies it into the committed set. The hub sends the committed set to every lane over an addressed 32-bit write bus (``set_valid``, ``set_addr``, ``set_data``, ended by address 15), not as parallel wires. When the first bin of a region enters a lane, the lane loads its copy of the committed set into the free one of its two banks, and each stage works with the bank named by the beat it holds. A region start that finds both banks in use, which happens only when regions shorter than the pipeline follow one another, holds ``s_bin_tready`` low until one frees.

After any reset and after each commit, ``settings_stale`` holds ``s_bin_tready`` low until the whole set has reached the lanes. A region therefore cannot start on a partial or stale set, and the lanes hold what the register file holds. The outcome for software is in Paarl-SE interface, Settings.

Memories and port 0
~~~~~~~~~~~~~~~~~~~

Each lane has three ``sram_512x32`` wrappers per core that it serves, holding bins 0-511, 512-1023 and 1024-1535. Only port 0 is used, for capture writes, processing reads and window reads. Port 1 is tied inactive (``csb1`` high, ``clk1`` and ``addr1`` low) because its pins lie on three edges of the macro, while port 0 uses the bottom edge and the lower part of the left edge.

Processing and capture own port 0 of the macro that holds the current bin. A window read is served in any cycle in which the lane neither reads nor writes that macro, stalled and idle cycles included. After a window read has waited 64 cycles, ingress holds ``s_bin_tready`` low for one cycle. The bubble this makes reaches the read stage a few cycles later and frees the macro. The worst case is the 64-cycle wait, the bubble's trip through ingress and the two crossings, well inside the 200 core cycles stated in Paarl-SE interface, Baseline window.

The macro's read data is valid for one cycle. A read is therefore issued only in a cycle whose next cycle advances the capture stage, and its enable is taken from the D input of the lane advance register. That path starts at the west register and crosses the spine and the channel in one cycle, up to about 3.1 mm for lanes 1 and 3. It has the full address-path time given below.

Clocks and resets
~~~~~~~~~~~~~~~~~

``core_clk`` is the 104 MS/s ADC sample clock (9.615 ns, 50% duty). ``cfg_clk`` is divided by two from the same source, enters on its own port with its rising edges on rising edges of ``clk``, and is declared as a generated clock of ``clk``. Every path between the domains is a timed path of one core period and carries no synchronizer. Signals from cfg to core are sampled so that a two-cycle cfg level is seen once in the core domain, whichever core edge coincides with the cfg edge.

Both clocks always run. Each reset passes a two-stage synchronizer (``sync_2ff``) in its own domain and is asserted and released on its clock edge, so the crossings stay timed paths. The cfg domain keeps a synchronized copy of the core reset, and the core domain one of the configuration reset. The second copy cancels a window read waiting in the core domain and drops its response. What each reset does alone and its minimum length are in Paarl-SE interface, Resets.

Scan and clock gating
~~~~~~~~~~~~~~~~~~~~~

Clock gating is the stall. Each stage group of a lane sits behind a ``clock_gate`` wrapper (``sdlclkp``) enabled by its valid bit and the lane's advance. The tracker state has one gate for itself, which the B0 hold-off flop will share.

All flops are mux-D scan flops, ``sdfxtp``, or ``sdfrtp`` where they have a reset. In scan shift the clock gates are opened through their test enable, the reset synchronizers are bypassed and the SRAM chip selects are forced inactive. There are six chains: one per lane, one for the rest of the core domain and one for the cfg domain (Paarl-SE interface, Scan). At ``LANES`` = 2 the flops of each lane are split over two chains, so six remain.

Pipeline
--------

Stage counts are those of the RTL, sized against the stage budget below. The datapath of a lane (``lane_dsp``) is 30 stages. The phase CORDIC ends at stage 21 and the spectral-shift CORDIC at stage 25, behind the lag product, lag window and normalizer, so the alignment delay of the phase branch is the difference, 4 stages.

.. list-table::
   :header-rows: 1
   :widths: 16 64 10

   * - unit
     - work
     - stages
   * - ingress
     - skid buffer at the notch, spine register, lane input register
     - 3
   * - baseline read
     - address one cycle ahead, read data captured beside ``dout0``, 3-to-1 select
     - 2
   * - mixer
     - bin times conjugate baseline, four 16x16 products, rounding to 20 bits
     - 2
   * - window sum
     - 16-bin sliding sum of the product
     - 2
   * - lag product
     - product times conjugate of the previous product, on 18-bit operands, kept at 35 bits
     - 3
   * - lag window
     - 16-bin sliding sum of the lag product, 39 bits
     - 2
   * - normalizer
     - common shift of both parts of the lag sum into 23 bits
     - 1
   * - CORDIC (two)
     - prerotation and 16 vectoring iterations, one a stage
     - 17
   * - alignment
     - delay of the first branch to meet the lag branch, phase step and floor compare
     - 4
   * - unwrap tracker
     - one step per bin per cycle
     - 1
   * - gauge
     - phase accumulation, 16-deep delay, difference, scale, round, saturate
     - 4
   * - egress
     - lane output register, spine register, FIFO and port register at the west edge
     - 3

From pin to pin a beat passes 38 register stages in A0, plus the time it spends in the FIFO. The latency of each revision is measured by ``make latency``, which counts the core cycles from a region's first bin to its first strain beat in the workload run with ``m_strain_tready`` held high:

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - revision
     - cycles
     - stages against the revision before
   * - A0
     - 40
     - 
   * - B0
     - 40
     - none, the hold-off and the saturation flag sit in existing cycles
   * - C0
     - 36
     - four fewer, CORDIC iterations 8 to 15 two to a stage
   * - D0
     - 40
     - four more, one CORDIC iteration a stage

Timing budgets
--------------

Stage budget
~~~~~~~~~~~~

The figures below are read from the sky130_fd_sc_hd ss Liberty (100 C, 1.60 V) at 0.2 ns clock and data slew and 10 fF load. Clock to Q is 0.73 ns rising and 0.79 ns falling for ``sdfrtp_1``, 0.76 and 0.69 ns for ``sdfxtp_1``. Setup of D is 0.31 and 0.68 ns for ``sdfrtp_1``, 0.26 and 0.47 ns for ``sdfxtp_1``. We take the worse edge of each.

The 5% OCV is a 1.05 late derate on clock to Q and logic, plus 5% on each side of the roughly 1 ns of clock path below the last common buffer (0.10 ns). The logic time T then follows from 1.05 (t\ :sub:`CQ` + T) = 9.615 - 0.30 - t\ :sub:`setup` - 0.10.

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - item (ns)
     - ``sdfrtp_1``
     - ``sdfxtp_1``
   * - clock period
     - 9.615
     - 9.615
   * - setup uncertainty
     - 0.30
     - 0.30
   * - setup of D
     - 0.68
     - 0.47
   * - clock OCV below the common point
     - 0.10
     - 0.10
   * - clock to Q
     - 0.79
     - 0.76
   * - logic and wire, (9.615 - 0.30 - setup - 0.10) / 1.05 - clock to Q
     - 7.34
     - 7.57

We size stages for 7.3 ns of logic and wire. A full adder (``fa_1``, A to SUM) takes 1.2 ns at ss and a 20-bit log-depth adder about 3.3 ns. Two vectoring CORDIC iterations need about 8.6 ns, so the CORDIC takes one iteration a stage unless placed timing shows that two fit.

Baseline read
~~~~~~~~~~~~~

The macro gives read data after the falling edge of ``clk0``. Its Liberty view exists only for the typical corner (1.8 V, 25 C), with 0.383 to 0.529 ns from the falling edge to ``dout0`` over its load range and 0.103 ns of setup on its inputs. We take the largest figures and derate them by 10%, as sign-off does, giving 0.58 ns and 0.11 ns. Every figure in this section is an estimate for that reason.

Read data goes straight into capture flops placed beside the ``dout0`` pins, and the 3-to-1 select follows in the next stage. The macro clock pins are fed about 0.5 ns ahead of the lane registers, which lengthens the half cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - read data to capture flop
     - ns
   * - half period at the macro
     - 4.81
   * - macro clock early
     - +0.50
   * - ``clk0`` falling to ``dout0``, 0.529 + 10%
     - -0.58
   * - ``dout0`` to the capture flop beside it
     - -0.10
   * - setup of ``sdfxtp_1``
     - -0.47
   * - setup uncertainty
     - -0.30
   * - OCV on the read and the clock paths
     - -0.13
   * - margin
     - 3.73

Without the early clock the margin would be 3.2 ns. The read still closes if the real slow-corner delay is up to about 4.3 ns, which is seven to eight times the typical figure.

The early clock costs only the address path (``addr0``, ``csb0``, ``web0``, ``din0``), which has a full cycle. Its logic and wire time is (9.615 - 0.50 - 0.30 - 0.11 - 0.10) / 1.05 - 0.79 = 7.4 ns, still more than a stage. The hold margin at the macro inputs grows by the same 0.5 ns.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - path
     - budget (ns)
     - spent on
   * - ``s_bin_*`` inputs to the first register
     - 9.615 - 3.8 - 0.3 = 5.5
     - pin wire and the setup of the skid-buffer register (0.68)
   * - ``s_bin_tready``
     - 5.5
     - clock insertion, clock to Q (0.79), pin buffer and wire
   * - ``m_strain_*`` outputs
     - 9.615 - 4.8 - 0.3 = 4.5
     - clock insertion, clock to Q (0.79), pin buffer and wire
   * - ``m_strain_tready``
     - 4.5
     - FIFO pop logic and setup
   * - ``s_axil_*``, each way
     - 19.23 - 8.6 - 0.3 = 10.3
     - as above, on ``cfg_clk``
   * - ``cfg_clk`` to ``core_clk`` and back
     - 9.615 - 0.3 = 9.3
     - an ordinary stage path, with the two trees matched within 0.1 ns

The constraints set every port delay against the clock's arrival at a register near the mean of all registers (sign-off's helper for port budgets), so the insertion delay drops out, and only the skew of a port register from that mean counts. On the strain side that leaves 4.5 - 0.79 - 0.3 (pin buffer into 20 fF) = 3.4 ns for wire and skew. A route across the die costs about 1 ns with repeaters, so the strain port registers and the FIFO sit at the west end of the spine, beside the pins. ``s_bin_tready`` keeps 5.5 - 0.79 - 0.3 = 4.4 ns, and the skid buffer that drives it and takes the beats sits at the notch, within 100 um of the pins.

Input and output minimum delays are 0 ns, because the neighbours' hold figures are not given. The bin inputs therefore need hold delay of about the clock insertion at ff at their first register, which hold repair adds beside the pins. Ports are driven by ``sky130_fd_sc_hd__buf_4`` (clocks by ``clkbuf_4``) and loaded with 20 fF. Scan-shift port timing is the tester's (Paarl-SE interface, Scan).

Unwrap tracker loop
~~~~~~~~~~~~~~~~~~~

The tracker takes one step per bin, because each bin depends on the slope left by the last. Its state is held in ``sdfrtp`` flops, so the loop has 7.34 ns at ss. We keep 1.5 ns of setup slack on the reseed select in A0 for the B0 hold-off, which leaves 5.8 ns for the loop's logic and wire at placement.

The measured phase step and the floor comparison are formed in the last alignment stage, so only work that depends on the registered slope stays in the loop:

* a carry-save level from the registered state, about 1.2 ns
* one carry-propagate step of 17 bits with the threshold comparison trees beside it, about 3.0 ns
* the discontinuity OR, the reseed select and its fan-out to the slope bits, about 1.0 ns.

That is about 5.2 ns, with 0.6 ns left for wire. A second serial carry-propagate add would not fit. The comparison must be exact across the phase wrap for every threshold the register can hold (Paarl-SE interface, Unwrap tracker).

The B0 hold-off puts one spare gate between the comparison and the select. With an x2 or x4 gate from an island within 30 um, it costs about 1 ns, inside the 1.5 ns held back. An x1 gate on a long net would cost up to 1.8 ns. The A0 constraints hold the 1.5 ns back on every register that the select feeds (the slope, step and discontinuity registers), and ``make b0-reseed`` times those registers at ss on A0 and on B0.

Outline
-------

The outline is set so that the standard cells fill 55% of the area left by the macros, their keep-outs and the notch:

    A_box = A_macros + A_keepout + A_notch + A_cells / 0.55

* A_macros = 12 x 683.1 x 416.54 um = 3.414 mm2.
* A_keepout = 0.268 mm2. It holds 10 um halos on macro sides that face logic (0.157), the 15 um gaps between back-to-back macros (0.041), the 20 um west margin beside the macro columns (0.056) and the 5 um between each column and the spine (0.015).
* A_notch = 0.100 x 1.390 mm = 0.139 mm2.
* A_cells = 90,000 cells at about 11 um2 = 0.99 mm2, a first estimate, which needs 1.80 mm2 at 55%.

This gives A_box = 3.414 + 0.268 + 0.139 + 1.800 = 5.62 mm2. The height is fixed by two tile rows and the spine, 2 x 1,390 + 120 = 2,900 um. The width is then 5.62 / 2.90 = 1.94 mm = 20 + 2 x (683.1 + c) + 100 um, so each lane channel c is 226 um wide. The floorplan script repeats this from the cell area of the first synthesis, and the final figures are in the README.

The bounding box is about 1.94 x 2.90 mm (5.62 mm2). The L itself is 5.48 mm2, of which the SRAMs take 62%. The limit of 7 mm2 leaves 1.38 mm2 over the bounding box, so the cell area could grow to (7.0 - 3.414 - 0.268 - 0.139) x 0.55 = 1.75 mm2, about 159,000 cells, before the outline reaches it.

At RTL freeze the planned size is the synthesized count: 108,172 cells at ``LANES`` = 4 and 1.235 mm2 of cell area, 20% above the first estimate. The outline was set from that area, 2047.92 x 2989.28 um with the notch (6.12 mm2 bounding box, 5.98 mm2 over the L), and is a fixed goal from then on, so density is won inside it. The size limit that the sign-off run applies is a ceiling of 180,000 cells, twice the estimate, because synthesis settings alone can move the count by about half.

The lanes hold about 80,000 of the cells (0.22 mm2 each), and the hub, ingress, egress and spine registers the rest (0.11 mm2). A tile's placement area is its channel, data gap and edge strip less their halos:

* lanes 0 and 2: (226 - 20) x 1,390 + 40 x 683.1 + 50 x 683.1 = 0.348 mm2, a density of 63%
* lanes 1 and 3: (226 - 10) x 1,390 + 90 x 683.1 = 0.362 mm2, a density of 61%
* spine and hub: 0.37 mm2, a density of 30%.

The routability bar is 65% per tile at placement, after the clock tree, repair and spare cells. The floorplan check reports the density of each tile as well as the total. If a tile cannot meet the bar, the floorplan is redesigned.

Floorplan
---------

The outline is an L with the range-transform block in a notch at the northeast corner. The requirements give no size for that block. We assume a notch of 100 x 1,390 um, the width of the hub by the height of one tile row, and state it for integration.

Lane tiles
~~~~~~~~~~

Each lane is a tile, a column of its three macros with the channel on the column's east side. The north row holds lanes 0 and 1 from west to east, and the south row lanes 2 and 3. A tile is 683.1 + 226 um wide and 1,390 um tall, the column of 3 x 416.54 + 60 + 60 + 15 = 1,384.6 um rounded up.

* In R0 the port-0 data pins (``din0``, ``dout0``, ``wmask0``, ``addr0[1:0]``) lie on the bottom edge and the control pins (``clk0``, ``csb0``, ``web0``, ``addr0[8:2]``) on the left edge near the bottom corner. All macros are placed MY or R180, so the control pins face the channel.
* In each column an MY and an R180 macro face each other across a data gap of 60 um, and the third macro faces a 60 um strip at the die edge. The gap and strip hold the capture flops beside ``dout0``, the write registers and part of the sum delay lines.
* Back-to-back macro edges keep 15 um for the port-1 tie nets. In MY and R180 the port-1 side pins face west, so a 20 um margin on the west edge gives lanes 0 and 2 room for their tie nets and taps.
* Placement halos are 10 um on macro sides that face logic. Channel mouths at the spine get soft blockages if global routing overflows there.

Spine and hub
~~~~~~~~~~~~~

A horizontal spine of 120 um runs between the rows from the west edge to the hub. Its busiest section, between the macro columns of lanes 1 and 3, carries about 220 nets:

.. list-table::
   :header-rows: 1
   :widths: 60 15

   * - nets
     - count
   * - input buses of lanes 0 and 2 (bin and framing bits)
     - 72
   * - outputs of lanes 1 and 3 (strain, flags, valid, last)
     - 44
   * - settings write bus
     - 37
   * - shared baseline-window read bus, request and response
     - 47
   * - advance, status, scan, resets and test controls
     - 20
   * - total
     - 220

The 120 um give 352 met1 and 176 met3 tracks (0.34 and 0.68 um pitch). With met1 counted at half for cell pins and rails, about 350 are usable, and the 220 nets take just under two thirds of them. Lanes 0 and 2 drag their input buses around the columns of lanes 1 and 3 along the spine, with the same number of registers as the others.

The hub is a column of 100 um on the east side of the south row, under the notch. It holds the input skid buffer, the AXI4-Lite slave, the register file and the reset synchronizers. The status register sits at its spine end. Its width comes from the pins on the notch's south edge (69 pins at 1.45 um) and is enough for its contents at the density above.

Pins
~~~~

Pins on the vertical edges use met3 and those on the horizontal edges met2.

.. list-table::
   :header-rows: 1
   :widths: 18 42 8 32

   * - edge
     - pins
     - count
     - place
   * - notch, west edge
     - ``s_bin_tdata[63:0]`` (cores 0 and 1)
     - 64
     - low down, beside the channel of lane 1
   * - notch, south edge
     - ``s_bin_tdata[127:64]`` (cores 2 and 3), ``s_bin_tvalid``, ``s_bin_tready``, ``s_bin_tlast``, ``s_bin_tuser``, ``clk``
     - 69
     - over the hub
   * - west
     - ``m_strain_*``
     - 83
     - at the spine end, every second met3 track
   * - south
     - ``s_axil_*``, ``cfg_clk``, ``rst_n``, ``cfg_rst_n``, ``scan_*``
     - 131
     - under the hub and the channel of lane 3

Power grid
~~~~~~~~~~

Supplies are ``VDD`` and ``VSS``. Met4 carries vertical stripes in the channels and met5 horizontal straps over everything, and the straps join the met4 supply pins of the macros. Signals use met1 to met4 only. The chip grid feeds the block only at the ends of the met5 straps, which lie on the west and east outer edges and on the notch's west edge. Sign-off takes those ends as the sources, not the whole straps.

Static IR drop must stay within 3% on each rail with 6 mW for each SRAM. The block is one level, so we budget the whole 3% of the 1.60 V slow supply, 48 mV. The SRAMs draw 72 mW, and we expect 40 to 70 mW of logic, so each rail carries 70 to 89 mA.

A met5 strap fed at both ends over the width L drops j p L\ :sup:`2` R / (8 w), with j the current density, p the strap pitch of one rail, w its width and R = 0.0285 ohm per square. Taking the logic's 70 mW over its 1.8 mm2 everywhere gives j = 24 mA/mm2. For L = 1.94 mm and 1.6 um straps of each rail every 100 um, the drop is about 20 mV. That leaves 28 mV for met4, the vias, the rails and the macro rings, which the sign-off IR analysis checks.

Clock tree
~~~~~~~~~~

``clk`` enters on the notch's south edge over the hub. A trunk runs west along the spine with a tap at the spine end of each tile and a balanced subtree up each channel to the clock gates and leaves. The output FIFO and strain port registers take their clock near the trunk's west end. The twelve ``clk0`` pins hang on their channel's subtree about 0.5 ns ahead of the register leaves.

``cfg_clk`` enters on the south edge and has a small tree in the hub. It is padded with the same clock buffers and comparable wire as the ``core_clk`` trunk, so that its insertion delay at the hub registers tracks that of ``core_clk`` within about 100 ps at ss and at ff. Delay cells would not track across corners. Hold repair on the crossing paths covers what remains.

Spare cells
~~~~~~~~~~~

Spare islands hold at least 2% of the standard-cell area, 0.02 mm2 or about 1,800 cells at the first estimate. An island has about 40 cells: scan flops with and without reset, x2 and x4 NAND, NOR, AND2B and inverters, buffers, multiplexers and tie cells, with inputs tied and outputs open. They are placed as follows:

* one within 30 um of the reseed select of each tracker, with at least two spare flops and the tracker's gated clock leaf as its nearest leaf
* one within 100 um of the status register
* one every 400 um along the spine up to the status register, which gives B0 repeaters for its long nets
* the rest spread evenly over the channels.

Metal-only revision B0
~~~~~~~~~~~~~~~~~~~~~~

After A0, diffusion through li1 and licon stay fixed. B0 changes only mcon and met1 upward, uses spare cells alone and adds or moves nothing, while any net may reroute. It carries two changes:

* Reseed hold-off. After a reseed the lane ignores the error threshold for the next bin. It takes about six gates in the loop and one flop per lane, clocked from the tracker's gated clock so that a stall or bubble cannot reload it.
* Sticky saturation flag in ``STATUS``, set when any lane clips a strain value and cleared on write. The clip flags are qualified by the FIFO write, joined at the west end and carried to the status register through the spine spares. The clear is a single core-cycle pulse, and a set in the same cycle wins.

Spare flops that go into use join their nearest clock leaf and their lane's scan chain. The RTL change is a patch in ``eco/`` that make applies to a copy, and the change itself is a script on A0's routed database. The equivalence checker proves the ECO netlist equal to the patched RTL, and sign-off runs with the same limits and a ``[frozen]`` table for the base layers. A base-layer XOR against A0 shows no difference. A trial of the script is proved before A0 is signed off.

Revision C0
-----------

C0 is an all-layer revision with B0's function that spends about a fifth less power. It keeps A0's outline, notch, pins and met5 strap ends, so it drops into the chip in A0's place, and nothing at its ports or registers changes: it runs B0's bench unchanged. Its goal is 255 mW at most of typical-corner power on the workload run, against 315.6 mW for A0 and B0 (run 31). The RTL and constraint changes are one patch on top of B0's, and the flow differences are settings of their own.

Power budget
~~~~~~~~~~~~

The A0 figures are sign-off's instance power of run 31 at tt on the workload run. The C0 column is our aim for each class from the changes below, before any layout, as revised by the review (CR-2, CR-3). It comes to about 253 mW, so the first three changes alone leave almost nothing against the goal and the fourth is planned from the start.

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - class
     - A0 (mW)
     - C0 aim (mW)
     - change
   * - SRAM, fixed figure
     - 72.0
     - 72.0
     - none possible, 6 mW a macro by the requirements
   * - SRAM view, clock pins
     - 34.8
     - 11.6
     - gated SRAM clocks, one macro of three clocked in each lane
   * - flip-flops
     - 98.5
     - 65.7
     - history buffers, one row in 16 clocked (29.6 mW), and gated enable registers (3.2 mW)
   * - clock buffers
     - 51.0
     - 36.7
     - leaves behind the row gates stop (11.8 mW at most), tree cells sized to their loads (2.5 mW)
   * - combinational
     - 51.2
     - 58.7
     - read multiplexers, pointer nets and the write fan-out, 5 mW of cells and 2.5 mW of wire
   * - buffers, clock gates, delay cells
     - 8.1
     - 8.9
     - about 250 gates added
   * - total
     - 315.6
     - 253.6
     - 

The clock network of A0 draws 49.7 mW, sign-off's clock figure: 33.4 mW in 1,538 leaf buffers (703 of them ``clkbuf_16``), 13.6 mW in 526 branch buffers, 1.6 mW in the trunk, taps and pads and 1.1 mW in 152 clock gates. The leaves' internal power per unit of load is about the same for ``clkbuf_4``, ``clkbuf_8`` and ``clkbuf_16``, so resizing alone gains little. Most of the clock gain must come from the leaves behind the row gates. Repair buffers take 16.9 mW, and the 1,089 registers with a load enable, which are built as a multiplexer ahead of the scan flop and so are clocked every cycle, take 4.3 mW. The fourth change puts those registers behind clock gates of their own.

The first C0 layouts met the goal by only 1.3 mW and left the lane tiles at 67% against the 65% bar, because the read multiplexers and gates add about 3% of cells to an outline that cannot grow. The fifth change therefore takes fewer CORDIC registers. In iterations 8 to 15 the y path is 20 bits or less, and two iterations took about 8 ns of logic and wire at placement, against the 8.6 ns estimated above for the wide ones, and met timing after the tree. Those eight iterations are taken two to a stage, so each CORDIC has 13 stages instead of 17. The values are unchanged, since only registers go. The lane's datapath becomes 26 stages and its latency four cycles shorter (Pipeline), and the alignment delay of the phase branch stays at 4 stages. Sign-off's mutant check found one change that the bench cannot see here: the sign of y after iteration 11 taken as positive in iteration 12's x update. It lowers x by twice y >>> 12, which is zero unless the window sum is above about 1.27 million, while the bench's largest window is about 524,000. Above that the magnitude falls by one or two LSBs, and the phase by one LSB where the lower x flips the sign of y in iteration 14 or 15, so a low flag with a floor just above the amplitude, or a strain value at a large scale, can show it at the ports. The iteration count and widths are therefore not too generous, and ``make c0-mutant-tests`` checks the CORDIC against the model on inputs of that size (runs/ record of the C0 mutant tests).

Even with fewer registers, C0's cells fill about 64.4% of the rows of all six regions once routed, so a tile meets the bar only if the logic is spread within about half a point of even. C0's placement therefore holds the rows of each lane tile beside its macro column, the hub and the spine's two channel sections to densities of their own, set from the density that each region gains after placement, so that the spine takes what the lane tiles and the hub cannot; the floorplan itself is A0's (runs 54 to 56).

We measure every class on A0 before the change and on C0 after it, the clock network by level (trunk, taps and pads, branches, clock gates, leaves, flop clock pins), with a typical-corner session on each layout. If the sum still misses the goal, the breakdown names the next change.

Gated SRAM clocks
~~~~~~~~~~~~~~~~~

Each lane reads one of its three macros in a cycle, yet all twelve are clocked every cycle, and the macro's view charges its clock pin the same whether it is selected or not. In C0 the memory wrapper feeds ``clk0`` through a ``clock_gate`` of its own, opened by ``scan_en`` in scan shift. Its enable is the macro's select without the advance term: the lane's pending beat addresses the macro, or a window read is waiting for it. That superset is formed from registers only, so the late advance term keeps its place on ``csb0``, where the macro's own setup judges it as in A0, while the gate's enable has most of a cycle against the early clock. In the workload run every beat is valid and advances, so the gate opens exactly for the macro that is read or written.

The gate sits beside the macro's ``clk0`` pin and adds its insertion delay to the SRAM branch. The tree therefore reaches the gate earlier by that delay, and the lead of 0.3 to 0.7 ns at ss is still measured at ``clk0``, behind the gate. The enable is timed at the gate against that early clock. The budget of Baseline read holds unchanged for the read data, since ``dout0`` is still launched from ``clk0``.

History buffers
~~~~~~~~~~~~~~~

The three histories of each lane (the window history of the mixed values, 40 bits wide, the lag window history, 70 bits, and the gauge step history with its flags, 19 bits) are shift registers of 16 x ``CORES`` taps in A0, so every valid beat clocks every tap. In C0 each is a circular buffer of 16 x ``CORES`` rows with a row pointer of 4 + log2(``CORES``) bits. A valid beat that advances writes only the row under the pointer, through a ``clock_gate`` for that row, and moves the pointer on. The window sums read the oldest row, which is the row under the pointer before the write. The gauge reads the row ``CORES`` x g beats back through a multiplexer addressed by the pointer, and ORs its flags over the rows of the same core that are younger than that. At ``LANES`` = 2 the cores alternate in the rows as they alternated in the taps (CR-1).

The function is A0's, and the buffers add no cycle. The buffer holds the same values as the shift register, bins before the region start still count as zero through the existing full and count terms, and the pointer is reset and scanned like any other state. The read multiplexers add two levels of ``mux4`` (about 2.4 ns at ss) to stages that held only a subtraction or an addition. Where placed timing shows that they do not fit, the oldest row is read one beat ahead into a register, which is possible because that row is never written in the cycle before it is read. The locked bench does not see latency, so ``make latency`` compares the cycle of the first strain beat of the same case on the B0 and C0 RTL outside it (CR-4).

Enable registers
~~~~~~~~~~~~~~~~

The settings banks, the window read data and a few control registers load on an enable, which synthesis builds as a multiplexer ahead of the scan flop, because the enable flops' scan twins are slow. In C0 each such group sits behind a ``clock_gate`` of its own, enabled by its load condition and opened by ``scan_en``, as the stage groups already are. The enable then meets the gate's setup instead of the flop's, which costs nothing on these registers, since none is on a critical path.

Clock tree
~~~~~~~~~~

The tree keeps A0's shape: the trunk along the spine, a subtree up each channel, the ``cfg_clk`` padding at the hub and the early SRAM branches. C0 adds 12 SRAM gates, 192 row gates at ``LANES`` = 4 and the enable-register gates, each placed at its loads. A0's tree builder used ``clkbuf_4`` to ``clkbuf_16`` with a 0.2 ns slew aim, and pads and taps of ``clkbuf_16``. In C0 the leaf buffers are sized to their loads: no larger cell where a smaller one meets sign-off's 150 ps clock slew at tt and the project's own limits. The trunk, its taps and the pads keep ``clkbuf_16``, so that the pads still track the trunk across corners.

Revision D0
-----------

D0 is the 125 MHz grade of the block, for interrogators built around 125 MS/s ADCs. Its function is C0's, and so B0's: nothing at the ports or registers changes, and it runs B0's bench unchanged at its own clock periods. ``core_clk`` is 8.0 ns and ``cfg_clk`` 16.0 ns, divided by two from the same source as before, and scan shift stays at 25 MHz. The port budgets keep their values in ns, and the power goal is C0's energy per cycle at 125 MHz, 306 mW. C0's clock gating of the SRAMs, histories and enable registers stays. D0 has an outline of its own, set from its cell area at its RTL freeze. The RTL and constraint changes are one patch on top of C0's sources, and the flow differences are settings of their own.

Stage budget
~~~~~~~~~~~~

With the figures of the Stage budget above, the logic and wire time of a stage at 8.0 ns is (8.0 - 0.30 - t\ :sub:`setup` - 0.10) / 1.05 - t\ :sub:`CQ`:

.. list-table::
   :header-rows: 1
   :widths: 50 15 15

   * - item (ns)
     - ``sdfrtp_1``
     - ``sdfxtp_1``
   * - clock period
     - 8.0
     - 8.0
   * - setup uncertainty, setup of D, clock OCV
     - 1.08
     - 0.87
   * - clock to Q
     - 0.79
     - 0.76
   * - logic and wire
     - 5.80
     - 6.03

We size D0's stages for 5.8 ns of logic and wire, 1.5 ns less than A0's. That is less than the two narrow CORDIC iterations that C0 takes in one stage (about 8 ns at placement in C0), so D0's CORDIC goes back to one iteration a stage.

Trial at 8.0 ns
~~~~~~~~~~~~~~~

C0's sources were synthesized with D0's constraints and placed in an outline derived from their own cell area (run 62). Synthesis gave 128,216 cells and 1.309 mm2, and the floorplan a channel of 303.6 um. After placement and its repair, at ss with ideal clocks and the scan flops, OCV and uncertainty in, the worst slack was -0.36 ns, the total -66.1 ns, and 2,038 endpoints had less than 0.4 ns (5% of the period). Repair bought that with area: the cells grew to 60.6% of the rows at placement, against 55.8% for C0 before its tree. The classes, and what the RTL does with each, are:

.. list-table::
   :header-rows: 1
   :widths: 30 12 10 48

   * - class (start to end)
     - worst (ns)
     - ends
     - change
   * - gauge, stored scale through the bank select to the product
     - -0.36
     - 87
     - the gauge length of the beat's bank is selected one stage early into registers, and the scale on the sum stage's clock, no stage added
   * - lag product, operands to the 35-bit products and their sum
     - -0.35
     - 232
     - none at the end: a fourth stage (half products of the 19-bit operand, then their sum) took the class to -0.11 ns at placement, but it went out again for power once synthesis timed the stage without the ports' false misses (run 72)
   * - gauge, bank select to the change flags
     - -0.26
     - 35
     - as the scale
   * - normalizer to the spectral-shift CORDIC's fold
     - -0.22
     - 8
     - the normalizer registers both sign bits, and the fold takes its quadrant from them
   * - mixer, baseline and bin to the four products
     - -0.20
     - 214
     - none: a third stage (half products of the baseline registered) took the class to -0.05 ns at placement (run 66) but cost about 6.5 mW with its leaves, and without it the class read -0.08 ns after detailed routing (run 68)
   * - CORDIC iterations, single and paired
     - -0.19
     - 822
     - one iteration a stage (17 stages, four more than C0); the single ones came within 0.16 ns and are left to repair
   * - window histories, oldest row to the difference
     - -0.13
     - 175
     - the oldest row read one beat ahead into a register (Revision C0, History buffers); without it the class read -1.23 ns after detailed routing (run 68)
   * - ``rst_n`` to ``m_strain_tvalid``
     - -0.13
     - 1
     - no RTL change: the south pin group moves west (Ports below)
   * - tracker loop
     - -0.09
     - 34
     - restructured (Unwrap tracker loop below)
   * - ``m_strain_tready`` to the FIFO output register
     - -0.07
     - 83
     - no RTL change: a gate of its own on the output register put the late ``m_strain_tready`` onto a gate enable, whose early clock failed it by 0.37 ns after global routing (run 66), so the load multiplexers stay
   * - reset synchronizer to the lanes (recovery)
     - +0.03
     - 12
     - no RTL change (Crossings and resets below)

The clock-gate enables did not show, because the clocks were ideal. C0's routed layout gives their real margin: the worst enable, a history row gate of lane 2, had 1.63 ns at 9.615 ns, and 4.05 ns of its path is the fan-out of the lane advance register to every gate of the lane. At 8.0 ns that is about 0. D0 therefore keeps nine copies of the lane advance register, one for each stage group of a lane (input stage, baseline read select, mixer and windows, lag branch, each CORDIC, alignment and tracker, gauge, output), each with the same D input and placed at its gates. The copies are parallel, so the advance round trip keeps its length.

With these changes the lane's datapath is 30 stages (C0: 26) and its latency four cycles longer (Pipeline), which ``make latency`` requires. Synthesis also leaves the port paths to layout in D0, because it counts an output's budget from the clock's source, so every port path missed by about 1 ns and the missed clock was relaxed for all other paths (run 67). The frozen RTL placed at -0.17 ns of worst slack at ss, 2% of the period (run 69).

Unwrap tracker loop
~~~~~~~~~~~~~~~~~~~

The loop must still take one step per bin per cycle with the B0 hold-off in it. Its slope, step and hold-off registers have no reset and are ``sdfxtp``, so it has 6.03 ns. B0 kept 1.430 ns of slack behind the reseed select at 9.615 ns (``make b0-reseed``), which would be about -0.19 ns at 8.0 ns. Pipelining is not possible, so the logic is restructured.

The trial's worst loop path was not the threshold comparison but the slope update. Synthesis had shared the two candidate slopes (error wrapped and not wrapped) in one adder, so the 16-bit wrap comparison ran ahead of two full-adder levels and the carry tree. In D0 each candidate is one carry-save level of V, ~V >> k and the shifted step, with the low carry in the free low bit of the carry row, and a carry tree of its own. The wrap comparison selects between the two sums after their trees, and the reseed select comes last. The loop path is then the slope taps, the ~V >> k select, the carry-save level, a 16-bit carry tree, the wrap select and the reseed select, about 4.5 to 4.75 ns in a synthesis of the tracker alone against 5.1 ns for C0's.

Forming D + ~T and D + T in the last alignment stage, which this section first proposed, was tried and left out. It took that stage from under 4.0 ns to about 5.1 ns, and it shortened a path that was not critical, since the threshold sums settle about 1 ns before the slope sums.

``make d0-tracker-proof`` proves the loop equal to C0's. It builds C0's and D0's alignment stages and tracker into one miter on the same inputs, pairs every register by name, and shows by k-induction that every pair stays equal, at ``CORES`` = 1 and 2. Its bad run drops the low carry from one candidate and must fail.

Baseline read and SRAM clocks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The read data still have a half period, now 4.0 ns. With the figures of Baseline read the margin is 4.00 + 0.50 - 0.58 - 0.10 - 0.47 - 0.30 - 0.13 = 2.92 ns, and the read closes if the macro's real slow-corner delay is up to 3.5 ns, about six times the typical figure. The macro clocks keep their lead of 0.3 to 0.7 ns at ss, behind their gates. The address path has (8.0 - 0.50 - 0.30 - 0.11 - 0.10) / 1.05 - 0.79 = 5.87 ns. The SRAM gates' enables are formed from registers only and had at least 2.0 ns at 9.615 ns in C0, so about 0.4 ns at 8.0 ns. The read enable still comes from the D input of the lane advance register over up to 3.1 mm, and now has the 5.87 ns of the address path.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 28 30 42

   * - path
     - budget (ns)
     - spent on
   * - ``s_bin_*`` inputs to the first register
     - 8.0 - 3.8 - 0.3 = 3.9
     - pin wire and the setup of the skid-buffer register (0.68)
   * - ``s_bin_tready``
     - 3.9
     - clock to Q (0.79), pin buffer (0.3) and wire
   * - ``m_strain_*`` outputs
     - 8.0 - 4.8 - 0.3 = 2.9
     - clock to Q (0.79), pin buffer (0.3), wire and the port registers' skew
   * - ``m_strain_tready``
     - 2.9
     - the pop enable and the setup of the output register's gate
   * - ``s_axil_*``, each way
     - 16.0 - 8.6 - 0.3 = 7.1
     - as above, on ``cfg_clk``
   * - ``rst_n`` to ``m_strain_tvalid``
     - 8.0 - 4.8 - 0.3 = 2.9
     - pin to pin, the gating AND and the pin buffer
   * - ``cfg_clk`` to ``core_clk`` and back
     - 8.0 - 0.4 = 7.6
     - an ordinary stage path

The budgets count from the clock's arrival at a register near the mean (Ports above), so the insertion delay drops out, and what is left on the strain side is 2.9 - 0.79 - 0.3 = 1.8 ns for wire and skew. The output register, its pop logic and its gate therefore stay within 100 um of the west pins, while the FIFO storage behind them has a full stage, and the skid buffer stays within 100 um of the notch's pins. Paarl-SE interface, Resets, gates ``m_strain_tvalid`` with the ``rst_n`` pin itself, so that path runs from the south edge to the west edge, about 3.4 mm, in 2.9 ns less the gate and pin buffer, which needs repeaters at about 0.6 ns a millimetre. The trial failed it by 0.13 ns at placement with its repeaters in (DD-2). With the south pin group centred under lane 2's channel, in the same order on the same edge, ``rst_n`` lay 2.2 mm from the strain pins, yet the path read -0.198 ns after global routing (run 65), against -0.047 ns from A0's pin place 3.2 mm away (run 64). Repair had put a buffer about every 150 um, at 0.25 ns each, so its repeaters and not the distance set the delay. The pins therefore stay where A0 has them, and the path is closed in the flow. On the frozen RTL placement's repair had also put two buffers ahead of ``rst_n``'s own port buffer and moved it 454 um from the pin (run 73, -0.076 ns), so D0 holds the nets from the pins to their port buffers as they are (run 75, -0.019 ns), and gives the two ports' buffers ``buf_12`` from the route stage on (run 79, +0.035 ns).

Crossings and resets
~~~~~~~~~~~~~~~~~~~~

Every path between the clocks is a timed path of one core period, 8.0 ns, with the 0.1 ns skew budget as 0.1 ns more uncertainty each way. The worst crossing had 2.5 ns of setup slack in C0, so it keeps about 0.9 ns. The reset pins keep their bounds of one period of their own clock (8.0 and 16.0 ns). The core reset synchronizer's fan-out into the lanes had +1.78 ns of recovery slack at 9.615 ns in A0, which would be about +0.17 ns at 8.0 ns, and had +0.03 ns at placement with ideal clocks. The synchronizer sits in the hub near the clock's entry, so the lanes' later clocks add to that margin once the tree is built. We leave it to the buffer tree, and if the routed layout fails it, each lane takes its reset through a register of its own, released one cycle after the hub's, which Paarl-SE interface, Resets, would then have to state.

Outline and floorplan
~~~~~~~~~~~~~~~~~~~~~

D0 keeps A0's floorplan: the notch at the northeast corner, the lane tiles with their macro columns, the spine, the hub, the pin edges and pin order. Only the channel width changes, derived by the floorplan script from D0's cell area at 55% as A0's was. With the trial's 1.309 mm2 the channel is 303.6 um and the bounding box 2.093 x 2.989 mm (6.26 mm2, the L 6.11 mm2). At the RTL freeze synthesis gives 126,281 cells and 1.376 mm2 of cell area, 5% more than the trial, which sets the channel at 324.30 um and the bounding box at 2134.40 x 2989.28 um (6.38 mm2, the L 6.24 mm2), under the 7 mm2 limit. The plan's 65% tile bar holds. C0 went from 55.8% at synthesis to 64.4% once routed, and the trial grew 5.6 points of density in placement alone, against 3 for C0, so D0 must reach its tiles with less repair, which is what the RTL changes aim at (DD-3). ``make area-growth`` tracks the growth by class, and if a routed tile still exceeds 65%, the floorplan is redesigned as Outline says. The met5 strap ends follow the new outline and are written for sign-off from D0's floorplan, and the integration notes give D0's outline, pins and strap ends as an abstract of its own.

Power estimate
~~~~~~~~~~~~~~

C0 drew 247.3 mW at 104 MHz (run 59), of which 72 mW is the fixed figure of the SRAMs. The rest scales with the clock, 175.3 x 1.202 = 210.7 mW, which gives 282.7 mW at 125 MHz. Each added flop clocked every cycle costs about 5.0 uW on its clock pin at 125 MHz (0.040 pJ a cycle for ``sdfxtp_1`` at tt, which matches C0's 4.3 mW for 1,089 enable registers), so 4,000 flops take about 20 mW, and about 7 mW more in their leaves. That is about 309 mW before any upsizing, over the 306 mW goal (DD-4), and the first layout with every change in drew 312.0 mW (run 67): the flops' clock pins took 62.5 mW against C0's 40.3 mW, and the leaves 34.2 mW against 22.8 mW. D0 therefore adds the fewest flops that each class allows: the mixer's third stage went out again (about 6.5 mW), the history prefetch stays because its stage failed by 1.2 ns without it, and the lag product's fourth stage went out after the freeze (run 72: 303.1 mW, and setup -0.142 ns before any tuning of the flow). Pairing CORDIC iterations 12 to 15 as well gave 299.8 mW but placed at -1.45 ns, so the CORDIC keeps one iteration a stage. The power breakdown of C0 is repeated on D0 by class and clock level, and names the next reduction. The static IR drop scales with D0's current, area and width to about 1.26 times C0's measured 4.31 mV (run 59), so the grid is kept (DD-5).

Sign-off run size
~~~~~~~~~~~~~~~~~

The flat run fits about 150,000 cells in the machine's 48 GB, and C0's 119,794 cells peaked at 16.8 GB in one process. D0 should come to about 137,000 cells with its tree and spares before repair and near 145,000 after (DD-12), about 20 GB, so it stays one flat level.

Sizing parameter
----------------

``LANES`` is 4 as planned, and 2 is accepted. At 2 each lane serves two cores in alternate cycles and throughput halves (Paarl-SE interface, Sizing parameter). Both settings use twelve macros. ``LANES`` = 3 is refused at elaboration, because four cores do not divide over three lanes and three lanes would run at the half rate of two.

Verification
------------

The reference model in ``model/`` computes each strain value and flag bit for bit as Paarl-SE interface, Signal processing defines them. A second script compares the fixed-point path with a floating-point version over simulated fiber regions and holds the error to worst-case bounds, which shows that the chosen widths are enough.

The top-level testbench is self-checking against the model and is written from Paarl-SE interface alone, not by the RTL's author. Its runs are selected with ``+test=``:

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - run
     - drives and checks
   * - ``workload``
     - back-to-back full regions at full rate, the region interval (1,536 cycles) and the activity for power
   * - ``backpressure``
     - a sink that raises ``m_strain_tready`` only after TVALID, random ready, a capture region with ready low
   * - ``sram_stall``
     - a stall in every phase of a baseline read, at each macro boundary
   * - ``regions``
     - back-to-back regions with setting changes and a capture between them, short regions, framing errors
   * - ``window``
     - window reads under continuous regions, stalls and captures, with the 200-cycle bound asserted
   * - ``reset_core``
     - ``rst_n`` alone in mid-traffic and mid-read, an access in the first cycle after it ends
   * - ``reset_cfg``
     - ``cfg_rst_n`` alone in mid-traffic and with a window read waiting, an access in the first cycle after it
   * - ``reset_min``
     - both resets at minimum length, alone and together, from a random state, in each cycle of a transfer between the clocks
   * - ``tracker``
     - errors at the wrap and exactly at the threshold, reseeds, low amplitude
   * - ``gauge``
     - gauge lengths 1 and 16, flags at region starts and across reseeds
   * - ``commit``
     - commits in each cycle around a region start, related writes with one commit
   * - ``scan``
     - entry into and exit from ``scan_mode`` with both resets asserted, clean start afterwards

The same runs are repeated on a ``LANES`` = 2 build, where the outputs must match and the region interval is 3,072 cycles. The B0 bench is the same testbench and model with the two B0 changes. Test inputs that we write stand in ``tests/cases/``.

``make signoff`` rebuilds the block from a clean checkout to GDS, B0 included, and runs the sign-off command with the configurations in ``signoff/``. Our own scripts cover the rest:

* a scan-shift simulation through every chain, which also checks that no SRAM write occurs
* a short four-state simulation in which no control output is unknown after reset
* the floorplan check, which holds the placed design and the flow's settings to utilization, tile density, keep-outs, pin sides, macro orientation, spare islands, scan chains and routing layers
* the figures the command does not measure, such as the region interval and the outline area.

CI runs the lock, design and bench checks of the sign-off command, its early check on the placed database, the floorplan check, and the flow at full size through detailed routing, after which the equivalence checker proves the last netlist equal to the RTL. Each miss stands in ``signoff/pending`` with its figure until a full ``make signoff`` passes.
