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
