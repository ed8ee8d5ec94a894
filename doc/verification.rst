Verification
============

The core is checked against a bit-exact reference model written in Python from the specification. The model's generator writes test cases into ``tests/cases/``, and the self-checking top-level testbench loads each case into the core through its ports, runs the steps and compares every beat with the model's result.

Testbench runs
--------------

The testbench ``tb/sse_core_tb.sv`` was written from the interface document, apart from the RTL. It drives the ports only, reads a case, loads it over APB, releases the halt and checks every beat against the model. The runs are chosen by ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - Case
     - What it checks
   * - ``workload``
     - workload
     - 64 steps back to back with topology changes, two table misses and source updates in flight, every step bit-exact and within 151 cycles. It prints ``FIGURE step_cycles`` and gives the activity for power. ``pclk`` runs at 10 ns.
   * - ``apb``
     - short
     - Every register's reset value and readback, both SRAM halves, unmapped addresses and read-only registers, ``prdata`` and ``pslverr`` outside ``pready``
   * - ``extremes``
     - extremes
     - Saturation both ways in ``xg``, ``hh`` and ``x'``, rounding ties at -0.5, -1.5 and +0.5 LSB, the largest coefficients and states, then the round points of every rounding unit in both stages
   * - ``lookup``
     - lookup
     - Priority of overlapping entries, disabled entries, a catch-all entry, misses and the sticky miss bit
   * - ``reload``
     - reload
     - A topology loaded twice with different values, read back and stepped
   * - ``halt``
     - stream
     - Halt in mid-step, protected accesses refused while running and served when idle, strobes while halted neither starting a step nor counted
   * - ``stream``
     - stream
     - Partial updates, a last beat on the strobe's own edge, ``src_ready`` low while an update waits, the update applied at once while halted
   * - ``staging``
     - short
     - SRAM word halves: a lone high half, a high half for another word, a refused low half, a replaced low half, and 24 other accesses between two halves
   * - ``reset_clk``
     - short
     - ``rst_n`` alone in mid-traffic at its minimum length, the state it clears, and a sweep of its release over a ``pclk`` cycle with a transfer set up on the first or second edge after it
   * - ``reset_apb``
     - short
     - ``presetn`` alone in mid-traffic, steps and stream unaffected, the first transfer after it served
   * - ``reset_both``
     - short
     - Both resets from a random start state, and ``rst_n`` asserted in each ``clk`` cycle of an SRAM write's handshake
   * - ``saturation``
     - saturation
     - ``STATUS.saturated`` from release 1.3: every lane of both arrays saturated both ways, results exactly at 0x7FFFFF and 0x800000 that leave it clear, its set edge, clears before, on and after that edge, writes that leave it, ``presetn``, and ``rst_n`` between and in mid-step. ``pclk`` runs at exactly four ``clk`` periods.

All eleven runs take about 4 s of simulation together in Verilator. In the mutation run of the closure pass (``signoff --only lock,design,bench,coverage,mutants``), coverage was 100% of lines (476 of 476) and of branches (177 of 177). The benches caught 29 of 30 of the mutants drawn over all modules and 20 of 20 in control logic, and one more mutant was proved equivalent and replaced in the draw.

Round points
~~~~~~~~~~~~

The ``extremes`` case ends with 15 steps on a second topology (topology 14) that is loaded by the first block of its ``reload.hex``. Row i of ``xg`` and ``hh`` is ``x[i]`` plus or minus one source in the fraction bits, and row i of ``x'`` is ``hh[i]`` plus half of ``xg[i ^ 8]`` minus one LSB of another ``xg`` in the other half. In each step one half of the states lies at or near the limits, and the other half is set so that its ``xg`` is -1, 0 or 1. Each step reloads all 16 states, so its sums do not depend on the step before. The generator picks the steps from random candidates, the best of 200 each time, until each of the eight rounding units has seen the points below in stage 1 and in stage 2 (160 in all). It fails if any point is missing.

.. list-table::
   :header-rows: 1

   * - Point
     - Accumulator sum (without the 2^14 preload)
   * - Largest sum at 0x7FFFFF, and one LSB past it
     - (2^23 - 1) x 2^15 + 2^14 - 1, then + 2^14
   * - Smallest sum at 0x800000, and one LSB past it
     - -2^38 - 2^14, then -2^38 - 2^14 - 1
   * - Rails
     - Any sum that rounds outside the 24-bit range, each way
   * - Ties
     - Fraction bits exactly 2^14, above 0 and below 0
   * - Signs
     - A positive and a negative result

The model's own test (``model/test_model.py``) checks the round function at the same points and checks that the generated case reaches all 160. With rounding changed to half down in a copy of the model, four of its twelve tests failed.

Round unit testbench
~~~~~~~~~~~~~~~~~~~~

``tests/unit/sse_round_sat_tb.sv`` drives ``sse_round_sat`` through its ports alone and holds every cycle to ``sat24(((acc_sum + acc_carry) mod 2^48) >>> 15)``, with the sum taken as signed. It gives 133 directed values, each as six carry-save pairs: one row alone, a random split, and splits with one row at the top or bottom of the signed range or wrapping past 2^48. The values are the limits and one LSB past them, the ends of the 48-bit range, ties up to 14 whole values of both signs with one LSB either side, and small values of both signs. Each of ``load[4:1]`` is then raised alone to check that only its quarter of ``result`` changes (``load[1]`` for bits 5 to 0 up to ``load[4]`` for bits 23 to 18), and about 17,000 random pairs follow, with gaps and resets. ``result_valid`` must follow ``load[0]`` by one edge, and ``saturation`` must be high exactly when ``result_valid`` is and the value loaded was out of range. Where the five copies of ``load`` differ, ``saturation`` is checked only to be low when ``load[0]`` was. The unit acts on ``rst_n`` one edge late, so the bench puts no load in the first cycle after a reset. ``tests/unit/run_round_sat.sh`` runs it for seeds 1 to 3 in ``make unit-check`` and takes ``RTL_DIR`` to run it on another copy of the RTL.

The MAC lane bench adds 114 directed rows that reach the same points through the products, the preload or both, and it now checks the round unit's ``saturation`` as well. Because it drives only the lane's inputs, these rows stay valid wherever the 48-bit add is split between S4 and the round stage.

Both benches were run on broken copies of the round unit, each the unit wrapped so that its body is unchanged. The round unit bench failed on all four: rounding half down (one LSB taken off every value), ``saturation`` also raised at exactly 0x7FFFFF, ``load[1]`` and ``load[2]`` swapped, and rows added as signed values and clamped instead of wrapping. The lane bench failed on the first two.

Saturated flag
~~~~~~~~~~~~~~

Release 1.3 added ``STATUS.saturated`` as a patch on the frozen RTL, with its testbench change as a second patch that adds the ``saturation`` run. From release 2.0 both are part of ``rtl/`` and ``tb/``, and the testbench is the one of release 1.3. The model reports which rounding units saturate in each step, and the generator writes that into ``saturated.hex`` beside each case. Every run then holds bit 4 of each ``STATUS`` read to the model's flag, except while a step that may saturate is running or ``rst_n`` is low, so a flag stuck at either value fails the runs that read it.

The interface gives the set edge in ``clk`` edges, but a read of ``STATUS`` takes 20 ``clk`` edges at the run's clock ratio and samples the register somewhere within them. The ports alone therefore place the set edge only within one read: the flag must be clear in a read that ends before the set edge and set in one that starts after it. To hold the edge itself, the run locks ``pclk`` to four ``clk`` periods with a fixed phase, so that every access reaches ``clk`` logic with the same delay. We measure the read delay from ``STATUS.busy``, which rises on E1 and falls on E141, and the write delay from the halt, since an update that waits is copied on the edge after a halt takes effect. With these delays, reads show the flag clear after the edge before the set edge and set after the set edge, for each of the 16 topologies, and clears are placed on the edge before, on and after it. This rests on two assumptions: a read samples every bit of ``STATUS`` on one edge, and a write to ``STATUS`` acts as late as a write to ``CTRL``. The same placement checks that ``STATUS.miss`` stays set when its clear meets E1 of a step that misses.

The twelve runs take about 6 s of simulation, 2 s of it in ``saturation``, most of which loads the 16 topologies. On the RTL of release 2.0, with the restructured round stage (``make bench-check``, ``signoff run signoff/sse_core_1g25.toml --only lock,design,bench,coverage,mutants``), coverage was 100% of lines (492 of 492) and of branches (185 of 185), and the benches caught 29 of 30 mutants over all modules and 20 of 20 in control logic, with the same survivor as below. Four more mutants were proved equivalent and replaced in the draw, three of them in the round stage's prefix, where a stuck bit cannot change the sum. Of the drawn mutants in the round stage, ``extremes`` caught the overflow check stuck at 1 and a stuck generate bit of the top prefix, ``staging`` a flipped bit of the overflow compare, and ``saturation`` a unit's report stuck at 0.

Known gaps
----------

The survivor is a lane's clock gate with its test enable stuck at 1, so the gate is always open. The lane then loads its registers while idle, but its stage flags load 0 and its accumulator is reloaded at the start of every row, so no port shows a difference. Only power does. Sign-off's testbench drives the ports alone, because sign-off rejects a bench that reaches inside the design by a hierarchical name or a ``bind``, and it simulates the mutants on the design flattened into one module. The mutant therefore stays a survivor of sign-off's draw.

The better test for it is in the MAC lane unit bench (``tests/unit/sse_mac_lane_tb.sv``, run by ``make unit-check``). From the specification's rule for when a lane's clock runs, the bench counts the pulses of the lane's gated clock on every edge where the gate should be open and over every idle stretch, and pauses of 1 to 16 cycles are placed between rows and steps so that there are idle stretches to see. ``tests/unit/run_mac_lane.sh`` then runs the bench once more with ``tests/cases/mutants/sse_clock_gate_open.sv``, a gate whose test enable is tied high, and fails unless that run fails with the idle-pulse message. In the closure pass seed 1 saw 172 idle stretches with no pulse on the real gate, and 1,076 idle pulses with the open gate. The bench never raises ``scan_en``, so the test-enable term of the rule is not exercised there.

The case format carries no reads or expected errors, so the testbench checks the refusals, the staging rule and the reset outcomes itself, from the interface document. Verilator runs in two states, so the bench's checks for X are not seen to fail there. The four-state reset check (``scripts/four_state.sh``, Icarus) covers the outputs after reset instead. With ``+verilator+rand+reset+2`` an assertion of the sequencer fires at time 0, before reset has acted. ``signoff`` does not use that option.

The project's own checks, each run by ``make test`` or ``make signoff``, judge the sign-off level that they are given (``LEVEL``). ``make signoff`` runs them on every level, and ``make test`` on the default level, ``sse_core``. Each reads the level's setup, constraints and period, and its targets from ``targets.tcl`` in the level's flow folder. The two first-outline levels share their targets (``flow/first_outline/targets.tcl``), so only the period moves their stage balance bar. A row in ``signoff/pending`` that excuses an own check names its level (``sse_core_1g25/stage_balance_placed``), and the checks' logs go to ``build/own/LEVEL/``.

.. list-table:: Own checks by level
   :header-rows: 1

   * - Check
     - ``sse_core``
     - ``sse_core_1g25``
     - ``sse_core_compact``
   * - Utilization, placed and routed (``scripts/check_floorplan.tcl``)
     - 53% and 54%, within 3 points
     - 53% and 54%, within 3 points
     - 65% and 66%, within 2 points
   * - Outline
     - die 194.4 x 199.53 um
     - die 194.4 x 199.53 um
     - die 159.3 x 199.53 um
   * - MAC stage spread (``scripts/stage_balance.tcl``)
     - 88.9 ps
     - 80.0 ps
     - 88.9 ps
   * - Spare groups (``scripts/spare_cells.tcl``)
     - 49, 1 to 2% of the cell area, 20 um reach
     - 49, 1 to 2% of the cell area, 20 um reach
     - 48, 1 to 2% of the cell area, 20 um reach
   * - Hold buffers (``scripts/hold_buffers.tcl``)
     - at most 800
     - at most 800
     - at most 800
   * - SLVT share, register fanout, scan
     - 32%, 24 loads, 8 chains
     - 32%, 24 loads, 8 chains
     - 32%, 24 loads, 8 chains

The level self-tests run in ``make test`` at whatever level it is given. ``tests/levels/floorplan_targets.sh`` runs the floorplan check on the level's placed block with another outline's targets (the compact outline's for the first-outline levels, the first outline's for the compact level), where it must fail on utilization and outline, on a copy with a shadow flop moved into a halo, where it must fail, and with the level's own targets, where it must pass. ``tests/levels/spare_group.sh`` runs the spare check on a copy without one group, which must fail and count one group less. Both share their helpers in ``tests/levels/common.sh``. ``make test`` also runs sign-off's early checks on the other two levels' synthesized netlists, so that every level's constraints are held to its limits.

.. list-table:: Targets by level
   :header-rows: 1

   * - Target
     - Compact derivative (889 ps)
     - First outline, 1.25 GHz (800 ps)
   * - MAC stage balance, 10% of the period
     - 88.9 ps
     - 80.0 ps
   * - Utilization, placed and routed
     - 65% and 66%, +- 2
     - 53% and 54%, +- 3
   * - Die
     - 159.3 x 199.53 um
     - 194.4 x 199.53 um
   * - Spare groups
     - 48
     - 49
   * - Hold buffers
     - at most 800
     - at most 800


.. list-table::
   :header-rows: 1

   * - Script
     - Target
   * - ``scripts/four_state.sh``
     - No control output unknown after reset, in Icarus with four states
   * - ``scripts/scan_shift.sh``
     - A pattern shifted through every chain of the netlist arrives after exactly the chain's length
   * - ``scripts/stage_balance.tcl``
     - Worst slacks of the four MAC stages within 10% of the period of one another
   * - ``scripts/register_fanout.tcl``
     - No datapath register drives more than 24 loads, clones named
   * - ``scripts/vt_share.tcl``
     - SLVT at most 32% of the standard cells
   * - ``scripts/clock_report.tcl``
     - Utilization, clock skew and insertion delay at SS and FF
   * - ``scripts/check_floorplan.tcl``
     - Utilization, outline, keep-outs (no fixed cell on a macro or its halo), pin edges and layers, macro orientation, routing layers and chains of the placed and the routed design
   * - ``scripts/hold_buffers.tcl``
     - At most 800 hold buffers, counted by the class of endpoint that each guards, with their area and their power from sign-off's run
   * - ``scripts/spare_cells.tcl``
     - Spare cells against their plan: count and area by cell (1 to 2% of the cell area), every register within 20 um of a spare flop, each spare at its planned place and FIRM, gates and ties dont_touch, every input tied to a spare tie cell, no output loaded, every spare flop clocked from the ``clk`` tree and on no scan chain, and the spares' power from sign-off's run; given a metal ECO's table (``ECO_TABLE``, as release 1.3's build gave it), each spare that the ECO took is connected exactly as the table lists, and the spares left are counted by type and region

The requirements also list flat timing across a hierarchy. The block is flat, so no such check arises here. Each script was seen to fail on a bad input (a missing database, a broken copy of a design or netlist; for ``scripts/hold_buffers.tcl`` a copy of the database with one hold buffer's output cut, made by ``tests/cases/hold_buffers/spoil.tcl``, and for ``scripts/spare_cells.tcl`` a copy with one spare flop moved by a site and one spare gate's input left open, made by ``tests/cases/spare_cells/spoil.tcl``, which it failed with three faults, and a copy of release 1.3's database with one input of a taken spare put back on its tie net, made by ``tests/cases/spare_cells/eco_spoil.tcl``, which it failed with two faults), and ``scripts/own_check.sh`` holds each verdict to ``signoff/pending``. ``scripts/views/lef_pins.py`` compares the abstract LEF's pins (names, order, direction, use, layers and shapes) with the table of release 1.3's LEF in ``tests/cases/views/``, and failed on a copy of the LEF with ``step_gate[0]`` moved by one track and on copies with two west pins (``step_gate[0]`` and ``step_gate[2]``) or two north pins (``scan_in[0]`` and ``scan_in[1]``) swapped (``make view-checks-self-test``). Each swapped pair shares a layer, so only the pins' places tell it apart. For the compact derivative it compares the north pins by order, layer and shape only (``--respaced-edges north``). A LEF written from the derivative's floorplan database passed, and copies of it with either pair swapped failed. The timing view check holds the functional SDC's ``clk`` period to the level's setup and to the sign-off run, and failed when release 2.0's views were given the derivative's setup (``clk is 800 ps in the SDC, 889 ps in the setup``). ``scripts/eco_taps.py`` is no check either: it lists the nets of a netlist that carry given functions of its registers, by simulation, for the ECO's table, and it exits with an error when a function has no net or its draws never vary. Equivalence in sign-off proves the result. ``make correlation`` is no check. It compares the flow's timing at each stage with sign-off's, endpoint by endpoint, for the runs record, and it fails when a session or a report is missing.

Case files
----------

Each case is a folder ``tests/cases/NAME/`` written by ``model/gen_cases.py``. The folders ``tests/cases/mutants/`` (the open clock gate of the lane unit check), ``tests/cases/views/`` (a spoiled SDC for the view checks' self-test), ``tests/cases/hold_buffers/`` and ``tests/cases/spare_cells/`` (scripts that spoil a database for the hold buffer count and the spare cell check) are written by hand, and the generator's check leaves them out. Every file holds 32-bit hexadecimal words, one a line, for ``$readmemh``.

``load.hex`` lists APB writes as pairs of lines, the address and then the data, and ends with the address ``FFFFFFFF``. It sets ``SELECT``, the table, the states and the SRAM words, each SRAM word as its low half followed by its high half. ``reload.hex``, where present, holds further blocks of writes in the same form, each ending with ``FFFFFFFF``.

``steps.hex`` holds one record of 40 words for each step and ends with a word ``FFFFFFFF`` in place of a record.

.. list-table::
   :header-rows: 1

   * - Word
     - Contents
   * - 0
     - [15:0] gate word
   * - 1
     - [2:0] number n of source beats (0 to 4) that must be committed before this step's strobe; [8] apply the next block of ``reload.hex`` before this step, with the core halted and idle
   * - 2 to 9
     - source beats 0 to 3, each as ``src_data[31:0]`` then ``src_data[63:32]``; the last of the n beats has bit 63 set
   * - 10
     - expected lookup: [3:0] topology, [8] miss
   * - 11 to 26
     - expected x'[0] to x'[15], sign-extended to 32 bits
   * - 27 to 34
     - the active sources u[0] to u[7] that the step uses, sign-extended
   * - 35 to 39
     - 0

The expected values assume that the n beats of a step are the only beats sent between the previous strobe and this one, and that the previous step has ended before the strobe.

``saturated.hex`` holds one word for each record of ``steps.hex``, in the same order, and ends with ``FFFFFFFF``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - [5:0]
     - round register loads with a saturated result, bit 0 for E30 up to bit 5 for E134
   * - [15:8]
     - rounding units that saturate, bit 4a + k for lane k of array a (A = 0, B = 1)
   * - [16], [17]
     - a result above the range, a result below it
