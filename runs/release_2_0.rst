Release 2.0
===========

Release 2.0 is the 1.25 GHz grade of the block: 800 ps at SS on the outline, pins, cycle timing and spare cells of release 1.3. The runs record "1.25 GHz grade" gives the baseline and the runs that led here. This record holds the release build.

The build
---------

A clean clone of commit eee283e, with an empty build folder, ran ``make signoff`` (68 minutes). Before its sign-off step the clone was advanced to 15535b2, which adds only ``runs/signoff.csv`` (the sign-off record of the third 800 ps run, from ``signoff run --record``) and documents, so every flow input is that of eee283e. Sign-off ended::

    SIGNOFF PASS sse_core_1g25: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    figures: ... synth_cells=48564 die_area_um2=38789 core_area_um2=37732 cell_area_um2=6767.5
             wire_length_um=3.0328e+05 power_mw=48.946 period_ns=0.8 setup_slack_ns=0.004247
             hold_slack_ns=0.005741 timed_endpoints=29254 exceptions=14 excepted_endpoints=344

The own checks passed except ``hold_buffers`` (837 against 800), which ``signoff/pending`` now lists. The worst paths::

    setup/func/SS   +4.2 ps  step_gate[7] to u_step_if.gate[7]
    output_setup/SS +20 ps   u_step_if.step_state_data[81] to step_state_data[81] (third run)
    hold/func/FF    +5.7 ps  step_strobe to u_step_if.strobe
                    +6.0 ps  step_gate[0], step_gate[15] to their registers
    hold/func/FF    +11.2 ps scan_in[4]; +12.6 ps paddr[14]

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (889 ps)
     - Release 2.0 (800 ps)
   * - Setup at SS
     - +24.2 ps
     - +4.2 ps
   * - Hold at FF
     - +7.0 ps
     - +5.7 ps (target +6)
   * - Cell area
     - 6,678.2 um2
     - 6,767.5 um2
   * - Power, sustained workload
     - 45.21 mW
     - 48.95 mW
   * - Hold buffers
     - 626 (98 on the step interface)
     - 837 (69 on the step interface)
   * - SLVT share
     - 0.32%
     - 0.50%
   * - MAC stage spread, routed
     - 78.7 ps (bar 88.9)
     - 76.8 ps (bar 80.0)
   * - Clock insertion, mean at SS
     - 306.5 ps
     - 333.3 ps
   * - Synthesized cells
     - 48,274
     - 48,564
   * - Scan flip-flops on chains
     - 7,123 (9 ECO flops off)
     - 7,132, none off

What failed or was not run
--------------------------

Hold at FF misses the 6 ps that the block keeps for the chip by 0.3 ps on ``step_strobe``. The step inputs have about 12 ps between setup at SS and hold at FF once their clock, the 5% OCV on both trees and the 578 ps outside are paid, and a hold buffer takes 28 ps at SS for 13 ps at FF, so the repair cannot place them finely enough. The ECO may slow a port input's cells while its setup keeps 1 ps, but on ``step_strobe`` no cell could be slowed. Clocking the input registers a leaf earlier was rejected because it puts them beyond the 40 ps from the mean arrival that sign-off allows port registers. Two attempts have been made, so the item is open, not settled.

The hold buffer count of 837 exceeds the goal of 800. The clk scan inputs' larger hold margin, which fixed scan_in[1], added some of them, and no attempt aimed at the count.

Not run on this build: ``make views``, ``make view-checks``, ``signoff run --release``, the DRC draws of seeds 11, 12 and 13, and rebuilds of releases 1.2 and 1.3 from their commits. A second ``make signoff`` in the same clone, to end with the pending row in place, was started and not waited for.
