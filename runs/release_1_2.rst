Release 1.2
===========

Release 1.2 makes the base layers of ``sse_core`` ready for metal-only changes and gives the chip a hold check on the block's ports that is not optimistic. It adds spare cells, placed and fixed by the flow, and a minimum timing model beside each maximum model. The RTL, the testbench and the specification's limits are those of release 1.1, and the outline, the pin order and the routed layers are unchanged. Figures below name the run that gave them.

Spare cells
-----------

``scripts/spare_mix.tcl`` counted the cells in the next-state cones of the register block, the sequencer, the step interface and the rounding units in release 1.1's routed netlist. Inverters, AO22, AO21, OA21, NOR2, NAND2 and AND2 lead in the control logic, and NOR2, AND2, AOI21 and OAI21 in the rounding units (the specification's section on spare cells has the table). The groups carry a flip-flop and those gates, and control groups add what the expected status flag needs: a second flop, two OR4 and an OR2 for the eight overflow flags, an AO221 for one more read data term, an AOI22 and an OAI21.

The plan is computed from the core and the SRAMs alone, so the check recomputes it on any later database. ``flow/sse_core/spares.tcl`` puts a column of groups up each channel at a 28 um pitch and a row along the north channel at 24 um, with control groups and groups in between where the rounding units and the register block lie. ``flow/lib/spare_cells.tcl`` places the 49 groups before legalization, FIRM, with every input on the group's tie-low net and the gates, ties and tie nets dont_touch. The first attempt met OpenROAD's two refusals on dont_touch objects, ODB-0373 on connecting to a dont_touch net and ``global_connect`` leaving the cells' supplies open, so the step now connects first and marks after. Legalization then moved the other cells by 0.2 um on average and 12.8 um at most.

.. list-table::
   :header-rows: 1

   * - Cell
     - Count
     - Area (um2)
   * - DFFHQNx1
     - 74
     - 21.58
   * - INVx2
     - 98
     - 5.72
   * - AO22x1
     - 49
     - 6.43
   * - OR4x1
     - 50
     - 5.10
   * - OA21x2
     - 49
     - 5.00
   * - AND2x2, AO21x1, NAND2x1, NOR2x1
     - 49 each
     - 4.29 each
   * - AO221x1, AOI22x1
     - 25 each
     - 3.65 each
   * - OAI21x1
     - 25
     - 2.92
   * - OR2x2
     - 25
     - 2.19
   * - TIEHIx1, TIELOx1
     - 49 each
     - 2.14 each
   * - All
     - 714
     - 77.65 (1.18% of the 6,600.5 um2 of other cells)

Hanging the spare flops on the clock tree
-----------------------------------------

A spare flop with its clock pin tied off is an unclocked register, and ``check_setup`` reports it ("There is 1 unclocked register/latch pin", seen on a two-flop test netlist in OpenSTA). Sign-off's constrained check wants ``check_setup`` clean, so the flops hang on the tree. The choice costs their clock pins' power and leaves an ECO flop already clocked and timed.

**Run 1: spare flops as sinks of the tree builder.** With the flops on ``clk`` at the tree stage, the builder put them into the ungated register tree, which grew from 1,039 to 1,113 sinks and from 52 to 71 leaves over the whole die, its depth from 3-4 to 4-5. It became the deepest branch, so the builder added no delay chain to it, and the stage stopped where the register tree's balance looks for that chain::

   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1113 sinks.
   [ERROR FLW-0050] no delay chain hangs on clk

**Run 2: hung on the nearest leaf after the tree.** ``flow/lib/spare_clocks.tcl`` now takes the spare flops off ``clk`` before the tree is built and hangs each on the nearest net of the finished tree that clocks a register, an ungated one within 25 um first. The tree came out as in release 1.1 (1,039 sinks, 52 leaves, one delay buffer removed by the balance), and 64 of the 74 flops found an ungated leaf. Routing inserted 621 hold buffers (614 in release 1.1). The ECO stage then crashed OpenSTA in its MAC stage step (``sta::Path::vertex`` after an assertion in the edge table). The step gathered the path ends of each stage in turn and read their cells afterwards, and a path end does not outlive the next search, so once two stages fell below the band the first stage's ends were gone. The step now reads each stage's cells right after its search. Sign-off of that build failed one check:

   fail slew/func/TT: 73.734 ps (at most 60), spare_g46_dffhqn_0/CLK; 2 of 7197 pins over

``spare_g46`` sits in the north-east corner, where no register lies within 60 um, and had been hung on a delay-chain net 24 um from its nearest sink. Every other check passed, and so did every own check (stage balance 83.5 ps, 621 hold buffers, the spare check at 18.2 um worst reach).

**Run 3: leaf nets only, and a leaf buffer for far spares.** Only the tree builder's leaf nets (``clknet_leaf_*``) are candidates now, and a spare flop farther than 15 um from its leaf's nearest sink gets a leaf buffer of its own beside it (``clkbuf_spare_N``), so that the long branch ends in the buffer's input and not in the flop's clock pin. 62 flops hang on an ungated leaf and 12 on a gated one, and 16 have a buffer of their own. The clean build of commit 18a6f0f gave SIGNOFF PASS with the clock slew at 44.5 ps, but sign-off read hold at FF at 4.9 ps on ``scan_in[6]`` into ``u_regs.response_data[10]`` and 5.7 ps on ``src_data[63]``, against the 6 ps that the block keeps for the chip. The ECO stage had left at least 7.0 ps by its own extraction. Port budgets count from a reference register nearest the mean clock arrival, which sign-off picks at each corner and the flow once for both, and the spare flops moved that mean enough to open a 2.1 ps gap on port inputs.

**Run 4: 3 ps more hold on port inputs in the ECO.** The ECO now takes paths from port inputs to 10 ps of hold, which slowed the input buffers on those paths (5 cells) and left one endpoint at the limit of what flavour swaps can do. ``signoff --only slack`` on that ECO of run 3's routed database read hold at FF at +7.1 ps in both modes, and the clean build of commit b0973f2 is the release.

Hold models
-----------

``write_timing_model`` writes only the latest clock-to-output. ``scripts/views/min_model.tcl`` times the view netlist and its SPEF at the view's corner, with the model's clocks, for each load of the maximum model's index, and ``scripts/views/write_min_model.py`` copies the maximum model with the earliest arrivals and slews in its clock-to-output tables. Its late values must agree with the maximum model within 2 ps, or it writes nothing. On release 1.1's views they agreed within 0.64 ps at SS and 0.33 ps at FF, and the early arrivals lay 8.8 to 27.6 ps below the late ones at SS and 4.3 to 13.9 ps at FF. ``make view-checks`` compares the minimum model's earliest clock-to-output of every output and its hold arcs with flat timing within 2 ps or 2%, and reads each pair into a small top in OpenSTA to see that early paths take the minimum model. Given the maximum models as minimum ones, the check failed in every output group, for example "SS min_clock_to_output step_state_data[*]: model +26.1 ps from the flat block".

Release 1.2
-----------

Commit b0973f2 was cloned afresh and built with an empty build folder, beside a ``make base`` build of the same commit:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``
     - exit 0 in 69 minutes (47 to the GDS): "SIGNOFF PASS sse_core: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults", every own check passing (stage balance 78.8 ps, 626 hold buffers, spare cells as planned with 18.2 um worst reach, SLVT 0.32%, fanout at most 20, 8 chains shifting with the 74 spare flops off them)
   * - ``make views``, ``make -k view-checks``
     - exit 0; LEF and GDS 0 mismatches, timing gaps 0.00 ps in every mode, corner and check row, every Liberty arc of both model kinds within 0.7 ps of flat timing, and each pair read by OpenSTA with early paths on the minimum model (SS ``step_state_data[0]`` rise: min 378.0, max 403.4 ps)
   * - ``signoff run signoff/sse_core.toml --release``
     - exit 0: "SIGNOFF PASS sse_core: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults"
   * - ``signoff run signoff/sse_core.toml --record``
     - exit 0: "SIGNOFF PASS sse_core: 27 passed; not applicable: ..., record", which wrote the ``runs/signoff.csv`` committed with this record
   * - ``signoff run signoff/sse_core.toml --only drc --seed N``, N = 11, 12, 13
     - each exit 0 with the drc check passing on 84 of the 420 windows: 30,661, 30,707 and 30,041 markers, all in the 18 rules that stock blocks break too (30,219 in the default draw of the whole run)
   * - ``make base BASE_COMMIT=b0973f2``
     - exit 0: the routed DEF and database equal the release build's byte for byte (DEF sha256 7218102a...). The same held for commit 18a6f0f, between its clean build and its ``make base`` build

CI (``.ci/run``, the README's ``make test``) passed in 14.3 minutes from a clean clone of the records commit with an empty HOME, beside the record run. The clone lies outside the project's workspace, so sign-off found no lock there, and ``signoff lock`` passed in the workspace on the same files. The structure check read no spare cell as a fault (no ``[[allow]]`` was needed), and equivalence passed with the spare flops in the netlist.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
     - Target
   * - Setup at SS
     - +21.0 ps
     - +24.4 ps (``g_lane[1].u_lane_b.acc_carry[12]`` into the rounding unit)
     - at least +19.2 ps
   * - Hold at FF, func and shift
     - +7.0 ps
     - +7.1 ps (``u_state_store.preload_upper_q[5]`` into a scan input)
     - at least +6 ps
   * - Hold buffers (``scripts/hold_buffers.tcl``)
     - 614 (scan 313, step interface 97, APB 43, SRAM 35, other 49, stream 12, mixed 65)
     - 626 (scan 310, step interface 98, APB 43, SRAM 33, other 66, stream 14, mixed 62)
     - at most 2,000
   * - Cell area without spares, placed cells
     - 6,596.8 um2, 49,261
     - 6,600.5 um2, 50,001 with the spares
     - at most 6,700 um2
   * - Spare cells
     - none
     - 714 cells in 49 groups, 74 flops, 77.65 um2 (1.18%)
     - 1 to 2%
   * - Cell area with spares (sign-off's goal)
     - 6,596.8 um2
     - 6,678.2 um2
     - at most 6,700 um2
   * - Power (func, TT, sustained workload)
     - 44.97 mW
     - 45.21 mW
     - below 45.89 mW
   * - Mean ``clk`` insertion SS / TT / FF (sign-off)
     - 284.0 / 212.2 / 172.0 ps
     - 283.5 / 211.8 / 171.7 ps
     -
   * - Clock skew at SS (sign-off, every clock pin)
     - 57.3 ps
     - 97.4 ps
     -
   * - ``clk`` latency spread at SS / FF over the 7,033 functional registers (``scripts/clock_report.tcl``)
     - 63.5 / 40.0 ps
     - 68.0 / 45.1 ps
     -
   * - Port registers' spread, clock slew at TT
     - 23.9, 40.6 ps
     - 25.2, 44.5 ps
     - spread at most 44.5 ps, slew at most 60 ps
   * - MAC stage spread
     - 82.0 ps
     - 78.8 ps
     - at most 88.9 ps
   * - SLVT share
     - 0.32%
     - 0.32%
     - at most 32%
   * - Static IR drop VDD / VSS
     - 0.92% / 0.82%
     - 0.92% / 0.82%
     - at most 2%
   * - Routed wire
     - 284.9 mm
     - 285.8 mm
     -

The power rose by 0.24 mW. Sign-off's breakdown puts it in the clock network (3.93 to 4.06 mW) and the sequential cells (9.09 to 9.20 mW), while leakage stayed at 0.58 mW and combinational power at 7.23 mW. By instance, the spare cells draw 102.4 uW, nearly all the internal power of the 74 flops' clock pins (leakage 0.8 uW), and the 16 leaf buffers of far spares 78.4 uW. The rest is the spares' clock wires on the leaves.

The skew that sign-off reports over every clock pin grew from 57.3 to 97.4 ps, and the spare flops account for it: those behind a buffer of their own arrive up to 36 ps after the latest functional register at SS (``scripts/clock_report.tcl`` reports them apart). Over the functional registers the latency spread grew by 4.5 ps at SS and 5.1 ps at FF (``scripts/clock_report.tcl`` of the records commit, run on the release database), where the earliest register now arrives 3.5 ps sooner and the latest 1.0 ps later. That shift was not traced to a cause. The port registers and the tree above the leaves are as in release 1.1.

Not done and still open
-----------------------

- The spare flops behind a leaf buffer of their own are clocked up to 36 ps late at SS, and 12 hang on a gated leaf. An ECO that uses one must time it, or move its clock pin in metal.
- The plan covers the free area by geometry, so some groups lie where no register is near (the north-east corner), and those flops needed their own leaf buffers.
- The ECO's hold estimate on port inputs differs from sign-off's by up to 2.1 ps, because the port budgets' reference register is picked once for both corners in the flow. Port inputs keep 3 ps more for it. One input path has no cell left to slow.
- The minimum models were compared with flat timing at SS and FF only, for every output at the SDC's load, and the pairing test covers three ports.
- The step interface's inputs still carry 98 hold buffers, the SRAM views are typical only, and the lane clock-gate mutant survives sign-off's draw, as in release 1.1.
