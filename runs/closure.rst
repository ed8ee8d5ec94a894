Closure pass
============

The closure pass started from the routed block of commit 313f6db, which met every timing, electrical, IR and scripted target and ended in SIGNOFF OPEN on one drc item. It changed no RTL. It changed how the GDS is streamed, the ECO stage's session and margins, the Liberty views, ``make signoff``, and the lane unit bench. Figures below name the run that gave them.

The outline goal
----------------

The specification's limits now hold the outline fixed at RTL freeze as a goal on ``die_area_um2`` (38,780 to 38,790 um2). The locked limits file was copied unchanged into ``signoff/sse_core.limits.toml`` and ``signoff lock`` passed. The die is 194.4 x 199.53 um, 38,788.6 um2.

The M4.S.2 markers
------------------

Sign-off's drc counts no marker among a black box's own pins on their layer, and it takes a macro as a black box only when the streamed GDS holds no metal for it. Our GDS did. ``flow/lib/stream_gds.py`` read the DEF with KLayout's ``macro_resolution_mode = 1``, whose comment said that cells were read as empty placeholders. Mode 1 writes the LEF's geometry instead, so the ``fakeram7_2048x39`` cell of the GDS of commit 313f6db held 526 shapes on M4's pin datatype (40/251), 94 labels (40/2) and its outline (235/0). Sign-off therefore read the SRAM as drawn, traced its pins in lvs ("traced to their pins, and not checked inside") and judged its LEF pins in drc like any other metal.

The four markers of the whole run on commit 313f6db, from ``drc/violations.txt``:

.. list-table::
   :header-rows: 1

   * - Marker (um)
     - Shapes on either side
   * - (44.096, 91.248) to (44.096, 91.272)
     - VSS strip (23.862, 91.248)-(44.096, 91.344) and ``wd_in[11]`` (44.120, 91.248)-(44.144, 91.272)
   * - (44.120, 91.248) to (44.120, 91.272)
     - the same pair, the other edge
   * - (44.120, 85.920) to (44.120, 85.944)
     - VSS strip (23.862, 85.872)-(44.096, 85.968) and ``wd_in[8]`` (44.120, 85.920)-(44.144, 85.944)
   * - (44.096, 85.920) to (44.096, 85.944)
     - the same pair, the other edge

Both shapes of each pair are pins of ``u_coef_a0`` (placed MY at x = 23.814 to 44.144 um), copied into the GDS's SRAM cell. The bounding box of that instance's M4 pins as placed is (23.862, 1.392) to (44.144, 167.760), and every marker lies inside it. The block's own wire to each pin (M4, from x = 44.132 outwards) merges with the pin, so it neither makes nor extends a marker. The gap is 24 nm between a VSS strip that ends 48 nm inside the macro's edge and a 24 nm signal pin at the edge, and it is the abstract's own.

The fault was ours, so the row was not a tool row. The stream now uses ``macro_resolution_mode = 2``, which writes no LEF geometry. The standard cells are filled from the kit's GDS as before, and the SRAM cell stays empty, which the script now checks. The chip fills that cell with the memory's own layout, as the integration notes say. The pending row and its stand-in script (``scripts/macro_pin_spacing.py``) were removed.

The same change showed a second point for hand-off. The DEF reader puts the block's pins on the pin datatype alone, which the kit's deck does not read as metal, and the routed wire covers only 6 to 16% of each signal pin, at its inner end. A chip wire that met a pin at the die edge would then leave an open in the merged GDS. The stream now draws each top-level pin shape on its metal's drawing datatype as well.

Sign-off ran ``--only drc,lvs`` (and routing for the second row) on the database of commit 313f6db restreamed both ways, with its default draw, and then whole on the closure build:

.. list-table::
   :header-rows: 1

   * - GDS
     - drc
     - lvs
     - routing
   * - 313f6db's database, SRAM cell empty
     - pass, 3 of 3 items, 30,845 stock markers, SRAM taken as a black box
     - pass, 7 of 7
     - not run
   * - 313f6db's database, SRAM cell empty, pins drawn
     - pass, 3 of 3 items, 30,845 stock markers
     - pass, 7 of 7
     - pass, 6 of 6
   * - closure build (commit c6ec501), whole run
     - pass, 3 of 3 items, 30,845 stock markers
     - pass, 7 of 7
     - pass, 6 of 6

Sign-off itself noted the stale row on the first of these runs: "nothing fails under the pending row sse_core:drc:rule/M4.S.2 in signoff 1.6d: remove the row if its fault is mended".

Flow timing against sign-off
----------------------------

The flow's ECO stage and sign-off had disagreed twice on the routed database. The first gap (+11.1 against -12.1 ps of setup in the second pass) came from ideal clocks and was fixed in the third. The second was +5.3 against -0.15 ps of hold at FF on ``src_data[63]`` into ``u_source_buffer.committed`` in the fourth pass. It was traced here in scratch sessions on the fourth pass's ``8_route.odb``, changing one thing at a time:

.. list-table::
   :header-rows: 1

   * - Session
     - Hold at FF on ``src_data[63]`` (ps)
     - Gap to sign-off (ps)
   * - sign-off's own set-up
     - -0.15
     -
   * - the ECO stage as it was
     - +5.27
     - +5.42
   * - with sign-off's patched SEQ Liberty
     - +5.27
     - +5.42
   * - with the fast corner alone
     - +5.27
     - +5.42
   * - with the SDC read after the SPEF, both corners
     - +0.22
     - +0.37
   * - with the SDC read after the SPEF, fast corner alone
     - -0.15
     - 0.00

The cause is the order in which the stage read its inputs. The port budgets count from a reference register that ``at_mean_arrival`` picks from the clock arrivals it sees when the SDC is read. The ECO stage read the SDC before extracting the wires, so it picked ``g_lane[1].u_lane_a.s3_carry_q[20]``, which is 3.7 ps from the mean without wires but 5.8 ps late at FF once extracted. Sign-off picks ``u_step_if.step_state_data[59]`` at FF, on the mean. The data delay (70.45 ps) and the required time were the same in both sessions, and only the reference clock differed, by 5.42 ps:

::

   flow      165.1819 ^ g_lane[1].u_lane_a.s3_carry_q[20]$_DFF_P_/CLK   arrival 235.6287  required 230.3577   5.2710 (MET)
   sign-off  159.7616 ^ u_step_if.step_state_data[59]$_SDFF_PN0_/CLK    arrival 230.2084  required 230.3577  -0.1492 (VIOLATED)

The other candidates changed nothing. The flow's extraction of ``10_final.odb`` is byte-identical to sign-off's SPEF apart from its date line, because the platform's ``setRC.tcl`` already sets the cut resistances that sign-off sets. The ECO stage now reads the SDC after the SPEF.

Correlation on the final database of commit 313f6db, the flow's ECO session against sign-off's whole run (ps, gap = flow minus sign-off). The flow has no shift session of its own, so its set-up was run with the shift SDC for those rows.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Flow before the fix, worst path
     - Sign-off, worst path
     - Gap on sign-off's path before
     - Flow after the fix
     - Gap after
   * - func SS setup
     - +14.60, ``step_gate[8]`` to ``u_step_if.gate[8]``
     - +19.24, the same
     - -4.64 (reference register)
     - +19.68
     - +0.44
   * - func SS hold
     - +28.93, ``s2_row_q[3][23]`` to ``stage_data[35]``/SI
     - +27.93, ``src_data[31]`` to ``shadow_q[127]``
     - +4.03 (reference register)
     - +28.03
     - +0.10
   * - func FF setup
     - +156.41, ``step_gate[9]`` to ``gate[9]``
     - +162.54, the same
     - -6.13 (reference register)
     - +163.00
     - +0.46
   * - func FF hold
     - +9.15, ``s2_row_q[3][23]`` to ``stage_data[35]``/SI
     - +7.99, ``src_data[31]`` to ``shadow_q[127]``
     - +5.42 (reference register)
     - +8.36
     - +0.37
   * - shift SS setup
     - +611.50, ``u_regs.response_error`` to ``prdata[23]``
     - +611.50, the same
     - 0.00
     - +611.50
     - 0.00
   * - shift SS hold
     - +44.45, ``scan_in[4]`` to ``u_reset_sync.stage1_q``/SI
     - +27.93, ``src_data[31]`` to ``shadow_q[127]``
     - +16.99 (clock gate Liberty, reference register)
     - +28.03
     - +0.10
   * - shift FF setup
     - +740.13, as at SS
     - +740.13, the same
     - 0.00
     - +740.13
     - 0.00
   * - shift FF hold
     - +12.58, ``sources[98]`` to ``sources[126]``/SI
     - +8.00, ``src_data[31]`` to ``shadow_q[127]``
     - +11.56 (clock gate Liberty, reference register)
     - +8.36
     - +0.36

Register-to-register paths agreed within 0.01 ps before the fix. After it, every endpoint that both sides time (14,609 for setup, 14,604 for hold) is within 0.46 ps at SS and FF. The shift rows before the fix also carry a second cause that does not touch the ECO. With ``scan_en`` held at 1 and the kit's SEQ Liberty, OpenSTA stops the clock at every clock gate (the ``when`` condition of the gate's arc), so only 2,206 of 14,609 endpoints were timed. Sign-off's patched copies remove that condition, and so does the after column, which read them for the shift rows only. The flow times only func, where ``scan_en`` is free, so the ECO is not affected.

The ECO margins were set from this table to 2 ps for setup and for hold, against a remaining gap of at most 0.5 ps, which comes from the port budgets counting from one reference register for both corners in the ECO session. The reason stands in ``flow/sse_core/eco.tcl``. The clock tree and routing stages also read the SDC before their parasitics, so their port budgets carry the same kind of offset. They repair against placement and global-route estimates with a 20 ps hold margin, and were left as they are.

Margins worth a sentence each
-----------------------------

These figures come from the reports of the routed block (the flow's logs, sign-off's timing reports) and from scratch STA sessions on the final database of commit 313f6db with sign-off's libraries and SPEF at FF. Those sessions read the SDC before the SPEF, so their port paths may read up to 6 ps off (see above). Register-to-register paths are not affected.

**Hold buffers.** The clock tree stage found 6,302 endpoints under the 20 ps hold margin and inserted 6,806 hold buffers, and the routing stage 242 more for 262 endpoints (RSZ-0046 and RSZ-0032). The final database holds 8,296 cells named ``hold*``, all ``BUFx2_ASAP7_75t_R`` (0.087 um2 each, about 730 um2), which is the whole growth of cell area from 6,450 um2 placed to 7,158 um2 routed. Of the 6,369 endpoints whose worst hold path at FF runs through hold buffers, 5,942 are scan inputs. Without its chain of buffers, 285 of those endpoints would miss hold at FF (24 of them scan inputs), 415 would pass by less than 8 ps and the other 5,669 by 8 ps or more. So about nine buffers in ten serve the flow's margin, not a miss at sign-off. The margin was set after the first routed run missed hold by up to 10 ps at FF on the stream inputs, which this pass has traced to the reference register of the port budgets and to the clock tree stage's estimate below. It costs area and power but breaks no target, and lowering it means a new tree and route, so it was left for a later pass.

**The worst setup path.** ``step_gate[8]`` to ``u_step_if.gate[8]`` (+19.2 ps at SS) carries seven hold buffers and the input buffer, 228 ps at SS. They were inserted at the clock tree stage, whose placement parasitics put the port registers' branch (behind six of the tree builder's balancing buffers, ``delaybuf_24`` to ``delaybuf_29``) late: ``u_step_if.gate[8]`` was clocked at 436.0 ps at SS against 366.6 ps for the budgets' reference register, and at 297.2 against 256.2 ps at FF. Routed and extracted, the same register is clocked at 291.4 ps at SS, 20 ps before sign-off's reference register. At sign-off that path holds by about 36 ps at FF, of which its chain gives about 16 ps, so it would hold without any of the buffers. The path meets its budget, and the cause is the tree stage's estimate of the clock wires, which is listed as open.

**Clock latency and skew.** ``clk`` reaches its 7,033 registers 310.6 ps after the pin on average at SS (278.8 to 346.0 ps) and 179.5 ps at FF (``scripts/clock_report.tcl``). A register sits behind the pin's driving cell, a BUFx12f root, two trunk levels, a BUFx8 leaf, its clock gate and two or three levels under the gate, each stage 20 to 65 ps at SS. That is about what this tree style gives at this size on ASAP7. The 67.2 ps of skew at SS is the spread over all registers, mostly between gated and free branches, which the tree builder balances coarsely. The port registers, which the budgets count from, lie within 33.2 ps of the mean (the bar is 44.5 ps), and setup and hold are met with the skew as it is. The chip's tree must match the insertion delay, as the integration notes say.

**Stage balance at placement.** The placed database in CI reads a spread of 96.0 ps (S1 455.4, S2 359.4, S3 400.1, S4 436.2 ps of slack), and the routed block of the closure run 72.7 ps (S1 408.0, S2 336.8, S3 409.5, S4 372.3). S1 and S4 start at the state store's broadcast and preload registers in the centre channel, so their long nets to the lanes lose the most once they are buffered, routed and clocked (47 and 64 ps), while the lane-internal S2 and S3 move by 23 ps or less. The placed figure is a proxy with ideal clocks and placement parasitics, and the bar applies to the routed block, which meets it. The placed check stays in ``signoff/pending``.

DRC beyond one sample
---------------------

The drc item checks 84 of the die's 420 windows of 10 um, drawn by ``--seed``. On the final GDS of the closure build, ``signoff run signoff/sse_core.toml --only drc --seed N`` ran three more times, each with its own ``--out`` and two threads (about 23 minutes each).

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Stock markers
     - Rules with markers
     - Verdict
   * - default (the whole run)
     - 84
     - 30,845
     - the 18 stock rules
     - pass
   * - seed 11
     - 84
     - 30,756
     - the 18 stock rules
     - pass
   * - seed 12
     - 84
     - 30,716
     - the 18 stock rules
     - pass
   * - seed 13
     - 84
     - 30,094
     - the 18 stock rules
     - pass

The 18 rules are GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M1.S.6, M4.S.3, M4.S.4, M4.S.5, M5.S.5, M8.S.7, M8.S.8, M9.S.8, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2, which stock blocks break too. No other rule was found. The four draws covered about 167 of the 420 windows together. That count was found by placing each window file on the grid by its small metal shapes, and one window of seed 13 could not be told apart from another, so it may be one higher. The draw favours windows with more wires, which is why the draws overlap. The same three seeds had also passed on the restreamed GDS of commit 313f6db.

A test for the surviving mutant
-------------------------------

The mutant that holds a lane's clock gate open survives sign-off's draw in every run (29 of 30 over all modules, 20 of 20 in control logic, against bars of 85% and 70%). No port shows it, because the lane's flags load 0 and its accumulator is reloaded at each row. A check on the lanes' gated clocks was written into a copy of sign-off's testbench first, bound to the lane module. It caught the mutant in simulation, but sign-off's design check refused the bench ("fail bench/inside: 1 places where the bench reaches inside the design"), and sign-off simulates mutants on the design flattened into one module. So the test went into the MAC lane's unit bench, from the rule that the specification now gives for when a lane's clock runs. The bench counts the gated clock's pulses on open edges and over idle stretches, and ``run_mac_lane.sh`` runs it once more with a gate whose test enable is tied high, which must fail:

::

   seed 1
   lane clock: 29653 open edges, 1076 idle edges in 172 stretches, 0 idle pulses
   3028 passed, 0 failed
   open clock gate, seed 1
   FAIL at edge 227: lane clock pulsed 4 times in 4 idle cycles from edge 223
   lane clock: 29653 open edges, 1076 idle edges in 172 stretches, 1076 idle pulses
   3027 passed, 1262 failed
   open clock gate caught

The mutation run of this pass (``--only lock,design,bench,coverage,mutants``) and the whole closure run both gave 29 of 30 and 20 of 20, with coverage at 100% of lines and branches. The README and the verification notes now give these figures with that run. The survivor stays in sign-off's figure, listed in the verification notes, because sign-off's bench cannot see it.

make signoff that can fail
--------------------------

Every line of the ``signoff`` and ``own-checks`` targets used to start with ``-``, so ``make signoff`` exited 0 whatever happened. Both targets now run every check and then fail if sign-off ends in FAIL or ERROR, or if an own check fails that ``signoff/pending`` does not list. Two bad inputs were tried:

- From a fresh clone with no build, ``make -o build/sse_core/10_final.gds signoff`` ran sign-off on the missing database, which ended "SIGNOFF FAIL sse_core (not signed off): 4 passed; failed: gatesim, size, equiv, ...". The own checks then started a sub-make, which does not inherit ``-o`` and began rebuilding the flow, so it was stopped there.
- On the closure build, ``make signoff SIGNOFF_CONFIG=signoff/missing.toml`` gave "SIGNOFF ERROR: signoff/missing.toml: [Errno 2] No such file or directory", then ran every own check, and ended with "make signoff: FAIL" and exit status 2 from make. Note that this run emptied ``report.json`` from the sign-off folder, as every run does, and it was restored from the views' copy.

Views
-----

``make views`` on the closure build took 2.5 minutes and ``make view-checks`` 3.1 minutes. The views folder also holds copies of the run's ``report.json``, the setup and hold reports of each mode at SS, TT and FF, ``drc/violations.txt`` and the IR logs of both rails. The run folder holds no report file of its own for lvs or power, so their results reach the views only through ``report.json``. Every comparison passed:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - LEF against the database
     - 290 pins, 0 mismatches in name, direction, layer, edge and box; obstructions on M1 to M9 cover every shape; no signal or cell shape above M7
   * - GDS against the LEF
     - 324 pin shapes and their labels, 0 mismatches; every pin wholly drawn on its metal; the SRAM cell empty and its four instances where the database places them
   * - Netlist and SPEF timing against sign-off
     - setup and hold of both modes at SS and FF, every gap 0.00 ps
   * - Liberty models against flat timing
     - every named arc within 0.7 ps (the largest, clock to output of ``step_state_data`` at SS, 459.4 against 459.8 ps)

Before the views change, the models were 22 to 28 ps off at SS and 6 to 10 ps off at FF (setup of ``step_gate`` -72.9 against -50.9 ps, clock to output of ``src_ready`` 501.6 against 473.6 ps at SS). OpenSTA keeps a driving cell over a later ``set_drive``, so the ``set_drive 0`` that was meant to remove the SDC's ``BUFx4_ASAP7_75t_L`` drivers did nothing. Timing the flat block with that driver on every input reproduced the old models within 0.7 ps. The view session now reads the SDC with ``set_driving_cell`` ignored. The fast model's clock to output is the fast one (273.5 ps against 459.4 ps at SS), so the trap of several corners in one session is not present.

Not compared: the clock-tree arcs of ``clk`` and ``pclk`` in the models, ports outside the named arcs, and the TT corner, which has no view. ``write_timing_model`` gives no minimum clock-to-output, so hold at the chip on those outputs is optimistic by the spread, as the integration notes say.

Still open
----------

- The SRAM views are typical only, so every path through an SRAM at SS and FF is an estimate.
- About nine in ten hold buffers serve the flow's 20 ps hold margin, and the worst setup path carries seven that sign-off does not need. Both come from estimates at the clock tree stage (above) and were not changed in this pass.
- The clock tree and routing stages read the SDC before their parasitics, so their port budgets count from a reference register a few ps off the mean.
- The stage balance on the placed database stays in ``signoff/pending``.
- The mutant of a lane's clock gate survives sign-off's draw, and the lane's unit bench catches it.

Release 1.0
-----------

The release commit 043776c (tagged ``v1.0``) was cloned afresh and built with an empty build folder. Its design files are those of commit c6ec501, and the later commits changed only records and tests.

.. list-table::
   :header-rows: 1

   * - Step
     - Outcome
     - Time
   * - ``make signoff``
     - rebuilt synthesis to GDS; SIGNOFF PASS, 28 checks passed, none open; every own check passed; exit 0
     - 57 min
   * - ``make views``
     - every view written, reports copied; exit 0
     - 2 min
   * - ``make -k view-checks``
     - LEF 0 mismatches, GDS 0 mismatches, timing gaps 0.00 ps, Liberty arcs within 0.7 ps; exit 0
     - 3 min
   * - ``signoff run signoff/sse_core.toml --release``
     - SIGNOFF PASS, 28 checks passed, record 18 of 18; exit 0
     - 11 min

::

   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sse_core: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone lies outside the project's workspace, so sign-off found no lock to compare there and printed lock as not applicable. In the workspace, ``signoff lock`` passed on the same limits file. Of the 97 figures of the clean run's ``report.json``, 96 equal those of the closure build's run and the README, and the one that differs is the RTL simulation's run time (2.8 s against 4.9 s). The routed DEF is identical, and the GDS differs only in its time stamps. CI (``.ci/run``) on a fresh clone of the same commit with an empty HOME passed in 9.4 minutes.

Two CI runs failed on the way to the release commit, and both were mended before it. On commit 0dd0d03 the lane unit check built the open clock gate beside the real one, in a folder nested in the real build's, and that compile once started without its precompiled header ("fatal error: Vsse_mac_lane_tb__pch.h.fast: No such file or directory"). The two builds now run one after the other in sibling folders. On commit d444eda the case generator's check failed on the new hand-written inputs in ``tests/cases`` ("tests/cases/mutants/sse_clock_gate_open.sv not generated"), and it now leaves those two folders out.
