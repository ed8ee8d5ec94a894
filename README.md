# Kamnik-SSE solver core (`sse_core`)

`sse_core` is the switched-network state-space solver of a power-electronics hardware-in-the-loop chip. Each time the chip's timing unit strobes it, the core looks up the converter's topology from the gate word and the signs of chosen state currents, and advances a linear network of 16 states and 8 sources by one TR-BDF2 step with precomputed stage matrices. Eight four-stage multiply-accumulate lanes read their coefficients from four `fakeram7_2048x39` SRAMs, and the new state leaves the block as four 96-bit beats 141 cycles after the strobe. The block is a flat ASAP7 macro, loaded over APB3 and fed sources by a valid/ready stream.

The specification's grade runs `clk` at 1.125 GHz (889 ps) on the first outline, 194.4 x 199.53 um at 53% utilization. Two more grades share its RTL and cycle timing: 1.25 GHz (800 ps) on the same outline and pins, and the compact derivative at 889 ps on 159.3 x 199.53 um. From release 3.1 the main line builds all three as the sign-off levels `sse_core`, `sse_core_1g25` and `sse_core_compact`, with one flow library.

![Routed layout of sse_core](doc/layout.png)

The picture shows the routed block of the specification's grade in release 3.1 (die 194.4 x 199.5 um): the four SRAMs stand on the south edge, the lanes of each array fill the channel between its two SRAMs, the state store and the round stages lie in the centre channel, the shadow buffer stands beside the stream pins on the east edge, and the north channel holds the APB slave, the register block and the topology table. `doc/layout_sse_core_1g25.png` and `doc/layout_sse_core_compact.png` show the other two levels.

## Targets and results

Release 3.1 was built from a clean clone of commit 89b24c3 with an empty build folder by one `make signoff` over the three levels (runs record "Release 3.1"). That run signed off every level but failed sign-off's `record` check on the two first-outline levels, whose rows in `runs/signoff.csv` were still release 1.3's and 2.0's. The rows were renewed from the build by `signoff run --record`, the clone was advanced to 4b80741, which changes no flow input, and `make signoff` rebuilt nothing and ended in "make signoff: PASS sse_core sse_core_1g25 sse_core_compact", each level with **SIGNOFF PASS** and 28 checks passed and every own check passing (the lock is not applicable outside the project's workspace, and `signoff lock` passes in it). `signoff run --release` then passed on each level, and the DRC draws of seeds 11, 12 and 13 on `sse_core`. Figures come from that build unless the last column names a project script. Timing figures that involve the SRAMs rest on their estimated slow and fast views. The compact level's layout equals release 3.0's byte for byte, so its figures are release 3.0's.

| Target | Specification or goal | `sse_core`, 889 ps | `sse_core_1g25`, 800 ps | `sse_core_compact`, 889 ps | Source |
|---|---|---|---|---|---|
| Sign-off at SS, TT and FF, both modes | SIGNOFF PASS | PASS, 28 checks | PASS, 28 checks | PASS, 28 checks | signoff |
| Setup with 5% OCV and 27 ps uncertainty | slack 0 or more at SS, TT and FF | +30.8 / +125.8 / +168.4 ps | +19.9 / +72.2 / +99.3 ps | +22.3 / +145.3 / +183.4 ps | signoff slack |
| Hold at FF, both modes | +6 ps kept for the chip | +6.4 ps | +7.0 ps | +7.0 ps | signoff slack |
| Step, stream and APB budgets | 578 ps, 400 ps and 4.0 ns outside the block | met | met | met | signoff slack, clocks |
| Step time, strobe to last beat | at most 151 cycles | 141 cycles | 141 cycles | 141 cycles | signoff bench |
| Bit-exact results, `STATUS` included | every step | RTL and both netlists | RTL and both netlists | RTL and both netlists | signoff bench, gatesim |
| Equivalence | layout equals RTL | proved | proved | proved | signoff equiv, rtl |
| Die | first outline 38,780 to 38,790 um2; compact at most 31,800 um2 | 38,788.6 um2 | 38,788.6 um2 | 31,785.1 um2 | signoff placement, goals |
| Utilization, placed and routed | 53% and 54% (compact 65% and 66%) | 53.5% and 54.3% | 54.3% routed | 65.9% and 66.4% | `scripts/check_floorplan.tcl` |
| Power on the sustained workload | goal 46.1 mW at 889 ps, 52.7 mW at 800 ps | 45.28 mW | 48.86 mW | 45.21 mW | signoff power, goals |
| Cell area with spares | goal 6,890 um2 (7,010 at 800 ps) | 6,725.1 um2 | 6,748.5 um2 | 6,710.7 um2 | signoff placement, goals |
| Hold buffers | goal at most 800 | 524 (115 on the step interface) | 448 (51) | 409 (85) | `scripts/hold_buffers.tcl` |
| Cells | at most 98,000 | 48,234 synthesized | 48,564 | 48,234 | signoff size |
| Static IR drop, VDD and VSS | at most 2% per rail | 0.76% and 0.68% | 1.16% and 0.84% | 0.80% and 0.67% | signoff ir |
| DRC, LVS, routing, crossings | clean | pass | pass | pass | signoff |
| Coverage, mutants | 90% lines and branches; 85% and 70% | 100%, 100%; 29 of 30 and 20 of 20 | the same | the same | signoff coverage, mutants |
| SLVT share | at most 32% | 0.61% | 0.60% | 0.26% | `scripts/vt_share.tcl` |
| MAC stage spread, routed | within 10% of the period | 80.1 ps (88.9) | 70.6 ps (80.0) | 54.2 ps (88.9) | `scripts/stage_balance.tcl` |
| Register fanout | at most 24 loads | 21 | 19 | 21 | `scripts/register_fanout.tcl` |
| Scan | every flip-flop but the spares on one of 8 chains, every chain shifts | 7,132 flip-flops, none off | 7,132, none off | 7,132, none off | `scripts/scan_shift.sh` |
| Spare cells | 1 to 2% of the cell area, every register within 20 um of a spare flop | 49 groups, 1.17%, 17.8 um | 49 groups, 1.16%, 17.8 um | 48 groups, 1.14%, 17.8 um | `scripts/spare_cells.tcl` |
| Routed wire length | reported | 302,879 um | 300,716 um | 308,372 um | signoff routing |
| Clock tree, `clk` at SS | reported | mean 325.0 ps, skew 99.3 ps | mean 335.1 ps, skew 98.7 ps | mean 305.2 ps, skew 114.9 ps | `scripts/clock_report.tcl` |
| LEF pins | equal to the replaced release's | equal to release 1.3's: 290 pins, 0 differences | equal to release 2.0's (which are 1.3's): 290 pins, 0 differences | equal to release 3.0's: 290 pins, 0 differences, north pins respaced in order | `scripts/views/lef_pins.py` |

The worst paths of the 3.1 build at sign-off:

    sse_core          setup/func/SS  +30.8 ps  u_regs.sram_high to u_state_store.u_x_gate.u_icg/ENA
                      hold/func/FF    +6.4 ps  u_step_if.step_state_data[95] to u_state_store.broadcast_a[27]/SI
    sse_core_1g25     setup/func/SS  +19.9 ps  u_step_if.step_state_data[78] to step_state_data[78] (output)
                      hold/func/FF    +7.0 ps  u_regs.sram_write_data[11] to u_coef_a1.u_macro/wd_in[11]
    sse_core_compact  setup/func/SS  +22.3 ps  u_regs.source_index[1] to u_state_store.u_x_gate.u_icg/ENA
                      hold/func/FF    +7.0 ps  u_topo_lookup.topology[3] to u_coef_a1.u_macro/addr_in[10]

## Releases

The repository carries no tags, so each release is recorded here by its commit. From release 3.1 a release is rebuilt from a clean checkout of its commit with an empty `build/` folder by `make signoff`, which builds and signs off every level, then `make views` and `make view-checks` for each level (`LEVEL=...`). Releases up to 3.0 build the one level of their time from their own commits (the first outline up to release 2.0, the derivative in 3.0). From release 1.3 on, a checkout of 1.3 rebuilds release 1.2's base by `make base` and the ECO on it together.

The routed database of one level, as the start of a metal-only ECO and of sign-off's `[frozen]` check, is rebuilt from any checkout by `make base BASE_COMMIT=COMMIT [LEVEL=LEVEL]`. It extracts the commit into `build/base-COMMIT-LEVEL/source/` and builds `build/base-COMMIT-LEVEL/LEVEL/10_final.odb`, `.def`, `.v` and `.gds` with the commit's own flow, and writes their hashes beside them. A commit with levels builds the level given or its own default, and one from before levels builds its only design (give `LEVEL=sse_core_1g25` for release 2.0's 7545d1a, so that the folder is named for its grade). For release 3.1, `make base BASE_COMMIT=89b24c3 LEVEL=L` gave each level's release DEF, database and netlist byte for byte. Releases 1.2 (b0973f2) and 3.0 (6d6c8ff) gave theirs with the target of their time, and were not rebuilt with this one. For release 2.0 it gives the layout of the fourth 800 ps run, not the release build's, because that flow's mirroring pass broke ties in an order that followed the build's environment (runs record "Release 2.0", section "Reproducibility"), so no metal-only ECO can start from release 2.0's masks.

| Version | Commit | Signed off by | What changed |
|---|---|---|---|
| 1.0 | 043776c | clean `make signoff` (SIGNOFF PASS, 28 checks) and `signoff run --release` on that commit; runs record "Closure pass" | first release of the block and its views |
| 1.1 | 1a5ec0b | clean `make signoff` (SIGNOFF PASS, 28 checks) and `signoff run --release` on that commit; runs record "Release 1.1" | hold repair after global routing only, scan chains reordered by clock leaf, the ungated registers' tree balanced to the mean arrival: hold buffers from 8,296 to 614, cell area from 7,157.9 to 6,596.8 um2, power from 45.89 to 44.97 mW. RTL, testbench and limits unchanged |
| 1.2 | b0973f2 | clean `make signoff` (SIGNOFF PASS, 28 checks) and `signoff run --release` on that commit; runs record "Release 1.2" | base layers for metal-only ECOs: 49 groups of spare cells (714 cells, 74 flip-flops, 77.7 um2), placed and fixed by the flow, and minimum timing models beside the maximum ones. RTL, testbench, limits, outline, pin order and routed layers unchanged |
| 1.3 | 14b019b | clean `make signoff` (SIGNOFF PASS, 29 checks, frozen and equivalence among them) and `signoff run --release` on that commit; runs record "Release 1.3" | `STATUS.saturated` (bit 4) by a metal-only ECO on the routed base of release 1.2: 36 spare cells (9 flip-flops) taken, 143 nets rerouted on M1 to M7, no cell added, removed, moved or resized. The RTL and testbench change is a patch in `eco/` on the frozen sources; limits, outline, pins and views' ports unchanged. Built as the base of b0973f2 (`make base`), the ECO stage and the synthesis of the patched RTL |
| 2.0 | 7545d1a (built from fbb4b24) | clean `make signoff` (SIGNOFF PASS, 28 checks, every own check passing), `make views`, `make view-checks`, `signoff run --release`, `--record` and the DRC draws of seeds 11 to 13 on that clone; runs record "Release 2.0" | the 1.25 GHz grade (800 ps): the saturation flag folded into the RTL, the round stage restructured, the SRAM's slow and fast views estimated, the step registers at their pins, the shadow buffer at the east pins, hold repaired with the kit's delay cells and the ECO timing port inputs from sign-off's reference registers. Outline, pins, cycle timing and spare cells as in 1.3, which stays the 1.125 GHz grade and is built from its own commit |
| 3.0 | 096fae4 (built from 6d6c8ff) | clean `make signoff` (SIGNOFF PASS, 28 checks, every own check passing), `make views`, `make view-checks`, `signoff run --release`, `--record` and the DRC draws of seeds 11 to 13 on that clone; runs record "Release 3.0" | the compact derivative at 889 ps: outline 159.3 x 199.53 um (31,785 um2, 18% less) sized from the die area goal, channels derived again, the shadow array two flops to a row, spare groups laid out from the outline (48), west and east pins at release 2.0's heights and north pins respaced in order; far registers of a long clock leaf share a buffer, the clock gates' delay chains trimmed to the mean, and no mirroring pass, whose ties made a build depend on its environment (a rebuild by `make base` now equals the release build). RTL, testbench, ports, modes and cycle timing of release 2.0 |
| 3.1 | 4b80741 (built from 89b24c3) | clean `make signoff` over the three levels (SIGNOFF PASS, 28 checks each, every own check passing) once the first-outline rows of `runs/signoff.csv` were renewed, then `make views`, `make view-checks` and `signoff run --release` (SIGNOFF PASS) for each level and the DRC draws of seeds 11 to 13 on `sse_core` on that clone, and `make base` of each level; runs record "Release 3.1" | every grade from the main line with one flow library: `sse_core` (889 ps, first outline), `sse_core_1g25` (800 ps, first outline) and `sse_core_compact`, each with its own flow, constraints, design file, build folder and configuration; `make signoff` over every level, `make base` by commit and level. The two first-outline grades are new layouts on every layer (the later flow fixes now reach them), so there is no metal-only path from release 1.3's or 2.0's masks to them; release 1.3's base still rebuilds from its commit. The compact level's layout is release 3.0's, byte for byte. RTL, testbench and limits of release 3.0 |

## Status

Release 3.1 passes sign-off on all three levels from one commit and meets every target of the requirements and every goal of each level's configuration. The weakest figures are hold at FF in `sse_core`, +6.4 ps against the 6 ps kept for the chip, on a scan connection with no cell between its flops that the ECO cannot slow, and the port skew of `sse_core_1g25`, 38.8 ps against a bar of 40 ps. The first clean `make signoff` failed only sign-off's `record` check on the two first-outline levels, whose rows in `runs/signoff.csv` were still release 1.3's and 2.0's. Those rows were renewed from the release build, and `make signoff` on the clone advanced to the commit that holds them rebuilt nothing and passed.

Open items:
- The placed stage balance of `sse_core_1g25` reads 99.1 ps against 80 ps (the routed block meets it at 70.6 ps). It stays in `signoff/pending`, and no attempt at the placed figure was made in this release.
- Not run on release 3.1: the DRC draws of seeds 11, 12 and 13 on `sse_core_1g25` and `sse_core_compact` (they passed on `sse_core`, and on release 3.0's layout, which is the compact level's), a full `signoff run --record` of the first-outline levels (only the rows that failed were renewed, by `--record --only routing` and `--only slack`, and their other rows are release 1.3's and 2.0's, within the record check's band), and `make base` of release 3.0's 6d6c8ff and release 1.2's b0973f2 with the new target (each gave its release build byte for byte with the target of its time).
- The SRAM views are estimates, and the lane clock-gate mutant survives sign-off's draw (the MAC lane unit bench catches it).
- The clock skew over every clock pin stays at 99 to 115 ps. The trial that brings the gates' subtrees to the tree's mean did not narrow it (runs record "Release 3.1").

Releases 1.3, 2.0 and 3.0 remain built from their own commits as the section above says.

## Using it

The test command is

    make test

It runs the model's checks, the unit benches of the MAC lane (with its open clock gate that must be caught) and of the round stage, the four-state reset simulation, `signoff` on the testbench (lock, design, bench, coverage and mutants), the flow through detailed placement of the default level with the floorplan check and the early sign-off run, the stage-balance, SLVT, scan shift and spare cell checks on that placed database, the level self-tests (the floorplan check must fail the placement with the compact outline's targets, and the spare check a copy without one group), and sign-off's early checks on the other two levels' synthesized netlists. It took 18 minutes from a clean clone with an empty HOME on this machine (15 cores), run with four flow threads beside other runs. CI runs it through `.ci/run`.

Every target but `make signoff` works on one sign-off level, given by `LEVEL`:

| `LEVEL` | Grade | Flow folder | Constraints | Design file | Build folder | Sign-off configuration |
|---|---|---|---|---|---|---|
| `sse_core` (default) | 889 ps, first outline | `flow/sse_core/` | `constraints/sse_core/` | `designs/sse_core.json` | `build/sse_core/` | `signoff/sse_core.toml` |
| `sse_core_1g25` | 800 ps, first outline | `flow/sse_core_1g25/` | `constraints/sse_core_1g25/` | `designs/sse_core_1g25.json` | `build/sse_core_1g25/` | `signoff/sse_core_1g25.toml` |
| `sse_core_compact` | 889 ps, compact outline | `flow/sse_core_compact/` | `constraints/sse_core_compact/` | `designs/sse_core_compact.json` | `build/sse_core_compact/` | `signoff/sse_core_compact.toml` |

The first-outline levels share their floorplan, preplacement, spare plan, tree, ECO and own-check targets in `flow/first_outline/`, which also holds the settings that every level reads (libraries, scan, routing layers, repair margins). A level's folder sets only its period and constraints and sources the rest.

`make signoff` builds and signs off every level: each level's whole flow (`make final`) into its build folder, at most two flows at once, then one level after another the sign-off of its configuration into `build/signoff/LEVEL/` and the project's own checks, which read the level's setup, constraints, period and targets and keep their logs in `build/own/LEVEL/`. Every level-dependent variable is given to each level's make, and the thread count stays at the eight pinned in the setup. The target fails, naming the level, if a flow fails, if sign-off ends in FAIL or ERROR, or if an own check fails that `signoff/pending` does not list for that level; `build/signoff-levels/` holds each level's logs and the memory in use. `make signoff LEVEL=L` signs off one level. In release 3.1 it took 123 minutes from a clean checkout with an empty build folder: 44 to 52 minutes for each flow and 24 to 29 for each sign-off with its own checks. On a build, `make correlation` times the final database under each stage's parasitics against the sign-off run, and `STOP_AFTER_GROUTE=1 make route` ends a trial at global routing with its setup paths by class (`flow/lib/path_classes.tcl`). `scripts/path_classes.tcl` gives the same table for any saved database, `scripts/clock_breakdown.tcl` takes a clock tree apart by level and by group of sinks, and `scripts/wire_breakdown.tcl` breaks the routed wire down by region, net class, unit and layer.

The SRAM's slow and fast timing views are estimates that `scripts/sram_views.py` derives from the kit's typical view into the build folder's `sram_views/` (`make sram-views`, which synthesis and sign-off need). No kit file is copied into the repository.

The hand-off views of a level are built and checked with

    make views LEVEL=...
    make view-checks LEVEL=...

`make views` writes the GDS, the abstract LEF, the routed netlist, the SDC of both modes, maximum and minimum Liberty timing models and SPEF at the slow (SS) and fast (FF) corners, each corner in a session of its own, and copies of the sign-off run's reports into the build folder's `views/`. `make view-checks` compares the LEF, the GDS, the netlist and SPEF timing and the Liberty arcs with the final database and the sign-off run, and the LEF's pins with those of release 1.3, which every grade keeps. For the compact level the north pins are compared by order, layer and shape, since they are respaced over the shorter edge. The integration notes describe the views.

The project needs these tools, all installed on the machine: `signoff` (the sign-off command, whose verdict alone signs the block off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | Top-level testbench and the SRAM model used in simulation |
| `model/` | Bit-exact reference model and the case generator |
| `tests/` | Generated cases, the unit benches of the lane and the round stage, the scan and four-state benches, the level self-tests, the pin table of release 1.3's LEF |
| `constraints/` | SDC of the functional and shift modes, in a folder for each level |
| `designs/` | The design file of each level |
| `flow/` | Tcl flow library (`lib/`), the settings and first-outline scripts that levels share (`first_outline/`), and each level's folder |
| `scripts/` | The project's own checks, the view checks in `scripts/views/`, the all-level sign-off and the base build, the SRAM view generator, the path classes, the clock tree and wire breakdowns, and the metal ECO's net finder and layer comparison |
| `signoff/` | The sign-off configuration and the specification's limits of each level, and the pending list |
| `doc/` | Specification, interface, design review, integration notes, verification |
| `runs/` | Table of runs and a record of each run that decided something |
