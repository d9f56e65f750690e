05: second whole sign-off run
=============================

The layout of run 04's fixes (no ``and2_0``, the platform LEF, clock nets renamed, setup margin 0.15 ns on the global routes, design rules repaired after the antenna diodes, soft blockages 60 um deep at the edge strips' mouths and 30% density 60 um beyond each data gap's east mouth) routed with no router or antenna violation. Global routing after repair left 16 tracks over the cut capacity and no edge short of tracks, so the flow now judges by the router's own count of edges short of tracks and starts detailed routing in a session of its own.

The whole sign-off run (``--record``, 28 minutes) passed DRC, LVS, routing, antennas, timing at every corner and mode, parasitics, power, IR drop, gate simulation, equivalence and the clock checks. Setup slack was +0.384 ns and hold +0.079 ns. Three groups were left:

.. code-block:: text

   OPEN  structure    constant_output: s_axil_bresp[0], s_axil_rresp[0]
                      unread_input: 13 unread inputs: s_axil_araddr[0], s_axil_araddr[1], ...
                      drivers: 6 nets with drivers that can fight: scan_out[0] ... scan_out[5]
   OPEN  crossings    94 crossings with no [[crossing]] entry: cfg_rst_n (asynchronous) to
                      u_hub.u_regfile.write_strobe[2] (core_clk), rst_n (asynchronous) to
                      u_hub.u_core_reset.u_sync.stage1 (core_clk)
   OPEN  electrical   slew/func/ss_100C_1v60: worst clk_cfg_pad21944/A 1.109 ns (at most 1)
                      port_buffers: 34 ports meet logic with no buffer or pad between

- ``scan_out``: synthesis put a buffer between the RTL's tie and each port. The stitch moved the port to the chain but left the buffer driving the old net, which took the port's name in the netlist, so the port had two drivers. The stitch now moves the buffer's input to the chain and removes the cells that fed only the port.
- The constant response bits and the unread address, data and strobe bits follow from the specification and are listed under ``[[allow]]`` with their reasons. The reset pins' crossings are listed: each enters its synchronizer, and ``cfg_rst_n`` also closes the AXI4-Lite handshakes directly, as the specification asks.
- ``cfg_clk``'s pads were chained so that the port drove the farthest pad, 1.2 mm away. Each pad now goes between the last one and the load, so the port drives the nearest.
- Every port now meets a buffer of its own at placement.

The third whole run, 06, on these fixes passed 28 groups and failed one item: ``port_buffers: 2 ports meet logic with no buffer or pad between: scan_in[3], scan_in[5]``. The RTL reads no ``scan_in``, so the port buffers left them out, and each chain now starts at a buffer of its own at its pin. Its setup slack was +0.114 ns, hold +0.080 ns and power 338.65 mW. The clock report of that layout found the latest SRAM of lane 2 only 0.281 ns ahead at ss, so the latest macro of each lane is now padded to 0.5 ns ahead on the placement estimate (0.36 to 0.67 ns once routed).
