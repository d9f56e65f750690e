09: timing sessions against sign-off
====================================

The flow times the layout in its own sessions (the final stage, the clock report and the B0 script), and sign-off
times it again with its own extraction and timer. On run 10 the B0 script read lane 0's reseed select 0.81 ns worse
than a session with the A0 constraints. We traced that difference on run 11's layout (commit 7c13d69, the routed
A0 database and its SPEFs), measured every other difference between the flow's sessions and sign-off, and tried the
changes that remove them on copies of the final stage. All figures below are setup slack at ss in ``func`` unless a
table says otherwise. The sessions and their logs are in ``build/timing``.

The reseed select
-----------------

The B0 script reads the B0 constraints, which drop A0's ``set_max_delay`` on the slope register, and reports the
worst path through the reseed gate. That path does not end at the slope register. The reseed select also picks the
next step value, and the worst path through it ends at the tracker's ``step`` register:

.. code-block:: text

   Startpoint: gen_lane[0].u_lane.u_dsp.u_tracker.u_slope.taps[5]$_DFF_P_
   Endpoint: gen_lane[0].u_lane.u_dsp.u_tracker.step[6]$_DFF_P_
   ...
     12.087 v remap185530/Y (sky130_fd_sc_hd__nand2_2)
   ...
                                     1.539   slack (MET)

A session with the A0 constraints reads the slope register, whose check is the ``set_max_delay``. We varied one
thing at a time from the B0 script's own session (both corners, B0 constraints, the flow's SPEF):

.. list-table::
   :header-rows: 1

   * - session
     - lane 0
     - lane 1
     - lane 2
     - lane 3
   * - B0 script as it is, worst path through the gate (ends at ``step``)
     - 1.539
     - 2.132
     - 2.030
     - 2.051
   * - the same, paths to the slope register only
     - 2.288
     - 2.443
     - 2.152
     - 2.502
   * - A0 constraints, paths to the slope register (``set_max_delay`` 8.115 ns)
     - 0.788
     - 0.943
     - 0.652
     - 1.002
   * - B0 constraints, slow corner alone
     - 1.539
     - 2.132
     - 2.030
     - 2.051
   * - B0 constraints, slow corner alone, sign-off's SPEF
     - 1.718
     - 2.291
     - 2.205
     - 2.217

The A0 session's figure plus the 1.5 ns held back is 2.288 ns, and the B0 script's is 1.539 ns, so on run 11 the
two differ by 0.749 ns (0.81 ns on run 10). All of it is the endpoint. The ``set_max_delay`` check sits exactly
1.500 ns below the period check on every lane, so the exception itself costs nothing else, and both sessions
propagate the clocks from the same tree. Loading one corner or two changes no figure of the loop.

The reserve that the plan keeps for B0 is therefore held on the slope register only. The ``step`` register takes
the same select, and in B0 the hold-off mux too, but no constraint holds it 1.5 ns inside the period. On run 11 it
has 1.718 ns on sign-off's parasitics, so the reserve happens to be met there as well. Extending the
``set_max_delay`` to the ``step`` register would hold it on purpose.

Other differences
-----------------

We then compared every endpoint of the flow's sessions with sign-off's tables of run 11, in both modes at ss and
ff. Four causes remain once the endpoint question is set aside.

* **Extraction.** The layout tool's extraction reads 24% more capacitance per net (median) than OpenROAD's on the
  same DEF with the same rules file, mostly ground capacitance (1.09 fF against 0.43 fF on the main node of the
  lane 0 reseed net). None of the tool's extraction versions and neither ``-cc_model 12`` nor ``-context_depth 5``
  closes the gap (13 to 24%). OpenROAD's extraction of our final DEF, with the via resistances below, gives the
  same total capacitance as sign-off's SPEF (1,013.6 pF) and the same slack everywhere, so it stands in for the
  final extraction. The layout tool's SPEF read lane 0's loop 0.16 ns worse and the design's setup 0.06 ns worse.
* **Via resistance.** The technology LEF gives the cuts no resistance. Sign-off sets 9.3, 4.5, 3.41, 3.41 and
  0.38 ohm per cut on ``mcon`` to ``via4`` (the kit's Magic technology file has the same figures) before it
  extracts. In the layout tool's extraction this moved lane 0 by only 0.006 ns, but it is needed for the SPEF to
  match.
* **Inputs that switch together.** The layout tool's timer adds delay where several inputs of a gate switch at
  once (0.057 ns on an ``or3_1`` falling edge), and sign-off's timer does not. On sign-off's SPEF this made up to
  0.32 ns on CORDIC paths of stacked adders. With that off (a setting of the tool layer) every register endpoint
  agrees with sign-off within 0.016 ns in setup and 0.058 ns in hold.
* **Output ports with a reference pin.** The port budgets set each output delay against a register's clock pin.
  The layout tool times the capture side at the early arrival of that pin, and sign-off at the late one, so an
  output check reads worse in the flow by the OCV spread of the pin's latency: 0.62 to 0.65 ns at ss and 0.23 ns
  at ff. We found no setting of the tool that changes this, so it stays.

The SRAM view that the flow reads lacks the 0.04 ns ``max_transition`` of the kit's view. This changes no slack: the
sessions with either view gave the same figure at every endpoint in both modes and corners. Reading the SPEF before
the SDC, as sign-off does, moves the reference pin of the port budgets and the port figures by up to 0.04 ns and
no register figure.

Comparison script
-----------------

``make timing-compare`` runs ``flow/timing_session.tcl`` once for each corner and mode on ``FINAL_DB`` and the
flow's SPEF of that corner, and ``flow/timing_compare.py`` sets the 20 worst setup and 20 worst hold endpoints of
each side beside the other side's figure. Setup covers the recovery and output checks, and hold the removal
checks. It fails on a pair more than 0.192 ns apart, on an endpoint that one side lacks, and on any sign-off table or
path report that it cannot read or that disagrees with itself. These runs were made on run 11 with the constraints
of commit 7c13d69, which sign-off read.

.. list-table::
   :header-rows: 1

   * - flow session
     - pairs
     - over 0.192 ns
     - largest
     - all endpoints over 0.192 ns (func ss setup)
   * - as committed (layout tool's SPEF, default timer)
     - 230
     - 6
     - 0.558 ns
     - 1,658
   * - proposed final stage and timer setting
     - 161
     - 7, all ``scan_shift`` output ports
     - 0.638 ns
     - 81, all output ports

With the proposed changes ``func`` agrees in all 80 pairs at both corners, and the final stage's own summary reads
setup +0.469 ns and hold +0.084 ns against sign-off's +0.472 ns and +0.084 ns (it read +0.410 ns and +0.094 ns
before). ``scan_shift`` still fails on ``s_axil_wready``, ``s_axil_awready``, ``s_axil_arready`` and
``m_strain_tvalid`` at ss and three of them at ff, for the port reason above. These ports have 14 ns of slack or
more.

The check was seen to fail on three bad inputs:

* the slow session run on the fast SPEF and the fast one on the slow SPEF: 22 pairs over the limit, up to
  0.557 ns;
* a ``setup.rpt`` with one slack changed from 0.5409 to 0.9409: "matches no row of the timing table";
* a hold row of ``sta.tsv`` changed, and a ``sta.tsv`` without its end record: "worst hold 0.08395 differs from its
  rows" and "no end record".

Session changes
---------------

* The final stage writes the views, OpenROAD extracts each corner from the final DEF after setting the cut
  resistances (commit 51918de and f7d876e), and a second session of the layout tool times the result, with the SPEF
  read ahead of the SDC.
* Every layout session sources a file of the tool layer that turns off the joint timing of a gate's inputs
  (``tools/timing_hook.tcl``), so the flow's figures and repairs read as sign-off's.
* Estimates before routing forecast extraction from the kit's rules with sign-off's cut resistances (record 07).
* The reseed reserve is taken from ``make b0-reseed``, one corner per session on each revision's own OpenROAD SPEF,
  at every register behind the select, and A0's constraint now holds the step and discontinuity registers as well.
* The clock report sources the same file. Its sessions already read one corner each.

Agreement on run 28
-------------------

``make timing-compare`` ran in ``make signoff`` on the release run, after its whole sign-off of A0:

.. code-block:: text

   func slow (ss_100C_1v60): flow on 6_final_slow.spef, sign-off 35 report paths read, tolerance 0.192 ns
   func fast (ff_n40C_1v95): flow on 6_final_fast.spef, sign-off 35 report paths read, tolerance 0.192 ns
   scan_shift slow (ss_100C_1v60): flow on 6_final_slow.spef, sign-off 30 report paths read, tolerance 0.800 ns
   scan_shift fast (ff_n40C_1v95): flow on 6_final_fast.spef, sign-off 30 report paths read, tolerance 0.800 ns
   TIMING COMPARE PASS: 165 pairs within 2% of their mode's period, largest difference 0.569 ns

In ``func`` every one of the worst setup and hold endpoints at ss and ff agrees with sign-off within 0.001 ns. In
``scan_shift`` the flow still reads the output ports 0.564 to 0.569 ns worse than sign-off (``s_axil_wready`` and
the like), as described above; that is 1.4% of the 40 ns shift period, and the ports have 15 ns of slack. The
tolerance is 2% of each mode's own period.

Not done
--------

* The clock tree and routing stages' repairs run with the timer setting but on estimates; only the final stage's
  figures are compared.
* The typical corner was not compared.
* The layout tool's capture at a reference pin's early arrival is not cured; it reads outputs pessimistic.
