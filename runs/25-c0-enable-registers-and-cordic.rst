25: C0 enable registers and CORDIC stages
=========================================

After the SRAM clocks, the histories and the tree (records 22 to 24), run 37 read 259.5 mW against the 255 mW goal,
so the breakdown's next items were taken, as the plan's C0 section now gives them.

Enable registers
----------------

Synthesis builds a register with a load enable as a multiplexer ahead of the scan flop, because the enable flops'
scan twins are slow, so such a register is clocked every cycle. A0 had 1,089 of them at 4.3 mW. In C0, 874 of them
(the lane settings, the window read data and requests, the settings sender's bus and the register file's staging,
committed and read registers) sit behind 54 gates of their own, enabled by their load conditions and opened by
``scan_en``. The staging and committed registers have an asynchronous reset, and behind a closed gate the bench's
simulator never applied it (the threshold read back 0 instead of 0x2000 after reset), so their 10 gates also open
while the register file is held in reset. That changes no register's value in hardware. The FIFO's output register
and the lane tags load on nearly every beat and stayed as they were. B0's bench passes 16 of 16.

Run 39 (90252f5) added these gates and the SRAM gate balance of record 22:

.. list-table:: Sign-off's power check, workload at tt (mW)
   :header-rows: 1

   * - run
     - sequential
     - clock
     - combinational
     - total
   * - 37, C0 first layout
     - 69.1
     - 42.2
     - 64.7
     - 259.5
   * - 39, enable registers gated
     - 66.0
     - 40.0
     - 64.2
     - 253.7

That met the goal by 1.3 mW, too little against the spread of a few mW between near-identical layouts, and the lane
tiles stood at 66.5 to 67.7% with utilization at 57.1% (record 26).

CORDIC stages
-------------

The two vectoring CORDICs of a lane took one iteration a stage, 16 iterations and a fold in 17 stages, with 7,712
flops at 33.4 mW in A0. In the late iterations the y path is narrow (20 bits or less from iteration 8), so two
micro-rotations fit a stage. ``cordic_vector`` takes a ``STAGES`` parameter and, from iteration ``2 * STAGES - 18``
on, leaves the first of each pair unregistered, cut to exactly the widths of the register that it replaces, so every
value is unchanged. A comparison of the new module with the old over 200,000 random beats for each of two seeds, at
14 and 15 stages and with and without the magnitude, found no mismatch, and a broken copy gave 16,345.

.. list-table:: Merged iterations
   :header-rows: 1

   * - run
     - merged
     - stages
     - worst placed slack of a merged pair
     - flow's final setup
     - utilization
     - lanes, final
   * - 39 (90252f5)
     - none
     - 17
     - 
     - +0.052
     - 57.1%
     - 66.5 to 67.7%
   * - 40 (faffb04)
     - 10 to 15
     - 14
     - -0.262 ns (10 to 11, shift)
     - +0.014
     - 56.1%
     - 65.6 to 67.2%
   * - 42 (working tree before 92d2849, 6 threads)
     - 8 to 15
     - 13
     - 
     - +0.091
     - 55.9%
     - 65.1 to 66.9%

The worst merged path at placement ran from the sign of y after iteration 9 to ``x`` after iteration 11, 8.0 ns of
logic and wire. After the tree and routing the merged stages had +0.35 to +0.79 ns in run 40. C0 keeps 13 stages:
the lane's datapath is four stages shorter, and ``make latency`` reads 36 cycles from a region's first bin to its
first strain beat against B0's 40. The interface does not state the latency as a figure to hold.

With 14 stages, sign-off's power check read 4.0 mW less than the same flow without the merge on a build that did not
gate the SRAM clocks (284.1 against 280.1 mW; 5.2 mW less sequential and 1.1 mW less clock power, 2.3 mW more
combinational). C0's own figure with all the changes is in record 26.

Not checked: the merged CORDIC is proved equal to the RTL only through the final netlist's equivalence and the
bench; the random comparison of the module is not kept in the project.
