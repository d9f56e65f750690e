10: run-to-run spread (runs 12, 24, 25, 27 and 28)
==============================================

Runs 09 to 11 read setup +0.215, +0.586 and +0.472 ns and the largest SRAM lead 0.685 and 0.715 ns for one RTL,
and the README listed the spread as a weakness. We rebuilt layouts twice and compared the files by hash.

Each of runs 09, 10 and 11 was on a different commit, and each commit changed the flow: e517f55 held the port
buffers, 1b629c2 moved the tracker spare flops during the tree and route stages, and 7c13d69 joined the scripted
cells to the supplies at placement, which changed the layout from the tree stage on (record 06). The spread came
from those changes. Commit 655b461, which changed only how the route stage reads its congestion report, rebuilt run
11's routed DEF, netlist and GDS byte for byte.

Rebuilds
--------

.. list-table::
   :header-rows: 1

   * - file
     - run 12, 8 threads
     - run 12 again, 4 threads
     - run 24, 4 threads, a copy of the tree
     - run 25, 8 threads
     - run 27, 8 threads, working tree
     - run 28, 8 threads, clean checkout
   * - ``1_synth.v``
     - 4c12bd18fe8a88d6
     - 4c12bd18fe8a88d6
     - (earlier constraints)
     - (earlier constraints)
     - fce8b9f1d7a6f6b2
     - fce8b9f1d7a6f6b2
   * - ``3_place.def``
     - d0b8ab1850367eba
     - d0b8ab1850367eba
     - b9ad3ea785056f38
     - b9ad3ea785056f38
     - aac0fe52241e072c
     - aac0fe52241e072c
   * - ``4_cts.def``
     - 7c1484e706efa29a
     - 7c1484e706efa29a
     -
     -
     -
     -
   * - ``6_final.def``
     - 39e09af26f2ad4c0
     - 39e09af26f2ad4c0
     - 8ad3f8ea8abb14d1
     - 8ad3f8ea8abb14d1
     - 99bcfbc2b0b6da9b
     - 99bcfbc2b0b6da9b
   * - ``6_final.v``
     - 0883aacec003bc8c
     - 0883aacec003bc8c
     -
     -
     - 4a096a999a496909
     - 4a096a999a496909

Hashes are the first 16 digits of SHA-256. The flow gave the same netlist and DEF at every stage for the same
inputs, at 4 and at 8 threads, in other folders and from a clean checkout with an empty home folder, so the thread
count pinned in the Makefile is not what holds the results in place. Run 24 was a trial on a copy of the working
tree whose ``flow/place.tcl`` differed from run 25's only in comments, and run 27's working tree held the files of
commit fb8817d. The GDS files of runs 27 and 28 differ in 1,612 bytes, all of them in the creation and modification
dates that the merge writes into each structure.

What moves the results is a change of an input: any change to a script's commands, a constraint or the RTL
gives a different layout, and slack moves by a few tenths of a ns between such layouts (record 07 lists runs 12 to 24).
