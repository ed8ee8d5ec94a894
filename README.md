# Kamnik-SSE solver core (`sse_core`)

`sse_core` is the switched-network state-space solver of a power-electronics hardware-in-the-loop chip. Each time the chip's timing unit strobes it, the core looks up the converter's topology from the gate word and the signs of chosen state currents, and advances a linear network of 16 states and 8 sources by one TR-BDF2 step with precomputed stage matrices. Eight four-stage multiply-accumulate lanes read their coefficients from four `fakeram7_2048x39` SRAMs, and the new state leaves the block as four 96-bit beats 141 cycles after the strobe. The block is a flat ASAP7 macro, loaded over APB3 and fed sources by a valid/ready stream. Release 2.0 is its 1.25 GHz grade (800 ps), a drop-in for release 1.3, which stays the 1.125 GHz grade (889 ps) with the same outline, pins and cycle timing.

![Routed layout of sse_core](doc/layout.png)

The picture shows the routed block of release 2.0 (die 194.4 x 199.5 um): the four SRAMs stand on the south edge, the lanes of each array fill the channel between its two SRAMs, and the state store lies in the centre channel.

## Targets and results

Release 2.0, the 1.25 GHz grade, was built from a clean clone of commit fbb4b24 with an empty build folder by `make signoff`, which ended in **SIGNOFF PASS** for `signoff/sse_core_1g25.toml` with 28 checks passed and none open, every own check passing (the lock is not applicable outside the project's workspace, and `signoff lock` passes in it). During the build the clone was advanced to 7545d1a, which only removes the hold buffer row from `signoff/pending`. The same clone then ran `make views`, `make view-checks`, `signoff run --release`, `signoff run --record` and the DRC draws of seeds 11, 12 and 13 (runs record "Release 2.0"). Figures come from that build unless the last column names a project script. Timing figures that involve the SRAMs rest on their estimated slow and fast views.

| Target | Specification or goal | Release 2.0 (1.25 GHz) | Source |
|---|---|---|---|
| Sign-off at SS, TT and FF, both modes | SIGNOFF PASS | PASS, 28 checks | signoff |
| Setup at SS, 800 ps, 5% OCV, 27 ps uncertainty | slack 0 or more | +3.3 ps (`u_regs.sram_address[3]` to `u_regs.response_data[8]`); step inputs +7.6 ps | signoff slack |
| Hold at FF, both modes | +6 ps kept for the chip | +6.8 ps (`step_gate[7]` into its register; `step_strobe` +7.3 ps) | signoff slack |
| Step interface | 578 ps outside, 222 ps inside | met | signoff slack, clocks |
| Step time, strobe to last beat | at most 151 cycles | 141 cycles, every step | signoff bench |
| Bit-exact results | every step, `STATUS` included | every run, on the RTL and both netlists | signoff bench, gatesim |
| Equivalence | layout equals RTL | proved | signoff equiv, rtl |
| Power on the sustained workload at 800 ps | at most 52.7 mW (goal) | 48.93 mW | signoff power, goals |
| Cell area with spares | at most 7,010 um2 (goal) | 6,753.3 um2 | signoff placement, goals |
| Hold buffers | at most 800 (goal), the step interface's counted apart | 482 (69 on the step interface), 46.8 um2 | `scripts/hold_buffers.tcl` |
| Outline | 38,780 to 38,790 um2 | 38,789 um2 (194.4 x 199.53 um) | signoff goals |
| Cells | at most 98,000 | 48,564 synthesized | signoff size |
| Static IR drop | at most 2% per rail | pass | signoff ir |
| DRC, LVS, routing, crossings | clean | pass (default draw and seeds 11, 12, 13) | signoff |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100%, 100%; 29 of 30 and 20 of 20 | signoff coverage, mutants |
| SLVT share | at most 32% | 0.68% | `scripts/vt_share.tcl` |
| MAC stage balance, routed | within 80.0 ps | 68.7 ps | `scripts/stage_balance.tcl` |
| Register fanout | at most 24 loads | at most 19 | `scripts/register_fanout.tcl` |
| Scan | every flip-flop but the spares on a chain, every chain shifts | 7,132 flip-flops on 8 chains, none off; the 74 spare flops off | `scripts/scan_shift.sh` |
| Spare cells | 1 to 2% of the cell area, every register within 20 um of a spare flop | 77.65 um2 (1.16%), worst register 17.8 um from one | `scripts/spare_cells.tcl` |
| Clock tree | | mean insertion 334.2 ps at SS and 194.4 ps at FF, skew 114.9 ps at SS over every clock pin | `scripts/clock_report.tcl` |
| LEF pins equal release 1.3's | names, order, layers, shapes | equal: 290 pins compared, 0 differences (`make view-checks`) | `scripts/views/lef_pins.py` |

Release 1.3 keeps its own table of figures in the runs record "Release 1.3": setup +24.2 ps at 889 ps, hold +7.0 ps, 45.21 mW, 6,678.2 um2, 626 hold buffers. The first build of release 2.0 (eee283e) missed hold at FF (+5.7 ps) and the hold buffer goal (837); the runs record "Release 2.0" keeps its figures.

## Releases

The repository carries no tags, so each release is recorded here by its commit. A release is rebuilt from a clean checkout of its commit with an empty `build/` folder: `git checkout COMMIT`, then `make signoff`, `make views` and `make view-checks`. The routed database alone, as the start of a metal-only ECO and of sign-off's `[frozen]` check, is rebuilt from any checkout by `make base BASE_COMMIT=COMMIT`, which extracts the commit into `build/base-COMMIT/source/` and builds `build/base-COMMIT/sse_core/10_final.odb`, `.def` and `.gds` there. For release 1.2 such a build gave the same routed DEF and database, byte for byte, as the release's own clean build. From release 1.3 on, `make signoff` itself runs `make base` for release 1.2 and builds the ECO on it, so a checkout of 1.3 rebuilds the base and the change together.

| Version | Commit | Signed off by | What changed |
|---|---|---|---|
| 1.0 | 043776c | clean `make signoff` (SIGNOFF PASS, 28 checks) and `signoff run --release` on that commit; runs record "Closure pass" | first release of the block and its views |
| 1.1 | 1a5ec0b | clean `make signoff` (SIGNOFF PASS, 28 checks) and `signoff run --release` on that commit; runs record "Release 1.1" | hold repair after global routing only, scan chains reordered by clock leaf, the ungated registers' tree balanced to the mean arrival: hold buffers from 8,296 to 614, cell area from 7,157.9 to 6,596.8 um2, power from 45.89 to 44.97 mW. RTL, testbench and limits unchanged |
| 1.2 | b0973f2 | clean `make signoff` (SIGNOFF PASS, 28 checks) and `signoff run --release` on that commit; runs record "Release 1.2" | base layers for metal-only ECOs: 49 groups of spare cells (714 cells, 74 flip-flops, 77.7 um2), placed and fixed by the flow, and minimum timing models beside the maximum ones. RTL, testbench, limits, outline, pin order and routed layers unchanged |
| 1.3 | 14b019b | clean `make signoff` (SIGNOFF PASS, 29 checks, frozen and equivalence among them) and `signoff run --release` on that commit; runs record "Release 1.3" | `STATUS.saturated` (bit 4) by a metal-only ECO on the routed base of release 1.2: 36 spare cells (9 flip-flops) taken, 143 nets rerouted on M1 to M7, no cell added, removed, moved or resized. The RTL and testbench change is a patch in `eco/` on the frozen sources; limits, outline, pins and views' ports unchanged. Built as the base of b0973f2 (`make base`), the ECO stage and the synthesis of the patched RTL |
| 2.0 | 7545d1a (built from fbb4b24) | clean `make signoff` (SIGNOFF PASS, 28 checks, every own check passing), `make views`, `make view-checks`, `signoff run --release`, `--record` and the DRC draws of seeds 11 to 13 on that clone; runs record "Release 2.0" | the 1.25 GHz grade (800 ps): the saturation flag folded into the RTL, the round stage restructured, the SRAM's slow and fast views estimated, the step registers at their pins, the shadow buffer at the east pins, hold repaired with the kit's delay cells and the ECO timing port inputs from sign-off's reference registers. Outline, pins, cycle timing and spare cells as in 1.3, which stays the 1.125 GHz grade and is built from its own commit |

## Status

Release 2.0 passes sign-off at 800 ps and meets every target of the grade. Its step inputs keep a window of about 14 ps between setup at SS and hold at FF, because their budget leaves 222 ps inside the block: the ECO spends their setup for hold and may leave it as low as 0.5 ps (7.6 ps in this build). The placed stage balance in `make test` reads 96.2 ps against 80 ps (the routed block meets it), as its row in `signoff/pending` says. The build's detailed routing differed from that of the fourth 800 ps run, whose inputs were the same and whose global routing was identical, so a rebuild may land a few picoseconds either way; both signed off.

Release 1.3 still builds from its commit: a clean clone checked out at 14b019b ran `make signoff`, which rebuilt release 1.2's base by `make base` and the ECO on it, and ended in SIGNOFF PASS with 29 checks and every own check passing, at release 1.3's figures (setup +24.2 ps, hold +7.0 ps, 6,678.2 um2, 45.21 mW). The weaknesses carried over are listed in the runs records and the integration notes: the SRAM views are estimates, and the lane clock-gate mutant survives sign-off's draw.

## Using it

The test command is

    make test

It runs the model's checks, the unit benches of the MAC lane (with its open clock gate that must be caught) and of the round stage, the four-state reset simulation, `signoff` on the testbench (lock, design, bench, coverage and mutants), the flow through detailed placement with the floorplan check and the early sign-off run, and the stage-balance, SLVT, scan shift and spare cell checks on that placed database. It took under 16 minutes from a clean clone with an empty HOME on this machine (15 cores), run with four flow threads beside a sign-off. `make signoff` builds the release: the whole flow into `build/sse_core/` (`make final`), then the sign-off of `signoff/sse_core_1g25.toml` into `build/signoff/sse_core_1g25/` and the project's own checks. It runs every check and then fails if sign-off ends in FAIL or ERROR, or if an own check fails that `signoff/pending` does not list. It took 65 minutes from a clean checkout of release 2.0 with an empty build folder, beside other runs. On such a build, `make correlation` times the final database under each stage's parasitics against the sign-off run, and `STOP_AFTER_GROUTE=1 make route` ends a trial at global routing with its setup paths by class (`flow/lib/path_classes.tcl`). `scripts/path_classes.tcl` gives the same table for any saved database.

The SRAM's slow and fast timing views are estimates that `scripts/sram_views.py` derives from the kit's typical view into `build/sse_core/sram_views/` (`make sram-views`, which synthesis and sign-off need). No kit file is copied into the repository.

The hand-off views are built and checked with

    make views
    make view-checks

`make views` writes the GDS, the abstract LEF, the routed netlist, the SDC of both modes, maximum and minimum Liberty timing models and SPEF at the slow (SS) and fast (FF) corners, each corner in a session of its own, and copies of the sign-off run's reports into `build/sse_core/views/`. `make view-checks` compares the LEF, the GDS, the netlist and SPEF timing and the Liberty arcs with the final database and the sign-off run, and the LEF's pins with those of release 1.3. The integration notes describe the views.

Release 1.3, the 1.125 GHz grade, is built from its own commit: `git checkout 14b019b`, then `make signoff`, which rebuilds the routed base of release 1.2 and applies the metal-only ECO. The routed database of any earlier release is rebuilt from this checkout by `make base BASE_COMMIT=COMMIT` (for example b0973f2 for release 1.2), which extracts that commit into `build/base-COMMIT/source/` and builds it there with its own flow.

The project needs these tools, all installed on the machine: `signoff` (the sign-off command, whose verdict alone signs the block off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | Top-level testbench and the SRAM model used in simulation |
| `model/` | Bit-exact reference model and the case generator |
| `tests/` | Generated cases, the unit benches of the lane and the round stage, the scan and four-state benches, the pin table of release 1.3's LEF |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | Tcl flow library (`lib/`) and the block's setup, floorplan, preplacement, clock, spare cell and ECO files |
| `scripts/` | The project's own checks, the view checks in `scripts/views/`, the SRAM view generator, the path classes, and the metal ECO's net finder and layer comparison |
| `signoff/` | The sign-off configuration of the 1.25 GHz grade (`sse_core_1g25.toml`), the specification's limits of both grades and the pending list |
| `doc/` | Specification, interface, design review, integration notes, verification |
| `runs/` | Table of runs and a record of each run that decided something |
