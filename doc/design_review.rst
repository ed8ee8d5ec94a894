Design review
=============

The plan was reviewed before design work by reading it against the requirements, and later by a second reading. The plan for release 3.1, every grade built from the main line, was read against the project as released in 3.0 (rows M1 to M9). Each finding below was shown with a concrete failing case. The table keeps the case, its severity, the fix or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A halt that took effect at once let APB loads land in mid-step. A write of ``x[0]`` around E61 was read by row group 3 but not by groups 0 to 2, and an SRAM write met a step's read on the single port.
     - serious
     - Halt takes effect after the last beat of the running step. Table, select, state, source and SRAM accesses are served only when halted and idle, else ``pslverr`` and no change.
     - Bench run ``halt``
   * - R2
     - The kit's SRAM model ORs a write into the old word and starts as X, so one coefficient written over another read back as their OR, and a bridge that wrote one half with zeros would pass in simulation.
     - serious
     - The project's own model of the macro (plain overwrite, X after a cycle with ``ce_in`` low) is the sign-off model. Each word is written whole through a staging register.
     - Bench run ``reload``
   * - R3
     - A 48-bit carry-propagate add in S4 left S4 about 240 ps slower than S1, against a balance band of 89 ps.
     - serious
     - Carry-save accumulator, with the add, shift and saturation in the round stage and 2^14 preloaded. Stage budgets are derived in the specification.
     - Stage-balance script on every placement and on the final database (71.2 ps in the fourth full pass, after the coefficient was held three times)
   * - R4
     - The region widths added up to 212 um against a 210 um die, and 212 x 200 um gives 45 to 47% utilization instead of 53%.
     - moderate
     - Outline of about 190 x 200 um, sized from the first placed area at 53%.
     - Floorplan check in CI on the placed design (53.3%)
   * - R5
     - One coefficient register per lane drove 24 loads per bit plus the scan path, and 37 on the sign bit.
     - moderate
     - Copies of each lane's coefficient register, each feeding a share of the partial-product rows: two at first, three after the routed stage balance report; the flags that the fanout report named later are held several times as well.
     - Register fanout script on the final netlist (fourth full pass: no register over 24 loads, at most 20); equivalence passes
   * - R6
     - A swap that exchanged shadow and active buffers brought stale sources back after a partial update, and a last beat accepted on the strobe's edge could be lost.
     - moderate
     - The step copies the whole shadow buffer, using the committed flag as it was before E0.
     - Bench run ``stream``
   * - R7
     - While halted, a committed update held ``src_ready`` low for the whole halt, for example 0.8 ms during a full SRAM load.
     - minor
     - While halted and idle, a committed update is copied into the active buffer at once.
     - Bench run ``stream``
   * - R8
     - The limit of 98,000 cells would let synthesis hold 147,000 cells, and the scripted targets (utilization, SLVT share, stage balance, fanout) are not bound by the limits.
     - moderate
     - None. The limit is a ceiling and the planned size stays 49,000, checked at the first synthesis. The scripted targets are measured by the project's own scripts, and their misses are listed as pending.
     - Cell count by unit in the specification; own scripts in ``make signoff``
   * - S1
     - The step outputs have 578 ps outside the block. If that were counted from the ``clk`` pin, a clock tree of 200 ps or more at SS would leave too little for clock to output and the output buffer, and all 98 step outputs would fail after the tree was built.
     - serious
     - Port budgets count from the mean clock arrival at the block's registers (the constraints use ``at_mean_arrival``), and sign-off holds the port registers within 5% of the period or 30 ps of that mean. The clock tree's insertion delay is then not charged to the ports. A short separate branch for the step registers, as suggested, would move them away from the mean. The chip's clock tree must deliver the block's mean arrival in step with the timing unit, as the integration notes say.
     - Sign-off clocks and slack on the routed design: port registers within 37.7 ps of the mean arrival, and no port path among the misses
   * - S2
     - The lookup had no stated result for a key that matches no entry or several. Tests with complete, disjoint tables pass with any choice.
     - moderate
     - The lowest-numbered enabled matching entry wins. A miss uses topology 0 and sets the sticky ``STATUS.miss`` bit and ``TOPOLOGY[8]``. Each entry has an enable bit, clear after reset.
     - Bench run ``lookup``
   * - S3
     - The two halves of an SRAM write were not tied together. A lone low-half write to word 5 followed by a lone high-half write to word 9 wrote word 5's low half into word 9.
     - moderate
     - Low half first, staged with its SRAM and word address and a valid bit. A high half commits only on a match, else ``pslverr``. The valid bit clears on reset, on any refused SRAM access and on commit.
     - Bench run ``staging``
   * - E1
     - Release 1.3's saturation flag: the first plan for the spare cells gave its next state as ``(flag | set) & ~clear``, so a saturation on the edge of a clearing write was lost, although ``miss`` keeps its set on the same edge.
     - moderate
     - The set wins: ``saturated_q`` takes ``saturation | (saturated_q & ~clear)``, held to 0 by the ``clk`` reset, built from two OA21 in metal.
     - Bench run ``saturation``: a clear on the set edge, one before and one after, for each of the 16 cases
   * - E2
     - A saturation in the last result of a step, loaded on E134, must be seen by a host that reads ``STATUS`` once the last beat has left on E141. The overflow settles at the end of the round stage's period, with 24 ps to spare at SS, so it cannot also cross the die to the register block in that cycle.
     - serious
     - Each rounding unit registers its overflow beside its result register, and the flag takes the OR of the eight registered reports, qualified by the valid flags, on the next edge (E135 for the last load).
     - Bench run ``saturation``: the set edge of every case, E31 to E135, held exactly; sign-off slack on the ECO's paths
   * - E3
     - A ``clk`` reset during a step: the overflow registers have no reset, so a stale overflow could set the flag after the reset ends.
     - moderate
     - The report is the overflow register ANDed with the unit's valid flag, which the lane's registered reset clears, and the flag itself is cleared by the ``clk`` reset.
     - Bench run ``saturation``: ``rst_n`` dropped in mid-step at six offsets around two set edges, the flag read back at once and two steps later
   * - E4
     - A ``STATUS`` read that meets the set edge could return a mixed or lost value if the flag reached the read data by another path than the other status bits.
     - minor
     - The flag enters the response register's next value in the access cycle like the other bits, so a read returns the flag as it stood before that edge, and the next read returns the new value.
     - Bench run ``saturation``: reads that straddle every set edge
   * - G1
     - 1.25 GHz grade: a step-interface input has 222 ps inside the block at SS, and must still meet hold at FF with 6 ps kept for the chip. Release 1.2's routed layout timed at 800 ps missed setup on ``step_gate[1]`` by 50.5 ps, with its register clocked 19.5 ps before the mean arrival and a long wire in front of it, and release 1.3 needed 98 hold buffers on the step inputs.
     - serious
     - The step registers are placed next to their pins. Their inputs' hold is repaired first and alone with the finest buffer, and the ECO times them from the reference registers that sign-off picks at each corner, takes their capture registers to SLVT where both checks gain, and spends their setup down to 0.5 ps for hold (runs record "1.25 GHz grade", fourth run).
     - Sign-off timing of the step ports at SS and FF in both modes; ``scripts/hold_buffers.tcl`` counts the step interface's hold buffers apart
   * - G2
     - 1.25 GHz grade: the restructured round stage decides overflow and the sign before the carry into bit 38 is known. A wrong choice for one value of that carry would pass every case that does not reach it, such as results exactly at 2^23 - 1 or -2^23 whose sum carries into bit 38, or ties whose half rounds across it.
     - serious
     - The old and new units are proved equivalent for every input pair. The model and the case generator add both rails, both exact limits and one LSB beyond, ties of both signs and both signs in every lane.
     - Bench run ``extremes`` (160 round targets); the round unit's testbench (limits, ties, carry-save rows that wrap); sign-off ``rtl`` and ``equiv``
   * - G3
     - 1.25 GHz grade: the SRAM has a typical view only, which at SS gives 218 ps from clock to output where the kit's own cells are 35% slower, so an S1 path or an SRAM write could pass in the flow and fail on silicon.
     - serious
     - Slow and fast views are estimated from the typical one by the kit's own standard-cell factors (``scripts/sram_views.py``), used by the flow and sign-off, still with the 10% derate.
     - Sign-off timing with the derived views; the SRAM read and write classes of ``flow/lib/path_classes.tcl``
   * - G4
     - 1.25 GHz grade: scan shift must stay at 100 MHz on both clocks. A shift constraint that took the new core period would time the chains at 800 ps and fill them with hold and setup repair they do not need.
     - minor
     - The shift mode keeps both clocks at 10 ns. Only the bound on crossings and reset inputs follows the core period.
     - Sign-off timing of the ``shift`` mode; ``scripts/scan_shift.sh``
   * - D1
     - Compact derivative: the first outline's spare plan puts its north row at 12 um from the core edge with a pitch of 24 um, and a base group is 4.0 um wide. On a core of 156 to 160 um a seventh group falls at 157.35 um and needs its row to reach 161.3 um, past the core edge, so placement stops. On 156 um or less the row holds six groups and the north-east corner lies 23 um from every spare flip-flop.
     - serious
     - The derivative lays its groups out from the outline: a column in the middle of each channel's free width, and the north row cut into seven equal slots of 22.4 um. Each group is centred on its place and moved along its own row only. The plan states its count (48 groups).
     - ``scripts/spare_cells.tcl`` on the derivative's placed and routed block (1 to 2% of the cell area, every register within 20 um of a spare flip-flop, every group inside one row, 48 groups); ``tests/levels/spare_group.sh`` fails a copy without one group
   * - D2
     - Compact derivative: the project's own checks forced the first outline's setup and 800 ps constraints, so the derivative's stage balance would be read at 800 ps against 80 ps, its spare cells against release 2.0's plan and its utilization against 53%. Pending rows carried no level, so one level's miss excused the other's.
     - serious
     - Every own script reads the level's setup, constraints and period, and its targets from the level's ``targets.tcl``. A script stops when the constraints' clock disagrees with the setup's period. Pending rows are keyed by level, and logs are kept by level.
     - ``tests/levels/floorplan_targets.sh``: the floorplan check fails the derivative's placed block with the first outline's targets and passes it with its own; the own checks of ``make signoff`` on the derivative
   * - D3
     - Compact derivative: sized for 65% from the routed cell area, (13,548 + 6,750) / 0.65 gives a core 158.7 um wide and a die of 32,190 um2, over the goal of 31,800 um2.
     - moderate
     - The core is sized from the goal: at most 156.67 um wide at the kept height, 156.6 um on the site grid, and a die of 159.3 x 199.53 um (31,784 um2). Utilization is then about 65% placed and 66% routed.
     - Sign-off's ``die_area_um2`` goal; ``scripts/check_floorplan.tcl`` on the placed block (65% +- 2) and the routed one (66% +- 2)
   * - D4
     - Compact derivative: the east channel cannot shrink in proportion. The shadow array of three flip-flops a row needs 12.5 um with its halo, and at the plan's proportions its leftmost flops land on ``u_coef_b1`` and its halo. Squeezing the lanes instead leaves them 75% dense and pushes the broadcast and preload registers into the north channel, 100 um from the lanes where MAC stages S1 and S4 start.
     - moderate
     - The shadow array holds two flip-flops a row (96 rows, 4.05 um wide). The lane channels keep 20 um inside their halos, the round stages and state store stay, and the west and east channels give up their width.
     - ``scripts/check_floorplan.tcl`` (no fixed cell or shadow flip-flop on a macro or halo; ``tests/levels/floorplan_targets.sh`` fails a copy with one in the halo of ``u_coef_b1``); ``scripts/stage_balance.tcl`` on the placed and routed block
   * - D5
     - Building both outlines from the main line would reopen release 2.0's closure with every change made for the derivative. The levels share the RTL, testbench and flow library, and the Makefile's glob ``constraints/sse_core_*.sdc`` also matched the derivative's constraints.
     - moderate
     - The main line builds the derivative (``LEVEL`` defaults to ``sse_core_compact``). Releases 2.0 and 1.3 are built from their own commits. The derivative's constraints lie in ``constraints/compact/``, and each level names its own files in the Makefile.
     - A clean ``make signoff`` of the main line (runs record "Release 3.0"); ``make base BASE_COMMIT=7545d1a`` (runs record "Release 2.0", section "Reproducibility")
   * - M1
     - Every grade from the main line: an all-level target sent every level into one build folder. The Makefile exported ``BUILD`` and ``DESIGN_JSON`` set with ``?=``, so a child ``make LEVEL=sse_core_1g25 signoff`` under a parent at the default level took the parent's folder and design file, three flows raced in one folder, and each configuration signed off a database built for another.
     - serious
     - Each level's make is given its setup, design file, build folder, configuration and sign-off folder on its command line (``scripts/signoff_levels.sh``), with the parent's make flags and level variables cleared. The Makefile sets them with ``:=``, so an exported value never reaches a level.
     - The all-level ``make signoff`` of release 3.1 from a clean clone, each level's log naming its folders, and figures that differ by level (runs record "Release 3.1")
   * - M2
     - ``make base`` of a level collided and broke older releases. Every level of a commit landed in ``build/base-C/sse_core/``, an exported ``LEVEL=sse_core`` stopped release 3.0's commit at its own level check, and an exported design file path broke commits without it.
     - serious
     - ``scripts/base.sh`` builds into ``build/base-COMMIT-LEVEL``, clears the parent's make flags, level variables and thread override for the inner make, and passes ``LEVEL`` only to a commit whose Makefile lists that level. Without ``LEVEL`` a commit builds its own default.
     - ``make base`` of each 3.1 level, equal to its release build byte for byte (runs record "Release 3.1"). ``make base`` of 6d6c8ff and b0973f2 with the new target was not run
   * - M3
     - A release at four threads and a ``make base`` at eight give different layouts, since the flow repeats only at its pinned count.
     - serious
     - The count stays pinned at eight in the shared setup. The all-level sign-off and ``make base`` clear ``FLOW_THREADS``, so no release or base build can override it. The compact level's closure is reopened wherever the flow library changes.
     - The ``make base`` byte comparison of M2
   * - M4
     - Three flows at once need about 57 GB at detailed routing against the machine's 47 GB, and three sign-off runs at ``-j 8`` beside them oversubscribe 15 cores, so one killed level would fail the whole target.
     - serious
     - At most two flows run at once, the sign-off runs follow one another as the flows finish, and the target names the level and the part (flow or sign-off) that failed.
     - The all-level ``make signoff`` of release 3.1, its time and the machine's peak memory in the runs record
   * - M5
     - The 800 ps closure counted on a gain that does not apply. The compact level's lower insertion came from one tree level less on the narrower die, and the 800 ps grade's binding paths are step inputs, budgeted from their port registers' own arrival. Global routing reads port-input setup about 21 ps low and hold within -6.7 to +11.1 ps of sign-off.
     - serious
     - No gain is expected. Global routing judges overflow and gross misses only, and the 800 ps level is judged after the ECO stage on extracted parasitics.
     - Sign-off of ``sse_core_1g25`` on the 3.1 build, with its worst step input paths at SS and FF (runs record "Release 3.1")
   * - M6
     - ``runs/signoff.csv`` held release 1.3's figures for ``sse_core``, 5.5% less wire than the same outline routes with today's RTL, outside the record check's band.
     - minor
     - The first-outline levels are new layouts, recorded from their release builds.
     - ``signoff run --record`` of each level on the release 3.1 build
   * - M7
     - With ``sse_core`` as the default, CI dropped the level self-tests, which ran only at the compact level.
     - minor
     - The level self-tests run at whatever level ``make test`` is given, with another outline's targets as the bad input, and the other levels' constraints get an early sign-off run on their synthesized netlists.
     - ``.ci/run`` on a clean checkout
   * - M8
     - ``constraints/sse_core_*.sdc`` matched all three levels, since ``sse_core`` is a prefix of the other names.
     - minor
     - Each level names its files exactly: ``flow/LEVEL/``, ``constraints/LEVEL/``, ``designs/LEVEL.json``, ``build/LEVEL/`` and ``signoff/LEVEL.toml``. The Makefile has no glob over levels.
     - The second all-level ``make signoff`` of release 3.1, which found every level's stages up to date and redid none; a change to one level's file alone was not tried
   * - M9
     - The releases table could read as if release 3.1 followed on from the masks of releases 1.3 and 2.0.
     - minor
     - The releases row says that the first-outline grades are new layouts on every layer, with no metal-only path from those masks, and that release 1.3's base still rebuilds from its commit.
     - README, releases row 3.1
