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
