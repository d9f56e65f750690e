00: own checks seen to fail
===========================

Each of the project's own checks was run once on a bad input.

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - result
   * - floorplan check (``make check-floorplan``)
     - placed DEF with one macro turned R0
     - exit 1 on three items (orientation, control pins facing the channel, data pins facing the gap)
   * - layout check (``make check-layout``)
     - placed database with two macros overlapping and one cell's supply pins disconnected
     - ``CHECK LAYOUT FAIL: 4`` (macro not fixed, macros overlap, two supply pins not on VDD or VSS)
   * - model width check
     - ``check_widths.py --drop-bits 1``
     - exit 1, phase mean square 4.05 times the prediction
   * - model self-test
     - threshold compare changed from ``>`` to ``>=``; one byte of an expected file changed
     - 6 and 2 failures
   * - testbench
     - one strain word, one flag bit or one TLAST changed in a scratch copy of a case
     - BENCH FAIL in each case
   * - route gate (``tools/route_gate.sh`` in ``make route``)
     - the route log with the router's summary changed to two edges short of tracks; the log without the summary
     - exit 1 with "2 edges short of tracks"; exit 1 with "no readable router summary"
   * - route check (``make check-route``)
     - a summary with setup -0.1 ns and 3 router violations against an empty pending list; a summary of one line
     - "route check FAIL: 3 router violations, not pending; setup_wns_ns -0.100, not pending", exit 1; exit 1 on the
       missing figures
   * - scan-shift simulation (``make scan-sim``)
     - copies of the placed database with one chain link cut, one flop skipped, one scan enable tied low, one
       macro's ``csb0`` tied low
     - chain walk stops at the cut; SCAN SHIFT FAIL on length, on every bit at ``scan_out``, and on the macro
       selected in shift
   * - four-state reset simulation (``make reset-sim``)
     - the reset of ``u_hub.u_regfile.response_valid`` tied off
     - RESET STATE FAIL, ``s_axil_bvalid`` unknown at 64 of 74 edges
   * - equivalence (``make equiv``)
     - one OR gate behind ``m_strain_tdata`` changed to AND; one NAND deep in the datapath changed to NOR
     - NOT-EQUIVALENT (exit 1) naming the gate; no answer (exit 2) after 123 s, which also fails
   * - clock report (``make clock-report``)
     - a weak clkbuf_1 on a 26-pin leaf and one SRAM ``clk0`` disconnected; a SPEF without 621 clock nets; an SDC
       without its slew limit; a missing database
     - slew 1.277 ns with 26 pins over; 11 of 12 macro clock pins; "clock nets missing from the SPEF"; "not
       measured"; "is missing"
   * - spare-cell check (``make check-spares``)
     - tracker 2's island moved 60 um and the status island 300 um
     - six FAIL lines, exit 1
   * - final floorplan check (``make check-final``)
     - one SRAM turned to N
     - three more FAIL lines
   * - B0 bench (``make b0-bench``)
     - the B0 bench on A0's RTL; the hold-off flop on the free-running clock; the flag taken at the FIFO head; the
       clear winning over a same-cycle set
     - ``holdoff`` and ``saturation`` fail; ``holdoff`` fails; ``saturation`` fails; ``saturation`` fails only
       through its assertion in ``status_register.sv``
   * - B0 equivalence (``make b0-equiv``)
     - the ECO netlist with lane 0's mux inputs swapped
     - exit 2, 598 registers without a partner
   * - base-layer XOR (``make b0-xor``, ``make b0-xor-bad``)
     - copies of run 11's GDS with one ``nand2_1`` moved by a site and with a li1 square added; the kit's map alone
       as the layer table
     - B0 XOR FAIL on 15 rows (diffusion, poly, licon, li1 and labels) and on ``li1.drawing`` alone; "not in the
       layer table" before any GDS was read (record 13)
   * - B0 ECO checks (``flow/b0_checks.tcl``, in ``make b0-eco``)
     - a li1 jog, an mcon via off every pin and a moved spare added to run 11's database; the ECO started on the
       placed database
     - all three named; ``B0 ECO FAIL`` and exit 1
   * - spare-cell check, B0 mode (``make b0-spares``)
     - an early B0 whose lane 1 hold-off flop was on a leaf that was not its nearest
     - FAIL on that flop
   * - B0 scan shift (``make b0-scan-sim``)
     - B0's netlist with A0's chain lengths
     - SCAN SHIFT FAIL on chains 0 to 4
   * - reseed reserve (``make b0-reseed``)
     - A0's layout timed with A0's own constraints, which hold the 1.5 ns back, in place of B0's
     - slack 0.287 to 1.715 ns, under the 1.5 ns bar, so the check fails (run 27)
   * - hand-off read-back (``make handoff-bad``)
     - a LEF without ``s_bin_tvalid``, a slow SPEF without one net, a ``func`` SDC with a renamed port
     - the abstract check, the three model checks, the slow SPEF check and the ``func`` SDC check fail (record 14)
   * - timing comparison (``make timing-compare``)
     - the slow session on the fast SPEF and the fast one on the slow SPEF; a sign-off slack edited; a sign-off table
       row edited; a table cut short
     - 22 pairs over the tolerance; "matches no row of the timing table"; "differs from its rows"; "no end record"
       (record 09)
   * - B0 freeze table (``make b0-frozen``)
     - run 30's B0 DEF with one li1 segment added to net ``_002517_``; A0's DEF against itself; a committed table
       with net ``_002516_`` left out
     - "li1 wires differ on 1 nets"; "no mcon via came or went"; "b0-frozen: FAIL" with the missing line (record 18)
   * - B0 saturation monitor (``+test=saturation``)
     - the bench with the clip flags of appended regions left unset
     - "STATUS bit 4 is set although every clipped beat was offered before the last clear" (record 18)
   * - free space (``make free-space``, first of ``make ci`` and ``make signoff``)
     - ``FREE_GB=100000`` on a disk with 70 GB free
     - "free-space: FAIL, 70 GB free for build/, 100000 GB needed", exit 2 from make
   * - mutant proofs (``make mutant-proofs``, ``make b0-mutant-proofs``)
     - the bad runs (ingress hold one cycle short, a one-cycle core reset); a 5 s time-out; a path without the formal
       tools; the mutated line edited so that it no longer matches; induction depth 8
     - counterexamples at steps 35 and 47, which the bad mode requires; "ran past 5 s"; "not installed"; "found 0
       times, not once"; "UNKNOWN (sby exit 4)", each a FAIL (record 19)
   * - hand-off model comparison (``make handoff``, ``make handoff-bad-model``)
     - the slow model with every delay of ``m_strain_tvalid`` 2% shorter; by hand, a table cut off, retyped setup arcs, an unclosed Liberty group
     - ``MODEL COMPARE FAIL`` on exactly the two late arcs, 151 and 150 ps kinder, on A0 and B0; fails in each hand case (record 20)
   * - GDS read-back (``make handoff``, ``make handoff-bad``)
     - a GDS with one label removed, one pin moved 2 um, one pin on the next metal up and the bounding box for the L
     - ``gds: FAIL`` naming all four faults (record 21)
   * - pin-access trial (``make handoff``, ``make handoff-bad``)
     - an abstract with ``s_bin_tdata[0]`` buried under an obstruction; the abstract of release 1.0 itself; a trial that moved a routed pin
     - ``pin access: FAIL`` on the buried pin; on the 131 south pins of release 1.0's abstract; on the moved pin (record 21)
   * - C0 abstract against A0's (``make c0-abstract-bad``)
     - C0's abstract with the port of ``s_bin_tvalid`` moved 0.1 um
     - ``ABSTRACT COMPARE FAIL`` on that pin's shape
   * - lane latency (``make latency``)
     - ``LATENCY_CUT=3``; a simulator that cannot start
     - ``latency: FAIL, C0 takes 36 cycles and B0 40, expected 3 fewer``; ``latency B0: FAIL``
   * - floorplan check's pending rows (``make check-final``)
     - a pending row for an A0 tile that meets its bar
     - exit 1, "pending row ... carries no miss and must be removed"
