1.25 GHz grade
==============

The 1.25 GHz grade runs the core clock at 800 ps at SS (0.63 V, 100 C, 5% OCV, 27 ps setup uncertainty) on the outline, pins, pin order and cycle timing of release 1.3. The budgets outside the block keep their absolute times, so the step interface has 222 ps of the period inside the block, the source stream 400 ps and APB 4.0 ns on ``pclk``. This record starts from the sources of release 1.3 with its saturation flag folded into ``rtl/`` and ``tb/``, and follows the runs that decided the grade.

Baseline at 800 ps
------------------

We ran the folded RTL through the flow of release 1.3 with only the clock changed to 800 ps (commit 409716a, with the scan restitch fix below), to detailed placement and to global routing, and sorted every setup endpoint with less than +30 ps at SS into classes by ``flow/lib/path_classes.tcl``. Launch and capture are the clock network delays of each class's worst path, and the last column is that path's slack with every cell on it swapped to its SLVT twin.

The first attempt stopped in the clock tree stage: ``FLW-0072 scan chain 0 does not reach scan_out[0] after 214 flops``. Repair at 800 ps had put a buffer between a flop's output and the next scan input, and the restitch walked only direct connections. The walk now follows buffers, and the restitch joins each scan input to the flop's own output net again.

At detailed placement (placement parasitics, ideal clocks), after the flow's repair with its 10 ps margin, every class had positive slack::

    class       worst_ps     <0    <30
    round           11.6      0    178   acc_sum[7] -> u_round_b.result[18]
    step            11.3      0     13   step_state_data[92] register -> port
    stream          24.0      0     68   src_valid -> u_source_buffer.shadow_q[188]
    other           10.3      0      4   u_step_if.gate[15] -> u_topo_lookup.topology[0]

The MAC stages, SRAM read and write, APB, crossings, reset and clock gate enables had no endpoint below +30 ps. After global routing (8_groute, global-route parasitics, propagated clocks, hold repaired), the flow read WNS -4.0 ps and TNS -15 ps at SS, and hold -4.3 ps at FF, with no routing overflow, 6,968 um2 of cells and 1.2% SLVT::

    class       worst_ps     <0    <30   launch  capture     skew  worst path, and its slack with its cells in SLVT
    round           -3.0      2    186    346.4    359.1     12.7  u_lane_a.acc_carry[2] -> u_round_a.result[19]  SLVT 23 cells: 37.6 ps
    step            -3.7      3     40    361.9    356.1     -5.8  step_state_data[92] register -> port  SLVT 2 cells: 26.2 ps
    stream          -0.3      1    178    356.1    313.3    -42.8  src_valid -> u_source_buffer.shadow_q[127]  SLVT 0 cells: -0.3 ps
    reset            7.9      0    100    328.3    297.8    -30.5  u_reset_sync.q -> u_topo_lookup.pattern_q[371]
    clock_gate      12.8      0      2    388.2    222.7   -165.5  u_regs.source_index[2] -> u_state_store.u_x_gate.u_icg/ENA
    other           -2.3      2     61    380.5    332.6    -48.0  u_topo_lookup.key[22] -> u_topo_lookup.topology[2]  SLVT 18 cells: 40.7 ps
    SLVT swap of every failing path: 8 endpoints, 73 cells swapped (0.1% of 57044), worst slack -0.3 ps

For comparison, the routed and extracted database of release 1.2 timed at 800 ps read -64.6 ps on the round stage (184 endpoints below 0, 51 ps of the loss in skew, capture before launch), -50.5 ps on a step input, -33.7 ps on the source stream and -61.2 ps on a clock gate enable. An SLVT swap of every failing path there (885 cells) left -43.8 ps, so Vt alone does not close the grade.

What the baseline says
~~~~~~~~~~~~~~~~~~~~~~

The round stage holds most endpoints near zero (186 below +30 ps), and its logic depth, not the clock, is the cause: its worst path at global routing had 12.7 ps of helpful skew. It is the first RTL change. The step outputs (``step_state_data`` registers to their west pins) and the source stream's valid, which fans out to the enables of 192 shadow register bits, are within 4 ps, and the stream's worst capture is clocked 42.8 ps before the mean arrival that the port budget is measured from. The topology lookup from the gate and sign key to ``topology`` lost 48 ps in skew. SLVT on the failing paths buys 26 to 41 ps on each class's worst path but nothing on the stream path, whose cells are already the fastest, and at 0.1% of cells its leakage cost is small. No SRAM path came within 30 ps, with the derived slow view and its 10% derate.

Second run: the round stage
---------------------------

The round stage now resolves only bits 37 to 0 of the carry-save pair with its prefix, and takes overflow and the sign from the top ten bits twice, once for each value of the carry into bit 38 (specification, section "1.25 GHz grade (release 2.0)"). On the lane synthesized alone at 800 ps the worst path into the result register gained 135 ps and into the overflow register 90 ps, with S4 unchanged. A miter of the old and new units proved them equal for every input pair (``sat -prove-asserts``, and ``equiv_induct`` on the registers). The same run also moved the 98 step output registers next to their pins after global placement.

At detailed placement the round class had no endpoint below +30 ps (178 in the baseline). The source stream now set the block (commit 43f0392)::

    class       worst_ps     <0    <30   worst path
    step            11.6      0     11   step_state_data[87] register -> port
    stream          13.2      0    172   src_valid -> u_source_buffer.shadow_q[183]

After the clock tree it read -40.4 ps and 3,342 ps of total negative slack, all on ``src_valid`` into the shadow flops, and -18.6 ps after global routing, with hold at -15.6 ps on ``u_step_if.gate[3]`` after 544 hold buffers. Global placement had put the 192 shadow flops in the centre channel (x 91 to 124 um), 70 to 100 um from the east pins, and the valid's path held a 60 ps and a 52 ps buffer on long wires. We stopped the run in detailed routing.

Third run: the shadow buffer and the step registers at their pins
-----------------------------------------------------------------

Two placement changes went into the third run (commit fa411ec):

- The 192 shadow flops start in an array at half density beside the east data pins (10 x 17.3 um, x 183 to 188 um) and stay fixed through global placement (``flow/sse_core/preplace.tcl``), so that their input multiplexers are placed beside them. An exclusive fence of the same size made the global placer diverge (``GPL-0304``), which is why they are placed by hand.
- The 115 step registers, inputs and outputs, and the buffers and inverters between them and the pins, move to the pins' heights at the west edge after global placement and before scan stitching. Next to its pin an input has the setup slack for the hold buffers that the second run could not fit.

A clock tree edit that hung the step input registers one level up the tree was tried in a placed copy and dropped before the run: it clocks them a leaf buffer, up to 100 ps at SS, before the mean arrival, while sign-off holds port registers within 5% of the period (40 ps) of it.

A trial placement of these changes, at four threads, had no stream endpoint below +30 ps. The run at the pinned eight threads read:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at SS
     - TNS
     - Hold at FF
     - Cell area (um2)
     - Parasitics
   * - Detailed placement
     - +11.8
     - 0
     - 
     - 6,790
     - placement, ideal clocks
   * - Clock tree
     - -0.8
     - -3
     - -51.1 (before repair)
     - 6,903
     - placement
   * - Global route
     - +1.7
     - 0
     - -5.4 (554 hold buffers)
     - 6,966
     - global route
   * - Routed, before the ECO
     - +4.8
     - 0
     - +0.5
     - 6,966
     - extracted
   * - ECO
     - +4.8
     - 0
     - +5.9
     - 6,966
     - extracted

The ECO took 57 cells to SLVT for setup, slowed 46 for hold and took 32 more to SLVT for the MAC stage balance (S1 268.4, S2 282.5, S3 347.0, S4 287.0 ps, a spread of 78.6 ps), 121 flavour changes in all. Global routing had no overflow, and detailed routing ended without violations.

The classes at global route, timed again on the saved database (``GROUTE=1 scripts/path_classes.tcl``, which routes it globally afresh and reads more pessimistically than the flow's own report)::

    class       worst_ps     <0    <30   launch  capture     skew  worst path
    round           12.7      0     45    383.1    327.4    -55.7  u_lane_b.acc_carry[13] -> u_round_b.result[13]
    step             9.4      0     41    400.8    382.3    -18.5  step_state_data[82] register -> port
    stream          -5.4      9    160    382.3    324.9    -57.3  src_valid -> u_source_buffer.shadow_q[138]
    reset           -8.6     52    364    389.4    325.3    -64.1  u_reset_sync.q -> u_source_buffer.shadow_q[117]
    clock_gate      -1.5      1      1    386.1    187.1   -198.9  u_sequencer.write_stage2 -> u_state_store.u_h_gate.u_icg/ENA
    other          -21.0      9     85    404.0    328.1    -76.0  u_step_if.strobe -> u_source_buffer.src_ready

Launch and capture here are the late and the early clock arrivals, so about 35 ps of each skew figure is the 5% OCV on a 350 ps tree. The port registers themselves lay from 7.5 ps before to 22.8 ps after the mean arrival at SS on the tree stage's database, well inside the 40 ps that sign-off allows, so no clock change was made for them. The strobe register at the west pins feeds ``step_start``, whose fan-out reaches ``src_ready`` at the east edge, 190 um away.

Fourth run: hold buffers and the port budgets' reference registers
------------------------------------------------------------------

Release 2.0's first build (runs record "Release 2.0") signed off with two targets missed: hold at FF +5.7 ps on ``step_strobe`` (6 ps kept for the chip) and 837 hold buffers (goal 800). Both were traced to their causes on that build's databases before the run.

Hold buffers. Every one of the 837 was a ``BUFx2_ASAP7_75t_R`` of about 11 ps at FF, because the platform's ``*xp*`` pattern, which the flow's list of barred cells repeats, also bars the kit's delay cells ``HB1xp67`` to ``HB4xp67``. Trials of the route stage's hold repair on the build's tree-stage database (``7_cts.odb``), four threads each, stopped after global routing:

.. list-table::
   :header-rows: 1

   * - Hold repair after global routing
     - Hold buffers
     - Hold at FF, global-route parasitics
     - Setup at SS
   * - One pass, ``BUFx2`` (the release build)
     - 837
     - -5.4 ps (``step_strobe``)
     - +1.7 ps
   * - One pass, HB1xp67 to HB4xp67 freed
     - 419, all ``HB4xp67_ASAP7_75t_R``
     - -8.8 ps (``step_strobe``)
     - +7.6 ps
   * - Then a second pass with ``BUFx2``
     - 430
     - -8.8 ps
     - +2.7 ps
   * - Step inputs alone with ``BUFx2``, then the delay cells, then ``BUFx2``
     - 482 (70, 401 and 11)
     - -5.4 ps
     - +2.7 ps

An ``HB4xp67`` costs about 75 ps at SS, which no step input can pay, so with the delay cells alone the step inputs kept misses that the ECO cannot mend. The last order went into the flow (``hold_repair`` in ``flow/lib/route.tcl``): the 17 step inputs are repaired first and alone, every other path excepted from hold by ``set_false_path -hold`` for that pass and the exceptions removed after it.

Hold on ``step_strobe``. The ECO stage had read that input at +7.4 ps of hold and 6.9 ps of setup, where sign-off read +5.7 and +6.4 on the same wires. Timing the final database in one-corner sessions on sign-off's own SPEF gave sign-off's figures to 0.01 ps; with both corners loaded, on sign-off's SPEF or the ECO's own extraction alike, it gave the ECO's. The difference is the port budgets' reference register: ``at_mean_arrival`` picks the register nearest the mean clock arrival at every loaded corner, so the flow's two-corner sessions count from ``g_lane[0].u_round_a.result[0]``, while sign-off counts from ``g_lane[1].u_lane_b.s1_two_hi_q[5]`` at FF and ``u_source_buffer.shadow_q[167]`` at SS. Their early latencies at FF differ by 1.65 ps. The ECO now measures that offset for each clock (``signoff_reference_offsets`` in ``flow/lib/eco.tcl``) and corrects the port inputs' hold margin (6.5 ps) and setup floor (0.5 ps) by it.

The ECO's single flavour swaps on that path were measured on the release build, sign-off's way (hold at FF, setup at SS, ps):

.. list-table::
   :header-rows: 1

   * - Swap on the ``step_strobe`` path
     - Hold
     - Setup
   * - none
     - 5.74
     - 6.40
   * - capture register to SLVT
     - 6.08
     - 7.81
   * - capture register to RVT
     - 4.52
     - 4.95
   * - input buffer from LVT to RVT
     - 7.60
     - -0.86
   * - a hold buffer from RVT to LVT
     - 3.78
     - 13.79

So the ECO first takes a register that captures a port input short of the margin to SLVT, where both of its checks gain, and only then slows cells on the path. The corrected ECO alone, on release 2.0's routed block, gave sign-off +5.97 ps of hold and +5.77 ps of setup (``signoff run --only timing``).

The run (commit fbb4b24) started from release 2.0's tree-stage database, whose inputs the change leaves as they were, and ran the route, ECO and final stages and then ``signoff run`` and the own checks. Global routing had no overflow and detailed routing ended without violations. The ECO read the clk ports' offsets at +1.67 ps of hold and +2.55 ps of setup, took nine capture registers to SLVT and slowed 16 cells on port paths. Sign-off::

    SIGNOFF PASS sse_core_1g25: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: ... cell_area_um2=6753.3 wire_length_um=3.0246e+05 power_mw=48.927 period_ns=0.8
             setup_slack_ns=0.002369 hold_slack_ns=0.006578

    setup/func/SS  +2.4 ps  step_gate[15] to u_step_if.gate[15]
    hold/func/FF   +6.6 ps  step_gate[1] to u_step_if.gate[1]
    hold/shift/FF  +6.6 ps  step_gate[1] to u_step_if.gate[1]

Every own check passed. ``scripts/hold_buffers.tcl`` counted 482 hold buffers (69 on the step interface, 196 on scan paths, 50 on the source stream, 42 on SRAM paths, 48 on APB, 56 other, 21 mixed), 46.8 um2 and 0.03 mW, where the release build had 837, 61.0 um2 and 0.07 mW. The MAC stages spread 70.4 ps, SLVT was 0.60% of cells, no register drove more than 19 loads, all 7,132 scan flip-flops shifted on their chains, and the spare cells kept 1.16% of the area with every register within 17.8 um of a spare flop. The clk tree's mean insertion was 334.1 ps at SS and 194.3 ps at FF, with 115.9 ps of skew at SS over every clock pin.

Setup at SS fell from +4.2 to +2.4 ps, on a step input, where the ECO now spends the step inputs' setup for hold. That is the trade that the grade's 222 ps inside the block leaves: the step inputs' window between the two checks is about 14 ps.
