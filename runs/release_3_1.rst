Release 3.1
===========

Release 3.1 builds every grade of the block from the main line with one flow library, and releases the three together from one commit. The grades are the sign-off levels ``sse_core`` (the specification's grade, 889 ps on the first outline, in place of release 1.3), ``sse_core_1g25`` (800 ps on the first outline, in place of release 2.0) and ``sse_core_compact`` (889 ps on the compact outline, in place of release 3.0). The RTL, testbench and limits are release 3.0's. The first-outline levels are new layouts on every layer: they now get the flow's later fixes (no mirroring pass, far registers of a long leaf sharing a buffer, the clock gates' delay chains trimmed to the mean), and release 2.0's released layout could not be rebuilt at all.

Levels and files
----------------

Each level names its files exactly, because ``sse_core`` is a prefix of the other two names: ``flow/LEVEL/``, ``constraints/LEVEL/``, ``designs/LEVEL.json``, ``build/LEVEL/`` and ``signoff/LEVEL.toml``. The 800 ps grade's folders, which carried the name ``sse_core`` up to release 3.0, were renamed for ``sse_core_1g25``. The settings and scripts that the levels share moved to ``flow/first_outline/``: the libraries, scan, routing layers and repair margins that all three read, and the first outline's floorplan, preplacement, spare plan, tree and ECO scripts, which ``sse_core`` and ``sse_core_1g25`` source unchanged. A level's ``setup.tcl`` sources the shared one and calls ``level_setup`` with its name and period, which sets its design file, build folder, SRAM views and constraints. The compact level keeps its own outline, channels and spare plan.

The three repeats that release 3.0 left became procedures. The spare plan's channel edges, columns and group names (``spare_core``, ``spare_channels``, ``spare_columns``, ``spare_names``) and the search over the rows nearest a group (``spare_rows``) serve both outlines. On release 3.0's placed block and on the first outline's, the plan and every group's origin came out equal to the old scripts' (the same hashes of the listed plan and origins). The clock balance's buffer bypass, register walk and mean offset are procedures (``bypass_buffer``, ``registers_below``, ``mean_offset``). The tree stage with the new script gave release 3.0's ``7_cts.odb`` byte for byte on the compact level, and on release 2.0's placement, where the gate trim removes buffers ahead of two gates, the same database and DEF as the old script. The ECO's SLVT swap with its hold floor is one procedure (``swap_to_slvt``). The level self-tests share their helpers in ``tests/levels/common.sh`` and run at any level.

The ``duplicates`` tool, run in ``flow/`` and ``scripts/`` on the release commit, still lists these pairs:

.. list-table::
   :header-rows: 1

   * - Pair
     - Why it stays
   * - ``spare_origin`` of the first outline and of the compact level (the six lines that open each)
     - The two searches differ after their common start: the first outline moves a group right past fixed cells and onto the next row, the compact level keeps a group in its row and searches outward a site at a time. The row list they share is already ``spare_rows``.
   * - ``scripts/views/check_gds.py`` and ``check_lef.py``; ``check_liberty.py`` and ``check_timing.py`` (the last lines of ``main``)
     - Each prints its problems, its figures and its verdict. The lines name each check's own figures, and a shared helper would add a module to four stand-alone scripts for five lines.
   * - ``scripts/four_state.sh`` and ``scan_shift.sh`` (reading the bench's log)
     - The two benches print different lines (``chain`` lines only in the scan bench), and each script must fail on a line it does not know.
   * - ``scripts/views/model_reference.tcl`` (the early and late tables) and ``check_floorplan.tcl`` against ``scan_chains.tcl`` (opening a database)
     - Lines of the same shape with other names, marked boilerplate or one table apart.

Builds
------

``make signoff`` with no ``LEVEL`` runs ``scripts/signoff_levels.sh`` over the three levels. At most two flows run at once, and the sign-off runs (each at ``-j 8`` with the own checks) follow one another as the flows finish. Each level's make gets its setup, design file, build folder, configuration and sign-off folder on its command line, with the parent's make flags, level variables and ``FLOW_THREADS`` cleared, so that every flow runs at the eight threads pinned in the shared setup. The script samples the memory in use every 10 s and names the level and part that failed. ``make signoff LEVEL=L`` signs off one level as before.

``make base BASE_COMMIT=C [LEVEL=L]`` runs ``scripts/base.sh``, which extracts the commit into ``build/base-C-L/source/`` and builds ``build/base-C-L/L/10_final.odb``, ``.def``, ``.v`` and ``.gds`` with the commit's own flow, writing their hashes beside them. It clears the same variables for the inner make and passes ``LEVEL`` only to a commit whose Makefile lists that level. Without ``LEVEL`` a commit with levels builds its own default, and one from before levels builds its only design, so that ``make base BASE_COMMIT=6d6c8ff`` and ``BASE_COMMIT=b0973f2`` still build releases 3.0 and 1.2.

The release build was a clean clone of commit 89b24c3 with an empty build folder, where ``make signoff`` ran for 123 minutes. Its lines, with the time and the largest process of each part::

    flow sse_core: started 02:00:10          flow sse_core_1g25: started 02:00:10
    flow sse_core_compact: started 02:44:35  (when the first flow ended)
    sse_core flow: elapsed 2666.42 s, largest process 22627620 kB
    sse_core_1g25 flow: elapsed 2665.01 s, largest process 22728636 kB
    sse_core_compact flow: elapsed 3119.77 s, largest process 20078248 kB
    sse_core signoff: elapsed 1537.64 s;  sse_core_1g25 signoff: elapsed 1727.12 s;  sse_core_compact signoff: elapsed 1441.45 s
    levels: sse_core sse_core_1g25 sse_core_compact; 123 min; memory in use at most 46.6 GB (0.8 GB at the start)
    make signoff: FAIL sse_core_1g25(sign-off) sse_core(sign-off)

Each level's flow log names its own setup, design file, build folder and configuration (``level sse_core_1g25: setup flow/sse_core_1g25/setup.tcl, design designs/sse_core_1g25.json, build build/sse_core_1g25, sign-off signoff/sse_core_1g25.toml into build/signoff/sse_core_1g25``), and the three levels' figures differ as they should (section "Results by level"). A detailed route took up to 22.7 GB. The peak of 46.6 GB in use on the machine is not the target's own: a routed trial of the clock gates (section "Clock gates' subtrees to the mean") ran beside the two flows' routing and a sign-off run, and the kernel ended that trial for lack of memory, the largest process at that moment. The target's own flows and sign-off runs were not touched. Two routes at once (about 44 GB) leave no room for a sign-off run, which takes about 10 GB in its largest process and 15 GB in all.

Before the release build, a first pair of runs of the two first-outline levels in the workspace was lost after 50 minutes: ``flow/lib/route.tcl`` was edited while their routing stage ran, OpenROAD read the edited file on from its old place when detailed routing ended, and both stages stopped ("can't read \"handle\": no such variable"), so make deleted their routed databases. The global-route figures that they had reached equalled the release build's (``sse_core``: +12.6 ps of setup at SS and +12.1 ps of hold at FF). The release was then built from a clean clone, which no edit can reach.

Rebuilt from the commit
-----------------------

``make base BASE_COMMIT=89b24c3 LEVEL=L`` rebuilt each level in ``build/base-89b24c3-L/`` from the workspace, in another folder, another parent process and its own environment. The hashes of ``10_final.def``, ``10_final.odb`` and ``10_final.v``::

    sse_core          b751c706...  8401a6f9...  b287f59f...   release build: the same
    sse_core_1g25     9bf05a6f...  f86625fe...  f9ab7656...   release build: the same
    sse_core_compact  78ce029d...  4486ec2d...  cb98c006...   release build: the same, and release 3.0's DEF and netlist

The bases of ``sse_core_1g25`` and ``sse_core_compact`` were each stopped once at the start of their detailed routing, when two routes and a sign-off run left 2 GB free on the machine. Each make was started again in the same source folder with the same variables, the variables that ``scripts/base.sh`` passes, and redid only the routing stage and those after it, from the saved databases of the stages before. ``make base BASE_COMMIT=6d6c8ff`` (release 3.0) and ``BASE_COMMIT=b0973f2`` (release 1.2) were not run again with the new target for lack of time. With the target of their time each gave its release build byte for byte (runs records "Release 3.0" and "Release 1.2"), and release 3.0's layout is now also the compact level's, which the base of 89b24c3 gave.

Path class report
-----------------

In the compact level's first run, ``STOP_AFTER_GROUTE=1`` stopped in ``report_path_classes`` with "domain error: argument not in valid range", and ``scripts/path_classes.tcl`` ran clean on the same database. The cause is the report format. Just before the report, ``report_stage 8_groute`` runs ``report_checks -format full_clock_expanded``, and that format stays set for the session. In it ``sta::report_path_end`` lists the clock buffers one by one and prints no "clock network delay" line, so ``path_clock_delays`` found no launch delay on the first path (``u_regs.sram_address[4]`` to ``u_topo_lookup.pattern_q[291]``) and returned the string ``nan``. Tcl reads that string as a NaN double, and the ``expr`` that returned it stopped with the domain error. The stand-alone script never calls ``report_checks``, so its reports kept the full format.

``path_clock_delays`` now sets the full format before each report and keeps a missing delay as ``-``, and the report's formatting tests for a number instead of comparing with ``nan``. The trial in ``flow/lib/route.tcl`` stops with FLW 64 when the report fails and FLW 65 when it has fewer lines than the class list, instead of exiting 0 either way. On copies of release 3.0's tree stage, the old files stopped with the domain error (exit 1), the new ones wrote the report, in which the path that raised the error reads::

    other     3.9  0  126  343.3  278.8  -64.5  u_regs.sram_address[4]$_DFFE_PP_/QN -> u_topo_lookup.pattern_q[291]$_SDFFE_PN0P_/D

and with the report's path made a folder the trial stopped with "[ERROR FLW-0064] path class report failed: couldn't open ... illegal operation on a directory". FLW 65 was not seen to fire, since only a stub could give a short report.

Wire length
-----------

Release 3.0 routed 308,372 um on the compact outline against release 1.3's 286,680 um on the first outline, 7.6% more on an 18% smaller die, and its record gave the north channel as the likely cause. ``scripts/wire_breakdown.tcl`` now breaks a routed database's wire down by region (the five channels cut at the SRAM boxes with their halos, the areas over the SRAMs, and the north channel above them), by net class, by the unit of each net's driver and by layer. It follows every signal and clock net's wire from point to point and splits each run at the region edges. Each total equalled sign-off's ``wire_length_um`` exactly, so each run ended in PASS, and on a placed database with no wire it failed ("no routed wire ... (48324 nets of two or more pins without a wire)", FAIL).

The 3.1 build of ``sse_core`` has release 3.0's RTL, flow and clock on the first outline, so it separates the outline from the rest. It routes 302,879 um. Of the 21,692 um between releases 1.3 and 3.0, 16,199 um therefore appear on the first outline as well, and 5,493 um (1.8%) come from the compact outline.

.. list-table:: Routed wire by driving unit (um), ``scripts/wire_breakdown.tcl``
   :header-rows: 1

   * - Unit
     - Release 1.3
     - 3.1 ``sse_core``
     - Release 3.0 (compact)
   * - ``u_source_buffer``
     - 8,779
     - 17,741
     - 24,364
   * - ``u_round_a`` and ``u_round_b``
     - 21,522
     - 34,001
     - 34,270
   * - ``u_lane_a`` and ``u_lane_b``
     - 95,597
     - 85,446
     - 95,720
   * - ``u_state_store``
     - 49,577
     - 53,678
     - 46,828
   * - ``u_regs``
     - 21,600
     - 19,747
     - 18,824
   * - SRAM outputs
     - 23,420
     - 23,542
     - 21,528
   * - all nets
     - 286,680
     - 302,879
     - 308,372
   * - half-perimeter of all nets, routed over half-perimeter
     - 252,372, 1.136
     - 265,313, 1.142
     - 274,826, 1.122

The extra wire comes from longer nets, not from detours: the ratio of routed wire to half-perimeter is lower on the compact outline. Between releases 1.3 and 3.1's ``sse_core`` the round stages gained 12,479 um, from release 2.0's change of the round stage (overflow and sign formed for either carry into bit 38), and the source buffer 8,962 um, from holding the 192 shadow flops beside the east stream pins since release 2.0, which moved the long wire from the stream's port nets (2,912 um driven by input ports in release 1.3, 183 um now) to the nets between the shadow array and the source registers. On the compact outline the source buffer gains 6,623 um more. Its east channel is 8.1 um wide, so the shadow flops stand in a column 26 um tall and the 192 source registers they feed in a second column above it, 61 um tall, and the mean half-perimeter of a source buffer net grows from 8.0 to 11.0 um. The lanes gain 10,274 um, most of it in lane channel B, which also takes 22,882 um of the state store's wire from the narrower centre channel (13.5 um against 24.5 um). The state store itself loses 6,850 um and the SRAM outputs 2,014 um, whose nets are shorter on the narrower die. The north channel's wire grows from 40,677 to 65,262 um, but the nets held mostly there stay local (mean half-perimeter 4.53 um against 4.88 um), so that growth is wire moved there from the channels below, and it is not the cause that release 3.0's record supposed.

Not checked: the netlist is flat, so the script gives each unnamed cell the unit of the nearest named cell through the logic, and unit totals move by several thousand um between builds of the same RTL. Only the source buffer's, the round stages' and the lanes' changes are read as causes.

Clock gates' subtrees to the mean
---------------------------------

On the compact level the skew over every clock pin is about 115 ps at SS, and the gated subtrees' mean arrivals differ by about 50 ps. The trial brings every gate's subtree to the tree's mean: ``flow/lib/clock_balance.tcl``, with ``clock_balance_gates_to_mean`` set, puts delay buffers of the port chain's own master (``BUFx12f``) ahead of each gate whose subtree is early by more than half a buffer, each beside the gate's clock pin. The buffers raise the mean that they are measured against, so the counts are settled against the mean that they will give. Late subtrees are only reported, because the two latest (``g_lane[2].u_lane_a`` and the stage gate) each sit behind one of the tree stage's far-register buffers, whose removal would bring back the slew they were added for, and resizing a gate gains little where it drives one buffer. The setting is off in every level.

It was run on the compact level's placed database of release 3.0, which equals 3.1's. At the tree stage, on the stage's own estimate (ps at SS; offset of each subtree's mean from the mean of all clock pins):

.. list-table::
   :header-rows: 1

   * - Subtree (registers)
     - Before
     - Buffers
     - After
   * - ``g_lane[1].u_lane_a`` (471)
     - -26.1
     - 1
     - -14.0
   * - ``g_lane[3].u_lane_a`` (473)
     - -21.6
     - 1
     - -9.2
   * - ``u_topo_lookup`` table (880)
     - -12.5
     - 1
     - +0.4
   * - ``g_lane[0].u_lane_b`` (473)
     - -9.9
     - 1
     - +3.5
   * - ``g_lane[2].u_lane_a`` (473)
     - +24.9
     - 0
     - +19.0
   * - ungated tree (1,109)
     - -1.7
     - none
     - -7.8

.. list-table::
   :header-rows: 1

   * - At the tree stage
     - Release 3.0
     - Trial
   * - Mean insertion at SS and FF
     - 312.4 and 186.4 ps
     - 318.6 and 190.1 ps
   * - Register arrivals at SS, max - min and standard deviation
     - 103.2 and 14.6 ps
     - 103.5 and 9.6 ps
   * - Setup at SS
     - +10.6 ps
     - +10.6 ps
   * - FF hold endpoints under the 12 ps repair margin, before repair
     - 358
     - 467

The subtree means close from 286 to 337 ps to 305 to 338 ps, and their standard deviation falls by a third, but the spread over all clock pins does not move, because its ends are single registers (``u_regs.sram_write_data[7]`` at 269.7 ps, and the late tails of ``g_lane[2].u_lane_a`` and the stage gate at 365 to 373 ps), not subtree means. The added buffers lift the mean by 6.2 ps and leave the ungated registers, the port registers among them, 7.8 ps early. Port budgets count from the register nearest the mean, so 109 more endpoints fall under the hold margin, 132 paths of them from ``src_data`` into the source buffer.

The routed trial ran the flow from that tree stage on through global and detailed routing, the ECO and the final stage (a clone of 89b24c3 with the setting added to ``flow/sse_core_compact/clock.tcl``), and was judged by sign-off's ``slack`` and ``power`` checks and the own hold buffer and clock reports. Its first attempt was ended by the kernel for lack of memory during detailed routing, and the second ran from the saved tree stage.

.. list-table:: Routed, against release 3.0 (the compact level's layout)
   :header-rows: 1

   * - Figure
     - Release 3.0
     - Trial
   * - Setup at SS (sign-off)
     - +22.3 ps
     - +20.1 ps
   * - Hold at FF (sign-off)
     - +7.0 ps
     - +7.5 ps
   * - Power, sustained workload
     - 45.21 mW
     - 45.24 mW
   * - Hold buffers (``scripts/hold_buffers.tcl``)
     - 409
     - 399
   * - ``clk`` mean at SS and FF (``scripts/clock_report.tcl``)
     - 305.2 and 175.2 ps
     - 311.4 and 178.8 ps
   * - ``clk`` skew over every clock pin at SS and FF
     - 114.9 and 62.0 ps
     - 114.9 and 60.0 ps

Global routing placed 399 hold buffers against 409, and the tree stage's excess of endpoints under the hold margin did not carry through to them. The skew over every clock pin did not move, for the reason above, and the mean rose by 6.2 ps at SS. The trial saved 10 hold buffers but cost 2.2 ps of setup at SS and 0.03 mW, so by its rule it was not kept, and ``clock_balance_gates_to_mean`` stays off on every level. The skew figure of about 115 ps is set by single early and late registers at the ends of the tree, and a trial aimed at those (the far-register buffers behind ``g_lane[2].u_lane_a`` and the stage gate, and the one early register of ``u_regs``) was not made.

Release sign-off
----------------

The clone was then advanced to 4b80741, which holds the renewed rows and documents and changes no input of the flow, and ``make signoff`` ran again. Every level's flow log shows no stage redone (no "inputs changed" line and no openroad run), and each level was signed off in turn::

    SIGNOFF PASS sse_core_1g25: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sse_core: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS sse_core_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    levels: sse_core sse_core_1g25 sse_core_compact; 66 min; memory in use at most 44.6 GB (40.9 GB at the start)
    make signoff: PASS sse_core sse_core_1g25 sse_core_compact

Every own check passed on every level. ``signoff lock`` passes in the workspace ("LOCK PASS", no locked file missing or changed).

Views
-----

``make views LEVEL=L`` and ``make -k view-checks LEVEL=L`` ran on the release clone for each level. For each, the LEF and GDS had no mismatch against the final database, the SPEF and SDC timed again gave sign-off's worst slacks in all eight mode and corner rows with gaps of 0.00 ps, and the Liberty models' 48 port arcs lay within 0.7 ps (``sse_core`` and ``sse_core_compact``) and 0.9 ps (``sse_core_1g25``) of the flat timing. The abstract LEF's pins, against the table of release 1.3's LEF, gave "290 pins compared, 0 differences" on every level, with the compact level's north pins compared by order, layer and shape. The views of the first-outline levels were written while the first sign-off runs were still in their folders, so their report copies are those of the first run, whose checks other than ``record`` equal the second's. The compact level's ``make views`` stopped at its last step, the copy of the sign-off reports, because that level's second sign-off run was being written at the time, and the copy was made by ``scripts/views/copy_reports.sh`` after the run.

The same clone then ran ``signoff run --release`` for each level, each into a folder of its own, and ``signoff run --only drc --seed N`` on ``sse_core`` for N = 11, 12 and 13::

    SIGNOFF PASS sse_core: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults          (--release)
    SIGNOFF PASS sse_core_1g25: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults     (--release)
    SIGNOFF PASS sse_core_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults  (--release)
    PASS  drc          3 of 3 items passed   (seeds 11, 12 and 13, sse_core)

Not run: the DRC seeds on the other two levels (the compact level's layout passed them as release 3.0), a full ``--record`` of the first-outline levels, whose rows other than the two renewed ones are release 1.3's and 2.0's and lie within the record check's band, and ``make base`` of 6d6c8ff and b0973f2 with the new target.

Results by level
----------------

The clean build's sign-off ended, for each level (``build/signoff-levels/LEVEL.signoff.log``)::

    sse_core          SIGNOFF FAIL: 27 passed; failed: record
                      fail wire_length_um: 3.0288e+05, recorded as 2.8668e+05 (within 5.73e+03)
    sse_core_1g25     SIGNOFF FAIL: 27 passed; failed: record
                      fail setup_slack_ns: 0.019919, recorded as 0.003282 (within 0.016)
    sse_core_compact  SIGNOFF PASS sse_core_compact: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every other check passed on every level, and every own check passed. The two misses are the ones that finding M6 foresaw: ``runs/signoff.csv`` held release 1.3's and release 2.0's figures for the first-outline levels, and the new layouts route 5.6% more wire than release 1.3 and keep 16.6 ps more setup than release 2.0. ``signoff run --record --only routing`` (``sse_core``) and ``--record --only slack`` (``sse_core_1g25``) on the release build renewed those rows, and the clone advanced to the commit that holds them signed off again (section "Release sign-off").

The worst paths::

    sse_core          setup/func/SS         +30.8 ps  u_regs.sram_high to u_state_store.u_x_gate.u_icg/ENA
                      output_setup/func/SS  +46.5 ps  u_step_if.step_state_data[95] to step_state_data[95]
                      hold/func/FF           +6.4 ps  u_step_if.step_state_data[95] to u_state_store.broadcast_a[27]/SI
                      port_skew/func/SS/clk 16.7 ps   (at most 44.45)
                      drop/VDD 0.76 %, drop/VSS 0.68 %
    sse_core_1g25     setup/func/SS         +28.3 ps  step_gate[3] to u_step_if.gate[3]
                      output_setup/func/SS  +19.9 ps  u_step_if.step_state_data[78] to step_state_data[78]
                      hold/func/FF           +7.0 ps  u_regs.sram_write_data[11] to u_coef_a1.u_macro/wd_in[11]
                      input hold, step       +8.5 ps  step_gate[10]
                      port_skew/func/SS/clk 38.8 ps   (at most 40)
                      drop/VDD 1.16 %, drop/VSS 0.84 %

.. list-table:: Before and after, each level against the release it replaces
   :header-rows: 1

   * - Figure
     - Release 1.3
     - ``sse_core``
     - Release 2.0
     - ``sse_core_1g25``
     - Release 3.0 and ``sse_core_compact``
   * - Setup at SS
     - +24.2 ps
     - +30.8 ps
     - +3.3 ps
     - +19.9 ps
     - +22.3 ps
   * - Hold at FF, both modes
     - +7.0 ps
     - +6.4 ps
     - +6.8 ps
     - +7.0 ps
     - +7.0 ps
   * - Power, sustained workload
     - 45.21 mW
     - 45.28 mW
     - 48.93 mW
     - 48.86 mW
     - 45.21 mW
   * - Cell area with spares
     - 6,678.2 um2
     - 6,725.1 um2
     - 6,753.3 um2
     - 6,748.5 um2
     - 6,710.7 um2
   * - Hold buffers (step interface)
     - 626 (98)
     - 524 (115)
     - 482 (69)
     - 448 (51)
     - 409 (85)
   * - Routed wire
     - 286,680 um
     - 302,879 um
     - 302,455 um
     - 300,716 um
     - 308,372 um
   * - SLVT share
     - 0.32%
     - 0.61%
     - 0.68%
     - 0.60%
     - 0.26%
   * - MAC stage spread, routed
     - 78.7 ps
     - 80.1 ps (bar 88.9)
     - 68.7 ps
     - 70.6 ps (bar 80.0)
     - 54.2 ps
   * - ``clk`` insertion, mean at SS (``scripts/clock_report.tcl``)
     - 306.5 ps
     - 325.0 ps
     - 334.2 ps
     - 335.1 ps
     - 305.2 ps
   * - IR drop, VDD and VSS
     - 0.92% and 0.82%
     - 0.76% and 0.68%
     - 0.77% and 0.84%
     - 1.16% and 0.84%
     - 0.80% and 0.67%

The compact level's ``10_final.def`` and ``10_final.v`` have release 3.0's sha256 (78ce029d... and cb98c006...), so every figure of release 3.0 stands for it. The refactored spare plan, clock balance and ECO procedures were therefore run through the whole flow on that level with the old results.

Two figures of ``sse_core`` are worse than release 1.3's. Its hold at FF is 0.6 ps lower, and its worst hold path is a scan connection from the step output register ``u_step_if.step_state_data[95]`` (already RVT, the slowest flavour) straight to the scan input of ``u_state_store.broadcast_a[27]``, with no cell between them. The capture register hangs on one of the tree stage's far-register buffers (``clkbuf_far_42645``, 49.1 ps at FF), which release 1.3's flow did not have, so its clock arrives 42 ps after the launch's. The ECO changes flavours only, and its log shows the path left alone ("hold round 3: 1 endpoints under 7 ps, 0 cells slowed, worst hold now 6.4 ps"). The path keeps 0.4 ps above the 6 ps that the block keeps for the chip. The routed wire is 5.6% longer than release 1.3's, and the section "Wire length" measures the cause: the round stages' RTL change of release 2.0 (+12,479 um) and the shadow array held at the east pins since release 2.0 (+8,962 um on the source buffer's nets). The power and cell area are within 1% of release 1.3's, and the hold buffers 16% fewer.

Against release 2.0, ``sse_core_1g25`` gains 16.6 ps of setup and 0.2 ps of hold, with 34 fewer hold buffers, and its power, cell area and wire are a little lower. Its step inputs keep +28.3 ps of setup at SS and +8.5 ps of hold at FF. Its static drop on VDD rose from 0.77% to 1.16%, at a clock buffer of the register tree (``clkbuf_2_1_0_clk_regs``), still within the 2% limit. Its port skew is 38.8 ps against a bar of 40 ps, on a register of the topology table's mask (``u_topo_lookup.mask_q[251]``) at 271.5 ps against the mean of 310.3 ps.

The placed stage balance of ``sse_core_1g25`` stays in ``signoff/pending``. On release 3.1's placed database it reads 99.1 ps against 80 ps (S1 290.9, S2 252.0, S3 351.1, S4 337.0 ps; release 2.0 read 96.2 ps), and the routed block meets the bar at 70.6 ps. No attempt at the placed figure was made in this release, since a change to placement reopens both first-outline levels, so the row does not yet carry the three attempts that the requirements ask for. ``make test`` runs the placed checks at the default level only, where ``sse_core`` reads 85.6 ps against 88.9 ps.
