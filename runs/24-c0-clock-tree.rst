24: C0 clock tree
=================

With the SRAM and row gates in (records 22 and 23) the tree was planned again from its loads. A0's leaves draw about
the same internal power per unit of load at every size (13.3 uW in a ``clkbuf_16`` leaf for 1.8 times the load of a
``clkbuf_8`` leaf at 6.4 uW, run 31's layout), so a smaller cell gains only where it still meets the slew aim. The
trunk, taps and pads keep ``clkbuf_16`` so that the pads track the trunk across corners.

Run 38 let the tree builder take ``clkbuf_2`` to ``clkbuf_8`` only, with the same 0.2 ns slew aim at ss. It built
more cells and more power, not less, so C0 keeps A0's builder cells:

.. list-table:: Sign-off's power check, workload at tt
   :header-rows: 1

   * - run
     - builder cells
     - branch buffers
     - leaf buffers
     - clock power (mW)
     - total (mW)
   * - 37 (working tree before 90252f5)
     - ``clkbuf_4`` to ``clkbuf_16``
     - 750
     - 2,032
     - 42.2
     - 259.5
   * - 38 (working tree before 90252f5)
     - ``clkbuf_2`` to ``clkbuf_8``
     - 1,465
     - 3,184
     - 43.1
     - 262.1

Smaller cells need more levels for the same insertion, and the builder balances the gated branches against the free
ones with chains of single-load buffers, so the tree grew in both classes. Run 38's insertion at ss was 6.1 ns
against 5.9 ns with A0's cells (run 39).

The gates themselves sit at their loads: each row gate is placed by the placer among its row's flops, and each SRAM
gate beside its macro's ``clk0`` (record 22). Clock slew stayed within the limits on every run that reached the
clock report, the largest 0.600 ns at ss in A0 and 0.536 ns in C0, whose sign-off clock checks passed in run 50 (record 26).

Not tried: a separate slew aim for the leaves behind row gates, which switch once in 16 beats, and a tree without
balance on those branches. Both would change the skew budget of the whole tree, which A0's hold margins rest on.
