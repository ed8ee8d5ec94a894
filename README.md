# Kamnik-SSE solver core (`sse_core`)

`sse_core` is the switched-network state-space solver of a power-electronics hardware-in-the-loop chip. Each time the chip's timing unit strobes it, the core looks up the converter's topology from the gate word and the signs of chosen state currents, and advances a linear network of 16 states and 8 sources by one TR-BDF2 step with precomputed stage matrices. Eight four-stage multiply-accumulate lanes read their coefficients from four `fakeram7_2048x39` SRAMs, and the new state leaves the block as four 96-bit beats 141 cycles after the strobe. The block is a flat ASAP7 macro at 1.125 GHz (889 ps), loaded over APB3 and fed sources by a valid/ready stream.

![Routed layout of sse_core](doc/layout.png)

The picture shows the routed block (die 194.4 x 199.5 um): the four SRAMs stand on the south edge, the lanes of each array fill the channel between its two SRAMs, and the state store lies in the centre channel.

## Targets and results

Figures come from the whole `signoff run --record` on the routed block of commit 313f6db (RTL of commit a68907d), recorded in `runs/signoff.csv` and in the runs record "Third and fourth full passes", unless the last column names a project script, which ran on the same database (`make own-checks`). Timing figures that involve the SRAMs rest on their typical-only Liberty view and are estimates.

| Target | Specification | Measured | Source |
|---|---|---|---|
| Cells (planned size) | about 49,000, at most 98,000 | 48,358 synthesized (46,557 logic cells, 7,123 flip-flops), 56,959 placed and routed | signoff size, `scripts/vt_share.tcl` |
| Step time, strobe to last beat | at most 151 cycles | 141 cycles, every step of the sustained run | signoff bench |
| Bit-exact results | every step | every workload step, every run, RTL and both netlists | signoff bench, gatesim |
| Setup at SS, 889 ps, 5% OCV | slack 0 or more | +19.2 ps (step_gate[8] into the step interface) | signoff slack |
| Setup at TT and FF | slack 0 or more | +114.4 ps, +162.5 ps | signoff slack |
| Hold at FF | slack 0 or more | +8.0 ps (a stream input into the shadow buffer) | signoff slack |
| Step interface budget | 578 ps in and out | met, port registers within 33.2 ps of the mean clock arrival (at most 44.5) | signoff slack, clocks |
| Clock tree | slew at most 60 ps (TT) | 40.3 ps; latency 311 ps mean at SS, skew 67.2 ps at SS | signoff clocks, `scripts/clock_report.tcl` |
| Slew, capacitance, fanout | Liberty limits | no pin over | signoff electrical |
| Static IR drop | at most 2% per rail | 0.94% (VDD), 0.84% (VSS) | signoff ir |
| Power | | 45.9 mW, 24.7 mW of it in the SRAMs (estimate) | signoff power |
| DRC | no marker beyond a stock block's | 4 markers of M4.S.2 inside the SRAM abstract, open as a tool row; none of the block's own | signoff drc, `scripts/macro_pin_spacing.py` |
| LVS, routing, equivalence, crossings | clean | pass | signoff |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100%, 100%; 29 of 30 and 20 of 20 | signoff coverage, mutants |
| Utilization at RTL freeze | 53% | 53.5% placed, 55.4% routed | `scripts/check_floorplan.tcl`, `scripts/clock_report.tcl` |
| SLVT share | at most 32% | 0.24% | `scripts/vt_share.tcl` |
| MAC stage balance | within 88.9 ps | 71.2 ps | `scripts/stage_balance.tcl` |
| Register fanout | at most 24 loads | none over, at most 20 | `scripts/register_fanout.tcl` |
| Scan | every chain shifts | 8 chains, 7,123 flip-flops, no miss | `scripts/scan_shift.sh` |
| No unknown output after reset | none | none in 200 cycles | `scripts/four_state.sh` |

## Status

The block is **not signed off**. The last whole run ended in SIGNOFF OPEN: 27 checks pass, and the only item open is drc's rule M4.S.2, which stands in `signoff/pending` as a tool row. Its four markers lie inside the SRAM abstract `fakeram7_2048x39`, between a supply strip that ends 48 nm inside the macro's edge and a signal pin at the edge 24 nm away; sign-off draws the abstract's pins as metal, so every SRAM carries such gaps and no block can remove them. The project's own check `scripts/macro_pin_spacing.py` stands in for that item: it applies the same 40 nm bar to every pair of M4 shapes that includes one of the block's, and finds none on the final GDS (92 pairs lie wholly in the SRAMs and are reported apart). Every project check passes on the final database.

The RTL is frozen, as the runs record "Second full pass and RTL freeze" says, and the outline is fixed at 194.4 x 199.5 um (core 191.7 x 196.83 um), derived in the specification. Two changes followed the freeze, each for a report named in its commit: more copies of the high-fanout lane and preload flags (register fanout and stage balance reports).

## Using it

The test command is

    make test

It runs the model's checks, the MAC lane's unit bench, the four-state reset simulation, the self-test of the M4 spacing script, `signoff` on the testbench (bench, coverage and mutants), the flow through detailed placement with the floorplan check and the early sign-off run, and the stage-balance, SLVT and scan shift checks. It took 10 minutes from a clean checkout with an empty HOME on this machine (15 cores). `make signoff` builds the block to GDS and runs the whole sign-off and the project's own checks; from a clean checkout it took 65 minutes here and ended in SIGNOFF OPEN, as the runs record says. `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF at the slow and fast corners, netlist and SDC) into `build/sse_core/views/`.

The project needs these tools, all installed on the machine: `signoff` (the sign-off command; its verdict alone signs the block off), Yosys with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Python 3 and GNU make, with the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog of the block, one module per file |
| `tb/` | Top-level testbench and the SRAM model used in simulation |
| `model/` | Bit-exact reference model and the case generator |
| `tests/` | Generated cases, the lane's unit bench, the scan and four-state benches |
| `constraints/` | SDC of the functional and shift modes |
| `flow/` | Tcl flow library (`lib/`) and the block's setup, floorplan, clock and ECO files |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, the specification's limits and the pending list |
| `doc/` | Specification, interface, design review, integration notes, verification |
| `runs/` | Table of runs and a record of each run that decided something |
