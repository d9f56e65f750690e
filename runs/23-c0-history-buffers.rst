23: C0 history buffers
======================

The window history of the mixed values (16 x 40 bits a lane), the lag window history (16 x 70) and the gauge's step
history with its flags (16 x 19) were shift registers in A0, clocked on every valid beat at every tap. In C0 they are
circular buffers (``rtl/history_buffer.sv``) of 16 x ``CORES`` rows: a valid beat writes only the row under the
pointer, through a ``clock_gate`` for that row, and the window sums read the oldest row, the gauge the row g beats
back, through a multiplexer. B0's bench passes 16 of 16 on it, with B0's coverage (98.6% lines, 98.7% branches) and
mutant scores (100%, 90% of control mutants); seven mutants drawn in the new code were all caught. At ``LANES`` = 2
the bench passes, and an off-by-one put into the gauge's row address made it fail.

.. list-table:: A0 (run 31's layout) against C0's first layout (run 37, the patch of ca442ca), workload power at tt
   :header-rows: 1

   * - figure
     - A0
     - C0
   * - flop clock pins (mW)
     - 71.9
     - 48.8
   * - flip-flops, data (mW)
     - 26.6
     - 20.2
   * - sign-off's sequential power (mW)
     - 98.5
     - 69.1
   * - sign-off's combinational power (mW)
     - 60.6
     - 64.7
   * - clock leaf buffers (mW)
     - 33.4
     - 25.8
   * - clock gates
     - 152
     - 356

The flops gave back 29.4 mW of sequential power, as the review's 29.6 mW (CR-2), and the leaves behind the row gates
most of the 7.6 mW that the leaf class lost. The read multiplexers and pointer nets cost about 4 mW of combinational
power and 30,000 um2 of cells, mostly ``a22o``, ``a22oi``, ``a221oi`` and ``nand4``. Read one beat ahead into a
register, the oldest row added 440 flops and 1,700 cells, and placement was worse (-0.219 against -0.177 ns), so the
direct multiplexer stayed.

The cells grew, and in A0's outline the lane tiles of run 37 ended at 67.6 to 68.3% in the final layout and
utilization at 57.1%, against 65% and 55%. Record 26 follows that.
