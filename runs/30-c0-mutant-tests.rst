30: Tests for C0's three surviving mutants
==========================================

Sign-off's mutant check on C0 (run 59) passed with three survivors of the locked bench:

.. code-block:: text

   survivor 6 (all): rtl/clock_gate.sv:9: gen_lane[0].u_lane.u_dsp.u_gauge.u_history.gen_row[0].u_gate.clk inverted at pin CLK of gen_lane[3].u_lane.u_baseline.u_window_macro_gate.u_cell
   survivor 30 (all): rtl/cordic_vector.sv:100: gen_lane[1].u_lane.u_dsp.u_phase_cordic.gen_iteration[11].gen_register.y_stage[15] stuck at 1 as the condition of 'if (up) begin', in the logic of gen_lane[1].u_lane.u_dsp.u_phase_cordic.gen_iteration[12].gen_register.x_stage
   survivor 94 (control): rtl/settings_sender.sv:54: bit 0 of a constant inverted in 'end else if (!cfg_rst_core_n) begin', in the logic of u_hub.u_settings.settings_stale

``make c0-mutant-tests`` (``tests/c0_mutants/``) now runs a test for each on the C0 copy, and ``make ci`` and
``make signoff-c0`` run it. The two unit tests run on the unchanged sources, where they must pass, and on a copy with
the mutant applied by a text substitution that must match exactly once, where they must fail with the testbench's
own failure line. The source copy is a parameter, so D0 can run the same tests on its own copy.

Mutant 6
--------

The inverted clock makes the kit's latch gate transparent while ``clk`` is high and raises its output at the
falling edge, so lane 3's ``window_read_macro`` loads half a cycle early with the same value. Its only reader is the
window data register one cycle later, which sees the change only if another window read is granted in the next
cycle. The lane drops its request in the cycle after a grant, so that never happens, and the zero-delay simulation
gives the early load no cost. The SRAM model holds ``dout0`` until 1 ns after the macro's next clock, so no unknown
reaches the register either.

``baseline_bank_tb`` captures all 1,536 words, then runs 4,000 cycles of random lane reads with stalls and window
reads in any cycle, and checks ``baseline``, ``window_grant``, ``window_data_valid`` and ``window_data`` against a
copy of the memories. A checker bound into every ``clock_gate`` of the bank requires ``clk`` to be high whenever a
gated clock rises, the edge on which the plan's sections Baseline read and Gated SRAM clocks have every macro and
capture register load.

Mutant 30
---------

In iteration 12, x takes ``x - (y >>> 12)`` also when y >= 0, so x after the iteration is lower by twice
``y >>> 12``. The term is zero unless y >= 4,096 after iteration 11, which needs an input vector of about 1.27
million or more. The magnitude then falls by one or two LSBs, and the phase changes by one LSB only where the lower x
carries x >> 13 or x >> 14 across an integer and that flips the sign of y in iteration 14 or 15. The model's CORDIC
with the change gave these figures over 4,000,000 random inputs in the specification's range (|S| up to 2^22):

.. code-block:: text

   magnitude differs 755980 phase differs 0 of 4000000
   mag diff values (array([-2, -1]), array([ 48085, 707895]))
   smallest |v| with magnitude change 1274486.093517697

A directed search near those carry and sign boundaries found 45 inputs whose phase changes, in two rounds of two
million candidates, for example (2566855, 3120571) with a phase of 9204 against 9205. Every bench case stays below
the threshold (the largest amplitude is 863,397 in the gauge case), and the model with the change gives no different
amplitude on any of the 49,344 core bins of the bench cases. The shift CORDIC of the lag branch is another instance
and is not changed.

A region can show it at the ports. With a baseline of (32767, 0), bins 0 to 14 at (-15709, -29269), bin 15 at
(-20487, -28662) and the rest at (-15709, -29269), the window of bins 15 to 30 is (-1024455, -1870725), the phase
-21610 against -21609, and at gauge 3 and scale 0x7FFF the unflagged strain of bins 31 to 34 is 44 against 43. With
bins of (16091, -11283) and (20490, -12297) the window is (1047387, -726151), the amplitude 2098773 against 2098772,
and a floor of 2098773 sets the low and discontinuity flags of bins 19 to 30 (flags 0 against 6). These figures are
from the model with the change in the phase CORDIC, not from a block simulation.

``cordic_vector_tb`` drives the CORDIC with the stage count of ``lane_dsp.sv`` and random stalls, and compares angle
and magnitude bit for bit with the model's ``cordic`` on 4,030 vectors: seven of the inputs above, 23 corners and
4,000 random ones over the full range.

Mutant 94
---------

It is A0's mutant 92 (record 19). The C0 sender has a ``scan_en`` port for its new data clock gate, which the
record 19 miter left open, so each copy got a free ``scan_en`` and the induction failed (UNKNOWN at depth 24). The
miter now ties it low under a define that only the C0 run sets. The proof and its bad run are otherwise record 19's.

Results
-------

``make c0-mutant-tests`` on the C0 copy of c5db2ae with these changes, 25 s:

.. code-block:: text

   mutant 6 test on the design: BASELINE BANK PASS: 2449 lane reads, 1484 window reads, 508 back to back to another macro, 0.1 s
   mutant 6 test on the mutant (clk inverted at the window macro gate of the baseline bank): FAIL as required, BASELINE BANK FAIL: 2061 errors, 1646 of them gated clock edges; first: BASELINE BANK FAIL: baseline_bank_tb.dut.u_window_macro_gate.u_edge_check: gated clock rose while clk was 0 (clk edge 1546), 0.1 s
   mutant 30 test on the design: CORDIC UNIT PASS: 4030 vectors, 13 stages, 0.1 s
   mutant 30 test on the mutant (x of iteration 12 always takes the step for y < 0): FAIL as required, CORDIC UNIT FAIL: 744 of 4030 vectors differ from the model, 5 in angle and 742 in magnitude; first: CORDIC UNIT FAIL: vector 0 (x 2566855, y 3120571): angle 9205 magnitude 6653952, model 9204 and 6653953, 0.1 s
   mutant 94: PASS, outputs and 38 of 40 register pairs equal (settings_stale, settle free), k-induction at depth 24 steps, 20 s
   mutant 94 bad run (ingress holds for one cycle after settings_stale instead of two): FAIL as required, counterexample at step 35 (17.5 clk cycles), assertion settings_miter.sv:170.13-170.56, 3 s
   C0 MUTANT TESTS PASS: 3 of 3

.. list-table::
   :header-rows: 1

   * - mutant
     - locked bench (run 59)
     - project test
   * - 6
     - survived
     - fails on the mutant: 1,646 gated clock edges and 415 window words
   * - 30
     - survived
     - fails on the mutant: 742 magnitudes and 5 angles of 4,030
   * - 94
     - survived
     - proved invisible at every output of the sender and ingress, bad run fails

The mutant runs are the bad inputs of the two unit tests. The driver was also seen to fail on the A0 sources (neither
testbench elaborates, and the 94 model does not build), with a time-out of 1 s, with a simulator and a model file that
do not exist, with the CORDIC substitution text changed by one space ("found 0 times, not once"), and, with the
CORDIC inputs limited to 2^19 and the searched vectors left out, on a test that passed on mutant 30 ("not failed as
required"). The CORDIC test also passed on the design and failed on the mutant with ``CORDIC_STAGES`` set to 17. A0's
and B0's mutant proofs give record 19's lines after the driver change (37 of 39 pairs for 92, 48 of 50 and 49 of 51
for 96).

What is left out: sign-off's mutant check still runs only the locked bench and counts all three as survivors (93.3%
of all and 95% of control mutants). The bank test drives window reads back to back, which the lane never does, and its
clock check holds only for gates without delay. The block-level regions for mutant 30 rest on the model alone, and the
claim that the phase changes only through the signs of iterations 14 and 15 is reasoned, not proved. The 94 proof has
record 19's limits (ideal clocks, the behavioural gate, scan mode held off).
