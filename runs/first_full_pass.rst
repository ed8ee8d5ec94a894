First full pass
===============

The first run of the whole flow took the placed block (commit 0e02417, with the lane before its digit selects were doubled) through the clock tree, global and detailed routing, fill and GDS, and then through a complete ``signoff run``. Global routing left no overflow, and the detailed router went from 9,944 violations in its first iteration to none. ``signoff`` passed 22 checks, among them equivalence, the RTL comparison, gate-level simulation from random starts, LVS, routing, the grid, power and the IR drop, and failed seven.

.. code-block:: text

   PASS  ir           static, VDD worst drop 7.19 mV, 1.03 %
   FAIL  structure    15 unread inputs not listed: paddr[0], paddr[1], src_data[50] ...
   FAIL  crossings    118 crossings with no [[crossing]] entry
   FAIL  electrical   port_buffers: 32 ports meet logic with no buffer or pad between: scan_out[0] ...
   FAIL  slack        setup/func/SS -0.004214 ns, u_regs.source_index[2] to u_state_store.u_x_gate.u_icg/ENA
                      hold/func/FF -0.010089 ns, src_data[47] to u_source_buffer.shadow_q[95]; 16 endpoints
   FAIL  clocks       slew/func/TT 69.065 ps (at most 60), g_lane[1].u_round_b.result_valid/CLK; 1 of 6531 pins
   FAIL  drc          M6.W.2: 245 of 'Max. vertical width of M6 : 640nm'; M4.S.2: 4 markers
   ERROR record       runs/signoff.csv has no row for sse_core

Causes and fixes, all in the next pass:

- The unread inputs are the bits that the interface ignores. They are listed under ``[[allow]]`` with that reason. The crossings are the APB handshake, and each is now listed with its scheme.
- The flow never buffered its ports, and the scan outputs and ``prdata`` fed logic straight from the pin. The resize stage now runs ``buffer_ports`` on inputs and outputs after scan stitching.
- The hold misses of up to 10 ps at FF are on the stream inputs, and the setup miss of 4 ps is a clock gate's enable. Both lie inside the gap between the flow's estimated parasitics and the extracted ones. The repair margins go from 0 and 10 ps to 10 and 20 ps, and a scripted ECO round on the routed database repairs what is left before fill.
- The slow clock pin sits on an upper net of the tree, 13 sinks spread over 12 x 18 um under one buffer. The tree now clusters sinks within 30 um instead of 40 and repairs its long nets.
- The M6 markers are the pads that the stacked vias from the M5 straps up to the 1.6 um M8 straps leave on M6, each as tall as the M8 strap. The M8 straps are now 0.6 um at twice the density. The drop of 1.03% left room for that. The four M4 markers lie at x = 44.1 um, beside the input pins of ``u_coef_a0``, and were not traced in this pass.
