04: first routed layout and the first whole sign-off run
=======================================================

The first layout to reach GDS (flow of commit 345a25c before its last four fixes) routed with no router violation and no antenna violation by the flow's own checks, with setup +0.044 ns and hold +0.092 ns at the flow's extraction. The whole sign-off run on it took 27.6 minutes and ended SIGNOFF FAIL. Routing, LVS, the supply grid, placement, macros, corners, clocks, exceptions, constraints, the bench, coverage and mutants passed; the failures under those groups were only pending rows that had to go.

.. code-block:: text

   OPEN  rtl          yosys ... final.v:431668: ERROR: Cannot add cell `\clk_root' because a signal
                      with the same name was already created
   OPEN  antenna      62 nets break an antenna rule: s_axil_araddr[4] on met4 at load_slew13593/A
                      (ratio 4872.75, at most 2773.88) ...
   OPEN  parasitics   15 of 130008 loaded nets have no or partial parasitics: clk_root, clk_tap_lane0 ...
   OPEN  electrical   slew/func/ss_100C_1v60: 8 pins over; worst antload12/A 1.111 ns (at most 1)
                      slew/func/tt_025C_1v80: gen_lane[0]...u_macro/addr1[0] 0.0804 ns (at most 0.04)
   OPEN  slack        setup/func/ss_100C_1v60: -0.088042 ns, bank_stage[28] to u_gauge.product[22];
                      10 of 50079 endpoints miss
   OPEN  drc          rule/npc.2: 18 markers
   OPEN  record       runs/signoff.csv has no row for paarl_se

Causes and fixes, each in the flow of commit 345a25c:

- The clock tree script named each trunk and tap net after its buffer. A netlist cannot hold a cell and a wire of one name, so every netlist check (rtl, structure, equiv, crossings, gate simulation, power, IR drop) stopped at reading it, and the 15 nets lost their parasitics. The nets now end in ``_net``.
- Sign-off reads the cells through the flow platform's technology and merged LEF, whose antenna figures differ from the kit's own LEF. Read with the platform's LEF, the same DEF gave 62 antenna violations against none with the kit's. The flow now reads the platform's views.
- Diodes and open-output gates from the antenna repair loaded one net to 1.11 ns of slew. The design rules are now repaired once more after the antenna repair.
- The unused read port's address pins hang on one tie cell a macro, which gives 0.08 ns at their pins against the view's 0.04 ns. They never switch; they are listed with the driven address pins under ``[[timing.macro_pin]]`` with that reason.
- Sign-off's extraction read the worst setup path 0.13 ns worse than the flow's. The repair on global routes now keeps a setup margin of 0.15 ns.
- All 18 npc.2 markers stood at the left edge of an ``and2_0``, whose nitride poly cut lies 0.16 um inside its edge. ``and2_0`` is no longer used.
