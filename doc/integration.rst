Integration notes
=================

This note is for the chip team that places ``sse_core`` four times on the simulator die. The ports and registers are specified in the interface document (Interface of sse_core), and the floorplan and clocking in the specification. Two grades share the first outline (194.4 x 199.53 um), its pins and its cycle timing, one with ``clk`` at 889 ps (1.125 GHz, the specification's) and one at 800 ps (1.25 GHz). The compact derivative runs the same RTL at 889 ps on a narrower outline of its own (159.3 x 199.53 um). From release 3.1 all three are built from one commit, as the levels ``sse_core``, ``sse_core_1g25`` and ``sse_core_compact`` (section "Release 3.1 figures"). Releases 1.3, 2.0 and 3.0 remain described below.

Views
-----

``make views`` writes the hand-off views of a level's final block into the level's build folder (``build/sse_core_compact/views/`` for the compact derivative, ``build/sse_core/views/`` with ``LEVEL=sse_core_1g25``), and ``make view-checks`` reads them back against the final database and the level's sign-off run. Each level's SDC and timing models are at its own core clock period, which the checks take from the level's setup and hold against the SDC and the sign-off run. The derivative's LEF is compared with release 1.3's pins as well. Its west and east pins must keep their names, order, layers, shapes and heights, and its north pins their order, layers and shapes, because they are respaced over the shorter edge.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``sse_core.gds``
     - The four SRAM instances point to an empty ``fakeram7_2048x39`` cell, which the chip fills with the memory's own layout. Pin shapes are drawn on their metal as well as on the pin datatype, with a label on each.
   * - Abstract
     - ``sse_core.lef``
     - 194.4 x 199.53 um (159.3 x 199.53 um for the compact derivative), obstructions on M1 to M9 over the whole block, supply pins on M9
   * - Netlist
     - ``sse_core.v``
     - The routed netlist, scan chains included
   * - Constraints
     - ``sse_core_func.sdc``, ``sse_core_shift.sdc``
     - The block's own modes, in ps and fF
   * - Timing models
     - ``sse_core_slow.lib``, ``sse_core_fast.lib``, ``sse_core_slow_min.lib``, ``sse_core_fast_min.lib``
     - SS (0.63 V, 100 C) and FF, a maximum and a minimum model at each, written in sessions with only their own corner loaded and without the SDC's input drivers
   * - Parasitics
     - ``sse_core_slow.spef``, ``sse_core_fast.spef``
     - Extracted from the final layout with the platform's rules
   * - Reports
     - ``reports/``
     - Sign-off's ``report.json``, the setup and hold reports of each mode and corner, the drc markers and the IR logs, copied from the run

The kit gives the SRAMs a typical Liberty view only. The block is timed with slow and fast views that ``scripts/sram_views.py`` estimates from it, so every figure that involves them is an estimate. The block's own timing carries a 10% derate on them, and the chip should keep it.

Pins and supplies
-----------------

.. list-table::
   :header-rows: 1

   * - Edge
     - Layers
     - Pins
     - Interface
   * - West
     - M4 (59), M6 (58)
     - 117
     - Step interface
   * - East
     - M4 (33), M6 (33)
     - 66
     - Source stream
   * - North
     - M5 (53), M7 (52)
     - 105
     - APB, clocks, resets and scan

Every release has these pins and layers on each edge. ``VDD`` and ``VSS`` are 18 pin shapes each on M9, and 15 each on the compact derivative. M8 and M9 hold no signal, and signals use M2 to M7, so the chip can run its own M8 and M9 grid over the block and join it through the pins.

Clocks and port timing
----------------------

The block's port budgets count from the mean arrival of each clock at its registers, not from the clock pin. The chip's tree must therefore deliver the block's mean register arrival in step with the registers on the far side of each interface, that is, it must balance to the block's insertion delay, which each release's figures give at SS, TT and FF. Sign-off holds the registers on port paths within 5% of the period of that mean at every corner. The step interface has 578 ps of the period outside the block in each direction, the source stream 400 ps and APB 4.0 ns.

Each corner has a maximum and a minimum timing model. ``sse_core_slow.lib`` and ``sse_core_fast.lib`` hold the latest clock-to-output arrival at every output, and ``sse_core_slow_min.lib`` and ``sse_core_fast_min.lib`` the earliest, over the same load index. Pins, capacitances, setup and hold arcs and the clock tree path values are the same in both. The chip reads them as a pair at each corner, for example:

.. code-block:: tcl

   read_liberty -corner ss -max sse_core_slow.lib
   read_liberty -corner ss -min sse_core_slow_min.lib

Setup checks then use the late arcs and hold checks the early ones. ``write_timing_model`` writes only the latest arrival, so the minimum model is written by ``scripts/views/min_model.tcl``, which times the block's netlist and SPEF at the corner for each load of the model's index and copies the maximum model with the early values in its clock-to-output tables. A model read alone serves both checks, and hold at a register that captures a block output is then optimistic by 9 to 28 ps at SS and 4 to 14 ps at FF (release 1.1's views). The minimum library carries its own name (``sse_core_slow_min``), because OpenSTA does not load a second library of the same name. Both models count from the block's clock pins and include the block's own clock tree, so the chip must time them with propagated clocks. With ideal clocks OpenSTA takes the clock tree path values off the arcs, and an early arrival can then read later than a late one. Neither model carries OCV, so the chip applies its own derates.

``make view-checks`` compares each model with the block timed flat at the same corner, within 2 ps or 2%: the setup and hold arcs of ``step_gate``, ``step_strobe``, ``src_valid`` and ``psel`` in both models, the latest clock-to-output of ``step_state_data``, ``src_ready`` and ``prdata`` in the maximum model, and the earliest clock-to-output of every output in the minimum model. It also reads each pair into a small top in OpenSTA and checks that early paths take the minimum model and late paths the maximum one.

``pclk`` is asynchronous to ``clk``, and the block synchronizes every signal that crosses.

The block keeps 6 ps of hold at FF for the chip, because flat timing of a top with the block's netlist and SPEF has read hold inside an ASAP7 block 4 to 6 ps worse than the block timed alone (sign-off's notes on closing, ASAP7 at size), from the chip's clock driver, the OCV applied across the whole tree and the extraction at the block's edge. The flow repairs hold to 12 ps after global routing (33 ps on the source stream's inputs) and to 7 ps in the ECO on extracted wires, and each release gives paths from port inputs a margin of its own. A chip whose flat timing shows hold misses inside the block by more than 6 ps should look at the block's clock pin first, since the block's budgets count from its own mean register arrival.

Power and IR drop
-----------------

Power is measured on the sustained workload (64 steps back to back, ``pclk`` at 10 ns, TT) at the release's own ``clk`` period. The SRAMs' share is an estimate from their typical Liberty view plus the 3 mW that the specification counts for each. Power was not run at SS or FF.

The specification gives the block 2% of the supply for static IR drop on each rail, measured from its M9 pins. The drops of the chip's grid and the block's add, so the chip's own grid must stay within what its total budget leaves after the block's 2%.

Spare cells
-----------

The block carries 49 groups of spare cells (714 cells, 74 of them flip-flops, 77.7 um2) for metal-only changes after tape-out. The specification gives their mix and places. Every register lies within 20 um of a spare flip-flop. The compact derivative lays its groups out from its own outline and carries 48 (696 cells, 72 of them flip-flops, 75.6 um2), with every register within 17.8 um of a spare flip-flop. Control groups, with a second flip-flop, two OR4, an OR2, an AO221, an AOI22 and an OAI21, lie among the lanes' rounding units and beside the register block, where the first change is expected.

Every spare is named ``spare_gNN_...`` and has the placement status FIRM. The gates, tie cells and tie nets are dont_touch. Each input is tied to its group's ``spare_gNN_low`` net, driven by ``spare_gNN_tie_low``, and each output is open. The group's ``spare_gNN_tie_high`` drives ``spare_gNN_high``, for an ECO that needs a constant 1 (release 1.3 ties 15 inputs in seven groups to it). An ECO takes a spare by moving its inputs from the tie net to the nets it needs and connecting its output. The spare flip-flops are clocked already, each from the nearest ungated leaf of the ``clk`` tree within 25 um, or else from the nearest gated leaf. Those that lie more than 15 um from their leaf's nearest sink have a leaf buffer of their own (``clkbuf_spare_N``). In release 1.2 and 1.3, 62 hang on ungated leaves, 12 on gated ones and 16 behind their own buffer, and they arrive up to 36 ps after the latest functional register at SS. In release 2.0 the counts are 61, 13 and 19, and the latest spare arrives 3.2 ps after the latest register at SS. In release 3.0 they are 61, 11 and 15, and the latest spare arrives 23.1 ps before the latest register at SS. ``scripts/spare_cells.tcl`` checks the spares of a database against their plan: count and area by cell, the 20 um rule, each spare at its planned place and FIRM, every input tied, no output loaded and every flop clock on the tree.

``make base BASE_COMMIT=COMMIT`` rebuilds the routed database of a release from its commit into a folder of its own (``build/base-COMMIT/sse_core/10_final.odb`` and ``.def``), which serves as the start of a metal-only ECO and of sign-off's frozen check. For release 2.0 it gives a different layout from the released one (section "Release 2.0 figures").

Grades
------

The block comes in two grades with the same outline, pins, pin order, cycle timing, register map and spare cells, so that the chip's floorplan and timing unit take either. The compact derivative (release 3.0) keeps the pins, pin order, cycle timing and register map on a narrower outline, so the chip's floorplan must be drawn for it (section "Compact derivative (release 3.0)"). Release 1.3 (commit 14b019b) is the 1.125 GHz grade, built as a metal-only ECO on the routed base of release 1.2, and its ECO is described in the runs record "Release 1.3". Release 2.0 is the 1.25 GHz grade, built from RTL that holds the saturation flag, so its flip-flops are on the scan chains like every other and no spare cell is taken. Its views differ from release 1.3's as follows:

- The Liberty models and SDC are timed at 800 ps, and the block's insertion delay, port arcs and hold margins are its own (section "Release 2.0 figures").
- The SRAM's timing inside the block uses slow and fast views estimated from the kit's typical view (specification, section "Memories"), still derated by 10%.
- The netlist, SPEF and GDS are a new layout: every cell and wire may differ from release 1.3, and test patterns must be generated from the netlist of the grade in use.
- The abstract LEF keeps release 1.3's pins, with their names, order, layers and shapes. ``make view-checks`` compares them with a table of release 1.3's LEF.

Release 1.3 figures
-------------------

The clock figures come from the clean ``make signoff`` of release 1.2 (commit b0973f2), whose routed base release 1.3 keeps, since its ECO moved the clock figures by less than 1 ps. Power and IR drop come from the clean ``make signoff`` of release 1.3 (commit 14b019b, runs record "Release 1.3").

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Mean insertion delay, SS
     - TT
     - FF
   * - ``clk``
     - 889 ps
     - 283.5 ps
     - 211.8 ps
     - 171.7 ps
   * - ``pclk``
     - 10 ns
     - 67.2 ps
     - 50.8 ps
     - 41.8 ps

The registers on port paths lie within 25.2 ps of the mean arrival at every corner (the bar is 44.5 ps, 5% of the period), and every port path meets its budget. Over all 7,033 functional ``clk`` registers the latency spreads from 276.2 to 344.2 ps at SS (``scripts/clock_report.tcl``, which reads late arrivals with the SDC's derates, so its mean of 306.5 ps is later than sign-off's, which lies midway between early and late). The spare flops arrive from 288.6 to 379.7 ps.

Hold inside the block is at least 7.1 ps at FF in both modes. The ECO repairs paths from port inputs to 10 ps.

At 889 ps the block draws 45.21 mW (44.97 mW in release 1.1, 45.89 mW in release 1.0). Of that, 24.7 mW is in the four SRAMs. Leakage is 0.58 mW at TT. The 626 hold buffers take 0.05 mW of the total, and the spare cells 0.10 mW, with 0.08 mW more in the leaf buffers of far spare flops.

Static IR drop is 0.92% (6.47 mV) on ``VDD`` and 0.82% (5.77 mV) on ``VSS``.

Release 2.0 figures
-------------------

Every figure here comes from the release build, a clean clone of fbb4b24 with an empty build folder (signed off as 7545d1a), from its ``make signoff`` with the sign-off run in ``build/signoff/sse_core_1g25/``, and from ``make views`` and ``make view-checks`` on the same clone (runs record "Release 2.0"). Timing that involves the SRAMs rests on their estimated views.

The port timing below is sign-off's in the functional mode, the worst slack over each interface's ports, setup at SS and hold at FF. The shift mode reads the same hold.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block, in and out
     - Input setup, SS
     - Input hold, FF
     - Output setup, SS
     - Output hold, FF
   * - Step (``step_strobe``, ``step_gate``; ``step_state_*``)
     - 578 ps, 578 ps
     - +7.6 ps (``step_gate[12]``)
     - +6.8 ps (``step_gate[7]``)
     - +21.0 ps (``step_state_data[81]``)
     - +48.2 ps (``step_state_data[21]``)
   * - Source stream (``src_valid``, ``src_data``; ``src_ready``)
     - 400 ps, 400 ps
     - +42.2 ps (``src_valid``)
     - +34.3 ps (``src_valid``)
     - +223.9 ps
     - +58.5 ps
   * - APB on ``pclk`` (``psel`` to ``pwdata``; ``prdata``, ``pready``, ``pslverr``)
     - 4.0 ns, 4.0 ns
     - +5,467.4 ps (``psel``)
     - +22.1 ps (``psel``)
     - +5,799.7 ps (``prdata[27]``)
     - +42.3 ps (``prdata[7]``)
   * - Scan data in the functional mode (the stream's budget on ``clk``, APB's for chain 4)
     - 400 ps, 400 ps
     - +48.8 ps (``scan_in[5]``)
     - +19.3 ps (``scan_in[7]``)
     - +146.5 ps (``scan_out[6]``)
     - +38.6 ps (``scan_out[5]``)

Hold inside the block is at least +6.8 ps at FF in both modes. The step inputs' narrow window between setup and hold is among the open items.

Clock arrivals at the registers and spare flops, as sign-off reads them (the figures that the port budgets count from):

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - SS, mean (min to max)
     - TT, mean (min to max)
     - FF, mean (min to max)
   * - ``clk``
     - 800 ps
     - 309.4 ps (267.5 to 373.8)
     - 231.8 ps (200.5 to 279.5)
     - 188.2 ps (163.3 to 229.0)
   * - ``pclk``
     - 10 ns
     - 69.7 ps (67.6 to 71.7)
     - 51.9 ps (49.9 to 53.9)
     - 41.8 ps (39.7 to 43.8)

The 321 port registers on ``clk`` lie within 31.5 ps of the mean at SS, 20.5 ps at TT and 15.2 ps at FF (the bar is 40 ps), and the 85 on ``pclk`` within 2.2 ps. Late arrivals with the SDC's 5% derate, as ``scripts/clock_report.tcl`` and ``scripts/clock_breakdown.tcl`` read them in one-corner sessions on sign-off's SPEF, are higher: the 7,042 ``clk`` registers arrive from 286.3 to 401.1 ps at SS (mean 334.2) and from 174.4 to 247.0 ps at FF (mean 202.2). The runs record "Release 2.0", section "Clock tree", takes the tree apart.

On the sustained workload at 800 ps the block draws 48.92 mW: 26.08 mW in the four SRAMs (an estimate), 4.59 mW in the clock network and 0.58 mW of leakage. The 482 hold buffers take 0.03 mW and the spare cells 0.11 mW.

.. list-table:: Static IR drop at 0.70 V, sign-off's ``ir`` check
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of the supply
     - Where
   * - ``VDD``
     - 5.37 mV
     - 0.77%
     - ``delaybuf_0_clk`` (66.0, 56.2 um)
   * - ``VSS``
     - 5.89 mV
     - 0.84%
     - ``clkbuf_1_0__f_g_lane[1].u_lane_a.lane_clk`` (46.8, 149.9 um)

``make views`` wrote these views, and ``make view-checks`` passed on them:

.. list-table::
   :header-rows: 1

   * - View
     - Check
   * - ``sse_core.gds``
     - 324 pin shapes and the four SRAM instances as in the database
   * - ``sse_core.lef``
     - the die and pins of the database, and 290 pins equal to release 1.3's
   * - ``sse_core.v``, ``sse_core_func.sdc``, ``sse_core_shift.sdc``, ``sse_core_slow.spef``, ``sse_core_fast.spef``
     - timed again, they give sign-off's worst setup and hold in both modes at SS and FF, with gaps of 0.00 ps
   * - ``sse_core_slow.lib``, ``sse_core_fast.lib``, ``sse_core_slow_min.lib``, ``sse_core_fast_min.lib``
     - the 48 port arcs within 0.8 ps of the flat timing, and 282 early clock-to-output arcs in each minimum model
   * - ``reports/``
     - sign-off's ``report.json``, timing, DRC and IR reports of the run

The released layout is this build's (``10_final.def`` sha256 362c6c46...). ``make base BASE_COMMIT=7545d1a`` builds the layout of the fourth 800 ps run instead, which signed off too but differs in its routing, because the clock tree stage resolves some tied cell mirrorings differently with a different process environment (runs record "Release 2.0", section "Reproducibility"). A metal-only ECO on release 2.0 must start from the release build's own databases.

Compact derivative (release 3.0)
--------------------------------

Release 3.0 is the compact derivative. It runs release 2.0's RTL at 889 ps (1.125 GHz) on an outline of 159.3 x 199.53 um (31,785 um2) in place of 194.4 x 199.53 um, and it is built at the level ``sse_core_compact``. The ports, register map, modes and cycle timing are release 2.0's, since the RTL is the same. Its SDC and Liberty models are timed at 889 ps with the same port budgets as release 2.0 (578 ps, 400 ps and 4.0 ns). The outline is narrower, so the chip's floorplan must be drawn for it.

Every figure here comes from the release build, a clean clone of 6d6c8ff with an empty build folder, which was advanced to 096fae4 before sign-off. That commit changes no input of the flow, so ``make signoff`` rebuilt nothing and ran sign-off and the own checks on the build (SIGNOFF PASS with 28 checks, every own check passing). The sign-off run is in ``build/signoff/sse_core_compact/``, and ``make views`` and ``make view-checks`` ran on the same clone (runs record "Release 3.0"). Timing that involves the SRAMs rests on their estimated views.

The port timing below is sign-off's in the functional mode, the worst slack over each interface's ports, setup at SS and hold at FF, read in the same way as release 2.0's. The shift mode reads the same hold.

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block, in and out
     - Input setup, SS
     - Input hold, FF
     - Output setup, SS
     - Output hold, FF
   * - Step (``step_strobe``, ``step_gate``; ``step_state_*``)
     - 578 ps, 578 ps
     - +68.7 ps (``step_gate[5]``)
     - +19.8 ps (``step_gate[15]``)
     - +95.9 ps (``step_state_data[94]``)
     - +39.7 ps (``step_state_data[81]``)
   * - Source stream (``src_valid``, ``src_data``; ``src_ready``)
     - 400 ps, 400 ps
     - +45.6 ps (``src_valid``)
     - +39.5 ps (``src_data[63]``)
     - +276.6 ps
     - +75.2 ps
   * - APB on ``pclk`` (``psel`` to ``pwdata``; ``prdata``, ``pready``, ``pslverr``)
     - 4.0 ns, 4.0 ns
     - +5,485.0 ps (``psel``)
     - +8.0 ps (``paddr[12]``)
     - +5,728.6 ps (``pready``)
     - +45.4 ps (``prdata[17]``)
   * - Scan data in the functional mode (the stream's budget on ``clk``, APB's for chain 4)
     - 400 ps, 400 ps
     - +100.5 ps (``scan_in[3]``)
     - +44.1 ps (``scan_in[6]``)
     - +295.6 ps (``scan_out[2]``)
     - +47.3 ps (``scan_out[0]``)

Hold inside the block is at least +7.0 ps at FF in both modes, and setup at SS at least +22.3 ps. The step inputs keep 88.5 ps between setup at SS and hold at FF, where release 2.0 keeps about 14 ps. APB's inputs have less hold than in release 2.0 (+8.0 ps against +22.1 ps), still above the 6 ps that the block keeps for the chip.

Clock arrivals at the registers and spare flops, as sign-off reads them:

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - SS, mean (min to max)
     - TT, mean (min to max)
     - FF, mean (min to max)
   * - ``clk``
     - 889 ps
     - 282.8 ps (242.3 to 347.0)
     - 210.3 ps (183.6 to 257.4)
     - 169.7 ps (150.3 to 209.8)
   * - ``pclk``
     - 10 ns
     - 69.8 ps (67.0 to 71.6)
     - 53.3 ps (50.1 to 55.2)
     - 44.4 ps (40.6 to 46.5)

The ``clk`` means are 19 to 27 ps earlier than release 2.0's, so a chip tree balanced for release 2.0 must be balanced again for the derivative. The 322 port registers on ``clk`` lie within 28.3 ps of the mean at SS, 20.8 ps at TT and 16.5 ps at FF (the bar is 44.5 ps), and the 85 on ``pclk`` within 3.8 ps. Late arrivals with the SDC's 5% derate, as ``scripts/clock_report.tcl`` reads them on the final database in the own checks, are higher. The 7,042 ``clk`` registers arrive from 259.4 to 374.3 ps at SS (mean 305.2, against 334.2 in release 2.0) and from 155.4 to 217.5 ps at FF (mean 175.2, against 202.2).

On the sustained workload at 889 ps the block draws 45.21 mW: 24.72 mW in the four SRAMs (an estimate), 4.04 mW in the clock network and 0.58 mW of leakage. The 409 hold buffers take 0.02 mW and the spare cells 0.10 mW. Release 2.0 draws 48.92 mW at 800 ps, and release 1.3 the same 45.21 mW at 889 ps.

.. list-table:: Static IR drop at 0.70 V, sign-off's ``ir`` check
   :header-rows: 1

   * - Rail
     - Worst drop
     - Share of the supply
     - Where
   * - ``VDD``
     - 5.59 mV
     - 0.80%
     - ``_71484_`` (31.185, 83.16 um)
   * - ``VSS``
     - 4.71 mV
     - 0.67%
     - ``_71484_`` (31.185, 83.43 um)

The drop is taken over the 15 supply pin shapes of each rail. Release 2.0 reads 0.77% on ``VDD`` and 0.84% on ``VSS``.

``make views`` wrote these views into ``build/sse_core_compact/views/``, and ``make view-checks`` passed on them:

.. list-table::
   :header-rows: 1

   * - View
     - Check
   * - ``sse_core.gds``
     - 318 pin shapes and the four SRAM instances as in the database
   * - ``sse_core.lef``
     - the die and the 290 pins of the database with no mismatch, and 290 pins compared with release 1.3's with the north edge respaced, with no difference
   * - ``sse_core.v``, ``sse_core_func.sdc``, ``sse_core_shift.sdc``, ``sse_core_slow.spef``, ``sse_core_fast.spef``
     - timed again, they give sign-off's worst setup and hold in both modes at SS and FF, with gaps of 0.00 ps
   * - ``sse_core_slow.lib``, ``sse_core_fast.lib``, ``sse_core_slow_min.lib``, ``sse_core_fast_min.lib``
     - the 48 port arcs within 0.7 ps of the flat timing, and 282 early clock-to-output arcs in each minimum model
   * - ``reports/``
     - sign-off's ``report.json``, timing, DRC and IR reports of the run

The abstract differs from release 2.0's only in its width, the place of the north and east pins and the supply pins. The 290 signal pins keep their names and layers.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 2.0
     - Release 3.0
   * - Size
     - 194.4 x 199.53 um
     - 159.3 x 199.53 um
   * - West pins (117, M4 and M6)
     - on the west edge
     - the same order, shapes and heights
   * - East pins (66, M4 and M6)
     - on the east edge, at x = 194.4 um
     - the same order, shapes and heights, at x = 159.3 um
   * - North pins (105, M5 and M7)
     - centres from x = 7.8 to 186.6 um
     - the same order, layers and shapes, centres from x = 6.4 to 152.9 um
   * - ``VDD`` and ``VSS`` on M9
     - 18 shapes each
     - 15 shapes each
   * - Obstructions
     - M1 to M9 over the whole block
     - M1 to M9 over the whole block

Each north pin lies at release 2.0's place scaled by the width ratio (159.3 / 194.4), within 0.06 um, so the average pitch falls from about 1.72 um to about 1.41 um.

The released layout is this build's (``10_final.def`` sha256 78ce029d..., ``sse_core.gds`` sha256 04850527...). The four SRAMs stand on the south edge, ``u_coef_a0`` and ``u_coef_b0`` mirrored at x = 28.7 and 106.8 um, ``u_coef_a1`` and ``u_coef_b1`` upright at x = 52.7 and 130.8 um. Placement filled the core to 65.9%, and the routed block fills it to 66.4% with 6,710.7 um2 of cells and 308,372 um of wire on M2 to M7.

Reset
-----

Both resets may be driven asynchronously, because each is synchronized in its own domain, but each clock must run while its reset is low. ``rst_n`` must stay low for at least 8 ``pclk`` cycles (80 ns) and 64 ``clk`` cycles, and ``presetn`` for at least 4 ``pclk`` cycles (40 ns). No order between them is required. Every APB transfer that starts while ``rst_n`` is low ends with ``pslverr``. With the APB slave out of its own reset, one that starts on the first or second ``pclk`` edge after ``rst_n`` rises ends with ``pslverr``, one that starts on the third edge is served or ends with ``pslverr`` depending on the phase of the two clocks, and from the fourth edge on every transfer is served. The interface document gives the full behaviour.

Release 3.1 figures
-------------------

Release 3.1 builds the three grades from one commit as the sign-off levels ``sse_core`` (889 ps, first outline), ``sse_core_1g25`` (800 ps, first outline) and ``sse_core_compact``. The first-outline levels are new layouts: their netlists, SPEF and GDS differ from releases 1.3 and 2.0 on every layer, and their insertion delays and port arcs are their own, so a chip tree balanced for release 1.3 or 2.0 must be balanced again. Their pins are release 1.3's. The compact level's layout is release 3.0's byte for byte, so the section "Compact derivative (release 3.0)" gives its figures. Every figure here comes from the release build, a clean clone of 89b24c3 with an empty build folder, through ``make signoff`` (runs record "Release 3.1"). Timing that involves the SRAMs rests on their estimated views.

The port timing below is sign-off's in the functional mode, the worst slack over each interface's ports, setup at SS and hold at FF. The shift mode reads the same hold.

Port timing of ``sse_core`` at 889 ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block, in and out
     - Input setup, SS
     - Input hold, FF
     - Output setup, SS
     - Output hold, FF
   * - Step (``step_strobe``, ``step_gate``; ``step_state_*``)
     - 578 ps, 578 ps
     - +44.5 ps (``step_gate[5]``)
     - +19.1 ps (``step_gate[15]``)
     - +46.5 ps (``step_state_data[95]``)
     - +38.4 ps (``step_state_data[11]``)
   * - Source stream (``src_valid``, ``src_data``; ``src_ready``)
     - 400 ps, 400 ps
     - +89.3 ps (``src_valid``)
     - +34.1 ps (``src_data[49]``)
     - +308.1 ps (``src_ready``)
     - +60.5 ps (``src_ready``)
   * - APB on ``pclk`` (``psel`` to ``pwdata``; ``prdata``, ``pready``, ``pslverr``)
     - 4.0 ns, 4.0 ns
     - +5,510.6 ps
     - +9.0 ps (``pwrite``)
     - +5,735.7 ps
     - +42.4 ps (``prdata[9]``)
   * - Scan data in the functional mode
     - 400 ps, 400 ps
     - +53.9 ps (``scan_in[0]``)
     - +27.9 ps (``scan_in[6]``)
     - +268.0 ps (``scan_out[0]``)
     - +50.8 ps (``scan_out[5]``)

Port timing of ``sse_core_1g25`` at 800 ps:

.. list-table::
   :header-rows: 1

   * - Interface
     - Budget outside the block, in and out
     - Input setup, SS
     - Input hold, FF
     - Output setup, SS
     - Output hold, FF
   * - Step (``step_strobe``, ``step_gate``; ``step_state_*``)
     - 578 ps, 578 ps
     - +28.3 ps (``step_gate[3]``)
     - +8.5 ps (``step_gate[10]``)
     - +19.9 ps (``step_state_data[78]``)
     - +50.3 ps (``step_state_data[21]``)
   * - Source stream (``src_valid``, ``src_data``; ``src_ready``)
     - 400 ps, 400 ps
     - +32.5 ps (``src_data[49]``)
     - +25.4 ps (``src_data[48]``)
     - +216.0 ps (``src_ready``)
     - +67.2 ps (``src_ready``)
   * - APB on ``pclk`` (``psel`` to ``pwdata``; ``prdata``, ``pready``, ``pslverr``)
     - 4.0 ns, 4.0 ns
     - +5,463.7 ps
     - +23.2 ps (``psel``)
     - +5,789.4 ps
     - +41.6 ps (``prdata[7]``)
   * - Scan data in the functional mode
     - 400 ps, 400 ps
     - +33.6 ps (``scan_in[5]``)
     - +22.6 ps (``scan_in[7]``)
     - +174.8 ps (``scan_out[6]``)
     - +40.9 ps (``scan_out[5]``)

Clock arrivals at the registers and spare flops, as sign-off reads them, of ``sse_core``:

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - SS, mean (min to max)
     - TT, mean (min to max)
     - FF, mean (min to max)
   * - ``clk``
     - 889 ps
     - 301.7 ps (257.1 to 369.9)
     - 227.1 ps (192.7 to 281.8)
     - 185.5 ps (157.4 to 232.8)
   * - ``pclk``
     - 10 ns
     - 69.0 ps (66.7 to 70.9)
     - 51.5 ps (49.2 to 53.2)
     - 41.7 ps (39.3 to 43.4)

and of ``sse_core_1g25``:

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - SS, mean (min to max)
     - TT, mean (min to max)
     - FF, mean (min to max)
   * - ``clk``
     - 800 ps
     - 310.3 ps (267.7 to 365.9)
     - 232.2 ps (201.6 to 276.6)
     - 188.4 ps (163.6 to 226.0)
   * - ``pclk``
     - 10 ns
     - 69.1 ps (66.8 to 72.3)
     - 51.5 ps (49.4 to 54.5)
     - 41.4 ps (39.1 to 44.6)

The port registers on ``clk`` lie within 16.7 ps of the mean at SS in ``sse_core`` (the bar is 44.5 ps) and within 38.8 ps in ``sse_core_1g25`` (the bar is 40 ps). Late arrivals with the SDC's 5% derate, as ``scripts/clock_report.tcl`` reads them, have a mean of 325.0 ps at SS and 191.5 ps at FF in ``sse_core`` (306.5 ps at SS in release 1.3), and 335.1 and 194.7 ps in ``sse_core_1g25`` (334.2 and 202.2 ps in release 2.0).

Hold inside the block is at least +6.4 ps at FF in ``sse_core`` and +7.0 ps in ``sse_core_1g25``, in both modes. The worst in ``sse_core`` is a scan connection from the step output register ``u_step_if.step_state_data[95]`` to ``u_state_store.broadcast_a[27]``, with no cell between them. The step inputs of ``sse_core_1g25`` keep +28.3 ps of setup at SS and +8.5 ps of hold at FF, against about 14 ps between the two in release 2.0.

.. list-table:: Power on the sustained workload and static IR drop at 0.70 V
   :header-rows: 1

   * - Level
     - Power
     - SRAMs (estimate)
     - Clock network
     - Leakage
     - Hold buffers
     - Drop on VDD
     - Drop on VSS
   * - ``sse_core``, 889 ps
     - 45.28 mW
     - 24.72 mW
     - 4.11 mW
     - 0.58 mW
     - 524
     - 0.76% (5.35 mV)
     - 0.68% (4.77 mV)
   * - ``sse_core_1g25``, 800 ps
     - 48.86 mW
     - 26.08 mW
     - 4.54 mW
     - 0.58 mW
     - 448
     - 1.16% (8.11 mV)
     - 0.84% (5.87 mV)

Each level's views were written by ``make views LEVEL=L`` on the release build and read back by ``make view-checks LEVEL=L`` (runs record "Release 3.1"). For ``sse_core`` and ``sse_core_1g25`` the LEF and GDS match the final database without a mismatch, the abstract LEF's 290 pins equal release 1.3's table ("290 pins compared, 0 differences"), the netlist and SPEF timed again give sign-off's worst slacks in all eight mode and corner rows with gaps of 0.00 ps, and the Liberty models' 48 port arcs lie within 0.7 ps (``sse_core``) and 0.9 ps (``sse_core_1g25``) of the flat timing. The compact level's views, written again from its layout, which is release 3.0's, passed the same checks, with its north pins compared by order, layer and shape, and its Liberty arcs within 0.7 ps. Its ``make views`` stopped at the last step, copying the sign-off reports into ``views/reports``, because the sign-off run of that level was being written again at the time. The copy was made by ``scripts/views/copy_reports.sh`` once that run had ended, and ``make view-checks`` then passed.

Loading and running
-------------------

After reset the core is halted. The host loads the select register, the table, the initial state and the coefficients of each topology that it will use, then clears ``CTRL.halt``. A coefficient word of the SRAM window is written as its low half and then its high half, and a lone high half is refused with ``pslverr``. To change a topology later, the host sets ``CTRL.halt``, polls ``STATUS.idle``, loads and clears the halt again. Sources arrive through the stream at any time, also while halted.

Each step takes 141 cycles from strobe to last beat, so the timing unit may strobe every 141 cycles or more. A strobe during a step is ignored and counted in ``OVERRUN``.

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` high. The clock gates pass the clock while ``scan_en`` is high. ASAP7's scan flip-flop has only an inverted output, so a chain inverts its data at every flip-flop, and a pattern arrives at ``scan_out[n]`` inverted if the chain has an odd number of flip-flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Release 1.3 flip-flops
     - Release 1.3 output inverted
     - Release 2.0 flip-flops
     - Release 2.0 output inverted
   * - 0, 2, 3, 5, 7
     - ``clk``
     - 1,005 each
     - yes
     - 1,006 each
     - no
   * - 1, 6
     - ``clk``
     - 1,004 each
     - no
     - 1,006 each
     - no
   * - 4
     - ``pclk``
     - 90
     - no
     - 90
     - no

Release 3.0 has release 2.0's chains, 1,006 flip-flops on each ``clk`` chain and 90 on chain 4, none with an inverted output. A full load takes 1,005 shift cycles in release 1.3 and 1,006 in release 2.0 and 3.0. From release 1.1 the flops of one clock leaf follow each other within a chain, so the order of flops along a chain differs from release 1.0, while each chain keeps its flops, length and inversion. Test patterns must be generated from the netlist of the release in use. The spare flip-flops (74, or 72 in release 3.0) are on no chain. In release 2.0 the saturation flag's flip-flops are on the chains like every other. ``scripts/scan_shift.sh`` shifts a pattern through every chain of the final netlist and checks the lengths above.

Open items
----------

The chip team should know of these, each of which is also in the runs record:

- SRAM timing at SS and FF rests on slow and fast views estimated from the kit's typical view (section "Views"), so setup and hold of paths into and out of the SRAMs at those corners are estimates.
- In release 1.3 the step interface's inputs carry 97 hold buffers, about six on each ``step_gate`` bit, because global routing reads their registers' clock about 10 ps later than it is routed. Setup on those inputs keeps at least 21 ps at SS.
- In release 1.3 the nine flip-flops of the ECO are on no scan chain, and the 36 spare cells that it takes are tested only by functional patterns. Release 2.0 has the flag's flip-flops on the chains.
- In release 2.0 the step inputs keep about 14 ps between setup at SS and hold at FF. The ECO keeps their hold at least 6.5 ps at FF and may spend their setup down to 0.5 ps for it; the release build kept +7.6 ps of setup and +6.8 ps of hold on them. A chip whose flat timing reads these inputs' setup more than that below the block's own views has no margin left there. Release 3.0 keeps +68.7 ps of setup and +19.8 ps of hold on them.
- The ECO's detailed routing rewired 59 nets that the change did not touch, 41 of them clock nets, within M1 to M7. Sign-off passed on the result, and the clock figures moved by less than 1 ps, but the clock wiring of release 1.3 is not that of release 1.2.
