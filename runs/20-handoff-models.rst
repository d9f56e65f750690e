20: hand-off timing models held against the block
=================================================

Record 14 found the slow model about 0.7 ns kinder on ``m_strain_tvalid`` than the block's own timing, 0.32 ns of it
from the clock reference. The chip is closed with these models, so we traced the rest, fixed it where the model is
written, and made ``make handoff`` compare every port arc of each model with a timing session of the block. Run 35
(commit 13d7212) ran ``make handoff`` and ``make handoff-bad`` on A0's final layout and, with ``REVISION=b0``, on the
B0 ECO database.

The comparison
--------------

``flow/model_compare.tcl`` times the block at one corner a session, with the functional SDC, that corner's SPEF,
propagated clocks and the SDC's derates. ``flow/model_compare.py`` reads the model's Liberty and looks each arc up at
the same conditions. Both sides state an arc from the clock edge at the block's clock pin:

* setup and hold of every input, rising and falling, against each clock that captures it, with the clock
  uncertainty left out of the block's figure because the chip adds its own
* late and early clock-to-output time of every output, rising and falling, from any register or macro of the clock,
  at the SDC's 20 fF plus the model's pin capacitance.

The SDC drives the clock pins through ``clkbuf_4``, so the clock edge reaches the pin 0.142 ns (early) and 0.157 ns
(late) after the ideal edge at ss, and the comparison subtracts these. A first session notes the transition that the
driving cell gives at every input pin. A second drives each pin with exactly that transition and no cell, because
the model counts its checks from a transition at the pin, and a ``buf_4`` into the wire behind the pin moved the
hold of ``s_axil_wdata[9]`` by 16 ps against such a transition at ss. A model arc that the block does not time is
listed, a block arc that the model lacks fails, and so do an unread Liberty line and a table without its end line.

The typical model has no typical SPEF of the final stage to be held against, so it is compared on the typical SPEF
that the hand-off extracts and writes the model from.

Cause of the 0.7 ns
-------------------

The model's ``m_strain_tvalid`` arc at ss, looked up at the block's clock transition (0.195 ns) and load
(0.0222 pF), against the block session's arrival at the port less the clock edge at the pin:

.. list-table::
   :header-rows: 1

   * - ``m_strain_tvalid``, ss
     - block (ns)
     - model before (ns)
     - model after (ns)
   * - late, falling
     - 7.829
     - 7.462
     - 7.835
   * - late, rising
     - 7.748
     - 7.383
     - 7.752
   * - early, rising
     - 7.007
     - 7.372
     - 7.003
   * - early, falling
     - 7.065
     - 7.433
     - 7.061

The late arc was 0.367 ns short and the early one 0.368 ns long, 5% of 7.46 ns each way. ``write_timing_model``
takes its delay arcs (clock tree, clock to output, input to output) from the delay calculator, which applies no
timing derate, while its checks come from derated paths. The tables of a model written without the derate lines
equalled those written with them, and the early and late tables of one arc differed by 0.01 ns. The remaining
0.32 ns of record 14 is the read-back's wrapper, which times the model with ideal clocks: the timer then subtracts
the model's largest clock tree delay (5.708 ns at ss) from the arc, while the block's port budgets count from the
reference register (5.352 ns early at ss). That is a difference of reference, not of the model.

We checked the other candidates and found no difference. The load at the port is 0.0222 pF on both sides (the SDC's
20 fF and 2.2 fF of wire behind the pin, which is the model pin's capacitance). Reading the SPEF again after the SDC
left every figure as it was (``s_axil_wdata[9]`` setup -3.7892 ns either way).

The model session now reads the design-wide derates from the SDC and scales every delay table, the early arc of each
pair and the minimum clock tree by 0.95, the others by 1.05. It stops on any derate line that is neither
design-wide nor on named cells. The SRAM's 10% acts only on its own arcs, and no port arc passes through them, as
the comparison confirms.

Two more faults
---------------

The comparison found two more ways in which the models were kinder than the block.

``rst_n`` and ``cfg_rst_n`` are bounded by ``set_max_delay -ignore_clock_latency`` from the pin. The writer turned
this into setup arcs that count the clock insertion delay in, 5.2 ns kinder than the bound at ss. The bound is no
check at the pin, so the model session now takes the setup and hold groups of these pins out of the model and keeps
their input-to-output arcs. The integration notes list what the chip applies at these pins, at ``scan_out``, which
the model times although the SDC cuts it, and at ``scan_en`` and ``scan_mode``.

43 input setup arcs at ss were 10 to 27 ps kinder, all on AXI4-Lite pins. The difference grows with the pin's
capacitance, which is mostly the wire between the pin and its first cell:

.. list-table::
   :header-rows: 1

   * - pin capacitance (pF)
     - pins
     - setup kinder, worst (ps)
   * - under 0.01
     - 23
     - 0.0
   * - 0.01 to 0.05
     - 51
     - 2.9
   * - 0.05 to 0.09
     - 85
     - 7.4
   * - 0.09 to 0.13
     - 15
     - 20.9
   * - 0.13 to 0.19
     - 18
     - 27.1

At the table's own index points the difference was constant, 24.8 ps for ``s_axil_wdata[9]`` at every clock
transition, so it is no interpolation error. The block degrades the 0.630 ns transition at that pin to 0.737 ns at
the first ``buf_4``, 0.081 ns of wire away, and the library gives that ``buf_4`` 28 ps more delay at 0.737 ns. The
writer times the first cell with the transition at the pin. The model session now times every input check again at
each data-transition index of its table, with the clock pins at one index of theirs, and moves that column of the
table to the timer's figure. The dependence on the clock transition stays the writer's, which matched the timer to
0.3 ps across the clock index at ``s_axil_wdata[9]``. The largest change was 24.8 ps at ss, 16.5 ps at tt and 12.4
ps at ff.

Before and after
----------------

The slow model as the hand-off wrote it before these changes, and after, against the same block session of run 35:

.. list-table::
   :header-rows: 1

   * - ss, A0
     - faults before
     - worst kinder before (ps)
     - faults after
     - worst kinder after (ps)
     - most pessimistic after (ps)
   * - clock to output, late and early
     - 488
     - 403
     - 0
     - 0.5
     - 10.0
   * - input setup
     - 43
     - 27.1
     - 0
     - 6.1
     - 0.1
   * - input hold
     - 0
     - 0.2
     - 0
     - 0.2
     - 5.3
   * - reset pins
     - 4
     - 5,216
     - 0
     - no arc
     - no arc

After the changes:

.. code-block:: text

   slow: 1256 arcs compared, 0 faults, 0 more pessimistic than 5% of the period, 24 timed by the model and not by the block, 4 path delays bounded inside the block
   typical: 1256 arcs compared, 0 faults, ...
   fast: 1256 arcs compared, 0 faults, ...
   MODEL COMPARE PASS: 3768 arcs in 3 corners, none kinder than the block by more than 10 ps

B0 gave the same lines, and its worst figures agree with A0's to 0.1 ps. The 24 arcs that only the model times are
the clock-to-output arcs of ``scan_out``. The read-back passed all ten checks on both revisions. One hand-off of a
revision takes about a minute on four threads, of which the comparison takes 20 seconds.

Seen to fail
------------

``make handoff-bad`` now also runs ``make handoff-bad-model``, which copies the slow model with every delay table of
``m_strain_tvalid`` 2% shorter. It passes only when the faults that this adds to those of the real models are
exactly that output's late arcs. On A0:

.. code-block:: text

   FAIL m_strain_tvalid max core_clk fall: model 7.678 ns, block 7.829 ns, 151 ps kinder
   FAIL m_strain_tvalid max core_clk rise: model 7.597 ns, block 7.747 ns, 150 ps kinder
   MODEL COMPARE FAIL: slow
   handoff-bad-model: the comparison failed on exactly the m_strain_tvalid arcs made kinder

B0 failed on the same two arcs (151 and 150 ps). By hand, the comparison also failed on a block table cut off after
200 lines (``has no end line: the session stopped``), on a model whose setup arcs of ``s_bin_tvalid`` and the pins
after it were retyped ``setup_falling`` (``the block times it ..., the model has no setup_rising arc`` and ``is of a
kind that is not compared``), and on a Liberty file with an unclosed group (``not compared: the file ends inside a
group``).

Not checked
-----------

- The input-to-output arcs of the reset pins, the pulse-width and minimum-period checks of the clock pins, and the
  model's transition tables are not compared.
- The comparison states every input from a transition at the pin. The chip drives the model's pin capacitance as one
  lump, while the block's driver sees the wire behind the pin, and the difference (16 ps of hold at ss on
  ``s_axil_wdata[9]``) was measured on that pin only.
- The typical model is compared on the parasitics it is written from, so the typical extraction itself is not held
  against anything.
- The B0 database of this run was the ECO build in ``build/b0`` dated 15:51; a later ECO build was not yet there.
- The read-back's model check still times the models with ideal clocks, so its slacks are not the sign-off figures.
- The SRAM has a typical view only, so every figure on paths through the macros is an estimate.
