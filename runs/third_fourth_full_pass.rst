Third and fourth full passes: propagated clocks, flavour-swap ECO, sign-off OPEN
================================================================================

These passes answered the second pass's misses (setup -12.1 ps, hold -0.2 ps, 162 slew pins, stage balance 90.0 ps, 70 registers over 24 loads). All runs used 8 threads.

What the second pass's database showed
--------------------------------------

The flow's own report of the routed block said +11.1 ps of setup where sign-off found -12.1 ps. Reading the constraints again showed why: the route, ECO and final stages read the SDC with ideal clocks, since only the clock tree stage set ``::clock_tree_built``. The stages now propagate the clocks whenever the database holds a tree. The flow's scan enable also counted from the clock pin, so every enable pin missed hold by the insertion delay and took hold buffers; it now counts from the mean clock arrival, as the shift constraints time it.

Extraction with the platform's rules and propagated clocks, on that database, read -12.1 ps of setup at SS and -0.2 ps of hold at FF, the figures of sign-off. Three ways of repairing the routed database were tried on a copy of it (``FLOW_THREADS=6`` and 4, so not at the pinned count):

.. list-table::
   :header-rows: 1

   * - ECO
     - Outcome
   * - Resizer repair, new cells legalised alone, wires of the touched nets and their neighbours (15,611 nets) removed, incremental detailed route
     - Stopped: over 390,000 violations part way through the first iteration
   * - Resizer repair on the extracted parasitics (``est::set_parasitics_src detailed_routing``)
     - Stopped: RSZ-0074, no global route for a net that repair_design had split
   * - Threshold-voltage swaps only, chosen on the extracted wires
     - Setup -12.1 to +23.8 ps, hold -0.2 to +4.2 ps, 115 cells; slew unchanged (161 pins), which swaps cannot mend

The flow keeps the third: swaps between the L, SL and R flavours of a cell keep its outline and pins, so the routing stays valid. SLVT goes on paths under 8 ps of setup slack, one flavour slower on paths under the hold margin while setup keeps 8 ps. Slew repair moved upstream: ``repair_design`` with a 20% margin after the clock tree and after global routing.

Third pass (RTL 0ad09c1, flow aaf28cf)
--------------------------------------

The RTL held more copies of the flags that the register fanout report named (the first flag twelve times, the preload select three times a lane, the broadcast once for each pair of lanes, the done flag three times). Synthesis gave 48,370 cells. The clock tree stage inserted 7,515 hold buffers (6,361 endpoints, most of them scan inputs under the 20 ps margin), global routing left no overflow, and detailed routing ended with no violation. The ECO read +15.5 ps of setup and -1.7 ps of hold, and swapped 3 cells (hold +7.2 ps). No pin was over the slew limit.

``signoff run`` passed slack (setup +9.5 ps, hold +7.6 ps) and electrical, but failed routing (13,894 M2 minimum-area markers, corner spacing on M2 to M6), drc (M2.S.6, M3.S.6, V1.M2.EN.2 and others) and lvs (five wires missing from the GDS). Sign-off's note named the cause: extraction drops the router's patches from the wires of its session, and the ECO stage had written its database after extracting. The ECO now chooses the swaps in one session, writes them to ``9_eco_swaps.tcl``, and ``eco_apply.tcl`` applies them to the routed database as the router wrote it. Rebuilt so, ``signoff --only routing,drc,lvs,clocks`` passed routing and lvs, and drc failed only on the SRAM abstract's M4.S.2 markers.

The clocks check failed on one pin: ``u_state_store.stage_last`` hung on a level-2 trunk net 111 um from its driver, with 80.8 ps of clock slew at TT against 60. The tree stage now gives any register more than 40 um from its trunk driver a leaf buffer of its own (none was needed in the fourth pass).

The own scripts on the final database: stage balance 135.2 ps (S1 440.9, S2 305.8, S3 372.3, S4 417.4), S2's worst path starting at ``s1_coef_lo_q`` through an INVx1 with 12 loads (101 ps, slew 171 ps); register fanout 16 registers at 25 loads, the done-flag copies that load half of the round result each.

Fourth pass (RTL a68907d, flow 7893d16, then 313f6db)
-----------------------------------------------------

The RTL held the coefficient three times (one copy for each four partial-product rows) and the done flag five times. Synthesis gave 48,362 cells (sign-off counts 48,358). The flow from synthesis to GDS took 39 minutes (``make final``, 8 threads). Detailed routing ended with no violation. The ECO read +14.6 ps of setup and +5.3 ps of hold and swapped nothing.

``signoff run`` passed 26 checks and failed slack on one endpoint: hold at FF -0.15 ps from ``src_data[63]`` to ``u_source_buffer.committed``, where the flow's extraction had read more than +4 ps. The gap lies on a port path, whose budget counts from a register at the mean clock arrival; its cause was not traced further. The ECO's hold margin went to 8 ps (``flow/sse_core/eco.tcl``): four cells slowed, +9.2 ps on the flow's extraction.

The whole ``signoff run --record`` on that database (commit 313f6db) ended in **SIGNOFF OPEN**: 27 checks passed, and drc is open on its pending tool row.

.. code-block:: text

   PASS  slack        setup/func/SS +0.01924 ns (step_gate[8] to u_step_if.gate[8]); TT +0.11439; FF +0.16254
                      hold/func/FF +0.007991 ns (src_data[31] to u_source_buffer.shadow_q[127]); hold/shift/FF +0.008
   PASS  electrical   slew/func/SS: 0 pins over; worst _70496_/A1 0.2684 ns (at most 0.32)
   PASS  clocks       slew/func/TT 40.315 ps (at most 60); port_skew/func/SS/clk 0.033247 ns (at most 0.04445)
   PASS  ir           drop/VDD 0.94071 %, drop/VSS 0.83771 % (at most 2)
   PASS  power        total 45.89 mW on the run test=workload, mode func, corner TT
   PASS  routing, lvs, equiv, rtl, gatesim, crossings, structure, placement, grid, macros, sdc, bench, coverage, mutants
   OPEN  drc          rule/M4.S.2: 4 markers at (44.10, 91.26) ... [open: tool: ...]
   SIGNOFF OPEN sse_core (not signed off): 27 passed; open: drc

The drc item is the four M4.S.2 markers of every run so far. They lie between two pins of the SRAM abstract ``fakeram7_2048x39``: a VSS or VDD strip that ends 48 nm inside its edge, and a signal pin at the edge (``wd_in[8]``, ``wd_in[11]``) 24 nm away. Sign-off draws the abstract's pins as metal, so each SRAM carries 23 such gaps, and the block cannot change them. The row in ``signoff/pending`` starts with 'tool:', and ``scripts/macro_pin_spacing.py`` stands in: the same 40 nm bar on every pair of M4 shapes with one of the block's, 0 markers on this GDS and 92 inside the SRAMs. The closure pass later found that this reading was wrong: the stream had copied the SRAM's LEF pins into its GDS cell, so sign-off did not take the SRAM as a black box, and the row was not the tool's (runs record "Closure pass").

The project's own checks on the final database (``make own-checks``) all pass:

.. list-table::
   :header-rows: 1

   * - Check
     - Figure
   * - Stage balance
     - 71.2 ps (S1 408.0, S2 336.8, S3 402.6, S4 372.3 ps of slack); 72.7 ps before the last four swaps
   * - Register fanout
     - 0 of 5,448 datapath registers over 24 loads, at most 20
   * - SLVT share
     - 0.24% of 56,959 cells
   * - Clock report
     - utilization 55.4%, clk skew 67.2 ps at SS and 48.8 ps at FF
   * - Scan shift
     - 8 chains, 7,123 flip-flops, no miss
   * - Four-state reset
     - no unknown output in 200 cycles
   * - M4 spacing beside the SRAM pins
     - 0 block markers, 92 inside the SRAMs

Worst paths by mode and corner
------------------------------

From the timing reports of the whole run (commit 313f6db), the path of least slack in each mode and corner, in ns:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup slack
     - Worst setup path
     - Hold slack
     - Worst hold path
   * - func, SS
     - +0.0192
     - ``step_gate[8]`` to ``u_step_if.gate[8]``
     - +0.0279
     - ``src_data[31]`` to ``u_source_buffer.shadow_q[127]``
   * - func, TT
     - +0.1144
     - ``step_gate[8]`` to ``u_step_if.gate[8]``
     - +0.0161
     - the same
   * - func, FF
     - +0.1625
     - ``step_gate[9]`` to ``u_step_if.gate[9]``
     - +0.0080
     - the same
   * - shift, SS
     - +0.6115
     - ``u_regs.response_error`` to ``u_apb_bridge.prdata[23]``
     - +0.0279
     - ``src_data[31]`` to ``u_source_buffer.shadow_q[127]``
   * - shift, TT
     - +0.6942
     - the same
     - +0.0161
     - the same
   * - shift, FF
     - +0.7401
     - the same
     - +0.0080
     - the same

The worst setup path at SS is the step input's budget: 578 ps outside the block, counted from the reference register's clock at 311 ps, then the input buffer and seven hold buffers (about 220 ps, put there by the flow's hold repair under its 20 ps margin) before ``u_step_if.gate[8]``, whose clock arrives at about 290 ps.

Hand-off views
--------------

``make views`` on the final database of commit 313f6db wrote the GDS, the abstract LEF (47 kB), the netlist, both SDC files, and Liberty models and SPEF for the slow and fast corners, each corner in its own session (2.5 minutes). Both Liberty models were read back into OpenSTA, each with one cell ``sse_core`` of 298 pins; their arcs were not compared with the block's own timing.

From a clean checkout
---------------------

``make signoff`` in a fresh clone of commit 313f6db, with an empty build folder, rebuilt every stage from synthesis to GDS, ran the whole sign-off and the project's own checks in 65 minutes (8 threads for the flow, beside other runs on the same machine). The routed stage's report and the ECO's swaps came out identical to the run above, the sign-off run ended in SIGNOFF OPEN with 27 checks passed and drc open on its tool row (lock had nothing to compare outside the project's usual place), its figures lay within 2% of ``runs/signoff.csv``, and every project check passed.
