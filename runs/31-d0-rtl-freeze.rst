31: D0's RTL changes, synthesis of its ports and the RTL freeze
===============================================================

D0's RTL changes (plan, Revision D0) went in as one patch on C0's copy, after the review rows DD-1 to DD-13. Runs 66
to 69 took them through the flow at 8.0 ns, 8 threads, with C0's placement limits on D0's wider outline. Figures
are the flow's own at ss (placement and tree estimates, global routes, then OpenROAD's extraction in the final
stage), not sign-off's.

Datapath and tracker
--------------------

Run 66 placed and routed the first full patch, with an output register of the strain FIFO behind a gate of its own.
That gate's enable carries ``m_strain_tready``, and against the gate's early clock it failed by 0.37 ns after global
routing, where the load multiplexers it replaced had failed by 0.07 ns at placement. The gate went out again. The
tracker's restructure and its proof are in the plan (Unwrap tracker loop): the threshold sums proposed there slowed
the alignment stage to 5.1 ns and were left out, and the two slope candidates are now built apart.

Synthesis of the ports
----------------------

Run 67 found every path about 1 ns short of what synthesis could have built. Synthesis reported the clock missed by
0.99 ns and relaxed it for every path (FLOW-042), because of one output path:

.. code-block:: text

   [FLOW-040] 128460 cells, 26848 of them registers, area 4645182.0; the clock of 8.00 ns is missed by 0.99 ns
   [FLOW-046] the latest path runs from u_egress.u_fifo.out_valid$_DFFE_PP0P_/Q to m_strain_tuser[15]

Synthesis counts an output's budget from the clock's source, so the clock tree's depth comes off it, while the SDC
counts from the mean arrival at the registers (sign-off's helper for port budgets). With a zero latency given, the
AXI4-Lite outputs took the same role. D0's synthesis now leaves the port paths to layout and sign-off
(``SYNTH_UNTIMED_PORTS``, tools/synth.tcl), and reports the clock met. On 7b7d70a, same threads:

.. list-table::
   :header-rows: 1

   * - synthesis
     - cells
     - cell area (mm2)
     - placed WNS (ns)
     - placed TNS (ns)
     - rows filled after placement
   * - ports timed
     - 122,885
     - 1.366
     - -0.344
     - -23.4
     - 59.0%
   * - ports left to layout
     - 128,062
     - 1.391
     - -0.179
     - -4.8
     - 58.4%

The same build through the final stage read -1.504 ns (``rst_n`` to ``m_strain_tvalid``) with hold at +0.048 ns, and
sign-off's power check on it (``signoff run --only power``) gave 312.0 mW against the 306 mW goal. The power breakdown
put the flops' clock pins at 62.5 mW (C0 40.3 mW) and the clock leaves at 34.2 mW (C0 22.8 mW). The mixer's third
stage, 768 flops at about 5 mW plus their leaves, went out again.

Run 68 also took out the window histories' prefetch. Its tree stage failed the placement check, because two of lane
2's tracker spare flops were moved to one site and held there:

.. code-block:: text

   spare_tracker2_sdfxtp_1_0: nearest leaf clknet_leaf_0__000939_, moved to a site at (743.6, 1152.0), 11.7 um nearer its own leaf
   spare_tracker2_sdfrtp_1_0: nearest leaf clknet_0__000908_, moved to a site at (743.7, 1152.0), 11.6 um nearer its own leaf
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The spare step now holds each moved flop at once, so that the next search sees its site taken. A0's and C0's runs
had never moved two flops onto one site, so their layouts do not change. After the final stage run 68 had 210
failing endpoints, the window histories' difference among them at -1.23 ns, so the prefetch went back in.

RTL freeze
----------

Run 69 is the frozen RTL (commit 1a82b59): 126,281 cells and 1.376 mm2, which set the channel at 324.30 um and the
outline at 2134.40 x 2989.28 um.

.. list-table::
   :header-rows: 1

   * - stage
     - run 67 (7b7d70a, ports left to layout)
     - run 68 (prefetch and mixer stage out)
     - run 69 (frozen RTL)
   * - placement WNS / TNS (ns)
     - -0.179 / -4.8
     - -0.173 / -6.3
     - -0.276 / -7.4
   * - tree WNS / TNS (ns)
     - -0.531 / -53.1
     - -0.298 / -28.2
     - -0.032 / -0.3
   * - global routes WNS / TNS (ns)
     - -4.145 / -34.7
     - -2.954 / -102.0
     - -0.215 / -4.6
   * - final WNS / TNS (ns)
     - -1.504 / -11.5
     - -1.558 / -59.5
     - -0.113 / -1.6
   * - final hold (ns)
     - +0.048
     - +0.047
     - +0.056

Run 69's 26 failing endpoints after the final stage are all ``m_strain_tready`` to the FIFO's output register,
count and read pointer (-0.11 ns at worst). Runs 67 and 68 show what one draw of placement can leave: the FIFO's
storage 1 mm east of its output register (-4.1 ns on global routes), the window response from lane 3 to the hub
(-1.56 ns), the advance into the SRAM addresses (-1.11 ns), AXI4-Lite reads (-0.36 ns), ingress to the lanes' gates
and tags (-0.36 ns), ``rst_n`` to ``m_strain_tvalid`` (-0.28 to -1.5 ns) and the reset release into the lanes (-0.27
ns). Those paths cross the die or the spine in one cycle, and D0's closure takes them one class at a time.

Not checked here: the fast corner beyond the final stage's hold figure, the scan-shift mode, tile densities and
every check of sign-off's own. Run 70 is the first whole sign-off of D0.
