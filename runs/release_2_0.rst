Release 2.0
===========

Release 2.0 is the 1.25 GHz grade of the block: 800 ps at SS on the outline, pins, cycle timing and spare cells of release 1.3. The runs record "1.25 GHz grade" gives the baseline and the runs that led here. This record holds the release build.

The build
---------

A clean clone of commit fbb4b24, with an empty build folder, ran ``make signoff`` (65 minutes, beside other runs). During its routing stage the clone was advanced to 7545d1a, which only removes the pending row of the hold buffer count from ``signoff/pending``, so every flow input is that of fbb4b24. The flow reached global routing exactly as the fourth 800 ps run had (482 hold buffers, setup +2.7 ps and hold -5.4 ps at global route); detailed routing and so the ECO differed (183 cells changed flavour, none of them a capture register, since no port input was under its margin). Global routing had no overflow and detailed routing ended without violations. Sign-off ended::

    SIGNOFF PASS sse_core_1g25: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=48564 die_area_um2=38789 core_area_um2=37732 cell_area_um2=6753.3
             wire_length_um=3.0245e+05 power_mw=48.925 period_ns=0.8 setup_slack_ns=0.003282
             hold_slack_ns=0.006839 timed_endpoints=29254 exceptions=14 excepted_endpoints=344

Every own check passed, and ``make signoff`` exited 0. The worst paths::

    setup/func/SS         +3.3 ps  u_regs.sram_address[3] to u_regs.response_data[8]
                          +7.6 ps  step_gate[12] to u_step_if.gate[12]; step_strobe +8.5 ps
    output_setup/func/SS  +21.0 ps u_step_if.step_state_data[81] to step_state_data[81]
    hold/func/FF          +6.8 ps  step_gate[7] to u_step_if.gate[7]; step_strobe +7.3 ps
    hold/shift/FF         +6.8 ps  step_gate[7] to u_step_if.gate[7]
    hold/func/FF          +19.3 ps scan_in[7]

The clone then ran, each into a folder of its own: ``make views`` and ``make -k view-checks`` (both exit 0: the abstract LEF's 290 pins equal release 1.3's, "290 pins compared, 0 differences"; LEF and GDS without mismatch; the SPEF and SDC timed again gave sign-off's worst slacks in all eight mode and corner rows (gaps of 0.00 ps), and the Liberty models' 48 port arcs lay within 0.8 ps of the flat timing), ``signoff run --release`` ("SIGNOFF PASS sse_core_1g25: 28 passed"), ``signoff run --record`` ("SIGNOFF PASS sse_core_1g25: 27 passed", with "16 figures were written to runs/signoff.csv"), whose file replaced the record of the third 800 ps run, and ``signoff run --only drc --seed N`` for N = 11, 12 and 13, each ending "PASS drc 3 of 3 items passed". ``make image-final`` drew the layout picture in the README.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (889 ps)
     - First 2.0 build (800 ps, eee283e)
     - Release 2.0 (800 ps, fbb4b24)
   * - Setup at SS
     - +24.2 ps
     - +4.2 ps
     - +3.3 ps
   * - Hold at FF
     - +7.0 ps
     - +5.7 ps (target +6, missed)
     - +6.8 ps
   * - Cell area
     - 6,678.2 um2
     - 6,767.5 um2
     - 6,753.3 um2
   * - Power, sustained workload
     - 45.21 mW
     - 48.95 mW
     - 48.93 mW
   * - Hold buffers
     - 626 (98 on the step interface)
     - 837 (69 on the step interface; goal 800, missed)
     - 482 (69 on the step interface)
   * - Hold buffers' area
     - not recorded
     - 61.0 um2
     - 46.8 um2
   * - SLVT share
     - 0.32%
     - 0.50%
     - 0.68%
   * - MAC stage spread, routed
     - 78.7 ps (bar 88.9)
     - 76.8 ps (bar 80.0)
     - 68.7 ps (bar 80.0)
   * - ``clk`` insertion, mean at SS (``scripts/clock_report.tcl``)
     - 306.5 ps
     - 333.3 ps
     - 334.2 ps
   * - Synthesized cells
     - 48,274
     - 48,564
     - 48,564
   * - Scan flip-flops on chains
     - 7,123 (9 ECO flops off)
     - 7,132, none off
     - 7,132, none off

First build
-----------

The first clean build of the grade, from commit eee283e (signed off as 15535b2, which added only ``runs/signoff.csv`` and documents), passed sign-off with 28 checks but missed two targets: hold at FF was +5.7 ps on ``step_strobe`` and the flow had placed 837 hold buffers, every one a ``BUFx2``. The runs record "1.25 GHz grade", fourth run, traces both to their causes (the kit's delay cells barred by the platform's pattern; the port budgets' reference register, which the ECO's two-corner session picked differently from sign-off's one-corner sessions) and gives the fixes and the trials behind them. Its worst paths were::

    setup/func/SS   +4.2 ps  step_gate[7] to u_step_if.gate[7]
    hold/func/FF    +5.7 ps  step_strobe to u_step_if.strobe
                    +6.0 ps  step_gate[0], step_gate[15] to their registers

What failed or was not run
--------------------------

Nothing of the release failed. Release 1.3 was rebuilt from a clean clone checked out at 14b019b: its ``make signoff`` built release 1.2's base by ``make base`` and the ECO on it, and ended "SIGNOFF PASS sse_core: 29 passed" with every own check passing, at setup +24.2 ps, hold +7.0 ps, 6,678.2 um2 and 45.21 mW, as recorded for release 1.3. ``make correlation`` was not run on the release 2.0 build. ``.ci/run`` passed on a clean clone of 4c2df93 with an empty HOME in 12 minutes (four flow threads, beside other runs). The build's detailed routing differed from that of the fourth 800 ps run although their inputs were equal and their global routing identical, so the slacks of a rebuild may move by a few picoseconds; the ECO then repairs the port inputs against sign-off's own reference registers. The placed stage balance in ``make test`` (96.2 ps against 80 ps) stays in ``signoff/pending``, since the bar applies to the routed block, which met it at 68.7 ps.
