# Kamnik-SSE solver core (`sse_core`)

`sse_core` is the switched-network state-space solver of a power-electronics hardware-in-the-loop chip. Each time the chip's timing unit strobes it, the core looks up the converter's topology from the gate word and the signs of chosen state currents, and advances a linear network of 16 states and 8 sources by one TR-BDF2 step with precomputed stage matrices. Eight four-stage multiply-accumulate lanes read their coefficients from four `fakeram7_2048x39` SRAMs, and the new state leaves the block as four 96-bit beats 141 cycles after the strobe. The block is a flat ASAP7 macro at 1.125 GHz (889 ps), loaded over APB3 and fed sources by a valid/ready stream.

![Placed layout of sse_core](doc/layout.png)

The picture shows the placed block (die 194.4 x 199.5 um): the four SRAMs stand on the south edge, the lanes of each array fill the channel between its two SRAMs, and the state store lies in the centre channel.

## Targets and results

Figures come from the run and commit named in the last column. "Placed" figures are at SS with ideal clocks and placement parasitics. Timing figures that involve the SRAMs rest on their typical-only Liberty view and are estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Cells (planned size) | about 49,000, at most 98,000 | 48,024 synthesized, 54,071 placed | trial placement, 5c87c0b |
| Step time, strobe to last beat | at most 151 cycles | 141 cycles, every step of the sustained run | signoff bench, 5c87c0b |
| Bit-exact results | every step | 64 of 64 workload steps and every other run | signoff bench, 5c87c0b |
| Core clock, setup at SS | 889 ps | +1.8 ps placed, +6.0 ps after global route | trial placement; first full pass |
| Hold at FF | 0 ps or more | +12.9 ps after global route | first full pass |
| Utilization | 53% | 53.3% | trial placement |
| SLVT share | at most 32% | 0.0% | trial placement |
| MAC stage balance | within 88.9 ps | 67.8 ps spread (S1 410.7, S2 343.0, S3 404.6, S4 374.4 ps) | trial placement |
| Scan | eight chains | 8 chains, 6,819 flops, shifted without a miss | trial placement |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | pass | signoff bench, 5c87c0b |
| Step interface budget | 578 ps in and out | constrained, not yet signed off | |
| Static IR drop | at most 2% per rail | not yet measured | |
| DRC, LVS | clean | not yet run | |

## Status

The RTL, the testbench, the reference model and the flow through placement are in place and pass. The block is **not signed off**: the first full pass through routing is under way, and the sign-off items that need a routed database (timing with extracted parasitics, IR drop, DRC and LVS) stand open in `signoff/pending`.

## Using it

The test command is

    make test

It runs the model's checks, the MAC lane's unit bench, the four-state reset simulation, `signoff` on the testbench (bench, coverage and mutants), the flow through detailed placement with the floorplan check and the early sign-off run, and the stage-balance, SLVT and scan shift checks. It takes about 20 minutes from a clean checkout. `make signoff` builds the block to GDS and runs the whole sign-off and the project's own checks, which takes hours. `make views` writes the hand-off views (GDS, LEF, Liberty and SPEF at the slow and fast corners, netlist and SDC) into `build/sse_core/views/`.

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
