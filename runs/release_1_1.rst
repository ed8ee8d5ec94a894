Release 1.1
===========

Release 1.1 recovers the area and power that release 1.0 spent on hold repair. It changes the physical implementation only. The RTL, the testbench and the specification's limits are those of release 1.0, and the project's configuration gains two goals, cell area at most 6,700 um2 and power below release 1.0's 45.89 mW. Figures below name the run that gave them.

Release 1.0 as the baseline
---------------------------

The baseline is the closure build of commit c6ec501, whose design files are those of release 1.0 (commit 043776c) and whose clean rebuild gave the same routed DEF. Its sign-off run is the one in ``runs/signoff.csv`` before this pass. Hold buffers were counted by ``scripts/hold_buffers.tcl``, which follows each buffer named ``hold*`` through any further hold buffers and logic to the register, SRAM or port inputs that it guards, and classes it by those endpoints. A buffer whose endpoints fall in several classes counts as mixed.

.. list-table::
   :header-rows: 1

   * - Hold buffers by class
     - Buffers
     - Endpoints guarded
   * - Scan inputs
     - 7,581
     - 5,942
   * - Step interface
     - 116
     - 147
   * - Source stream
     - 2
     - 399
   * - APB (``pclk`` registers)
     - 85
     - 142
   * - SRAM inputs
     - 58
     - 176
   * - Other register inputs
     - 99
     - 8,237
   * - Mixed
     - 355
     -
   * - All
     - 8,296
     - 15,043

The "other" endpoints are nearly all the scan enable pins behind one buffer on ``scan_en``, and 659 buffers reach their registers through logic. All 8,296 are ``BUFx2_ASAP7_75t_R`` (0.0729 um2), 604.8 um2 together. The closure record gave 0.087 um2 a buffer and 730 um2, which was wrong, and the buffers are 84% of the growth from 6,450 um2 placed to 7,158 um2 routed, not all of it.

.. list-table::
   :header-rows: 1

   * - Figure, release 1.0
     - Value
     - Source
   * - Cell area, cells
     - 7,157.9 um2, 56,959
     - sign-off placement
   * - Power on the sustained workload (TT)
     - 45.89 mW: internal 25.76, switching 7.55, leakage 0.58; clock 3.95, sequential 9.09, combinational 8.13, SRAMs 24.72
     - sign-off power
   * - Hold buffers' power
     - 0.93 mW
     - sign-off's ``power/instances.tsv``, summed by the script
   * - Clock tree power
     - 3.95 mW in 515 cells (501 buffers and inverters, 14 clock gates)
     - the same
   * - Mean ``clk`` insertion, SS / TT / FF
     - 287.1 / 214.4 / 173.7 ps
     - sign-off clocks
   * - Clock skew at SS, port registers' spread, clock slew
     - 64.5 ps, 33.2 ps, 40.3 ps
     - sign-off clocks
   * - Setup at SS (func)
     - +19.2 ps, ``step_gate[8]`` into ``u_step_if.gate[8]``
     - sign-off slack
   * - Hold at FF (func and shift)
     - +7.8 ps, a lane register into ``u_state_store.stage_data[78]``/SI
     - sign-off slack

Where the hold buffers came from
--------------------------------

The clock tree stage inserted 6,806 hold buffers for 6,302 endpoints under its 20 ps margin, and global routing 242 more. Four causes were found, each measured on the baseline's databases.

**The stage estimates.** The new ``make correlation`` times the final database under each stage's parasitics (``scripts/correlation/stage_timing.tcl``) and compares every endpoint with sign-off's ``sta.tsv`` (``scripts/correlation/compare.py``). The tree stage's estimate is taken on the final netlist, so that only the parasitics differ. For endpoints with less than 60 ps of sign-off slack, the gap (estimate minus sign-off, ps) was:

.. list-table::
   :header-rows: 1

   * - Check, endpoints
     - Tree stage p1 / p50 / p99 / max
     - Global route
     - Routed (flow's extraction)
   * - Hold FF, shift paths (7,123)
     - -10.8 / +0.3 / +8.6 / +15.0
     - -4.9 / +1.1 / +7.5 / +14.9
     - 0.0 / 0.0 / 0.0 / +0.4
   * - Hold FF, register to register (5,164)
     - -12.9 / -0.2 / +14.8 / +26.0
     - -5.3 / +1.6 / +9.9 / +21.0
     - 0.0 / 0.0 / 0.0 / 0.0
   * - Hold FF, from a port (237)
     - -2.8 / +8.0 / +31.1 / +33.9
     - -8.0 / +6.6 / +20.5 / +23.5
     - 0.0 / +0.4 / +0.4 / +0.4
   * - Hold FF, to a port (108)
     - -1.3 / +3.3 / +12.8 / +14.5
     - +0.6 / +4.9 / +12.6 / +13.9
     - -0.4 / -0.4 / 0.0 / 0.0
   * - Setup SS, register to register (91)
     - -23.4 / -11.6 / +4.7 / +4.7
     - -46.8 / -31.0 / -11.4 / -11.4
     - 0.0 / 0.0 / 0.0 / 0.0
   * - Setup SS, from a port (39)
     - -45.9 / -33.6 / -1.9 / -1.9
     - -43.4 / -30.8 / +1.7 / +1.7
     - +0.4 / +0.4 / +0.4 / +0.4

A positive hold gap means the estimate reads more hold than sign-off. The tree stage's estimate erred both ways by 11 to 34 ps, so its repair buffered endpoints that hold at sign-off and could still leave misses. The estimates put every ``clk`` register 42 to 46 ps later at SS and 25 to 27 ps later at FF than routed, which cancels between registers, and the rest of the gap comes from the clocks of single branches and from wire delays of long nets.

**Scan neighbours on different clock leaves.** Chains were stitched by location after global placement, before the tree existed. Of the 7,115 neighbour pairs of the final netlist, 3,442 shared a clock leaf net, 2,368 shared a clock gate but not a leaf, and 1,305 crossed gates. Their routed clocks at FF and their hold without the buffers' delay:

.. list-table::
   :header-rows: 1

   * - Neighbours
     - Pairs
     - Capture minus launch clock, median / p99 of the magnitude
     - Hold under 8 ps / under 12 ps without buffers
   * - On one leaf
     - 3,442
     - 0.2 / 2.6 ps
     - 1 / 31
   * - One gate, two leaves
     - 2,368
     - 1.2 / 20.3 ps
     - 176 / 913
   * - Two gates
     - 1,305
     - 10.7 / 38.7 ps
     - 173 / 337

So a shift path between two flops of one leaf needs no hold buffer, and nearly every one of the 5,942 buffered scan inputs followed a change of leaf.

**The register tree.** The tree builder hangs the 1,039 ungated registers, the port registers among them, on a tree of their own behind six delay buffers from the clock port, balanced against the 14 clock gates and their subtrees. Routed, those registers came 19.2 ps after the mean arrival at SS and 13.7 ps at FF, and the step interface's ``gate`` registers 26.8 and 21.0 ps after it, on a long leaf wire at the west edge. Every input port then needed its hold buffers at FF. The tree stage's estimate, taken on its own database, put them 16.7 and 8.3 ps after the mean, and the ``gate`` registers 33.6 and 23.4 ps. Global routing read 41.1 and 30.8 ps for those, about 14 and 10 ps later than routed, which is where the worst setup path's seven buffers came from. The closure record's figure of a 70 ps late branch was not reproduced by these sessions, which measure midway between early and late arrival as sign-off does.

**The SDC before the parasitics.** The tree and routing stages read the SDC before their parasitics, so the port budgets counted from a reference register picked on other arrivals, the fault that the closure pass had mended in the ECO stage.

What changed
------------

- **Scan chains by clock leaf.** The clock tree stage now reorders each chain once the tree is built (``flow/lib/scan_restitch.tcl``). A chain keeps its flops and ports, so the lengths stay balanced (1,004 to 1,005 flops, and 90 on ``pclk``), and the flops of one leaf net follow each other, leaves in the order of the placement walk. The 7,115 pairs now change leaf 507 times in all, against 3,673 before.
- **Hold repair after global routing only.** The tree stage repairs slew, capacitance and setup, and no longer hold. Global routing repairs hold to 12 ps, which is the 6 ps that the block keeps for the chip's flat timing and about the 99th percentile of its estimate's error on shift paths and register paths (table above). The ECO stage, timed on its extraction, slows cells until hold reaches 7 ps, the same 6 ps and 1 ps for its own gap to sign-off. The reasons stand in ``flow/sse_core/setup.tcl`` and ``flow/sse_core/eco.tcl``.
- **The source stream's inputs.** Global routing read them up to 27 ps high, far more than any other class, so they are repaired to 33 ps there, by lowering their minimum input budget by the difference during hold repair only.
- **The register tree.** After setup repair at the tree stage, delay buffers leave the chain ahead of the ungated registers' tree until the estimate puts those registers within half a buffer of the mean at SS (``flow/lib/clock_balance.tcl``). Measured just after the tree was built, the offset read 12 ps less than on the repaired and legalized tree, so it is measured there.
- **The SDC after the parasitics.** The tree and routing stages read the SDC after their estimates, as the ECO stage does.
- **Setup in the ECO.** The ECO may take cells to SLVT on paths under 20 ps at SS as long as their hold stays at 7 ps or more. It was added for the step interface's inputs, whose hold buffers cost 28 ps at SS for 10 ps at FF.
- **Stage balance in the ECO.** Paths into a MAC stage that lies more than 83.9 ps (the band less 5 ps) below the best stage's worst slack go to SLVT while hold keeps 7 ps. The stage list moved to ``flow/sse_core/mac_stages.tcl``, which ``scripts/stage_balance.tcl`` reads too. Run 3 below shows why it was needed.

Attempts
--------

Every attempt started from the placed database of release 1.0 (synthesis to detailed placement do not read the changed settings) and was judged at global routing before detailed routing. Slacks are sign-off's, in ps, from a whole run on each routed block.

.. list-table::
   :header-rows: 1

   * - Run
     - What it added
     - At global routing
     - Hold buffers
     - Cell area (um2)
     - Power (mW)
     - Setup SS
     - Hold FF
     - Verdict
   * - 1
     - leaf order, hold after global routing (12 ps, ECO 7 ps), SDC after parasitics
     - 373 endpoints, 634 buffers
     - 634
     - 6,597.3
     - 44.97
     - +18.6
     - -3.0
     - FAIL (slack, record)
   * - 2
     - the register tree balanced (one of six delay buffers removed)
     - 361 endpoints, 603 buffers
     - 603
     - 6,596.0
     - 44.97
     - +30.3
     - +4.8
     - record failed only
   * - 3
     - the stream inputs' 33 ps margin, the ECO's setup goal
     - 378 endpoints, 614 buffers
     - 614
     - 6,596.8
     - 44.96
     - +21.0
     - +7.0
     - PASS with ``--record``
   * - 3, ECO again
     - the ECO's stage balance step
     -
     - 614
     -
     -
     - +21.0 (flow)
     - +7.0 (flow)
     - stage spread 82.0 ps

Run 1 missed hold on ``src_data[63]`` into ``u_source_buffer.committed`` (-3.0 ps at FF), which global routing had read at +18.6 ps, and setup at SS on ``step_gate[7]``, whose path carried seven hold buffers (+18.6 ps). The stream input's gap is a long net from the pin's buffer to the logic, which global routing estimated at 17.5 fF and 31 ps against 10.1 fF and 14 ps routed, and a reference register 4.4 ps apart. The step inputs' buffers came from the register tree's offset above.

Run 2 removed one delay buffer, which put the ungated registers 8.1 ps after the mean at SS and 6.5 ps at FF (from 19.2 and 13.7), and the step interface's ``gate`` registers 14.7 and 12.8 ps after it (from 26.8 and 21.0). Setup rose to +30.3 ps, but the stream input stayed short at +4.8 ps, since global routing still read it 22.7 ps high.

Run 3 repaired the stream inputs to 33 ps at global routing, which took 11 more buffers, and ended with +7.0 ps of hold at FF in both modes and +21.0 ps of setup at SS, on a register-block flag into a state store clock gate's enable. Sign-off passed, and ``signoff run --record`` on that block wrote ``runs/signoff.csv``. Among the own checks the MAC stage balance failed, with a spread of 148.4 ps: S1 460.9, S2 312.4, S3 409.4 and S4 378.9 ps of slack. S1 gained 53 ps because its broadcast registers are among the ungated ones, now clocked earlier, and the worst S2 path (``s1_one_q[7]`` into ``s2_row_q[2][17]`` in lane 0's second array) lost 24 ps. Its launch register is clocked 40 ps after its capture register by two leaves of one gated tree, as in release 1.0, and its clock to output rose from 94 to 106 ps, because its scan neighbour now lies further away. Only three S2 endpoints lay more than 88.9 ps below S1. The ECO now takes cells on such paths to SLVT while hold keeps 7 ps. On run 3's routed block that swapped 36 cells and gave a spread of 82.0 ps (S2 378.9 ps), with setup and hold unchanged.

The hold buffer count was seen to fail on a bad input. ``tests/cases/hold_buffers/spoil.tcl`` wrote a copy of the baseline database with the output of ``hold3689`` disconnected, and the script stopped on it with "hold buffer hold3689 drives no net" and FAIL, exit status 1. It also fails on a missing database, a file that is no database, a power file that can't be read or lacks a hold buffer, and a bar that is no number. On the baseline itself it counted 8,296 against the bar of 2,000 and ended in FAIL. ``scripts/correlation/compare.py`` fails on a missing table of either side, and ``make correlation`` failed once when two sessions stopped early (a variable of the clock file was missing), before the script was mended.

Correlation after
-----------------

``make correlation`` on the release build (commit 1a5ec0b), against its own sign-off run, for endpoints with less than 60 ps of sign-off slack (ps, estimate minus sign-off, p1 / p50 / p99 / max):

.. list-table::
   :header-rows: 1

   * - Check, endpoints
     - Tree stage
     - Global route
     - Routed (flow's extraction)
   * - Hold FF, shift paths (7,122)
     - -3.8 / +0.3 / +5.4 / +17.4
     - -2.2 / +0.8 / +5.3 / +15.3
     - 0.0 / 0.0 / 0.0 / 0.0
   * - Hold FF, register to register (5,262)
     - -14.1 / -0.3 / +14.7 / +22.4
     - -4.3 / +1.6 / +9.5 / +18.8
     - 0.0 / 0.0 / 0.0 / 0.0
   * - Hold FF, from a port (161)
     - -7.2 / +2.1 / +26.9 / +28.3
     - -11.5 / +3.4 / +28.8 / +30.4
     - -1.2 / -1.2 / 0.0 / 0.0
   * - Hold FF, to a port (106)
     - -0.6 / +2.9 / +12.7 / +14.8
     - +1.2 / +4.5 / +12.8 / +14.3
     - 0.0 / +1.2 / +1.2 / +1.2
   * - Setup SS, register to register (107)
     - -26.0 / -9.9 / +28.5 / +55.2
     - -49.1 / -35.2 / +0.6 / +4.4
     - 0.0 / 0.0 / 0.0 / 0.0
   * - Setup SS, from a port (35)
     - -43.7 / -14.4 / -3.4 / -3.4
     - -45.6 / -30.5 / +0.3 / +0.3
     - -2.7 / -2.7 / -2.7 / -2.7

Shift paths now read within 5 ps at the 99th percentile at both stages, against 8.6 and 7.5 ps before, since neighbours share a leaf. Port inputs still read up to 30 ps high at global routing, which is why the source stream keeps its own margin. The routed column reads port paths up to 2.7 ps low, because the ECO session counts port budgets from one reference register for both corners. That side is safe, and the ECO's 1 ps for its gap covers only the other side.

The register tree against its routed arrival, midway between early and late, ps after the mean of all ``clk`` registers:

.. list-table::
   :header-rows: 1

   * - Registers
     - Release 1.0, tree stage / global route / routed (SS)
     - Release 1.1 (run 2, same tree), global route / routed (SS)
     - Release 1.1 routed (FF)
   * - 1,039 ungated
     - +16.7 / +21.0 / +19.2
     - +8.3 / +8.1
     - +6.5
   * - Step interface ``gate``
     - +33.6 / +41.1 / +26.8
     - +28.6 / +14.7
     - +12.8

Release 1.1
-----------

Commit 1a5ec0b was cloned afresh and built with an empty build folder:

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make signoff``
     - exit 0 in 62 minutes: "SIGNOFF PASS sse_core: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults", every own check passing (stage balance 82.0 ps, 614 hold buffers, SLVT 0.32%, fanout at most 20, 8 chains shifting)
   * - ``make views``, ``make -k view-checks``
     - exit 0; LEF and GDS 0 mismatches, timing gaps 0.00 ps in all eight mode, corner and check rows, Liberty arcs within 2 ps
   * - ``signoff run signoff/sse_core.toml --release``
     - exit 0 in 11 minutes with six jobs: "SIGNOFF PASS sse_core: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults", the record check passing against run 3's ``runs/signoff.csv``
   * - ``signoff run signoff/sse_core.toml --record``
     - exit 0: "SIGNOFF PASS sse_core: 27 passed; not applicable: ..., record", which wrote the ``runs/signoff.csv`` committed with this record

The clone lies outside the project's workspace, so sign-off found no lock there, and ``signoff lock`` passed in the workspace on the same files. ``--release`` refuses ``--record`` in the same run, so the record was written in a run of its own. The routed figures equal those of run 3 apart from the 36 cells that the stage step took to SLVT.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
     - Target
   * - Hold buffers (``scripts/hold_buffers.tcl``)
     - 8,296 (scan 7,581, step interface 116, APB 85, SRAM 58, other 99, stream 2, mixed 355)
     - 614 (scan 313, step interface 97, APB 43, SRAM 35, other 49, stream 12, mixed 65)
     - at most 2,000
   * - Hold buffer area
     - 604.8 um2
     - 44.8 um2
     -
   * - Cell area, cells
     - 7,157.9 um2, 56,959
     - 6,596.8 um2, 49,261
     - at most 6,700 um2
   * - Power (func, TT, sustained workload)
     - 45.89 mW
     - 44.97 mW
     - below 45.89 mW
   * - Setup at SS
     - +19.2 ps
     - +21.0 ps
     - at least +19.2 ps
   * - Hold at FF, func and shift
     - +7.8 ps
     - +7.0 ps
     - at least +6 ps
   * - Mean ``clk`` insertion SS / TT / FF
     - 287.1 / 214.4 / 173.7 ps
     - 284.0 / 212.2 / 172.0 ps
     -
   * - Clock skew at SS, port registers' spread, clock slew
     - 64.5, 33.2, 40.3 ps
     - 57.3, 23.9, 40.6 ps
     - spread at most 44.5 ps, slew at most 60 ps
   * - MAC stage spread
     - 72.7 ps
     - 82.0 ps
     - at most 88.9 ps
   * - SLVT share
     - 0.24%
     - 0.32%
     - at most 32%
   * - Static IR drop VDD / VSS
     - 0.94% / 0.84%
     - 0.92% / 0.82%
     - at most 2%

The 0.92 mW saved, by sign-off's breakdown: combinational power fell from 8.13 to 7.23 mW and internal from 25.76 to 25.13 mW, switching from 7.55 to 7.26 mW, clock from 3.95 to 3.93 mW, and leakage stayed at 0.58 mW. The hold buffers' own share fell from 0.93 to 0.04 mW, so nearly all of the saving is theirs, and the rest comes from the shorter routed wire (284.9 against 297.1 mm).

Not done and still open
-----------------------

- The step interface's inputs carry 97 hold buffers, about six a bit, because global routing reads their registers' clock about 14 ps late at SS and 10 ps at FF on a long leaf wire. Setup there keeps more than 21 ps, so it was left.
- Port inputs read up to 30 ps high at global routing (long nets from the pin's buffer), which the source stream's own margin covers. The cause in the estimate of those nets was not found.
- The leaf order lengthens some scan wires, which loads their flops' outputs: one S2 launch register gained 12 ps of clock to output. The order within a leaf follows the placement walk and not the shortest tour.
- The scan-in ports' hold reads 8 to 13 ps high at global routing, covered by the ECO.
- The stage balance needed the ECO's stage step because S1 gained from the clock balance. Its placed figure stays in ``signoff/pending``.
- The SRAM views are typical only, the timing models give no minimum clock to output, and the lane clock-gate mutant survives sign-off's draw, as in release 1.0.
- Only one DRC draw (the default) was run on release 1.1, against four on release 1.0.
