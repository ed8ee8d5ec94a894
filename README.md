# Kamnik-SSE solver core (`sse_core`)

`sse_core` is the switched-network state-space solver of a power-electronics hardware-in-the-loop chip. Each time the chip's timing unit strobes it, the core looks up the converter's topology from the gate word and the signs of chosen state currents, and advances a linear network of 16 states and 8 sources by one TR-BDF2 step with precomputed stage matrices. Eight four-stage multiply-accumulate lanes read their coefficients from four `fakeram7_2048x39` SRAMs, and the new state leaves the block as four 96-bit beats 141 cycles after the strobe. The block is a flat ASAP7 macro at 1.125 GHz (889 ps), loaded over APB3 and fed sources by a valid/ready stream. Release 1.3 adds a sticky saturation flag to `STATUS`, built in metal alone on the base layers of release 1.2.

![Routed layout of sse_core](doc/layout.png)

The picture shows the routed block of release 1.3 (die 194.4 x 199.5 um): the four SRAMs stand on the south edge, the lanes of each array fill the channel between its two SRAMs, and the state store lies in the centre channel.

## Targets and results

The block is **signed off** at release 1.3: the clean `make signoff` of the release commit 14b019b, which rebuilds the routed base of release 1.2, applies the metal-only ECO and signs it off against the patched RTL, ended in SIGNOFF PASS with 29 checks passed and none open, the frozen and equivalence checks among them (the lock is not applicable outside the project's workspace, and `signoff lock` passes in it). Every project check passed on the same database (`make own-checks`). Figures come from that run, whose design `signoff run --record` recorded in `runs/signoff.csv`, and the runs record "Release 1.3" holds both, unless the last column names a project script. Timing figures that involve the SRAMs rest on their typical-only Liberty view and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Sign-off at the slow and fast corners | SIGNOFF PASS | PASS, every mode at SS, TT and FF | signoff |
| Metal-only ECO on release 1.2 | no cell added, removed, moved or resized; base layers, ports, pins, outline, clock tree, M8, M9, V7 and V8 as in the base | 0, 0, 0, 0; all kept; 143 nets rerouted on M1 to M7 | signoff frozen |
| Equivalence | the layout equals the patched RTL | 7,132 registers and 133 outputs proved against its synthesis and against the RTL | signoff equiv, rtl |
| Step time, strobe to last beat | at most 151 cycles | 141 cycles, every step of the sustained run | signoff bench |
| Bit-exact results | every step | every step of the sustained run and of every other run, `STATUS` included, on the RTL and both netlists | signoff bench, gatesim |
| Setup at SS, 889 ps, 5% OCV | slack 0 or more | +24.2 ps (a lane's accumulator register into its rounding unit); +53.9 ps on the ECO's worst path | signoff slack; ECO stage |
| Setup at TT and FF | slack 0 or more | +120.2 ps, +166.9 ps | signoff slack |
| Hold at FF | slack 0 or more, 6 ps kept for the chip | +7.0 ps in both modes (a state store preload register into a scan input); +24.3 ps on the ECO's worst path | signoff slack; ECO stage |
| Step interface budget | 578 ps in and out | met, port registers within 26.1 ps of the mean clock arrival (at most 44.5) | signoff slack, clocks |
| Clock tree | slew at most 60 ps (TT) | 44.5 ps; mean insertion 283.4 ps at SS, 171.7 ps at FF; skew 98.7 ps at SS over every clock pin, 68.4 ps over the functional registers (the spare flops arrive up to 36 ps late) | signoff clocks, `scripts/clock_report.tcl` |
| Slew, capacitance, fanout | Liberty limits | no pin over | signoff electrical |
| Static IR drop | at most 2% per rail | 0.92% (VDD), 0.82% (VSS) | signoff ir |
| Power | below release 1.0's 45.89 mW (project goal) | 45.21 mW on the sustained workload, 24.7 mW of it in the SRAMs (estimate), 0.10 mW in the spare cells | signoff power, goals |
| Cell area | at most 6,700 um2 (project goal), unchanged by the ECO | 6,600.5 um2 without the spare cells, 6,678.2 um2 with them | signoff placement, goals |
| Hold buffers | at most 2,000, unchanged by the ECO | 626 | `scripts/hold_buffers.tcl` |
| DRC | no marker beyond a stock block's | none in the default draw and in the draws of seeds 11, 12 and 13, 84 of 420 windows each | signoff drc |
| LVS, routing, crossings | clean | pass | signoff |
| Outline | 38,780 to 38,790 um2 | 38,788.6 um2 (194.4 x 199.53 um) | signoff goals |
| Cells (planned size) | about 49,000, at most 98,000 | 48,274 synthesized from the patched RTL (46,481 logic cells, 7,132 flip-flops), 50,001 placed and routed with the spare cells | signoff size, placement |
| Coverage, mutants | 90% lines and branches; 85% and 70% of mutants | 100%, 100%; 29 of 30 and 20 of 20 | signoff coverage, mutants |
| Utilization at RTL freeze | 53% | 53.5% placed, 54.1% routed | `scripts/check_floorplan.tcl`, signoff placement |
| Spare cells | 1 to 2% of the cell area, every register within 20 um of a spare flop | 714 cells in 49 groups, 77.65 um2 (1.18%), 74 flip-flops, worst register 18.2 um from one; 36 taken by the ECO as its table lists, the other 678 at their planned places, FIRM, inputs tied, outputs open | `scripts/spare_cells.tcl` |
| Timing models | maximum and minimum at SS and FF, within 2 ps or 2% of flat timing | every compared arc within 0.7 ps; each pair read by OpenSTA with early paths on the minimum model; the abstract LEF equals release 1.2's byte for byte | `make view-checks` |
| SLVT share | at most 32% | 0.32% | `scripts/vt_share.tcl` |
| MAC stage balance | within 88.9 ps | 78.7 ps (123.7 ps on the placed database of `make test`, listed in `signoff/pending`) | `scripts/stage_balance.tcl` |
| Register fanout | at most 24 loads | none over, at most 21 | `scripts/register_fanout.tcl` |
| Scan | every chain shifts | 8 chains, 7,123 flip-flops, no miss; the spare flops, and so the 9 flops of the ECO, on none | `scripts/scan_shift.sh` |
| No unknown output after reset | none | none in 200 cycles | `scripts/four_state.sh` |

## Releases

The repository carries no tags, so each release is recorded here by its commit. A release is rebuilt from a clean checkout of its commit with an empty `build/` folder: `git checkout COMMIT`, then `make signoff`, `make views` and `make view-checks`. The routed database alone, as the start of a metal-only ECO and of sign-off's `[frozen]` check, is rebuilt from any checkout by `make base BASE_COMMIT=COMMIT`, which extracts the commit into `build/base-COMMIT/source/` and builds `build/base-COMMIT/sse_core/10_final.odb`, `.def` and `.gds` there. For release 1.2 such a build gave the same routed DEF and database, byte for byte, as the release's own clean build. From release 1.3 on, `make signoff` itself runs `make base` for release 1.2 and builds the ECO on it, so a checkout of 1.3 rebuilds the base and the change together.

| Version | Commit | Signed off by | What changed |
|---|---|---|---|
| 1.0 | 043776c | clean `make signoff` (SIGNOFF PASS, 28 checks) and `signoff run --release` on that commit; runs record "Closure pass" | first release of the block and its views |
| 1.1 | 1a5ec0b | clean `make signoff` (SIGNOFF PASS, 28 checks) and `signoff run --release` on that commit; runs record "Release 1.1" | hold repair after global routing only, scan chains reordered by clock leaf, the ungated registers' tree balanced to the mean arrival: hold buffers from 8,296 to 614, cell area from 7,157.9 to 6,596.8 um2, power from 45.89 to 44.97 mW. RTL, testbench and limits unchanged |
| 1.2 | b0973f2 | clean `make signoff` (SIGNOFF PASS, 28 checks) and `signoff run --release` on that commit; runs record "Release 1.2" | base layers for metal-only ECOs: 49 groups of spare cells (714 cells, 74 flip-flops, 77.7 um2), placed and fixed by the flow, and minimum timing models beside the maximum ones. RTL, testbench, limits, outline, pin order and routed layers unchanged |
| 1.3 | 14b019b | clean `make signoff` (SIGNOFF PASS, 29 checks, frozen and equivalence among them) and `signoff run --release` on that commit; runs record "Release 1.3" | `STATUS.saturated` (bit 4) by a metal-only ECO on the routed base of release 1.2: 36 spare cells (9 flip-flops) taken, 143 nets rerouted on M1 to M7, no cell added, removed, moved or resized. The RTL and testbench change is a patch in `eco/` on the frozen sources; limits, outline, pins and views' ports unchanged. Built as the base of b0973f2 (`make base`), the ECO stage and the synthesis of the patched RTL |

## Status

The block is signed off at its targets at release 1.3. Nothing is open in sign-off. One project row stays in `signoff/pending`: the stage balance measured on the placed database in `make test` reads 123.7 ps against the 88.9 ps bar, with ideal clocks and placement parasitics, on the flow of the patched RTL, while the routed block, which the bar applies to, meets it. The weaknesses that remain are listed in the runs records "Release 1.3" and "Release 1.2" and in the integration notes. The main ones are the SRAMs' typical-only timing views, the nine flip-flops of the ECO, which are on no scan chain, the 59 nets (41 of them clock nets) that the detailed router rewired although the ECO did not touch them, the step interface's inputs, which still carry 98 hold buffers because the global-route estimate reads their registers' clock about 10 ps late, and the sign-off mutant of a lane clock gate that no port shows, which the lane's unit bench catches instead.

The RTL is frozen, as the runs record "Second full pass and RTL freeze" says, and the outline is fixed at 194.4 x 199.53 um (core 191.7 x 196.83 um), derived in the specification. The changes that followed the freeze, each for a report named in its commit, add copies of high-fanout lane and preload flags. The functional change of release 1.3 stays a patch in `eco/` on the frozen RTL and testbench, so that `rtl/` and `tb/` still build the base.

## Using it

The test command is

    make test

It runs the model's checks, the unit benches of the MAC lane (with its open clock gate that must be caught) and of the round stage, the four-state reset simulation, `signoff` on the testbench (lock, design, bench, coverage and mutants), the flow through detailed placement with the floorplan check and the early sign-off run, and the stage-balance, SLVT, scan shift and spare cell checks on that placed database. It took CI_MINUTES minutes from a clean checkout with an empty HOME on this machine (15 cores). `make signoff` builds the release: the whole flow into `build/sse_core/` (`make final`), then the sign-off of `signoff/sse_core_1g25.toml` into `build/signoff/sse_core_1g25/` and the project's own checks. It runs every check and then fails if sign-off ends in FAIL or ERROR, or if an own check fails that `signoff/pending` does not list. It took SIGNOFF_MINUTES minutes from a clean checkout of release 2.0 with an empty build folder. On such a build, `make correlation` times the final database under each stage's parasitics against the sign-off run, and `STOP_AFTER_GROUTE=1 make route` ends a trial at global routing with its setup paths by class (`flow/lib/path_classes.tcl`). `scripts/path_classes.tcl` gives the same table for any saved database.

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
