11: skew budget between the two clock ports (runs 12 to 28)
===========================================================

``cfg_clk`` is divided from the core clock outside the block and timed as a generated clock of ``clk``. Until
run 11 the constraints gave it no latency against ``clk``, so every crossing assumed that the chip delivers both
edges at the block's pins at the same instant, which no divider and clock route outside the block can promise.

Budget
------

Commit 9049507 gave ``cfg_clk`` a source latency of -0.10 ns early and +0.10 ns late. Setup of a crossing was then
timed with its launch at the late end of the window and its capture at the early end, and hold the other way round,
and the window was common to both ends of a path within ``cfg_clk``. The whole sign-off run of run 25 refused that
form:

.. code-block:: text

   FAIL  sdc          20 of 21 items passed, 615 s
           fail no_help/func: cfg_clk: a source latency on a generated clock replaces the measured one

A source latency on the generated clock takes the place of the latency that the timer derives from its master, so
from run 26 the constraints say the same budget as uncertainty between the two clocks: 0.4 ns for setup and 0.15 ns
for hold in each direction, the specification's 0.3 and 0.05 ns plus 0.1 ns. A crossing loses 0.1 ns either way, as
with the window, and paths within one clock keep their own uncertainty. The scan-shift constraints drive both ports
from one tester clock and carry no budget. The integration notes state the budget for the chip.

Figures
-------

Worst slack in ns of each crossing, from one timing session per corner with propagated clocks and the flow's
extraction (the layout tool's timer with the hook of record 09 for run 28):

.. list-table::
   :header-rows: 1

   * - crossing
     - run 11, no window
     - run 11 layout, window
     - run 28, uncertainty
   * - ``core_clk`` to ``cfg_clk``, setup at ss
     - +5.286
     - +5.186
     - +3.739
   * - ``cfg_clk`` to ``core_clk``, setup at ss
     - +1.965
     - +1.865
     - +2.041
   * - ``core_clk`` to ``cfg_clk``, hold at ss
     - +1.042
     - +0.942
     - +1.202
   * - ``cfg_clk`` to ``core_clk``, hold at ss
     - +1.055
     - +0.955
     - +1.101
   * - ``core_clk`` to ``cfg_clk``, hold at ff
     - +0.230
     - +0.130
     - +0.211
   * - ``cfg_clk`` to ``core_clk``, hold at ff
     - +0.262
     - +0.162
     - +0.228
   * - within ``cfg_clk``, hold at ff
     - +0.215
     - +0.215
     - +0.200

Each crossing lost exactly 0.100 ns on run 11's layout, and run 28, built with the budget, closes every crossing at
ss and ff with at least 0.211 ns of hold. Sign-off's figures for run 28 are in record 16.
