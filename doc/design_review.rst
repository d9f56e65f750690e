Paarl-SE design review
======================

The plan was read against the requirements alone, and concrete cases were worked through it step by step: area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards. Only faults that could be shown with a failing case were kept. DR-1 to DR-24 come from the first version of the plan and SR-1 to SR-5 from a second reading of the revised plan. CR-1 to CR-4 come from a separate reading of the plan's Revision C0 section, made before the C0 RTL change, against A0's measured power. DD-1 to DD-13 come from a reading of the plan's Revision D0 section, made before the D0 RTL change, against the requirements, D0's targets and the kit's Liberty files. The plan (Paarl-SE plan) and Paarl-SE interface carry every fix below.

.. list-table::
   :header-rows: 1
   :widths: 6 36 8 32 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR-1
     - A sink that holds ``m_strain_tready`` low until it sees TVALID, as AXI4-Stream allows, stopped both streams for good, because advance followed ``m_strain_tready`` and no beat reached the FIFO.
     - serious
     - Advance comes from the output FIFO's free space and TVALID from a FIFO that is not empty. ``m_strain_tready`` only pops the FIFO, and capture beats take no FIFO space.
     - ``backpressure``
   * - DR-2
     - With one shadow copy taken at a region boundary, the last 30 or so bins of a region ran with the next region's settings, and a copied capture bit could drop TLAST or send a capture tail as strain.
     - serious
     - Region-start, capture and bank bits travel with each beat. Two banks are loaded at a region's first bin, each stage reads its beat's bank, and ingress waits while both are in use.
     - ``regions``
   * - DR-3
     - A one-cycle stall right after a baseline read let the gated capture flops miss ``dout0``, which is valid for one cycle, so a bin was mixed with the wrong baseline.
     - serious
     - A read is issued only when the capture stage advances in the next cycle, with the read enable taken from the D input of the advance register.
     - ``sram_stall``
   * - DR-4
     - Window reads during back-to-back regions had no arbitration for port 0, so they could corrupt a processing read or wait without bound.
     - serious
     - Processing and capture own port 0 of the macro in use, and window reads take the free cycles (bound in SR-2).
     - ``window``
   * - DR-5
     - A window read accepted while ``rst_n`` alone was asserted never got RVALID, or got stale data.
     - serious
     - The cfg domain keeps a synchronized copy of the core reset. Requests that need the core get SLVERR at once during it, and a read in flight ends with SLVERR.
     - ``reset_core``
   * - DR-6
     - With asynchronous assertion, ``cfg_rst_n`` falling just before the core edge that loads the shadow registers cleared the register file inside their setup window, on an untimed path.
     - serious
     - Both clocks always run, so each reset is asserted and released synchronously through its synchronizer and the crossings stay timed.
     - ``reset_min``, crossings check of sign-off
   * - DR-7
     - With 55% taken over the whole free area and a nearly empty spine and hub, the lane channels reached 72 to 80% before the clock tree and repair, above the 68% that routes on met1 to met4.
     - serious
     - Spine and hub are sized to their contents and routing, the rest goes to the channels, and the data gaps and strips hold registers. Tile density is reported with a 65% bar at placement.
     - floorplan check, congestion map of the first global route
   * - DR-8
     - The spine carried about 400 nets in 120 um, against 280 to 420 usable met1 and met3 tracks before its own cells.
     - serious
     - Settings travel on an addressed 32-bit write bus and window reads on one shared bus, which leaves about 220 nets in the busiest section.
     - global route overflow by region
   * - DR-9
     - In R0 or MX the port-0 control pins face west, away from every channel and onto the die edge for lanes 0 and 2.
     - serious
     - All macros are MY or R180 with control pins toward the channel, and a 20 um west margin takes the port-1 tie nets.
     - floorplan check
   * - DR-10
     - The B0 spare gate in the unwrap loop costs 1.2 to 1.8 ns at ss, more than the 1 ns held back, and two serial carry-propagate adds in the loop would miss the clock in A0 already.
     - serious
     - One carry-propagate step in the loop, 1.5 ns of slack on the reseed select in A0, and a tracker island within 30 um with x2 and x4 gates.
     - placed timing, routed timing at ss, timing of the trial B0 script
   * - DR-11
     - Two vectoring CORDIC iterations take about 8.6 ns at ss, more than the logic time of a stage.
     - serious
     - One iteration a stage unless placed timing shows that two fit, and each stage count is checked against 7.3 ns.
     - placed timing
   * - DR-12
     - A B0 hold-off flop on a free-running or neighbouring clock leaf reloads in a stall or bubble after a reseed, so the next bin meets the threshold and the ECO netlist differs from the B0 RTL.
     - serious
     - The tracker state sits behind one clock gate, and its spare island is placed with that gated leaf as its nearest. A trial B0 script is proved before A0 is signed off.
     - equivalence proof of the trial B0 netlist, ``tracker`` on B0 with a stall and a bubble after a reseed
   * - DR-13
     - An alignment delay of five stages paired the phase of bin n with the spectral shift of bin n+2, because the branches differ by three.
     - minor
     - The alignment delay is set from the two branch latencies.
     - ``tracker`` (reseeds against the model)
   * - DR-14
     - Back to back, the first lag product of a region used the previous region's last product, which stayed in the lag sum after window fill cleared.
     - minor
     - The first lag product of a region is forced to zero.
     - ``regions``
   * - DR-15
     - With gauge length 16 the first unflagged strain value was differenced against bin -1.
     - minor
     - Window fill stays set until both gauge operands come from full windows.
     - ``gauge``
   * - DR-16
     - A threshold above pi/2, compared as the sign of a 16-bit modular sum, wrongly flagged an error of -pi/2.
     - minor
     - The comparison is exact across the wrap for each threshold the register can hold.
     - ``tracker``
   * - DR-17
     - The B0 sticky flag could be set twice by a beat held under back-pressure, or lose a clip during the two core cycles of a ``cfg_clk`` clear.
     - minor
     - The clip is qualified by the FIFO write, the clear is a single core-cycle pulse, and a set wins.
     - ``backpressure`` on B0
   * - DR-18
     - The B0 sticky-flag net crossed 1.3 mm of hub without spare cells.
     - minor
     - The status register sits at the hub's spine end, with spine islands every 400 um up to it.
     - floorplan check, timing of the trial B0 script
   * - DR-19
     - A ``cfg_clk`` tree padded with delay cells drifts 0.1 to 0.2 ns against the ``core_clk`` trunk between ss and ff.
     - minor
     - The tree is padded with the same clock buffers and wire as the trunk, and hold repair covers the crossings.
     - hold at ff in sign-off
   * - DR-20
     - Leaving scan with the synchronizers full of shift data could start the lanes from scan state and write an SRAM.
     - minor
     - Both resets are asserted across a ``scan_mode`` change, and the chip selects are forced off in scan.
     - ``scan``, scan-shift simulation
   * - DR-21
     - At ``LANES`` = 2 one hold-off flop per lane would mix two cores, and four lane chains would leave two scan inputs unread.
     - minor
     - Each tracker island has two spare flops, and the lane flops are split so that six chains remain.
     - floorplan check (chains, islands), ``LANES`` = 2 bench
   * - DR-22
     - Flat synthesis merges the per-lane advance, valid and bank registers into one flop that spans the die.
     - minor
     - A register keep policy in synthesis.
     - per-lane register count in the floorplan check
   * - DR-23
     - The IR budget was written as 54 mV, 3% of 1.8 V, while the slow supply is 1.60 V.
     - minor
     - We budget 48 mV, and sign-off judges 3% at its power corner.
     - static IR drop in sign-off
   * - DR-24
     - ``LANES`` = 3 is refused, although the requirements accept 2 to 4.
     - minor
     - None. Four cores do not divide over three lanes, and three lanes would run at the half rate of two.
     - elaboration at ``LANES`` = 3 stops
   * - SR-1
     - After a core reset the lanes lose their settings while the register file keeps its own, so the next region could run on settings that the register file does not hold.
     - serious
     - The committed set is sent to the lanes again after every reset, and the bin stream is held until it has arrived.
     - ``reset_core``, ``reset_cfg``
   * - SR-2
     - A window read that waits for an idle macro can wait forever behind a stalled region or behind short regions sent back to back.
     - serious
     - The read is served in any cycle in which the lane leaves that macro unused, stalls included. After 64 cycles of waiting an idle ingress cycle is forced, and the answer comes within 200 core cycles.
     - ``window``, ``backpressure``
   * - SR-3
     - A strain value whose gauge interval spans a reseed differences phases from two unrelated tracks but carries no discontinuity flag.
     - serious
     - The discontinuity flag covers each strain value whose gauge interval contains a reseed, and low amplitude covers either operand.
     - ``tracker``, ``gauge``
   * - SR-4
     - A region can start between two related register writes, such as gauge length and scale, and run with a mixture of old and new settings.
     - serious
     - A commit command copies the staging copy into the committed set, and region starts load only the committed set.
     - ``commit``
   * - SR-5
     - A configuration reset leaves a window read pending in the core domain, and its response can answer a new read.
     - serious
     - The core domain gets a synchronized copy of the configuration reset, which cancels the pending read and drops its response.
     - ``reset_cfg``
   * - CR-1
     - ``LANES`` = 2, any region longer than 16 bins. Each lane serves two cores in alternate cycles, so A0's histories are 32 deep with the cores interleaved (``DEPTH`` = 16 x ``CORES`` in ``window_sum`` and ``gauge``, and the gauge reads every second tap). A buffer of 16 rows with a 4-bit pointer returns the value written 16 beats ago, which is bin n-8 of the same core, so S(n) and LS(n) sum 8 bins from n = 16 on. The gauge read at the pointer less g takes the other core's step for every odd g.
     - serious
     - Each buffer has 16 x ``CORES`` rows and a pointer of 4 + log2(``CORES``) bits. The gauge reads the row ``CORES`` x g beats back and ORs the flags over the same core's rows, so the 192 row gates stay 192 at either setting.
     - ``workload`` and ``gauge`` on the ``LANES`` = 2 build
   * - CR-2
     - The workload power aims sum to 252 mW with 3 mW of margin, but two of them cannot be met. Run 31's instance power gives 33.0 mW for the 8,252 history flops. One row in 16 clocked saves at most 30.9 mW, and the D pins of all 16 rows still follow the write bus (0.37 transitions a cycle in the workload), which keeps 1.4 mW, so the flops save about 29.6 mW against the 30.5 mW aimed. The read multiplexers need 2,560 ``mux4`` cells whose selects step with every beat (0.73 a cycle). The tt Liberty's internal energy on their select and output pins, the pin load of the pointer nets and 15 more D pins on each of the 516 write bits come to 5.0 mW before any wire, against 1.8 mW aimed for pointers and multiplexers together. The total is then at least 256 mW, over the 255 mW goal before wire or any prefetch register is counted.
     - serious
     - The budget now counts 7.5 mW for the multiplexers, pointer nets and write fan-out with their wire, and 29.6 mW saved in the history flops. The enable registers behind gates of their own (3.2 mW) are planned from the start. Once the first C0 layouts had met the goal by 1.3 mW only, the CORDIC change was taken as well, in iterations 8 to 15, where two micro-rotations fit a stage.
     - sign-off power goal (``power_mw`` at most 255) on the C0 ``workload`` run, the clock network and class split measured on A0 and C0
   * - CR-3
     - The clock-buffer aim (51.0 to 38 mW) rests on the leaves behind the row gates stopping. In run 31 the clock buffers behind the three history gates of the four lanes (459 cells of ``clkbuf_8`` and ``clkbuf_16``) draw 12.6 mW, so stopping 15 in 16 of them saves at most 11.8 mW. The tree that still reaches the 192 row-gate clock pins in every cycle takes part of that back. At least 1.2 mW, plus that tree, must come from sizing the other leaves, which the plan does not estimate.
     - minor
     - The clock aim is split into the leaves behind the row gates (11.8 mW at most) and resizing (2.5 mW), which A0's leaves allow, since their internal power per unit of load is about the same at every size.
     - clock network power by level on A0 and C0
   * - CR-4
     - C0 keeps the lane latency, but the bench cannot see it. Paarl-SE interface gives the latency as about 45 cycles and not part of the interface, and the bench checks values, order and the 1,536-cycle region interval only. A C0 in which the prefetch fallback or the gauge's read multiplexer takes a stage of its own passes every run one cycle late.
     - minor
     - ``make latency`` wraps the unchanged bench and counts the cycles from the first bin of a region to its first strain beat on the B0 and C0 RTL with the same case: 40 and 36. The histories and gates add no cycle, and the CORDIC change takes four cycles out on purpose, which the check requires.
     - ``make latency``
   * - DD-1
     - The strain outputs lose the clock insertion delay. The plan's Ports section for A0 charges about 2.0 ns of insertion against the output budget, which at 8.0 ns leaves 2.9 - 2.0 - 0.79 - 0.3 = -0.19 ns before any wire, and ``s_bin_tready`` 0.81 ns.
     - serious
     - The constraints set every port delay against the clock's arrival at a register near the mean of all registers (sign-off's helper for port budgets), from A0 on, so the insertion drops out. Both Ports sections now say so, and the A0 figures were corrected.
     - sign-off's port budgets at ss on the routed D0
   * - DD-2
     - ``rst_n`` to ``m_strain_tvalid`` failed by 0.13 ns in the trial after placement repair had put its repeaters in, so "met by repeaters" is contradicted. The plan's own model (3.4 mm at 0.6 ns/mm, the gate and the pin buffer) is about 0.4 ns optimistic, and D0's wider outline makes the path longer.
     - serious
     - Moving the south pin group under lane 2's channel (same edge, same order, 2.2 mm from the strain pins) was tried and made the path worse after global routing (-0.198 ns, run 65, against -0.047 ns at A0's place, run 64), because repair's repeaters set its delay. The pins stay, and the path is closed in the flow and by the final ECO.
     - sign-off timing of the path at ss on the routed D0, ``reset_core``
   * - DD-3
     - The 65% tile bar is at risk. C0 went from 55.8% of the rows at synthesis to 64.4% once routed. D0 starts at 55%, and the trial grew 5.6 points in placement alone against 3 for C0, so with C0's growth after placement the tiles reach about 66 to 69%.
     - serious
     - The outline stays derived from the synthesized area at 55%, as the targets require. The RTL changes are chosen to take repair off the paths that grew most, and ``make area-growth`` tracks the growth by class. If the routed tiles still exceed 65%, the floorplan is redesigned as the plan's Outline section says.
     - the floorplan check's tile densities on the routed D0 (``make check-final``)
   * - DD-4
     - The power estimate is low for the added flops. The tt Liberty gives ``sdfxtp_1`` 0.040 pJ on its clock pin a cycle, 5.0 uW at 125 MHz, which matches C0's 4.3 mW for 1,089 enable registers. 4,000 flops then take 20 mW with about 7 mW of leaves, for about 310 mW against 306 mW.
     - serious
     - The estimate is now about 309 mW before any upsizing, over the goal. D0 adds the fewest flops that each class allows: the mixer's split and the history prefetch stay out unless the stage cannot close with repair, and the lag product's fourth register sits where its width is smallest. The power breakdown of the first D0 layout names the next reduction.
     - sign-off power at tt on the D0 ``workload`` run, with ``make power-breakdown``
   * - DD-5
     - Static IR is not derived again for D0's current. The plan's strap formula with D0's logic power gives 54 mV on the met5 straps alone, more than the 48 mV of 3%.
     - minor
     - The formula is a bound, which gives about 43 mV for C0, whose measured worst drop was 4.31 mV (run 59). Scaled by D0's current, area and width (1.26 times), D0's drop is about 5.5 mV, so the grid is kept.
     - sign-off's static IR on the D0 layout
   * - DD-6
     - The reset recovery margin leans on clock skew that a balanced tree removes. About 2.0 ns of the clock paths to the hub synchronizer and to the lane flops is not shared, and 5% OCV on it costs about 0.2 ns, which turns the trial's +0.03 ns into about -0.17 ns.
     - serious
     - The trial's reset path was a chain of about 20 repair buffers (7.7 ns), not a repeater tree. A0's +1.78 ns at 9.615 ns was sign-off's figure with propagated clocks and OCV in, which scales to about +0.17 ns. The flow is left to build the net, and a routed failure is fixed first in the flow. A register stage for the lanes' reset would release them a cycle later, which changes the reset timing that Paarl-SE interface states, so it is the last resort.
     - recovery at ss and ff on the routed D0, ``reset_core`` and ``reset_min``
   * - DD-7
     - The added flops are about 8% of the cell area, not 2%: 4,000 ``sdfxtp_1`` at 26.28 um2 are 0.105 mm2 of the trial's 1.309 mm2. At 55% the channel is then about 336 um and the bounding box about 6.45 mm2.
     - minor
     - Corrected. The floorplan script derives the outline from the frozen RTL's own area.
     - D0's floorplan report
   * - DD-8
     - The advance copies share one D input, so flat synthesis could merge them back into one register, which would take the clock-gate enables back to about 0 ns.
     - minor
     - The synthesis script keeps every register under its own name (Lockstep pipeline and advance), so the copies stay. The count of advance registers per lane in the synthesized netlist is checked once at the RTL freeze.
     - synthesized netlist of the frozen D0 RTL
   * - DD-9
     - A proof of the restructured tracker "for every register state" fails on states that cannot occur: with the sums of D and T registered for one threshold and the bank's threshold changed behind them, C0 and D0 judge the same error differently.
     - minor
     - The restructure moved nothing into the alignment stage in the end (plan, Unwrap tracker loop of Revision D0), so the threshold is read where C0 reads it, and the proof pairs the same registers of both versions without any assumption on the banks.
     - the tracker proof, ``tracker``, ``commit`` and ``regions``
   * - DD-10
     - The latency grows by six cycles, and a region start that finds both banks in use waits for one. Back-to-back regions a few bins shorter than D0's pipeline, which ran at full rate on C0, now hold ``s_bin_tready`` low, and the bench checks only data.
     - minor
     - The interface states that rule in terms of the pipeline, not a length, and the plan's Pipeline table gives each revision's latency. Full regions of 1,536 bins are far longer than either pipeline, so the throughput target stands.
     - ``make latency``, the bench's region interval
   * - DD-11
     - The tracker budget uses the wrong flop type (A0's plan holds the tracker state in ``sdfrtp``), and the loop's sum keeps the 1.2 ns carry-save term that the restructure removes.
     - minor
     - The slope, step and hold-off registers of C0's tracker have no reset and are ``sdfxtp`` (run 62's paths), so 6.03 ns stands. The sum is corrected to about 3.0 + 1.0 + 0.5 = 4.5 ns with the hold-off gate.
     - ``make b0-reseed``-style timing of the loop on the routed D0
   * - DD-12
     - The sign-off size is understated. With the added flops, 2% of spares and C0's tree the design has about 137,000 cells before repair and near 145,000 after, close to the 150,000 that fits.
     - minor
     - Corrected. At C0's 16.8 GB for 119,794 cells the run needs about 20 GB, and the peak of the D0 run is recorded.
     - the D0 sign-off run
   * - DD-13
     - The output FIFO cannot sit within 100 um of the west pins. About 12,000 to 16,000 um2 of placement area lies that close, and the FIFO, output register and spine register need about 25,000 um2 at 65%.
     - minor
     - Only the output register, the pop logic and the gate of the output register must sit beside the pins. The FIFO storage behind them has a full stage.
     - sign-off's port budgets at ss on the routed D0
