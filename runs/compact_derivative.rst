Compact derivative: first run
=============================

The first run of the compact derivative took commit f94573e through every stage in ``build/sse_core_compact/`` at eight threads, with the outline, channels, shadow array and spare plan of the specification's section "Compact derivative (release 3.0)". It was judged at placement and global routing before detailed routing started, then signed off. It ended in FAIL on the clock slew limit alone, which the flow now mends, and its record row.

Placement and global routing
----------------------------

Synthesis at 889 ps gave 48,234 cells (48,564 at 800 ps for release 2.0). Placement filled the core to 65.9% (6,754 um2 of cells, taps and spares beside the macros), with setup at +10.8 ps on placement parasitics and ideal clocks. The layout picture of the placed block showed full lane and centre channels, the west channel nearly empty (109 um2 in 828 um2 of rows) and the north channel filled around the APB pins. The worst path ran from a step register at the west pins to the topology table in the north channel. The channel table of the specification comes from this placement.

The tree stage read +15.4 ps of setup at SS, and global routing left no overflow (no congestion report was written), +10.3 ps of setup at SS and +12.0 ps of hold at FF on its estimate, with 435 hold buffers (103 on the step inputs). That met the rule for starting detailed routing, which ended without violations. The trial was run with ``STOP_AFTER_GROUTE=1``, whose path class report then stopped with a Tcl error ("domain error: argument not in valid range" in ``report_path_classes``) after the database had been written. ``scripts/path_classes.tcl`` on that database, routed globally again (``GROUTE=1``), ran clean, and on the release build's too. The cause was found for release 3.1 (runs record "Release 3.1", section "Path class report").

Sign-off of the first run
-------------------------

``signoff run signoff/sse_core_compact.toml`` on that build::

    fail slew/func/TT: 77.541 ps (at most 60), g_lane[3].u_lane_b.acc_sum[9]$_DFF_P_/CLK; 8 of 7204 pins over
    error run: runs/signoff.csv has no row for sse_core_compact: run once with --record, and commit it
    figures: ... synth_cells=48234 die_area_um2=31785 core_area_um2=30824 cell_area_um2=6713
             wire_length_um=3.0898e+05 power_mw=45.235 period_ns=0.889 setup_slack_ns=0.024277
             hold_slack_ns=0.007544
    SIGNOFF FAIL sse_core_compact (not signed off): 27 passed; failed: clocks, record

Every other check passed, DRC, LVS, IR drop, gate simulation and mutants among them, and so did every own check on the routed block (``make own-checks``): MAC stage spread 64.9 ps (bar 88.9), register fanout at most 21, SLVT 0.13%, 435 hold buffers (106 on the step interface), spares 1.14% with every register within 17.8 um of a spare flop, routed utilization 66.4%, every chain shifting.

The eight flops over the slew limit hang on one leaf of lane B3's gated tree. The tree builder's cluster of 24 sinks reached from y = 82 to 176 um in the 20 um lane channel, with its BUFx8 at y = 117 um, so eight flops at the far end lay 53 to 59 um from their driver. The flow's rule for far sinks covered only trunk nets. It now covers leaf nets too: the far sinks of a leaf on each side of its driver share one buffer at their centroid. A tree-stage trial on this run's placement put 10 far flops under 3 buffers.

Clock tree
----------

The breakdown of release 2.0's tree (runs record "Release 2.0", section "Clock tree") showed that its 334 ps of mean insertion at SS came mostly from the gated subtrees and the delay buffers that balance them, and that the port's driving cell charging 124 um of net to the tree's root cost about 39 ps. On the derivative's narrower die, ``scripts/clock_breakdown.tcl`` read this run's tree stage at 364.6 ps mean on placement parasitics, against 410.7 ps for release 2.0 at the same stage. The tree has one level less and 15.8 ps of delay buffers on the gated registers in place of 46.5 ps. On the routed block it read 300.2 ps mean at SS (``scripts/clock_report.tcl``) and 66.3 ps of skew over every clock pin, against 334.2 ps and 114.9 ps for release 2.0 and 306.5 ps mean for release 1.3 by the same script.

Two changes were tried at the tree stage, at four threads on this run's placement:

.. list-table::
   :header-rows: 1

   * - Trial
     - Mean insertion at SS (estimate)
     - Register spread
     - Outcome
   * - As run
     - 364.6 ps, 11 levels
     - 93.1 ps
     -
   * - BUFx12f at the ``clk`` pin driving the root
     - 424.8 ps, 19 levels
     - 92.6 ps
     - rejected: the port net fell to 2.4 um, but the tree builder then built deeper chains and the gates' delay rose from 30 to 52 ps
   * - Clock gates' own delay chains trimmed to the mean
     - 364.4 ps
     - 93.1 ps
     - kept: only the beat gate had a chain of its own, and its 98 registers came from 18.2 to within a buffer of the mean

So the derivative keeps the first outline's tree settings (clusters of 24 within 30 um, BUFx8 leaves, the M5 wire estimate), with the gate chain trim and the leaf rule above.

Reproducibility
---------------

Release 2.0's build and its rebuild differed from the tree stage on, because ``optimize_mirroring`` breaks ties in an order that follows the process's memory layout (runs record "Release 2.0", section "Reproducibility"). The derivative's flow no longer runs it, after detailed placement or after the tree.
