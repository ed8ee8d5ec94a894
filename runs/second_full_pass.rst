Second full pass and RTL freeze
===============================

The second pass ran the RTL of commit 5c87c0b (lane digit selects held twice) through the flow with the fixes that the first sign-off run called for: buffered ports, repair margins of 10 ps for setup and 20 ps for hold, sinks clustered within 30 um with clock-net repair, and M8 straps of 0.6 um. The 20 ps hold margin added about 6,000 hold buffers, which took the routed utilization from 53.3% to 55.1%. Global routing left no overflow, and detailed routing ended with no violation after 9,933 in its first iteration.

The scripted ECO round (``flow/sse_core/eco.tcl``) repaired 186 hold and 327 setup endpoints within the margins on the routed database and then stopped in the incremental detailed route:

.. code-block:: text

   [INFO RSZ-0032] Inserted 186 hold buffers.
   final |  2 | 113 | 28 | 0 | 9 | +0.0% | 10.064 | ...
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane_a.s3_carry_q\[17\]$_DFF_P_/SI does not have access point

The ECO step now holds no edit, and the final stage was built from the routed database as it came from the router. ``signoff run`` on it passed 25 checks and failed three:

.. code-block:: text

   FAIL  electrical   slew/func/SS: 162 pins over; worst _74241_/B 0.5445 ns (at most 0.32)
   FAIL  slack        setup/func/SS: -0.012124 ns, u_regs.source_index[1] to u_topo_lookup.mask_q[63]; 26 of 13860 endpoints
                      hold/func/FF: -0.000236 ns, g_lane[0].u_lane_a.acc_sum[47] to g_lane[3].u_lane_a.s1_coef_hi_q[4]/SI
   FAIL  drc          rule/M4.S.2: 4 markers at (44.10, 85.93) ...
   PASS  ir           0.95 % (VDD), 0.64 % (VSS)
   PASS  clocks, crossings, structure, equiv, rtl, gatesim, lvs, routing, power, mutants, coverage

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - Setup slack, SS
     - -4.2 ps
     - -12.1 ps
   * - Hold slack, FF
     - -10.1 ps
     - -0.2 ps
   * - Slew misses
     - 0
     - 162 pins
   * - Clock slew at TT
     - 69.1 ps
     - 41.4 ps
   * - DRC markers judged
     - 249
     - 4
   * - IR drop, VDD
     - 1.03%
     - 0.95%
   * - Port buffers missing
     - 32
     - 0

The slew misses sit behind one repair buffer, ``place2202`` (BUFx5), which drives 127 loads. The flow runs ``repair_design`` only before the clock tree, and the clock tree's and routing's repairs left that net over the limit. The setup misses are the APB write path from ``u_regs`` into the topology table, which crosses the north channel. The project's own scripts on the final database: stage balance 90.0 ps (limit 88.9), with S4's worst path from ``u_state_store.preload_upper_q``, and 70 datapath registers over 24 loads, at most 49, on ``preload_upper_q`` and one copy of ``s3_first_q`` in each lane, where synthesis lets logically equal copies share their loads. The SLVT share is 0.27%, clock skew 72.6 ps at SS, and the scan shift passes through all eight chains. Each miss stands in ``signoff/pending``. The ``runs/signoff.csv`` figures come from this run (``--record``).

RTL freeze
----------

The RTL is frozen at commit 5c87c0b. It passes its testbench, coverage (100% of lines and branches) and mutants, and the routed design has passed equivalence, the RTL comparison, gate-level simulation, crossings, LVS and the IR drop. The outline is fixed at a die of 194.4 x 199.5 um and a core of 191.7 x 196.83 um, which gives 53.3% utilization after placement, as the specification derives. A later RTL change needs a reason from a report, a review or a failing test, named in its commit. The fanout of ``preload_upper_q`` and of the first-flag copies is such a reason, from the register fanout report of this run.

Hand-off views
--------------

``make views`` on this database wrote the GDS, the abstract LEF (47 kB), the netlist, both SDC files, and Liberty models and SPEF for the slow and fast corners into ``build/sse_core/views/``, each corner in its own session. The Liberty models were not read back or compared in this pass.
