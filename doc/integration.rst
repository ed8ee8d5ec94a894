Integration notes
=================

This note is for the chip team that places ``sse_core`` four times on the simulator die. The ports and registers are specified in the interface document (Interface of sse_core), and the floorplan and clocking in the specification.

Views
-----

``make views`` writes the hand-off views of the final block into ``build/sse_core/views/``: the GDS, an abstract LEF, the netlist, the SDC of both modes, and a Liberty timing model and SPEF for the slow and the fast corner. Each timing model is written in a session with only its own corner loaded, and without the ports' driving cells, which the model would otherwise count into every arc. The SRAMs have only a typical Liberty view, so every figure that involves them is an estimate, and the block's own timing carries a 10% derate on them.

The block's supply pins are ``VDD`` and ``VSS`` on M9. M8 and M9 are kept free of signals, and signals use M2 to M7, so the chip can run its own M8 and M9 grid over the block and join it through the pins. The static IR drop inside the block is budgeted at 2% of the supply for each rail, with 3 mW counted for each SRAM. The chip's own drop comes on top of that, so the chip must hold its part to what its budget leaves.

Clock and port timing
---------------------

The step interface comes from the timing unit on the far side of the die, which uses 578 ps of the 889 ps period in each direction. The block's budgets count from the mean arrival of ``clk`` at its registers, not from the ``clk`` pin. The chip's clock tree must therefore deliver the block's mean register arrival in step with the timing unit's clock, which means that the chip tree balances to the block's insertion delay as given by its timing model. The port registers lie within 33.2 ps of that mean at SS in the whole sign-off run of commit 313f6db (the bar is 44.5 ps, 5% of the period), and every port path meets its budget there. The mean ``clk`` arrival at the registers is 310.6 ps at SS and 179.5 ps at FF, that of ``pclk`` 73.5 ps at SS (``scripts/clock_report.tcl`` on the same database). The source stream has 400 ps outside the block and APB 4.0 ns.

``pclk`` is asynchronous to ``clk``, and the block synchronizes every signal that crosses. Both resets may be driven asynchronously, because each is synchronized in its own domain, but each clock must run while its reset is low, for at least the minimum length in the interface document.

Loading and running
-------------------

After reset the core is halted. The host loads the select register, the table, the initial state and the coefficients of each topology that it will use, then clears ``CTRL.halt``. A coefficient word of the SRAM window is written as its low half and then its high half, and a lone high half is refused with ``pslverr``. To change a topology later, the host sets ``CTRL.halt``, polls ``STATUS.idle``, loads and clears the halt again. Sources arrive through the stream at any time, also while halted.

Each step takes 141 cycles from strobe to last beat, so the timing unit may strobe every 141 cycles or more. A strobe during a step is ignored and counted in ``OVERRUN``.

Test
----

Scan shift runs at 100 MHz on both clocks with ``scan_en`` high. The eight chains run from ``scan_in[n]`` to ``scan_out[n]``. Chain 4 shifts on ``pclk`` and the other seven on ``clk``. The clock gates pass the clock while ``scan_en`` is high. Because ASAP7's scan flip-flop has only an inverted output, a chain inverts its data at every flip-flop, so the pattern seen at ``scan_out[n]`` is inverted once for every flip-flop of the chain. The chains' lengths are printed by ``scripts/scan_shift.sh``.
